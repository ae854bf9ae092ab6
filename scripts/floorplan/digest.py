#!/usr/bin/env python3
"""usage: scripts/floorplan/digest.py [--source TEXT] DEF
       scripts/floorplan/digest.py --compare DIGEST [--kinds KIND,...] DEF

The outline, SRAM macros and pins of a DEF, one sorted line each, or their
comparison with a digest written before. Kinds left out of --kinds are
reported but do not fail the comparison.
"""
import argparse
import collections
import os
import re
import shlex
import sys

HEADER = "# floorplan digest of "
KINDS = ("die", "core", "macro", "pin", "supply")
OUTLINE = ("die", "core")
NAMES = {"die": "die area", "core": "core area", "macro": "macros", "pin": "pins", "supply": "supply pins"}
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


def die_line(line, path):
    fields = [word for word in line.split() if word not in ("(", ")")]
    if len(fields) != 6 or fields[-1] != ";" or not all(re.fullmatch(r"-?\d+", word) for word in fields[1:5]):
        fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
    return " ".join(["die"] + fields[1:5])


def row_box(line, path):
    words = line.split()
    match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ;", " ".join(words))
    if not match:
        fail(f"{path}: ROW cannot be read: {line.strip()}")
    x, y, columns, rows, step = match.groups()[:5]
    if rows != "1" or step in (None, "0"):
        fail(f"{path}: ROW {words[1]} is not a horizontal row with a STEP")
    return int(x), int(y), int(x) + int(columns) * int(step)


# The DEF gives no site size, so the site width is taken as the row's step
# and the row height as the smallest pitch between rows.
def core_line(rows, path):
    bottoms = sorted({y for _, y, _ in rows})
    pitches = [upper - lower for lower, upper in zip(bottoms, bottoms[1:])]
    if not pitches:
        fail(f"{path} has rows at one height only, so the core box cannot be derived")
    box = (min(x for x, _, _ in rows), bottoms[0], max(x1 for _, _, x1 in rows), bottoms[-1] + min(pitches))
    return " ".join(["core"] + [str(value) for value in box])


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
    die = None
    rows = []
    lines = []
    macros = 0
    pins = 0
    with source:
        try:
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = line.split()[3]
                elif line.startswith("DIEAREA "):
                    die = die_line(line, path)
                elif line.startswith("ROW "):
                    rows.append(row_box(line, path))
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
    if die is None:
        fail(f"{path} has no DIEAREA line")
    if not rows:
        fail(f"{path} has no ROW lines")
    lines.extend([die, core_line(rows, path)])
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
        if fields[:1] == ["die"] or fields[:1] == ["core"]:
            readable = len(fields) == 5 and all(re.fullmatch(r"-?\d+", word) for word in fields[1:])
        else:
            readable = len(fields) >= 7 and fields[0] in KINDS
        if not readable:
            fail(f"line {number} of {path} cannot be read: {line}")
        items.append(line)
    if not items:
        fail(f"{path} holds no macros or pins")
    return items


def by_item(lines):
    items = collections.defaultdict(list)
    for line in lines:
        fields = line.split()
        items[(fields[0], "" if fields[0] in OUTLINE else fields[1])].append(line)
    return items


def difference(expected, found):
    if expected[0].split()[0] in OUTLINE:
        if expected == found:
            return []
        return [f"changed: {expected[0]} (now {' '.join(found[0].split()[1:])})"]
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


def describe(counts):
    parts = [NAMES[kind] if kind in OUTLINE else f"{counts[kind]} {NAMES[kind]}" for kind in KINDS if counts[kind]]
    return ", ".join(parts[:-1]) + " and " + parts[-1] if len(parts) > 1 else "".join(parts)


def show(messages):
    for message in messages[:SHOWN]:
        print(message)
    if len(messages) > SHOWN:
        print(f"... and {len(messages) - SHOWN} more lines")


def compare(digest_path, def_path, kinds):
    expected = by_item(read_digest(digest_path))
    found = by_item(read_def(def_path))
    keys = sorted(set(expected) | set(found))
    compared = collections.Counter(kind for kind, _ in keys if kind in kinds)
    failing = []
    reported = collections.defaultdict(list)
    differing = 0
    for key in keys:
        if key not in found:
            lines = ["missing: " + line for line in expected[key]]
        elif key not in expected:
            lines = ["extra: " + line for line in found[key]]
        else:
            lines = difference(expected[key], found[key])
        if not lines:
            continue
        if key[0] in kinds:
            differing += 1
            failing.extend(lines)
        else:
            reported[key[0]].append(lines)

    # kinds left out are listed and counted, but pass
    for kind in KINDS:
        if kind in reported:
            items = reported[kind]
            moved = sum(1 for lines in items if any(line.startswith("moved: ") for line in lines))
            total = sum(1 for key in keys if key[0] == kind)
            show([line for lines in items for line in lines])
            print(f"floorplan digest: {len(items)} of {total} {NAMES[kind]} differ ({moved} moved), not compared")

    if differing:
        show(failing)
        fail(f"{differing} of {sum(compared.values())} items ({', '.join(kind for kind in KINDS if kind in kinds)})"
             f" of {def_path} differ from {digest_path}")
    print(f"floorplan digest: {describe(compared)} of {def_path} equal to {digest_path}")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[0].replace("usage: ", "", 1))
    parser.add_argument("--compare", metavar="DIGEST")
    parser.add_argument("--kinds")
    parser.add_argument("--source")
    parser.add_argument("def_path", metavar="DEF")
    args = parser.parse_args()
    if args.kinds is not None and not args.compare:
        parser.error("--kinds goes with --compare")
    kinds = (args.kinds or ",".join(KINDS)).split(",")
    if any(kind not in KINDS for kind in kinds):
        parser.error(f"--kinds takes a list of {','.join(KINDS)}, not {args.kinds}")
    if args.compare:
        compare(args.compare, args.def_path, set(kinds))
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
