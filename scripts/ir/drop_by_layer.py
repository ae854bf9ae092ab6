#!/usr/bin/env python3
"""Split the static drop of the sign-off ir check by layer.

The ir check writes, for each supply net, the current in every grid segment
(NET.current.csv) and the voltage at every cell pin (NET.voltage.csv). This
script rebuilds the voltage of every grid node from those currents and the
segments' resistances, starting from the block's pins on the top layer, and
reports for the worst pins where their drop arises: in each metal layer and
each via layer on the path from the pins.

A node's voltage is the best over its neighbours of V(neighbour) - I*R
(taken from the supply side): over the segment through which the current
really arrives this is exact, and over any other it is lower, so a search in
the order of the drop gives each node its voltage. The rebuilt voltages of
the cell pins are compared with the check's own, and the report says how
far they lie apart; resistances that don't fit the layout show as a large
difference there.

The width of each layer's straps and the cuts of each via layer's vias are
those the layout's DEF uses most on the supply nets (--def), or given.

usage: drop_by_layer.py IR_DIR --def DEF [--top N] [--net VDD --net VSS]
"""
import argparse
import bisect
import csv
import heapq
import math
import os
import re
import sys
from collections import defaultdict

# Sheet resistance (ohm per square) of each metal and resistance of one cut
# of each via layer, as the ir check of the kit applies them.
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
       "V6": 8.2, "V7": 8.2, "V8": 6.3}


def parse_pairs(text, kind):
    out = {}
    for item in text.split(","):
        key, _, value = item.partition("=")
        if not value:
            sys.exit(f"drop_by_layer: cannot read {kind} entry '{item}'")
        out[key] = float(value)
    return out


def grid_from_def(path):
    """Most used strap width of each metal layer and most used via's cut count
    of each via layer, on the DEF's supply nets."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"drop_by_layer: cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    vias = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    nets = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if not units or not vias or not nets:
        sys.exit(f"drop_by_layer: {path} has no units, VIAS or SPECIALNETS")
    dbu = float(units.group(1))
    cuts_of = {}
    for body in vias.group(1).split("\n    - ")[1:]:
        name = body.split()[0]
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", body)
        layers = re.search(r"LAYERS \S+ (V\d) \S+", body)
        rects = re.findall(r"RECT (V\d) ", body)
        if rowcol and layers:
            cuts_of[name] = (layers.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif layers:
            cuts_of[name] = (layers.group(1), 1)
        elif rects and len(set(rects)) == 1:
            cuts_of[name] = (rects[0], len(rects))
        else:
            sys.exit(f"drop_by_layer: {path}: cannot read the cuts of via {name}")
    widths = defaultdict(lambda: defaultdict(int))
    used = defaultdict(lambda: defaultdict(int))
    for layer, width in re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN)", nets.group(1)):
        if int(width) > 0:
            widths[layer][int(width) / dbu] += 1
    for name in re.findall(r"\) (\S+)\s*(?=\n|NEW|;)", nets.group(1)):
        if name in cuts_of:
            layer, cuts = cuts_of[name]
            used[layer][cuts] += 1
    width = {layer: max(counts, key=counts.get) for layer, counts in widths.items()}
    cuts = {layer: max(counts, key=counts.get) for layer, counts in used.items()}
    return width, cuts


def layer_index(layer):
    return int(layer[1:])


def read_segments(path, width, cuts):
    graph = defaultdict(list)
    count = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7:
            sys.exit(f"drop_by_layer: {path}: unexpected header {header}")
        for line, row in enumerate(rows, start=2):
            if len(row) != 7:
                sys.exit(f"drop_by_layer: {path}:{line}: cannot read {row}")
            l0, x0, y0, l1, x1, y1, amps = row
            try:
                x0, y0, x1, y1, amps = map(float, (x0, y0, x1, y1, amps))
            except ValueError:
                sys.exit(f"drop_by_layer: {path}:{line}: cannot read {row}")
            if l0 == l1:
                if width.get(l0, 0) <= 0:
                    sys.exit(f"drop_by_layer: {path}:{line}: no width for {l0}")
                length = abs(x1 - x0) + abs(y1 - y0)
                ohms = SHEET[l0] * length / width[l0]
                via = l0
            else:
                low = min(layer_index(l0), layer_index(l1))
                via = f"V{low}"
                if via not in cuts:
                    sys.exit(f"drop_by_layer: {path}:{line}: no cut count for {via}")
                ohms = CUT[via] / cuts[via]
            a = (l0, round(x0, 4), round(y0, 4))
            b = (l1, round(x1, 4), round(y1, 4))
            drop = amps * ohms
            graph[a].append((b, drop, via))
            graph[b].append((a, drop, via))
            count += 1
    if count == 0:
        sys.exit(f"drop_by_layer: {path}: no segments")
    return graph


def read_pins(path):
    pins = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 6:
            sys.exit(f"drop_by_layer: {path}: unexpected header {header}")
        for line, row in enumerate(rows, start=2):
            if len(row) != 6:
                sys.exit(f"drop_by_layer: {path}:{line}: cannot read {row}")
            inst, term, layer, x, y, volts = row
            try:
                pins.append((inst, layer, float(x), float(y), float(volts)))
            except ValueError:
                sys.exit(f"drop_by_layer: {path}:{line}: cannot read {row}")
    if not pins:
        sys.exit(f"drop_by_layer: {path}: no pins")
    return pins


def solve(graph, top):
    """Drop of every node from the top layer's nodes, and the segment it came by."""
    drop = {}
    came = {}
    heap = [(0.0, node) for node in graph if node[0] == top]
    if not heap:
        sys.exit(f"drop_by_layer: no node on {top}")
    for _, node in heap:
        drop[node] = 0.0
    heapq.heapify(heap)
    done = set()
    while heap:
        d, node = heapq.heappop(heap)
        if node in done:
            continue
        done.add(node)
        for other, seg, layer in graph[node]:
            nd = d + seg
            if nd < drop.get(other, math.inf) - 1e-15:
                drop[other] = nd
                came[other] = (node, seg, layer)
                heapq.heappush(heap, (nd, other))
    return drop, came


def nearest(rows, drop, layer, x, y):
    """The grid node nearest a pin that lies between nodes: on its layer and
    row if there is one, else the nearest node of any layer."""
    xs = rows.get((layer, round(y, 4)))
    if xs:
        i = bisect.bisect_left(xs, x)
        best = min(xs[max(i - 1, 0):i + 1], key=lambda v: abs(v - x))
        return (layer, best, round(y, 4))
    return min(drop, key=lambda n: abs(n[1] - x) + abs(n[2] - y))


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    ap.add_argument("ir_dir")
    ap.add_argument("--net", action="append")
    ap.add_argument("--top", type=int, default=5)
    ap.add_argument("--supply", type=float, default=0.7)
    ap.add_argument("--pin-layer", default="M9")
    ap.add_argument("--def", dest="def_file", required=True,
                    help="the layout's DEF, for strap widths and via cuts")
    ap.add_argument("--width", default="M3=0.036,M4=0.096",
                    help="width of layers where the DEF has no strap, um, "
                    "and widths that override the DEF's")
    ap.add_argument("--cuts", default="V1=6",
                    help="cuts of a via layer that the DEF gives as one long via "
                    "(V1 along the rails: cuts between two grid nodes), and overrides")
    args = ap.parse_args()
    width, cuts = grid_from_def(args.def_file)
    width.update(parse_pairs(args.width, "width"))
    cuts.update(parse_pairs(args.cuts, "cuts"))
    print("widths um: " + " ".join(f"{k} {width[k]:g}" for k in sorted(width)))
    print("cuts: " + " ".join(f"{k} {cuts[k]:g}" for k in sorted(cuts)))
    status = 0
    for net in args.net or ["VDD", "VSS"]:
        graph = read_segments(os.path.join(args.ir_dir, f"{net}.current.csv"), width, cuts)
        pins = read_pins(os.path.join(args.ir_dir, f"{net}.voltage.csv"))
        drop, came = solve(graph, args.pin_layer)
        ground = args.supply if net == "VDD" else 0.0
        rows = defaultdict(list)
        for node in drop:
            rows[(node[0], node[2])].append(node[1])
        for key in rows:
            rows[key].sort()
        errors = []
        worst = []
        for inst, layer, x, y, volts in pins:
            checked = abs(volts - ground)
            node = (layer, round(x, 4), round(y, 4))
            if node in drop:
                errors.append(abs(drop[node] - checked))
            else:
                node = nearest(rows, drop, layer, x, y)
            worst.append((checked, inst, node))
        worst.sort(reverse=True)
        if not errors:
            print(f"{net}: no cell pin lies on a grid node")
            status = 1
            continue
        errors.sort()
        print(f"{net}: worst drop {worst[0][0]*1e3:.2f} mV ({100*worst[0][0]/args.supply:.2f}%) "
              f"at {worst[0][1]} ({worst[0][2][1]}, {worst[0][2][2]})")
        print(f"  rebuilt against checked pin voltages, {len(errors)} pins: "
              f"median {errors[len(errors)//2]*1e3:.3f} mV, worst {errors[-1]*1e3:.3f} mV")
        for checked, inst, node in worst[:args.top]:
            parts = defaultdict(float)
            at = node
            while at in came:
                prev, seg, layer = came[at]
                parts[layer] += seg
                at = prev
            order = sorted(parts, key=lambda k: (layer_index(k), k[0]))
            split = "  ".join(f"{k} {parts[k]*1e3:.2f}" for k in order)
            print(f"  {checked*1e3:6.2f} mV ({node[1]:.1f}, {node[2]:.1f}) {inst}")
            print(f"      rebuilt {drop[node]*1e3:.2f} mV: {split}")
    return status


if __name__ == "__main__":
    sys.exit(main())
