#!/usr/bin/env python3
"""usage: figures.py DIR LIMIT_PCT [--netlist FILE] [--spef FILE] [--macro-liberty FILE ...]"""

import argparse
import math
import os
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")
RUNS = ("idle", "workload")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_summary(path):
    values = {}
    try:
        with open(path) as summary:
            lines = summary.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    known = {"annotated_pct"} | {f"{group}_{part}" for group in GROUPS for part in PARTS}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in known:
            fail(f"{path} line {number} is not understood: {line!r}")
        if fields[0] in values:
            fail(f"{path} gives {fields[0]} twice")
        try:
            value = float(fields[1])
        except ValueError:
            fail(f"{path} line {number} has no number: {line!r}")
        if not math.isfinite(value) or value < 0.0:
            fail(f"{path} line {number} has an impossible value: {line!r}")
        values[fields[0]] = value
    for key in sorted(known):
        if key not in values:
            fail(f"{path} has no {key}")

    # the parts add up to each group, and the groups to the total
    def close(left, right):
        return abs(left - right) <= 1e-3 * max(abs(left), abs(right)) + 1e-9

    for group in GROUPS:
        parts = sum(values[f"{group}_{part}"] for part in PARTS[:3])
        if not close(parts, values[f"{group}_total"]):
            fail(f"{path}: the parts of {group} do not add up to its total")
    for part in PARTS:
        groups = sum(values[f"{group}_{part}"] for group in GROUPS[:-1])
        if not close(groups, values[f"Total_{part}"]):
            fail(f"{path}: the groups' {part} power does not add up to the total")
    for group in ("Sequential", "Clock", "Macro"):
        if values[f"{group}_total"] <= 0.0:
            fail(f"{path} has no {group} power, so a library or the activity is missing")

    # standard cells are all but the macros and pads, clock tree included
    for part in PARTS:
        values[f"cells_{part}"] = values[f"Total_{part}"] - values[f"Macro_{part}"] - values[f"Pad_{part}"]
    return values


def read_window(path):
    window = clock = None
    try:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*window ([\d.]+) ns,", line)
                if match:
                    window = float(match.group(1))
                match = re.match(r"\s*clock clk period ([\d.]+) ps,", line)
                if match:
                    clock = float(match.group(1))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if window is None or clock is None:
        fail(f"{path} has no window length or clk period")
    return window, clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("limit", type=float)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    arguments = parser.parse_args()
    folder = arguments.folder

    power = {run: read_summary(os.path.join(folder, f"{run}_summary.txt")) for run in RUNS}
    windows = {run: read_window(os.path.join(folder, f"{run}.window.txt")) for run in RUNS}
    if not arguments.macro_liberty:
        fail("no SRAM Liberty named, so the source of the macro figures is unknown")

    rows = [
        ("cells_with_clock_tree_mw", "standard cells, clock tree included", "cells_total"),
        ("clock_tree_mw", "  clock tree alone", "Clock_total"),
        ("sram_macros_estimate_mw", "SRAM macros (estimate)", "Macro_total"),
        ("total_mw", "total", "Total_total"),
        ("leakage_cells_mw", "leakage, standard cells", "cells_leakage"),
        ("leakage_sram_estimate_mw", "leakage, SRAM macros (estimate)", "Macro_leakage"),
        ("leakage_total_mw", "leakage, total", "Total_leakage"),
    ]
    lines = [f"{'power at TT, mW':<36} {'idle':>10} {'load':>10}"]
    for _, label, key in rows:
        lines.append(f"{label:<36} {power['idle'][key] * 1e3:>10.3f} {power['workload'][key] * 1e3:>10.3f}")
    lines.append(f"{'activity window, ns':<36} {windows['idle'][0]:>10.0f} {windows['workload'][0]:>10.0f}")
    lines.append(f"{'clk period in the bench, ps':<36} {windows['idle'][1]:>10.2f} {windows['workload'][1]:>10.2f}")
    lines.append(f"{'pins with simulated activity, %':<36} "
                 f"{power['idle']['annotated_pct']:>10.2f} {power['workload']['annotated_pct']:>10.2f}")
    if arguments.netlist or arguments.spef:
        lines.append(f"netlist {arguments.netlist}, parasitics {arguments.spef}")
    names = ", ".join(os.path.basename(name) for name in arguments.macro_liberty)
    lines.append(f"SRAM figures are estimates from the kit's typical-only views ({names}).")

    cells = power["workload"]["cells_total"]
    ratio = 100.0 * power["idle"]["cells_total"] / cells
    verdict = "PASS" if ratio <= arguments.limit else "FAIL"
    lines.append(f"{verdict} idle standard-cell power, clock tree included, {ratio:.2f}% "
                 f"of the load's (limit {arguments.limit:g}%)")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, "figures.txt"), "w") as report:
        report.write(text)
    with open(os.path.join(folder, "figures.csv"), "w") as table:
        table.write("figure,idle,load\n")
        for key, _, source in rows:
            table.write(f"{key},{power['idle'][source] * 1e3:.4f},{power['workload'][source] * 1e3:.4f}\n")
        table.write(f"window_ns,{windows['idle'][0]:.0f},{windows['workload'][0]:.0f}\n")
        table.write(f"idle_ratio_pct,{ratio:.3f},\n")
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
