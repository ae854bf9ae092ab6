#!/usr/bin/env python3
"""usage: scripts/maps/bus_lengths.py ROUTED.def LANES LEF..

Routed length of the buses of each covariance macro. Macro l of either bank
feeds lane l, so the DEF must hold LANES macros a bank. A macro's nets are
those on its pins other than power. Nets on its clock pin (clk, or of USE
CLOCK) are listed apart, and a net shared by several macros counts in each
of their rows. Wire length is the sum of the routed segments (ROUTED and
NEW paths, vias left out). The distance is the mean Manhattan distance from
the macro's centre to the origins of the standard cells on its signal nets.
Fails on a DEF that cannot be read or whose nets are not all routed.
"""
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
BANK_MACRO = re.compile(r"u_store/g_macro\\?\[(\d+)\\?\]\.u_bank([01])\.u_macro$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def fail(message):
    print("BUS LENGTHS FAIL: " + message)
    sys.exit(1)


def read_lefs(lefs):
    sizes = {}
    blocks = set()
    power_pins = collections.defaultdict(set)
    for path in lefs:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"^MACRO (\S+)", line)
                if match:
                    master = match.group(1)
                match = re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and master:
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
                if master and re.match(r"^\s*CLASS BLOCK", line):
                    blocks.add(master)
                match = re.match(r"^\s*PIN (\S+)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r"^\s*USE (POWER|GROUND)", line)
                if match and master and pin:
                    power_pins[master].add(pin)
    return sizes, blocks, power_pins


def wire_length(tokens):
    length = 0
    previous = None
    virtual = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            previous = None
            index += 2
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "VIRTUAL":
            virtual = True
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise ValueError("point ( %s )" % " ".join(values))
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
            index = end + 1
            continue
        index += 1
    return length


def parse_net(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ValueError(" ".join(tokens[:4]))
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append((tokens[index + 1], tokens[index + 2]))
        index = end + 1
    use = "SIGNAL"
    length = 0
    wired = False
    while index < len(tokens):
        if tokens[index] != "+":
            index += 1
            continue
        end = index + 1
        while end < len(tokens) and tokens[end] not in ("+", ";"):
            end += 1
        keyword = tokens[index + 1]
        if keyword == "USE":
            use = tokens[index + 2]
        elif keyword in WIRING:
            wired = True
            # the layer follows the keyword, as it follows NEW
            length += wire_length(["NEW"] + tokens[index + 2:end])
        index = end
    return tokens[1], connections, use, length, wired


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    def_path, lanes = argv[1], int(argv[2])
    sizes, blocks, power_pins = read_lefs(argv[3:])
    units = None
    components = {}
    declared_components = None
    declared_nets = None
    section = None
    statement = []
    macros = {}
    macro_nets = collections.defaultdict(list)
    net_count = 0
    parsed_nets = 0
    total_length = 0
    unrouted = []
    try:
        placed = open(def_path)
    except OSError as error:
        fail(str(error))
    with placed:
        for line in placed:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared_components = int(line.split()[1])
                section = "components"
                continue
            elif line.startswith("NETS "):
                declared_nets = int(line.split()[1])
                section = "nets"
                continue
            elif line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    fail("component line not read: %s" % line.strip()[:80])
                name, master = match.group(1), match.group(2)
                components[name] = (master, int(match.group(3)), int(match.group(4)), match.group(5))
                bank = BANK_MACRO.search(name)
                if bank:
                    macros[name] = (int(bank.group(2)), int(bank.group(1)))
            elif section == "nets":
                statement.extend(line.split())
                if not statement or statement[-1] != ";":
                    continue
                try:
                    name, connections, use, length, wired = parse_net(statement)
                except (ValueError, IndexError) as error:
                    fail("net not read near %s: %s" % (" ".join(statement[:3]), error))
                statement = []
                parsed_nets += 1
                if use in ("POWER", "GROUND"):
                    continue
                net_count += 1
                total_length += length
                if len(connections) > 1 and not wired:
                    unrouted.append(name)
                for component, pin in connections:
                    if component in macros and pin not in power_pins[components[component][0]]:
                        clock = use == "CLOCK" or pin == "clk"
                        macro_nets[component].append((name, clock, length, connections))

    if units is None or declared_components is None or declared_nets is None:
        fail("%s has no units, components or nets" % def_path)
    if len(components) != declared_components:
        fail("%d of %d components read" % (len(components), declared_components))
    if parsed_nets != declared_nets:
        fail("%d of %d nets read" % (parsed_nets, declared_nets))
    if total_length == 0:
        fail("%s has no routed wiring" % def_path)
    if unrouted:
        fail("%d nets with no routed wiring, first %s" % (len(unrouted), ", ".join(unrouted[:5])))
    per_bank = collections.Counter(bank for bank, _ in macros.values())
    if per_bank[0] != lanes or per_bank[1] != lanes:
        fail("%d and %d macros in banks 0 and 1 for %d lanes" % (per_bank[0], per_bank[1], lanes))

    print("bank  lane  signal nets  wire um  mean distance um  clock nets  clock wire um")
    macro_wiring = {}
    for name, (bank, lane) in sorted(macros.items(), key=lambda item: item[1]):
        master, x, y, orient = components[name]
        if master not in sizes:
            fail("no size for %s" % master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre_x, centre_y = x + width * units / 2, y + height * units / 2
        signal = [net for net in macro_nets[name] if not net[1]]
        clock = [net for net in macro_nets[name] if net[1]]
        if not signal:
            fail("no signal net on %s" % name)
        distances = []
        for net_name, _, length, connections in signal:
            macro_wiring[net_name] = length
            for component, _ in connections:
                if component == "PIN" or components[component][0] in blocks:
                    continue
                _, other_x, other_y, _ = components[component]
                distances.append(abs(other_x - centre_x) + abs(other_y - centre_y))
        for net_name, _, length, _ in clock:
            macro_wiring[net_name] = length
        if not distances:
            fail("no cell on the signal nets of %s" % name)
        print("%-4d  %-4d  %11d  %7.1f  %16.1f  %10d  %13.1f" % (
            bank, lane, len(signal), sum(net[2] for net in signal) / units,
            sum(distances) / len(distances) / units, len(clock), sum(net[2] for net in clock) / units))

    # nets shared by several macros count once here
    print("\ncovariance macros: %d nets, %.1f um of wire" % (len(macro_wiring), sum(macro_wiring.values()) / units))
    print("all nets: %d nets, %.1f um of wire" % (net_count, total_length / units))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
