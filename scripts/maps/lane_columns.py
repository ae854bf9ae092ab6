#!/usr/bin/env python3
"""usage: scripts/maps/lane_columns.py PLACED.def LANES LEF..

Where the lanes sit against their columns. Lane l's column is the span of
macro l of covariance bank 0 (north), above macro l of bank 1 (south), as
the 8-lane floorplan plans it; with another count of macros a bank than of
lanes the columns are undefined and the script fails. For
each lane it prints its cells, the mean x of their origins, the column's
centre and the offset; for each top-level unit its standard-cell area and
the spread of its cells in x; and the room east of the last column between
the banks, where the floorplan puts the control units. Fails when a macro,
a lane or a cell size is missing.
"""
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BANK_MACRO = re.compile(r"u_store/g_macro\\?\[(\d+)\\?\]\.u_bank([01])\.u_macro$")
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]")
CONTROL = ("u_pm_seq", "u_scalar_unit", "u_out_unit", "u_arith_unit")


def fail(message):
    print("LANE COLUMNS FAIL: " + message)
    sys.exit(1)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"^MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    def_path, lanes = argv[1], int(argv[2])
    sizes = read_sizes(argv[3:])
    units = None
    core = None
    core_east = None
    macros = {}
    lane_x = collections.defaultdict(list)
    unit_area = collections.Counter()
    unit_x = collections.defaultdict(list)
    missing = set()
    with open(def_path) as placed:
        for line in placed:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                core = [int(v) for v in match.groups()]
            match = re.match(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY \d+ STEP (\d+)", line)
            if match:
                east = int(match.group(1)) + int(match.group(2)) * int(match.group(3))
                core_east = east if core_east is None else max(core_east, east)
            match = COMPONENT.match(line)
            if not match or units is None:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if master not in sizes:
                missing.add(master)
                continue
            width, height = sizes[master]
            bank = BANK_MACRO.search(name)
            if bank:
                macros[(int(bank.group(1)), int(bank.group(2)))] = (x, y, width, height)
                continue
            if master.startswith("fakeram"):
                continue
            lane = LANE.search(name)
            if lane:
                lane_x[int(lane.group(1))].append(x)
            unit = name.split("/")[0] if "/" in name else "top level (repair, ports)"
            if unit == "u_mac_array":
                unit = "lanes" if lane else "u_mac_array (other)"
            elif unit.startswith("spare_"):
                unit = "spares"
            unit_area[unit] += width * height
            unit_x[unit].append(x)
    if missing:
        fail("no size for %s" % ", ".join(sorted(missing)[:5]))
    if units is None or core is None or core_east is None:
        fail("%s has no units, die area or rows" % def_path)
    per_bank = len([key for key in macros if key[1] == 0])
    if per_bank != lanes:
        fail("%d macros in bank 0 for %d lanes: a lane has its column only where it has one macro a bank"
             % (per_bank, lanes))
    for lane in range(lanes):
        if (lane, 0) not in macros or (lane, 1) not in macros:
            fail("no macro %d in both banks" % lane)
        if not lane_x[lane]:
            fail("no cell of lane %d" % lane)
    if set(lane_x) != set(range(lanes)):
        fail("lanes %s in the DEF, %d expected" % (sorted(lane_x), lanes))

    print("lane  cells  mean x um  column centre um  offset um")
    for lane in range(lanes):
        x, _, width, _ = macros[(lane, 0)]
        centre = x + width / 2
        mean = sum(lane_x[lane]) / len(lane_x[lane])
        print("%-4d  %5d  %9.1f  %16.1f  %+9.1f" % (lane, len(lane_x[lane]), mean, centre, mean - centre))

    print("\nunit                        area um2  mean x um  10% to 90% of x, um")
    for unit, area in unit_area.most_common():
        xs = sorted(unit_x[unit])
        print("%-27s %8.1f  %9.1f  %.1f to %.1f" % (unit, area, sum(xs) / len(xs), xs[len(xs) // 10],
                                                  xs[9 * len(xs) // 10]))

    last_x, _, last_width, _ = macros[(lanes - 1, 0)]
    south = macros[(lanes - 1, 1)]
    north = macros[(lanes - 1, 0)]
    band_low, band_high = south[1] + south[3], north[1]
    east_edge = core_east / units
    east_room = (east_edge - (last_x + last_width)) * (band_high - band_low)
    control = sum(unit_area[unit] for unit in CONTROL)
    print("\nband between the banks: y %.1f to %.1f um" % (band_low, band_high))
    print("room east of column %d in the band: %.0f um2 (x %.1f to %.1f um)" %
          (lanes - 1, east_room, last_x + last_width, east_edge))
    print("control units and shared unit: %.0f um2 of cells, %.1f times that room" % (control, control / east_room))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
