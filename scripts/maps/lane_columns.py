#!/usr/bin/env python3
"""usage: scripts/maps/lane_columns.py PLACED.def LANES LEF..

Where the lanes sit against their columns. Lane l's column is the span of
macro l of covariance bank 0 (north), above macro l of bank 1 (south), as
the 8-lane floorplan plans it; with another count of macros a bank than of
lanes the columns are undefined and the script fails. Positions are cell
centres. Fails when a macro, a lane, a unit or a cell size is missing, and
when a lane leaves the bounds printed for it.
"""
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
BANK_MACRO = re.compile(r"u_store/g_macro\\?\[(\d+)\\?\]\.u_bank([01])\.u_macro$")
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]")
CONTROL = ("u_pm_seq", "u_scalar_unit", "u_out_unit", "u_arith_unit")
OUTPUT_BUFFER_MASTER = "fakeram_256x64"
SHARED = "u_mac_array (other)"

# bounds, um
MEAN_OFFSET = 10.0
MEAN_STEP = 1.0


def fail(message):
    print("LANE COLUMNS FAIL: " + message)
    sys.exit(1)


def spread(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 10], ordered[9 * len(ordered) // 10]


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
    core_west = None
    core_east = None
    macros = {}
    other_macros = []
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
                west = int(match.group(1))
                east = west + int(match.group(2)) * int(match.group(3))
                core_west = west if core_west is None else min(core_west, west)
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
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            bank = BANK_MACRO.search(name)
            if bank:
                macros[(int(bank.group(1)), int(bank.group(2)))] = (x, y, width, height)
                continue
            if master.startswith("fakeram"):
                other_macros.append((name, master, x, y, width, height))
                continue
            centre = x + width / 2
            lane = LANE.search(name)
            if lane:
                lane_x[int(lane.group(1))].append(centre)
            unit = name.split("/")[0] if "/" in name else "top level (repair, ports)"
            if unit == "u_mac_array":
                unit = "lanes" if lane else SHARED
            elif unit.startswith("spare_"):
                unit = "spares"
            unit_area[unit] += width * height
            unit_x[unit].append(centre)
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
    if lanes % 2:
        fail("%d lanes do not make whole pairs of macros" % lanes)
    for lane in range(1, lanes):
        if macros[(lane, 0)][0] <= macros[(lane - 1, 0)][0]:
            fail("macro %d of bank 0 is not east of macro %d" % (lane, lane - 1))
    buffers = [entry for entry in other_macros if entry[1] == OUTPUT_BUFFER_MASTER]
    if len(buffers) != 1:
        fail("%d %s macros outside the banks, 1 (the output buffer) expected" % (len(buffers), OUTPUT_BUFFER_MASTER))
    buffer_name, _, buffer_west = buffers[0][:3]
    west_edge = core_west / units
    failures = []

    # mean against column centre
    print("lane means against their column centres (bound: offset within %.1f um)" % MEAN_OFFSET)
    print("lane  cells  mean x um  column centre um  offset um")
    means = []
    for lane in range(lanes):
        x, _, width, _ = macros[(lane, 0)]
        centre = x + width / 2
        mean = sum(lane_x[lane]) / len(lane_x[lane])
        means.append(mean)
        offset = mean - centre
        verdict = "ok" if abs(offset) <= MEAN_OFFSET else "FAIL"
        print("%-4d  %5d  %9.1f  %16.1f  %+9.1f  %s" % (lane, len(lane_x[lane]), mean, centre, offset, verdict))
        if verdict != "ok":
            failures.append("lane %d mean %.1f um is %+.1f um from its column centre %.1f um"
                            % (lane, mean, offset, centre))

    # order from west to east
    print("\nlane order from west to east (bound: each mean at least %.1f um east of the one before)" % MEAN_STEP)
    print("lanes   step um")
    for lane in range(1, lanes):
        step = means[lane] - means[lane - 1]
        verdict = "ok" if step >= MEAN_STEP else "FAIL"
        print("%d to %d  %+7.2f  %s" % (lane - 1, lane, step, verdict))
        if verdict != "ok":
            failures.append("lane %d mean %.1f um is not %.1f um east of lane %d mean %.1f um (step %+.2f um)"
                            % (lane, means[lane], MEAN_STEP, lane - 1, means[lane - 1], step))

    # 10% to 90% against column and gap
    print("\nlane spreads (bound: 10% to 90% of the cells' x within the column and the gap beside it)")
    print("output buffer %s, west edge at %.1f um" % (buffer_name, buffer_west))
    print("lane  10% x um  90% x um  range um        from and to")
    for lane in range(lanes):
        pair = lane // 2
        pair_west = macros[(2 * pair, 0)]
        pair_east = macros[(2 * pair + 1, 0)]
        channel_centre = (pair_west[0] + pair_west[2] + pair_east[0]) / 2
        channel_label = "channel %d centre" % pair
        if lane % 2 == 0:
            if lane == 0:
                low, low_label = west_edge, "core west edge"
            else:
                low = macros[(lane - 1, 0)][0] + macros[(lane - 1, 0)][2]
                low_label = "macro %d east edge" % (lane - 1)
            high, high_label = channel_centre, channel_label
        else:
            low, low_label = channel_centre, channel_label
            if lane == lanes - 1:
                high, high_label = buffer_west, "output buffer west edge"
            else:
                high, high_label = macros[(lane + 1, 0)][0], "macro %d west edge" % (lane + 1)
        first, last = spread(lane_x[lane])
        verdict = "ok" if low <= first and last <= high else "FAIL"
        print("%-4d  %8.1f  %8.1f  %5.1f to %5.1f  %-44s  %s"
              % (lane, first, last, low, high, low_label + " to " + high_label, verdict))
        if verdict != "ok":
            failures.append("lane %d spreads %.1f to %.1f um, outside %.1f to %.1f um"
                            % (lane, first, last, low, high))

    print("\nunit                        area um2  mean x um  10% to 90% of x, um")
    for unit, area in unit_area.most_common():
        first, last = spread(unit_x[unit])
        print("%-27s %8.1f  %9.1f  %.1f to %.1f" % (unit, area, sum(unit_x[unit]) / len(unit_x[unit]), first, last))

    # control and shared units
    groups = [("control units together", [x for unit in CONTROL for x in unit_x[unit]])]
    groups += [(unit, unit_x[unit]) for unit in CONTROL + ("u_ingest",)]
    groups.append(("lane sum and accumulators", unit_x[SHARED]))
    print("\nspreads of the control and shared units")
    print("unit                        cells  10% x um  90% x um")
    for label, xs in groups:
        if not xs:
            fail("no cells of %s" % label)
        first, last = spread(xs)
        print("%-27s %6d  %8.1f  %8.1f" % (label, len(xs), first, last))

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

    if failures:
        print("\nLANE COLUMNS FAIL")
        for item in failures:
            print("  " + item)
        return 1
    print("\nLANE COLUMNS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
