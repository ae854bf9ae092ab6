#!/usr/bin/env python3
"""Digest of a layout's placement: every component with its master, origin
and orientation, fill and taps included, in name order.

usage: digest.py DEF                  print the digest and the component count
       digest.py DEF --check FILE     compare with the digest kept in FILE
"""
import hashlib
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def placement(def_file):
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no COMPONENTS section in {def_file}")
    rows = []
    for name, master, rest in COMPONENT.findall(match.group(2)):
        place = PLACE.search(rest)
        if not place:
            raise SystemExit(f"{name} in {def_file} is not placed")
        rows.append(f"{name} {master} {place.group(2)} {place.group(3)} {place.group(4)}")
    if len(rows) != int(match.group(1)):
        raise SystemExit(f"read {len(rows)} of {match.group(1)} components in {def_file}")
    rows.sort()
    return hashlib.sha256("\n".join(rows).encode()).hexdigest(), len(rows)


def main():
    digest, count = placement(sys.argv[1])
    if len(sys.argv) == 2:
        print(f"{digest} {count}")
        return
    if len(sys.argv) != 4 or sys.argv[2] != "--check":
        raise SystemExit(__doc__)
    kept = [line.split() for line in open(sys.argv[3]) if line.strip() and not line.startswith("#")]
    if len(kept) != 1 or len(kept[0]) != 2:
        raise SystemExit(f"{sys.argv[3]} holds no digest line")
    if kept[0] != [digest, str(count)]:
        print(f"BASE FAIL: {sys.argv[1]} has placement {digest} with {count} components, "
              f"the released base {kept[0][0]} with {kept[0][1]}")
        sys.exit(1)
    print(f"BASE PASS: placement {digest} with {count} components, as released")


if __name__ == "__main__":
    main()
