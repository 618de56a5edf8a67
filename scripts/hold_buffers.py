#!/usr/bin/env python3
"""Hold buffers of a flat final netlist, classified by the endpoints they delay.

A hold buffer is an instance whose name matches --pattern in full (by default hold followed by a
number, the names that hold repair gives). Each chain of hold buffers is followed forward to the
pins it drives and backward to the cell or port that feeds it. A buffer takes the first class, in
the order of the table, that one of its endpoints gives.
"""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_db import FLOP, REPEATER, platform_lefs, read_lef

CLASSES = ["scan shift", "SRAM input", "pass-through", "port", "register to register", "other"]
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}:;,.=])",
                   re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 40]))
        position = match.end()
        if match.lastindex is None:
            line += match.group(0).count("\n")
            continue
        kind = ("name", "name", "number", "symbol")[match.lastindex - 1]
        yield kind, match.group(match.lastindex), line
    if position != len(text):
        raise NetlistError("line %d: cannot read %r" % (line, text[position:position + 40]))


def constant_bits(literal):
    size, tick, _ = literal.partition("'")
    width = int(size) if tick and size else 32
    return ["'" + literal] * width


class Netlist:
    """Connectivity of one flat module: bit nets, instances, ports."""

    def __init__(self, masters):
        self.masters = masters
        self.module = None
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def parse(self, text):
        stream = list(tokens(text))
        index = 0
        ended = False

        def expect(value):
            nonlocal index
            kind, word, line = stream[index]
            if word != value:
                raise NetlistError("line %d: %r where %r was expected" % (line, word, value))
            index += 1

        def expression():
            nonlocal index
            kind, word, line = stream[index]
            if word == "{":
                index += 1
                bits = []
                while True:
                    bits += expression()
                    kind, word, line = stream[index]
                    index += 1
                    if word == "}":
                        return bits
                    if word != ",":
                        raise NetlistError("line %d: %r in a concatenation" % (line, word))
            if kind == "number":
                index += 1
                return constant_bits(word)
            if kind != "name":
                raise NetlistError("line %d: %r is not a net" % (line, word))
            index += 1
            if stream[index][1] != "[":
                return self.bits(word)
            index += 1
            high = int(stream[index][1])
            index += 1
            low = high
            if stream[index][1] == ":":
                low = int(stream[index + 1][1])
                index += 2
            expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (word, bit) for bit in range(high, low + step, step)]

        while index < len(stream):
            kind, word, line = stream[index]
            index += 1
            if word == "module":
                if self.module:
                    raise NetlistError("line %d: a second module; the netlist must be flat" % line)
                self.module = stream[index][1]
                while stream[index][1] != ";":
                    index += 1
                index += 1
            elif word == "endmodule":
                ended = True
            elif word in DECLARATIONS:
                span = None
                if stream[index][1] == "[":
                    span = (int(stream[index + 1][1]), int(stream[index + 3][1]))
                    index += 4
                    expect("]")
                while True:
                    name = stream[index][1]
                    index += 1
                    if span:
                        self.ranges[name] = span
                    if word != "wire":
                        self.ports[name] = word
                    kind, separator, line = stream[index]
                    index += 1
                    if separator == ";":
                        break
                    if separator != ",":
                        raise NetlistError("line %d: %r in a declaration" % (line, separator))
            elif word == "assign":
                target = expression()
                expect("=")
                source = expression()
                expect(";")
                if len(target) != len(source):
                    raise NetlistError("line %d: assignment of %d bits to %d" % (line, len(source), len(target)))
                for left, right in zip(target, source):
                    self.alias[self.find(left)] = self.find(right)
            elif kind == "name" and stream[index][0] == "name":
                self.instance(word, stream[index][1], line)
                index += 1
                expect("(")
                while stream[index][1] != ")":
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    bits = [] if stream[index][1] == ")" else expression()
                    expect(")")
                    self.connect(word, stream[index - 1][2], pin, bits)
                    if stream[index][1] == ",":
                        index += 1
                index += 1
                expect(";")
            else:
                raise NetlistError("line %d: cannot read the statement that begins with %r" % (line, word))
        if not self.module or not ended:
            raise NetlistError("no module, or no endmodule: the netlist is incomplete")
        self.link()

    def instance(self, master, name, line):
        if master not in self.masters:
            raise NetlistError("line %d: no LEF view of %s (instance %s)" % (line, master, name))
        if name in self.instances:
            raise NetlistError("line %d: a second instance %s" % (line, name))
        self.current = self.instances[name] = {"master": master, "pins": {}}

    def connect(self, master, line, pin, bits):
        if len(bits) == 1:
            names = [pin]
        else:
            names = ["%s[%d]" % (pin, index) for index in reversed(range(len(bits)))]
        known = self.masters[master].inputs | self.masters[master].outputs
        for name, net in zip(names, bits):
            if name not in known:
                raise NetlistError("line %d: %s has no pin %s" % (line, master, name))
            self.current["pins"][name] = net

    def link(self):
        for name, direction in self.ports.items():
            for bit in self.bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))
        for name, instance in self.instances.items():
            outputs = self.masters[instance["master"]].outputs
            for pin, net in instance["pins"].items():
                if net.startswith("'"):
                    continue
                net = self.find(net)
                instance["pins"][pin] = net
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def display(name):
    return name[1:] if name.startswith("\\") else name


def unit(name):
    name = display(name)
    return name.split(".", 1)[0] if "." in name else "top"


def single_pins(netlist, name):
    """Input and output net of a cell with one input and one output, or None."""
    instance = netlist.instances[name]
    master = netlist.masters[instance["master"]]
    inputs = [net for pin, net in instance["pins"].items() if pin in master.inputs]
    outputs = [net for pin, net in instance["pins"].items() if pin in master.outputs]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0], outputs[0]


def repeaters_of(netlist, holds):
    return {name for name, instance in netlist.instances.items()
            if REPEATER.match(instance["master"]) and name not in holds and single_pins(netlist, name)}


def follow(netlist, holds, repeaters):
    """Endpoints of each hold buffer and the driver at the start of its chain.

    Buffers and inverters of the data path are passed in both directions, since a flip-flop
    with only an inverted output reaches the next scan input through an inverter.
    """
    endpoints = {}
    starts = {}

    def forward(name, trail):
        if name in endpoints:
            return endpoints[name]
        if name in trail:
            raise NetlistError("hold buffers in a loop at %s" % display(name))
        found = []
        net = single_pins(netlist, name)[1]
        for load in netlist.loads.get(net, []):
            if load[0] in holds or load[0] in repeaters:
                found += forward(load[0], trail | {name})
            else:
                found.append(load)
        if not found and name in holds:
            raise NetlistError("hold buffer %s drives nothing (net %s)" % (display(name), display(net)))
        if name in holds:
            endpoints[name] = found
        return found

    def backward(name):
        seen = set()
        while name in holds or name in repeaters:
            if name in seen:
                raise NetlistError("hold buffers in a loop at %s" % display(name))
            seen.add(name)
            net = single_pins(netlist, name)[0]
            if net.startswith("'"):
                return ("constant", net)
            driver = netlist.drivers.get(net)
            if driver is None:
                raise NetlistError("net %s before hold buffer %s has no driver" % (display(net), display(name)))
            name = driver[0]
        return driver

    for name in holds:
        if not single_pins(netlist, name):
            master = netlist.instances[name]["master"]
            raise NetlistError("hold buffer %s (%s) has not one input and one output" % (display(name), master))
    for name in holds:
        forward(name, frozenset())
        starts[name] = backward(name)
    return endpoints, starts


def clock_source(netlist, net):
    """(clock port, nearest clock gate or "ungated") at the source of a clock net."""
    gate = "ungated"
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            return driver[1], gate
        instance = netlist.instances[driver[0]]
        if not CLOCK_PATH.match(instance["master"]):
            break
        if CLOCK_GATE.match(instance["master"]) and gate == "ungated":
            gate = display(driver[0])
        net = instance["pins"].get("CLK", instance["pins"].get("A"))
        if net is None:
            break
    return "unknown", gate


def scan_hops(netlist, holds, repeaters, locations):
    """Flip-flop or latch to SI hops by clock relation: hops, hops with hold buffers, buffers, distances."""
    hops = defaultdict(lambda: [0, 0, 0, []])
    for name, instance in netlist.instances.items():
        net = instance["pins"].get("SI")
        if net is None or not FLOP.match(instance["master"]) or net.startswith("'"):
            continue
        buffers = 0
        driver = netlist.drivers.get(net)
        while driver and (driver[0] in holds or driver[0] in repeaters):
            buffers += driver[0] in holds
            driver = netlist.drivers.get(single_pins(netlist, driver[0])[0])
        if not driver or driver[0] == "port":
            continue
        launch = netlist.instances[driver[0]]
        if not (FLOP.match(launch["master"]) or LATCH.match(launch["master"])):
            continue
        first = clock_source(netlist, launch["pins"]["CLK"])
        second = clock_source(netlist, instance["pins"]["CLK"])
        leaf = "same leaf" if launch["pins"]["CLK"] == instance["pins"]["CLK"] else "other leaf"
        if first[0] != second[0]:
            relation = "%s, %s to %s" % (leaf, first[0], second[0])
        else:
            relation = "%s, %s" % (leaf, gating(first, second))
        row = hops[relation]
        row[0] += 1
        row[1] += buffers > 0
        row[2] += buffers
        if locations is not None:
            ends = locations.get(display(driver[0])), locations.get(display(name))
            if all(ends):
                row[3].append(abs(ends[0][0] - ends[1][0]) + abs(ends[0][1] - ends[1][1]))
    return hops


def gating(first, second):
    if first[1] == second[1]:
        return "same clock gate" if first[1] != "ungated" else "both ungated"
    if "ungated" in (first[1], second[1]):
        return "ungated to gated" if first[1] == "ungated" else "gated to ungated"
    return "different clock gates"


def start_kind(netlist, start):
    if start[0] in ("port", "constant"):
        return "input port" if start[0] == "port" else "constant"
    master = netlist.masters[netlist.instances[start[0]]["master"]]
    if FLOP.match(master.name):
        return "flip-flop"
    if LATCH.match(master.name):
        return "latch"
    return "SRAM" if master.kind.startswith("BLOCK") else "logic"


def endpoint_class(netlist, endpoint, start, scan_inputs):
    """(class, detail) of one endpoint pin for a chain that starts at start."""
    name, pin = endpoint
    from_port = start[0] == "port"
    if name == "port":
        return "port", "output port"
    master = netlist.masters[netlist.instances[name]["master"]]
    if master.kind.startswith("BLOCK"):
        return "SRAM input", pin.split("[")[0]
    if FLOP.match(master.name):
        if pin == "SI":
            feeder = start[0] != "port" and start[0] != "constant" and (
                FLOP.match(netlist.instances[start[0]]["master"]) or LATCH.match(netlist.instances[start[0]]["master"]))
            if feeder or (from_port and scan_inputs.fullmatch(start[1])):
                return "scan shift", "SI"
            return "other", "SI pin fed from logic"
        if pin == "D":
            if display(name).startswith("u_passthru."):
                return "pass-through", "D"
            if from_port:
                return "port", "D"
            return "register to register", "D"
        return "other", "%s pin of a flip-flop" % pin
    if from_port:
        return "port", "logic input"
    if CLOCK_GATE.match(master.name):
        return "other", "clock gate %s pin" % pin
    if LATCH.match(master.name):
        return "other", "latch %s pin" % pin
    return "other", "logic input"


def read_locations(path):
    """Placed origin of each component in a DEF, in microns."""
    locations = {}
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return locations
            elif inside:
                match = re.search(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    raise NetlistError("no COMPONENTS section in %s" % path)


def top_units(counter, count):
    return ", ".join("%s %d" % (name, number) for name, number in counter.most_common(count)) or "none"


def table(rows, headings):
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="routed DEF, for the distance from chain start to endpoint")
    parser.add_argument("--flow-home", required=True, help="OpenROAD-flow-scripts flow folder, for the LEF views")
    parser.add_argument("--pattern", default=r"hold\d+", help="regular expression for hold buffer names")
    parser.add_argument("--scan-inputs", default=r"scan_in\[\d+\]", help="regular expression for scan input ports")
    parser.add_argument("--expect-some", action="store_true", help="fail when no hold buffer is found")
    parser.add_argument("--units", type=int, default=4, help="units listed for each class")
    arguments = parser.parse_args()

    try:
        masters = read_lef(platform_lefs(arguments.flow_home))
        netlist = Netlist(masters)
        netlist.parse(Path(arguments.netlist).read_text())
        pattern = re.compile(arguments.pattern)
        holds = {name for name in netlist.instances if pattern.fullmatch(display(name))}
        if not holds and arguments.expect_some:
            raise NetlistError("no instance name matches %s" % arguments.pattern)
        repeaters = repeaters_of(netlist, holds)
        endpoints, starts = follow(netlist, holds, repeaters)
        locations = read_locations(arguments.def_file) if arguments.def_file else None
    except IndexError:
        print("hold_buffers: the netlist ends inside a statement", file=sys.stderr)
        return 1
    except (NetlistError, ValueError, OSError) as error:
        print("hold_buffers: %s" % error, file=sys.stderr)
        return 1

    scan_inputs = re.compile(arguments.scan_inputs)
    counts = Counter()
    areas = Counter()
    units = defaultdict(Counter)
    details = defaultdict(Counter)
    distances = defaultdict(list)
    mixed = 0
    for name in sorted(holds):
        classes = sorted(((endpoint_class(netlist, endpoint, starts[name], scan_inputs), endpoint)
                          for endpoint in endpoints[name]), key=lambda item: CLASSES.index(item[0][0]))
        (kind, detail), endpoint = classes[0]
        if len({item[0][0] for item in classes}) > 1:
            mixed += 1
        master = masters[netlist.instances[name]["master"]]
        counts[kind] += 1
        areas[kind] += master.width * master.height
        details[kind]["%s from %s" % (detail, start_kind(netlist, starts[name]))] += 1
        units[kind][unit(endpoint[0]) if endpoint[0] != "port" else "port"] += 1
        start = starts[name]
        if locations is not None and start[0] not in ("port", "constant") and endpoint[0] != "port":
            first, last = locations.get(display(start[0])), locations.get(display(endpoint[0]))
            if first and last:
                distances[kind].append(abs(first[0] - last[0]) + abs(first[1] - last[1]))

    total = len(holds)
    cells = [instance for instance in netlist.instances.values()
             if not masters[instance["master"]].kind.startswith("BLOCK")]
    area = sum(masters[instance["master"]].width * masters[instance["master"]].height for instance in cells)
    hold_area = sum(areas.values())
    print("netlist %s: %d standard cells, %.1f um2; hold buffers (%s) %d (%.1f %% of cells), %.1f um2 (%.1f %% of area)"
          % (arguments.netlist, len(cells), area, arguments.pattern, total, 100.0 * total / max(len(cells), 1),
             hold_area, 100.0 * hold_area / max(area, 1e-9)))
    rows = []
    for kind in CLASSES:
        rows.append([kind, counts[kind], "%.1f %%" % (100.0 * counts[kind] / max(total, 1)),
                     "%.2f" % areas[kind], top_units(units[kind], arguments.units)])
    rows.append(["total", total, "100.0 %" if total else "0.0 %", "%.2f" % hold_area, ""])
    print(table(rows, ["Class", "Buffers", "Share", "Area um2", "Top units"]))
    print("buffers whose endpoints fall in more than one class: %d (counted in the first)" % mixed)
    for kind in CLASSES:
        if counts[kind]:
            print("%s: %s" % (kind, ", ".join("%s %d" % item for item in details[kind].most_common())))
    if locations is not None:
        for kind in CLASSES:
            if distances[kind]:
                print("%s: median distance from chain start to endpoint %.1f um over %d buffers"
                      % (kind, statistics.median(distances[kind]), len(distances[kind])))
    hops = scan_hops(netlist, holds, repeaters, locations)
    rows = []
    for relation, (number, held, buffers, lengths) in sorted(hops.items(), key=lambda item: -item[1][2]):
        rows.append([relation, number, held, "%.1f %%" % (100.0 * held / number), buffers,
                     "%.1f" % statistics.median(lengths) if lengths else "n/a"])
    print(table(rows, ["SI hop clocks", "Hops", "With hold", "Share", "Hold buffers", "Median um"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
