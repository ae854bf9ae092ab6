#!/usr/bin/env python3
"""Compare the signal pins of two LEF abstracts of the block by name, direction,
layer, edge and order along the edge, ignoring their positions.

usage: pin_order.py LEF_A LEF_B
"""
import re
import sys


def edges(lef_file):
    with open(lef_file) as handle:
        text = handle.read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL no SIZE line in {lef_file}")
    width, height = float(size.group(1)), float(size.group(2))

    by_edge = {"west": [], "south": [], "east": [], "north": []}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body)
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not (direction and layer and rect):
            raise SystemExit(f"FAIL pin {name} in {lef_file} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        along = x if edge in ("south", "north") else y
        by_edge[edge].append((along, name, direction.group(1), layer.group(1)))
    return {edge: [pin[1:] for pin in sorted(pins)] for edge, pins in by_edge.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_order.py LEF_A LEF_B")
    first, second = (edges(name) for name in sys.argv[1:3])

    differences = []
    for edge in first:
        if first[edge] == second[edge]:
            continue
        if len(first[edge]) != len(second[edge]):
            differences.append(f"{edge}: {len(first[edge])} pins against {len(second[edge])}")
            continue
        for index, (old, new) in enumerate(zip(first[edge], second[edge])):
            if old != new:
                differences.append(f"{edge} pin {index}: {' '.join(old)} against {' '.join(new)}")
                break

    if differences:
        print("PIN ORDER DIFFERS: " + ", ".join(differences))
        sys.exit(1)
    counts = ", ".join(f"{edge} {len(pins)}" for edge, pins in first.items())
    print(f"PIN ORDER SAME: {sum(len(pins) for pins in first.values())} signal pins ({counts})")


if __name__ == "__main__":
    main()
