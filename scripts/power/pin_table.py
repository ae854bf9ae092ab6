#!/usr/bin/env python3
"""usage: pin_table.py ROUTED.def"""

import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    units = die = declared = None
    ended = False
    pins = []
    pin = None
    with open(path) as def_file:
        for line in def_file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "UNITS":
                units = int(fields[3])
            elif fields[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif fields[0] == "PINS":
                declared = int(fields[1])
                pin = {}
            elif fields[0] == "END" and fields[1] == "PINS":
                if pin:
                    pins.append(pin)
                ended = True
                break
            elif pin is None:
                continue
            elif fields[0] == "-":
                if pin:
                    pins.append(pin)
                pin = {"name": fields[1], "shapes": [], "use": "SIGNAL", "direction": ""}
                for key in ("DIRECTION", "USE"):
                    if key in fields:
                        pin[key.lower()] = fields[fields.index(key) + 1]
            if pin is not None and "LAYER" in fields:
                numbers = [int(value) for value in re.findall(r"-?\d+", line.split("(", 1)[1])]
                pin["shapes"].append((fields[fields.index("LAYER") + 1], numbers))
            if pin is not None and ("FIXED" in fields or "PLACED" in fields):
                at = line.split("FIXED" if "FIXED" in fields else "PLACED")[1]
                pin["origin"] = [int(value) for value in re.findall(r"-?\d+", at)][:2]
                if not at.split(")")[1].split()[0] == "N":
                    fail(f"pin {pin['name']} is not placed in orientation N")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not pins or not ended or len(pins) != declared:
        fail(f"{path} has {len(pins)} whole pins of the {declared} it declares")
    for pin in pins:
        if "origin" not in pin or not pin["shapes"]:
            fail(f"pin {pin['name']} has no placed shape")
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x, "east": die[0] - x, "south": y, "north": die[1] - y}
    return min(distances, key=distances.get)


def index_range(indices):
    if not indices:
        return ""
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(index) for index in indices) + "]"


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py ROUTED.def")
    units, die, pins = read_pins(sys.argv[1])
    order = ("west", "south", "east", "north")

    # signal pins
    groups = defaultdict(lambda: {"indices": [], "along": []})
    signals = 0
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signals += 1
        layer, box = pin["shapes"][0]
        x = pin["origin"][0] + (box[0] + box[2]) / 2
        y = pin["origin"][1] + (box[1] + box[3]) / 2
        edge = edge_of(x, y, die)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        bus = match.group(1) if match else pin["name"]
        group = groups[(edge, bus, pin["direction"].lower(), layer)]
        if match:
            group["indices"].append(int(match.group(2)))
        group["along"].append((x if edge in ("south", "north") else y) / units)

    rows = []
    for (edge, bus, direction, layer), group in sorted(
            groups.items(), key=lambda item: (order.index(item[0][0]), min(item[1]["along"]))):
        span = f"{min(group['along']):.3f}"
        if len(group["along"]) > 1:
            span += f" to {max(group['along']):.3f}"
        rows.append((edge, f"``{bus}{index_range(group['indices'])}``", direction,
                     layer, str(len(group["along"])), span))
    header = ("Edge", "Pins", "Direction", "Layer", "Count", "Along the edge, um")
    print_table(header, rows)
    print(f"\n{signals} signal pins, die {die[0] / units:.3f} x {die[1] / units:.3f} um\n")

    # supply pins
    supplies = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = defaultdict(list)
        for layer, box in pin["shapes"]:
            low = [pin["origin"][0] + box[0], pin["origin"][1] + box[1]]
            high = [pin["origin"][0] + box[2], pin["origin"][1] + box[3]]
            across = 0 if high[0] - low[0] < high[1] - low[1] else 1
            straps[layer].append(((low[across] + high[across]) / 2, high[across] - low[across],
                                  low[1 - across], high[1 - across], across))
        for layer, shapes in sorted(straps.items()):
            if len({shape[4] for shape in shapes}) != 1:
                fail(f"{pin['name']} has straps of both directions on {layer}")
            centres = sorted(shape[0] for shape in shapes)
            steps = {round(second - first) for first, second in zip(centres, centres[1:])}
            pitch = f"{steps.pop() / units:.3f}" if len(steps) == 1 else "uneven"
            axis = "y" if shapes[0][4] == 0 else "x"
            supplies.append((f"``{pin['name']}``", layer, "vertical" if axis == "y" else "horizontal",
                             str(len(shapes)), f"{max(shape[1] for shape in shapes) / units:.3f}", pitch,
                             f"{centres[0] / units:.3f} to {centres[-1] / units:.3f}",
                             f"{axis} {min(shape[2] for shape in shapes) / units:.3f} to "
                             f"{max(shape[3] for shape in shapes) / units:.3f}"))
    if not supplies:
        fail("no supply pins")
    print_table(("Net", "Layer", "Straps", "Count", "Width um", "Pitch um", "Centres um", "Extent um"),
                supplies)


def print_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
