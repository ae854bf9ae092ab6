#!/usr/bin/env python3
"""Compare two LEF abstracts of the block: size, pins with their shapes, and
obstructions, in any order of the pins.

usage: same_lef.py LEF_A LEF_B
"""
import re
import sys


def abstract(lef_file):
    with open(lef_file) as handle:
        text = handle.read()
    header = re.search(r"^MACRO .*?(?=^  PIN )", text, re.S | re.M)
    if not header:
        raise SystemExit(f"no macro with pins in {lef_file}")
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M))
    obstructions = re.findall(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
    return header.group(0), pins, obstructions


def main():
    first, second = (abstract(name) for name in sys.argv[1:3])
    differences = []
    if first[0] != second[0]:
        differences.append("size, class or site")
    for pin in sorted(set(first[1]) | set(second[1])):
        if first[1].get(pin) != second[1].get(pin):
            differences.append(f"pin {pin}")
    if first[2] != second[2]:
        differences.append("obstructions")
    if differences:
        print(f"LEF DIFFERS: {', '.join(differences[:10])}")
        sys.exit(1)
    print(f"LEF SAME: {len(first[1])} pins, size and obstructions")


if __name__ == "__main__":
    main()
