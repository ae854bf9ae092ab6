#!/usr/bin/env python3
"""Cells and area of a synthesized unit by part.

Each register is assigned to a part by its name. A logic cell belongs to
the part whose registers it feeds, found by walking back from every
register input through logic only. A cell that feeds registers of more
than one part counts as shared, and one that feeds only outputs of the unit
counts under "outputs".
"""
import argparse
import collections
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CELL = re.compile(r"^\s+(\S+_ASAP7_75t_\w+|\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def cell_areas(lefs):
    areas = {}
    name = None
    for path in lefs:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


def read_module(netlist, module):
    cells = []
    inside = False
    current = None
    for line in open(netlist):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == module
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = CELL.match(line)
        if match and not line.lstrip().startswith((".", "input", "output", "wire")):
            current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            cells.append(current)
            continue
        match = PIN.match(line)
        if match and current is not None:
            current["pins"][match.group(1)] = match.group(2).strip()
    if not cells:
        sys.exit(f"no cells found for module {module}")
    return cells


def register_base(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("parts", help="file of lines: part pattern...")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    patterns = []
    for line in open(args.parts):
        words = line.split()
        if words and not words[0].startswith("#"):
            patterns.append((words[0], words[1:]))

    cells = read_module(args.netlist, args.module)
    driver = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = cell

    def is_register(cell):
        return cell["type"].startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC"))

    def part_of(cell):
        base = register_base(cell["name"])
        for part, globs in patterns:
            if any(fnmatch.fnmatchcase(base, glob) for glob in globs):
                return part
        return None

    owners = collections.defaultdict(set)
    unknown = set()
    for cell in cells:
        if not is_register(cell):
            continue
        part = part_of(cell)
        if part is None:
            unknown.add(register_base(cell["name"]))
            continue
        cell["part"] = part
        stack = [net for pin, net in cell["pins"].items() if pin not in OUTPUT_PINS and pin != "CLK"]
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or is_register(source) or id(source) in seen:
                continue
            if "_ASAP7_" not in source["type"]:
                continue
            seen.add(id(source))
            owners[id(source)].add(part)
            stack.extend(n for p, n in source["pins"].items() if p not in OUTPUT_PINS)
    if unknown:
        sys.exit("registers without a part: " + " ".join(sorted(unknown)))

    table = collections.OrderedDict((part, [0, 0, 0.0]) for part, _ in patterns)
    table["shared"] = [0, 0, 0.0]
    table["outputs"] = [0, 0, 0.0]
    table["sub-units"] = [0, 0, 0.0]
    for cell in cells:
        if "_ASAP7_" not in cell["type"]:
            table["sub-units"][0] += 1
            continue
        area = areas.get(cell["type"])
        if area is None:
            sys.exit(f"no area for {cell['type']}")
        if is_register(cell):
            row = table[cell["part"]]
            row[1] += 1
        else:
            parts = owners.get(id(cell), set())
            row = table[next(iter(parts))] if len(parts) == 1 else table["shared" if parts else "outputs"]
        row[0] += 1
        row[2] += area

    print(f"{'part':24s} {'cells':>7s} {'registers':>9s} {'area um2':>9s}")
    total = [0, 0, 0.0]
    for part, (count, registers, area) in table.items():
        if count:
            print(f"{part:24s} {count:7d} {registers:9d} {area:9.1f}")
        total = [total[0] + count, total[1] + registers, total[2] + area]
    print(f"{'total':24s} {total[0]:7d} {total[1]:9d} {total[2]:9.1f}")


if __name__ == "__main__":
    main()
