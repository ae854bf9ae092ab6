#!/usr/bin/env python3
"""usage: scripts/floorplan/clock_entry.py ROUTED.def LEF..

Where the core clock enters a routed layout: the clk pin and the cells on
its net (the root of the tree) must lie in the gap between the two middle
macros of the south bank, and no routed segment of the net may run over a
macro. Prints the pin, the gap, the root cells and the net's wire length.
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BANK_MACRO = re.compile(r"u_store/g_macro\\?\[(\d+)\\?\]\.u_bank1\.u_macro$")


def fail(message):
    print("CLOCK ENTRY FAIL: " + message)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    master = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"^MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def statements(lines, start):
    text = []
    for line in lines[start:]:
        text.append(line)
        if line.rstrip().endswith(";"):
            break
    return " ".join(text)


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    sizes = read_sizes(argv[2:])
    try:
        with open(argv[1]) as routed:
            lines = routed.read().splitlines()
    except OSError as error:
        fail(str(error))

    units = None
    cells = {}
    macros = {}
    bank1 = {}
    pin = None
    net = None
    section = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", line)
        if match:
            section = match.group(1)
        if line.startswith("END "):
            section = None
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y))
                if master.startswith("fakeram"):
                    if master not in sizes:
                        fail("no size for " + master)
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = (int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
                    macros[name] = box
                    bank = BANK_MACRO.search(name)
                    if bank:
                        bank1[int(bank.group(1))] = box
        elif section == "PINS" and re.match(r"^\s*- clk \+ NET clk ", line):
            text = statements(lines, index)
            shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
            if not shape or not place:
                fail("clk pin without a shape or place")
            pin = (shape.group(1), int(place.group(1)), int(place.group(2)))
        elif section == "NETS" and re.match(r"^\s*- clk ", line):
            net = statements(lines, index)
    if units is None:
        fail("%s has no units" % argv[1])
    if pin is None or net is None:
        fail("no clk pin or no clk net in %s" % argv[1])
    if len(bank1) < 2 or sorted(bank1) != list(range(len(bank1))):
        fail("no south bank of macros")

    middle = len(bank1) // 2
    gap = (bank1[middle - 1][2], bank1[middle][0])
    layer, pin_x, pin_y = pin
    print("clk pin on %s at (%.3f, %.3f) um; gap between macros %d and %d of bank 1: x %.3f to %.3f um"
          % (layer, pin_x / units, pin_y / units, middle - 1, middle, gap[0] / units, gap[1] / units))
    problems = []
    if not gap[0] < pin_x < gap[1]:
        problems.append("pin outside the gap")

    roots = re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])
    root_cells = [name for name, _ in roots if name != "PIN"]
    if not root_cells:
        problems.append("no cell on the clk net")
    for name in root_cells:
        if name not in cells:
            fail("clk net names %s, which COMPONENTS lacks" % name)
        master, x, y = cells[name]
        inside = gap[0] <= x <= gap[1]
        print("root %s (%s) at (%.3f, %.3f) um, %s the gap" % (name, master, x / units, y / units,
                                                               "in" if inside else "outside"))
        if not inside:
            problems.append("root %s outside the gap" % name)

    routed = net.split("+ ROUTED", 1)
    if len(routed) != 2:
        fail("the clk net is not routed")
    length = 0
    segments = 0
    over = []
    for part in re.split(r"\bNEW\b", routed[1]):
        tokens = part.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                segments += 1
            for name, box in macros.items():
                if box[0] < current[0] < box[2] and box[1] < current[1] < box[3]:
                    over.append("%s point (%.3f, %.3f) over %s" % (layer, current[0] / units, current[1] / units, name))
            previous = current
    if segments == 0:
        problems.append("no routed segment on the clk net")
    print("clk net: %d segments, %.1f um of wire, %d points over a macro" % (segments, length / units, len(over)))
    problems.extend(over[:3])
    if problems:
        fail("; ".join(problems))
    print("CLOCK ENTRY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
