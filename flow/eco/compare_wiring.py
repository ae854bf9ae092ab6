#!/usr/bin/env python3
"""Nets whose wiring differs between the base and the patched layout.

usage: compare_wiring.py BASE_DEF ECO_DEF TOUCHED_NETS REPORT

Fails where a net outside the patch, or any clock net, has other wiring, or
where a component is added, removed, moved or resized.
"""
import re
import sys


def sections(def_file):
    with open(def_file) as handle:
        text = handle.read()
    nets = {}
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no NETS section in {def_file}")
    for statement in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        name = statement.split(None, 1)[0]
        routing = statement.split("+ ROUTED", 1)
        wires = " ".join(routing[1].split()) if len(routing) > 1 else ""
        clock = "+ USE CLOCK" in statement
        nets[name.replace("\\", "")] = (wires, clock)
    match = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"no COMPONENTS section in {def_file}")
    components = {}
    for statement in re.split(r"^\s*- ", match.group(1), flags=re.M)[1:]:
        fields = statement.split()
        components[fields[0]] = " ".join(fields[1:])
    return nets, components


def wire_length(wires):
    length = 0
    for path in re.split(r"\bNEW\b", re.sub(r"RECT \([^)]*\)", "", wires)):
        previous = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length


def main():
    base_file, eco_file, touched_file, report_file = sys.argv[1:]
    base_nets, base_cells = sections(base_file)
    eco_nets, eco_cells = sections(eco_file)
    with open(touched_file) as handle:
        touched = {line.strip().replace("\\", "") for line in handle if line.strip()}

    changed = sorted(name for name in eco_nets if name in base_nets and eco_nets[name][0] != base_nets[name][0])
    beyond = [name for name in changed if name not in touched]
    clocks = [name for name in changed if eco_nets[name][1] or base_nets[name][1]]
    new = sorted(set(eco_nets) - set(base_nets))
    lost = sorted(set(base_nets) - set(eco_nets))
    cells_changed = [name for name in base_cells if eco_cells.get(name) != base_cells[name]]
    cells_added = sorted(set(eco_cells) - set(base_cells))
    before = sum(wire_length(base_nets[name][0]) for name in touched if name in base_nets)
    after = sum(wire_length(eco_nets[name][0]) for name in touched if name in eco_nets)

    lines = [
        f"nets in the patch: {len(touched)} ({len(new)} new)",
        f"nets rerouted: {len(changed) + len(new)}, beyond the patch: {len(beyond)}, clock nets: {len(clocks)}",
        f"nets removed: {len(lost)}",
        f"components added: {len(cells_added)}, moved, resized or removed: {len(cells_changed)}",
        f"wire of the patch's nets, in DEF units: {before} before, {after} after, {after - before:+d}",
    ]
    lines += [f"  rerouted beyond the patch: {name}" for name in beyond[:20]]
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if beyond or clocks or lost or cells_changed or cells_added:
        print("WIRING FAIL")
        sys.exit(1)
    print("WIRING PASS")


if __name__ == "__main__":
    main()
