#!/usr/bin/env python3
"""usage: scripts/views/moved_pins.py OLD.def NEW.def

Signal pins whose place, layer or shape differs between two layouts of the
same block, grouped by bus: for each run of bits of one bus that moved, the
old and the new position of its first and last bit, in um. Fails when the
two layouts do not have the same pins.
"""
import re
import sys


def pins(path):
    found = {}
    units = None
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not match or not section:
        sys.exit("MOVED PINS FAIL: %s has no units or pins" % path)
    units = int(match.group(1))
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            sys.exit("MOVED PINS FAIL: pin %s of %s has no layer or place" % (name.group(1), path))
        found[name.group(1)] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    return found


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    old, new = pins(argv[1]), pins(argv[2])
    if set(old) != set(new):
        sys.exit("MOVED PINS FAIL: the layouts differ in pins: %s" % sorted(set(old) ^ set(new))[:5])
    moved = [name for name in old if old[name] != new[name]]
    runs = []
    for name in sorted(moved, key=lambda name: (bus(name)[0], bus(name)[1] or 0)):
        base, bit = bus(name)
        if runs and runs[-1][0] == base and bit is not None and runs[-1][2] == bit - 1:
            runs[-1][2] = bit
            runs[-1][4] = name
        else:
            runs.append([base, bit, bit, name, name])
    print("pins                  layer  old x, y um         new x, y um")
    for base, first, last, first_name, last_name in runs:
        label = base if first is None else ("%s[%d]" % (base, first) if first == last else "%s[%d:%d]" % (base, last, first))
        old_span = "%.3f, %.3f" % old[first_name][1:]
        new_span = "%.3f, %.3f" % new[first_name][1:]
        if first_name != last_name:
            old_span = "%.3f to %.3f, %.3f" % (old[first_name][1], old[last_name][1], old[first_name][2])
            new_span = "%.3f to %.3f, %.3f" % (new[first_name][1], new[last_name][1], new[first_name][2])
        print("%-21s %-6s %-19s %s" % (label, new[first_name][0], old_span, new_span))
    print("%d of %d signal pins moved" % (len(moved), len(old)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
