#!/usr/bin/env python3
"""usage: scripts/config/lanes.py CONFIG netlist FILE
       scripts/config/lanes.py CONFIG log FILE..

netlist counts the lanes of a netlist or DEF by the distinct indices of its
g_lane[N] names. log reads the lane count that sim/config/lanes_report.sv
printed in each simulation log. Either fails unless the count is the
configuration's.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import config  # noqa: E402

# escaped in DEF (g_lane\[3\]) and plain in Verilog (\u_mac_array/g_lane[3].u_lane/...)
LANE_NAME = re.compile(rb"g_lane\\?\[([0-9]+)\\?\]")
RTL_LINE = re.compile(r"^RTL: ([0-9]+) lanes$")


def netlist_lanes(path):
    with open(path, "rb") as f:
        return {int(index) for index in LANE_NAME.findall(f.read())}


def check_netlist(name, lanes, path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        print("LANES FAIL: no netlist %s" % path)
        return 1
    indices = netlist_lanes(path)
    print("NETLIST: %d lanes (%s)" % (len(indices), path))
    if not indices:
        print("LANES FAIL: %s has no g_lane[N] names, so its lanes cannot be counted" % path)
        return 1
    if indices != set(range(len(indices))):
        print("LANES FAIL: %s has lanes %s, not 0 to %d" % (path, sorted(indices), len(indices) - 1))
        return 1
    if len(indices) != lanes:
        print("LANES FAIL: %s has %d lanes, configuration %s has %d" % (path, len(indices), name, lanes))
        return 1
    return 0


def check_logs(lanes, paths, owner):
    """Each log must state lanes, the count that owner (such as "configuration plumbline_l8") asks for."""
    failed = 0
    seen = []
    for path in paths:
        try:
            with open(path, errors="replace") as f:
                counts = {int(m.group(1)) for m in map(RTL_LINE.match, f.read().splitlines()) if m}
        except OSError:
            counts = set()
        if not counts:
            print("LANES FAIL: %s holds no line 'RTL: N lanes', so the lanes of its build are unknown" % path)
            failed += 1
        elif counts != {lanes}:
            print("RTL: %s lanes (%s)" % (",".join(str(c) for c in sorted(counts)), path))
            print("LANES FAIL: %s elaborated %s lanes, %s has %d"
                  % (path, ",".join(str(c) for c in sorted(counts)), owner, lanes))
            failed += 1
        else:
            seen.append(path)
    if len(seen) == 1:
        print("RTL: %d lanes (%s)" % (lanes, seen[0]))
    elif seen:
        print("RTL: %d lanes (%d logs, %s to %s)" % (lanes, len(seen), seen[0], seen[-1]))
    return 1 if failed else 0


def main(argv):
    if len(argv) < 4 or argv[2] not in ("netlist", "log") or (argv[2] == "netlist" and len(argv) != 4):
        sys.stderr.write(__doc__)
        return 2
    try:
        lanes = config.read(argv[1])["lanes"]
    except config.ConfigError as error:
        print("CONFIG FAIL: %s" % error)
        return 1
    if argv[2] == "netlist":
        return check_netlist(argv[1], lanes, argv[3])
    return check_logs(lanes, argv[3:], "configuration %s" % argv[1])


if __name__ == "__main__":
    sys.exit(main(sys.argv))
