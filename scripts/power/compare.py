#!/usr/bin/env python3
"""usage: compare.py WORKLOAD_SUMMARY IDLE_SUMMARY LIMIT_PCT"""

import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    values = {}
    try:
        with open(path) as summary:
            for line in summary:
                fields = line.split()
                if len(fields) == 2:
                    values[fields[0]] = float(fields[1])
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for group in GROUPS:
        for part in PARTS:
            if f"{group}_{part}" not in values:
                fail(f"{path} has no {group} {part} power")
    if "annotated_pct" not in values:
        fail(f"{path} has no annotated share")

    # standard cells are all but the macros and pads
    for part in PARTS:
        values[f"cells_{part}"] = values[f"Total_{part}"] - values[f"Macro_{part}"] - values[f"Pad_{part}"]
    return values


def main():
    if len(sys.argv) != 4:
        fail("usage: compare.py WORKLOAD_SUMMARY IDLE_SUMMARY LIMIT_PCT")
    workload = read(sys.argv[1])
    idle = read(sys.argv[2])
    limit = float(sys.argv[3])

    rows = [
        ("standard cells, internal", "cells_internal"),
        ("standard cells, switching", "cells_switching"),
        ("standard cells, leakage", "cells_leakage"),
        ("  of which sequential", "Sequential_total"),
        ("  of which combinational", "Combinational_total"),
        ("  of which clock tree", "Clock_total"),
        ("standard cells, total", "cells_total"),
        ("SRAM macros, total", "Macro_total"),
        ("all, total", "Total_total"),
    ]
    print(f"{'power at TT, mW':<28} {'workload':>10} {'idle':>10}")
    for label, key in rows:
        print(f"{label:<28} {workload[key] * 1e3:>10.4f} {idle[key] * 1e3:>10.4f}")
    print(f"{'annotated pins, %':<28} {workload['annotated_pct']:>10.2f} {idle['annotated_pct']:>10.2f}")

    if workload["cells_total"] <= 0.0:
        fail("the workload has no standard-cell power")
    ratio = 100.0 * idle["cells_total"] / workload["cells_total"]
    verdict = "PASS" if ratio <= limit else "FAIL"
    print(f"{verdict} idle standard-cell power {ratio:.2f}% of the workload's (limit {limit:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
