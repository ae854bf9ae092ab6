#!/usr/bin/env python3
"""usage: scripts/floorplan/digest.py [--source TEXT] DEF
       scripts/floorplan/digest.py --compare DIGEST DEF

The SRAM macros and pins of a DEF, one sorted line each, or their
comparison with a digest written before.
"""
import argparse
import collections
import os
import shlex
import sys

HEADER = "# floorplan digest of "
KINDS = ("macro", "pin", "supply")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
PIN_VALUES = ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
SHAPES = ("LAYER", "POLYGON", "VIA")
SHOWN = 10


def fail(message):
    print("FLOORPLAN DIGEST FAIL: " + message)
    sys.exit(1)


def statements(lines, section, path):
    declared = None
    count = 0
    words = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if declared is None:
            if len(fields) < 2 or not fields[1].isdigit():
                fail(f"{path}: {section} has no count: {line.strip()}")
            declared = int(fields[1])
            continue
        if fields[0] == "END":
            if fields[1:2] != [section] or words:
                fail(f"{path}: {section} ends inside a statement")
            if count != declared:
                fail(f"{path}: {section} declares {declared} entries, {count} read")
            return
        if not words and fields[0] != "-":
            fail(f"{path}: {section} line cannot be read: {line.strip()}")
        words.extend(fields)
        if words[-1] == ";":
            count += 1
            yield words[:-1]
            words = []
    fail(f"{path}: {section} has no END")


def placement(words, start, where):
    status = words[start]
    if status == "UNPLACED":
        return [status, "-", "-", "-"]
    if start + 5 >= len(words) or words[start + 1] != "(" or words[start + 4] != ")":
        fail(f"{where}: placement cannot be read")
    return [status, words[start + 2], words[start + 3], words[start + 5]]


def macro_line(words, path):
    name, master = words[1], words[2]
    if not master.startswith("fakeram"):
        return None
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in PLACEMENTS + ("UNPLACED",):
            return " ".join(["macro", name, master] + placement(words, index + 1, f"{path}: macro {name}"))
    fail(f"{path}: macro {name} has no placement")


def pin_lines(words, path):
    name = words[1]
    where = f"{path}: pin {name}"
    direction = "-"
    use = "SIGNAL"
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 == len(words):
            fail(f"{where}: unexpected '{words[index]}'")
        keyword = words[index + 1]
        end = index + 2
        while end < len(words) and words[end] != "+":
            end += 1
        values = words[index + 2:end]
        if keyword in PIN_VALUES and not values:
            fail(f"{where}: {keyword} without a value")
        if keyword == "DIRECTION":
            direction = values[0]
        elif keyword == "USE":
            use = values[0]
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword in SHAPES + PLACEMENTS + ("UNPLACED",):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            if keyword in SHAPES:
                shape = [word for word in values if word not in ("(", ")")]
                if keyword != "LAYER":
                    shape.insert(0, keyword)
                port["shapes"].append(" ".join(shape))
            else:
                port["place"] = " ".join(placement(words[index + 1:end], 0, where))
        elif keyword not in PIN_VALUES + ("SPECIAL",) and not keyword.startswith("ANTENNA"):
            fail(f"{where}: unknown keyword {keyword}")
        index = end

    kind = "supply" if use in ("POWER", "GROUND") else "pin"
    lines = []
    for port in ports:
        place = port["place"] or "UNPLACED - - -"
        for shape in port["shapes"] or ["-"]:
            lines.append(f"{kind} {name} {direction} {shape} {place}")
    if not lines:
        lines.append(f"{kind} {name} {direction} - UNPLACED - - -")
    return lines


def section_lines(first, source):
    yield first
    for line in source:
        yield line
        if line.startswith("END "):
            return


def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    units = None
    lines = []
    macros = 0
    pins = 0
    with source:
        try:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = line.split()[3]
                elif line.startswith("COMPONENTS "):
                    for words in statements(section_lines(line, source), "COMPONENTS", path):
                        macro = macro_line(words, path)
                        if macro:
                            lines.append(macro)
                            macros += 1
                elif line.startswith("PINS "):
                    for words in statements(section_lines(line, source), "PINS", path):
                        lines.extend(pin_lines(words, path))
                        pins += 1
                elif line.startswith(("SPECIALNETS ", "NETS ")) and macros and pins:
                    break
        except UnicodeDecodeError:
            fail(f"{path} is not a text DEF")

    if units is None:
        fail(f"{path} has no UNITS line")
    if not macros:
        fail(f"{path} has no fakeram macros")
    if not pins:
        fail(f"{path} has no pins")
    return sorted(lines)


def read_digest(path):
    try:
        with open(path) as digest:
            lines = digest.read().splitlines()
    except OSError as error:
        fail(f"cannot read digest {path}: {error.strerror}")
    if not lines or not lines[0].startswith(HEADER):
        fail(f"{path} does not begin with its header line '{HEADER}...'")
    items = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) < 7 or fields[0] not in KINDS:
            fail(f"line {number} of {path} cannot be read: {line}")
        items.append(line)
    if not items:
        fail(f"{path} holds no macros or pins")
    return items


def by_item(lines):
    items = collections.defaultdict(list)
    for line in lines:
        fields = line.split()
        items[(fields[0], fields[1])].append(line)
    return items


def difference(expected, found):
    if len(expected) != len(found):
        kind, name = expected[0].split()[:2]
        return [f"changed: {kind} {name} has {len(found)} shapes, {len(expected)} expected"]
    messages = []
    for old, new in zip(sorted(expected), sorted(found)):
        if old == new:
            continue
        if old.split()[-3:-1] != new.split()[-3:-1]:
            messages.append(f"moved: {old} (now {' '.join(new.split()[-4:])})")
        else:
            messages.append(f"changed: {old} (now {' '.join(new.split()[2:])})")
    return messages


def compare(digest_path, def_path):
    expected = by_item(read_digest(digest_path))
    found = by_item(read_def(def_path))
    messages = []
    differing = 0
    for key in sorted(set(expected) | set(found)):
        if key not in found:
            lines = ["missing: " + line for line in expected[key]]
        elif key not in expected:
            lines = ["extra: " + line for line in found[key]]
        else:
            lines = difference(expected[key], found[key])
        if lines:
            differing += 1
            messages.extend(lines)

    if differing:
        for message in messages[:SHOWN]:
            print(message)
        if len(messages) > SHOWN:
            print(f"... and {len(messages) - SHOWN} more lines")
        fail(f"{differing} of {len(set(expected) | set(found))} macros and pins of {def_path} differ from {digest_path}")
    macros = sum(1 for kind, _ in found if kind == "macro")
    print(f"floorplan digest: {macros} macros and {len(found) - macros} pins equal to {digest_path}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0].replace("usage: ", "", 1))
    parser.add_argument("--compare", metavar="DIGEST")
    parser.add_argument("--source")
    parser.add_argument("def_path", metavar="DEF")
    args = parser.parse_args()
    if args.compare:
        compare(args.compare, args.def_path)
        return

    name = os.path.basename(args.def_path)
    command = "python3 scripts/floorplan/digest.py"
    if args.source:
        command += " --source " + shlex.quote(args.source)
    lines = read_def(args.def_path)
    print(f"{HEADER}{args.source or name}, generated by: {command} {name}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
