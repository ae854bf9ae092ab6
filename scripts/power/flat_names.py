#!/usr/bin/env python3
"""usage: flat_names.py NETLIST SPEF OUT_NETLIST OUT_SPEF

The SAIF reader takes every slash for the hierarchy divider, so the copies
have a double underscore for each slash in a flat name.
"""

import re
import sys

ESCAPED = re.compile(r"\\\S+")


def fail(message):
    print(f"flat_names: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: flat_names.py NETLIST SPEF OUT_NETLIST OUT_SPEF")
    netlist, spef, out_netlist, out_spef = sys.argv[1:]

    # netlist: only escaped names hold a slash
    before = set()
    after = set()

    def rename(match):
        name = match.group(0)
        before.add(name)
        flat = name.replace("/", "__")
        after.add(flat)
        return flat

    with open(netlist) as source, open(out_netlist, "w") as out:
        for line in source:
            if "\\" in line:
                line = ESCAPED.sub(rename, line)
            out.write(line)
    if not before:
        fail(f"{netlist} has no escaped names")
    if len(after) != len(before):
        fail(f"{len(before) - len(after)} names of {netlist} coincide once renamed")

    # parasitics: every slash after the header is part of a name
    divider = False
    names = False
    with open(spef) as source, open(out_spef, "w") as out:
        for line in source:
            if line.startswith("*DIVIDER"):
                # With another divider a slash is part of a flat name as well.
                if len(line.split()) != 2 or len(line.split()[1]) != 1:
                    fail(f"{spef} has no single-character divider: {line.strip()}")
                divider = True
            elif line.startswith("*NAME_MAP"):
                names = True
            elif names:
                line = line.replace("/", "__")
            out.write(line)
    if not divider or not names:
        fail(f"{spef} has no *DIVIDER or no *NAME_MAP")
    print(f"{len(before)} escaped names renamed")


if __name__ == "__main__":
    main()
