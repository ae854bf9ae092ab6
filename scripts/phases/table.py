#!/usr/bin/env python3
"""usage: scripts/phases/table.py WORKLOAD_LOG CONFIG LANES

The table of cycles by phase from the PHASES lines of
tests/phases/phase_probe.sv in a workload log. Fails on a PHASES line it
cannot read, a set the bench counted without a line, phases that do not add
up, or a longest set that is not the bench's weight set figure less the 3
cycles between the command's handshake and its acceptance.
"""
import re
import sys

ACCEPT_CYCLES = 3

if len(sys.argv) != 4:
    sys.exit(__doc__)
path, config, lanes = sys.argv[1], sys.argv[2], sys.argv[3]
names = ("power_method", "gains", "balancing", "scaling", "stream", "total")
line_re = re.compile(r"^PHASES set (\d+): " + " ".join(r"%s (-?\d+)" % n for n in names) + r"$")
sets, figure, counted, errors = [], None, None, []
for line in open(path):
    line = line.rstrip("\n")
    if line.startswith("PHASES "):
        match = line_re.match(line)
        if match:
            sets.append([int(v) for v in match.groups()[1:]])
        else:
            errors.append(line)
    elif line.startswith("FIGURE weightset_cycles "):
        figure = int(line.split()[2])
    elif line.startswith("summary:") and "sets since the last reset" in line:
        counted = int(re.search(r"(\d+) sets since the last reset", line).group(1))
if errors:
    print("PHASES FAIL: " + "; ".join(errors))
    sys.exit(1)
if figure is None or counted is None:
    print("PHASES FAIL: the run printed no weight set figure or set count")
    sys.exit(1)
if len(sets) != counted or not sets:
    print("PHASES FAIL: %d sets with phases, the bench counted %d" % (len(sets), counted))
    sys.exit(1)
if any(v < 0 for s in sets for v in s) or any(sum(s[:5]) != s[5] for s in sets):
    print("PHASES FAIL: a phase is negative or the phases do not add up")
    sys.exit(1)
longest = max(s[5] for s in sets)
print("cycles by phase, run workload, configuration %s (%s lanes)" % (config, lanes))
print("%-6s" % "set" + "".join("%14s" % n for n in names))
for i, s in enumerate(sets, 1):
    print("%-6d" % i + "".join("%14d" % v for v in s))
print("longest set %d cycles from the command, bench figure %d from its handshake" % (longest, figure))
# The bench counts from the command's handshake on sched, the probe from
# the core's acceptance, which comes 3 cycles later at 4 and 8 lanes alike.
if figure - longest != ACCEPT_CYCLES:
    print("PHASES FAIL: the longest set differs from the bench's figure by %d cycles" % (figure - longest))
    sys.exit(1)
print("PHASES PASS")
