#!/usr/bin/env python3
"""usage: saif_window.py BEFORE UNTIL OUT SCOPE

BEFORE and UNTIL come from one run and open at the window's start, so their
difference holds exactly the toggles and high times inside the window. A
slash in a flat name becomes a double underscore, as in the netlist copy of
flat_names.py, because the SAIF reader takes every slash for the hierarchy
divider.
"""

import re
import sys

ENTRY = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)$")
UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
CLOCKS = ("clk", "apb_clk")


def fail(message):
    print(f"saif_window: {message}", file=sys.stderr)
    sys.exit(1)


def flat(name):
    return name.replace("/", "__")


def main():
    if len(sys.argv) != 5:
        fail("usage: saif_window.py BEFORE UNTIL OUT SCOPE")
    before_path, until_path, out_path, scope = sys.argv[1:]

    duration = None
    step = None
    entries = 0
    path = []
    clock_toggles = {}
    with open(before_path) as before, open(until_path) as until, open(out_path, "w") as out:
        for number, (early, late) in enumerate(zip(before, until), start=1):
            early = early.rstrip("\n")
            late = late.rstrip("\n")

            match_early = DURATION.match(early)
            match_late = DURATION.match(late)
            if match_early or match_late:
                if not (match_early and match_late):
                    fail(f"line {number}: DURATION in one file only")
                duration = int(match_late.group(1)) - int(match_early.group(1))
                if duration <= 0:
                    fail(f"the window is empty ({duration} time units)")
                out.write(f"(DURATION {duration})\n")
                continue

            match_early = ENTRY.match(early)
            match_late = ENTRY.match(late)
            if match_early or match_late:
                if not (match_early and match_late) or match_early.group(2) != match_late.group(2):
                    fail(f"line {number}: the files list different signals")
                if duration is None:
                    fail("no DURATION before the first signal")
                indent, name = match_late.group(1), match_late.group(2)
                high = int(match_late.group(4)) - int(match_early.group(4))
                toggles = int(match_late.group(8)) - int(match_early.group(8))
                if high < 0 or high > duration or toggles < 0:
                    fail(f"line {number}: {name} has T1 {high} and TC {toggles} in a window of {duration}")
                if "/".join(part for part in path if part) == scope and name in CLOCKS:
                    clock_toggles[name] = toggles
                out.write(f"{indent}({flat(name)} (T0 {duration - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                entries += 1
                continue

            if early != late:
                fail(f"line {number}: the files differ in structure")
            text = early.strip()
            match = TIMESCALE.match(text)
            if match:
                step = int(match.group(1)) * UNITS[match.group(2)]
            if text.startswith("(INSTANCE "):
                path.append(text.split()[1])
                out.write(flat(early) + "\n")
                continue
            if text.startswith("(NET"):
                path.append(None)
            elif text == ")" and path:
                path.pop()
            out.write(early + "\n")

        if before.readline() or until.readline():
            fail("the files differ in length")

    if duration is None or step is None or entries == 0:
        fail("no DURATION, TIMESCALE or signal found")
    print(f"window {duration * step * 1e9:.3f} ns, {entries} signal bits")
    for name in CLOCKS:
        if not clock_toggles.get(name):
            fail(f"{name} does not toggle at {scope}")
        period = 2 * duration * step / clock_toggles[name]
        print(f"clock {name} period {period * 1e12:.2f} ps, {clock_toggles[name]} toggles")


if __name__ == "__main__":
    main()
