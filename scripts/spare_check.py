#!/usr/bin/env python3
"""Spare cell islands of a final layout, checked in its DEF, netlist and scan chain list.

On a layout after a change in metal, the spares that the change used carry their own prefix
(--used-prefix) in place of the spare prefix and keep the rest of their name (island, kind,
index). The islands as built (free and used spares) are checked for their mix, placement and
netlist cells and against the distance bar; the free spares for their ties, open outputs, chains
and clock nets; the used spares for their kind, island and chains, and their count by master
against the list that the change states (--expect-used). The distance to the nearest free spare
of each kind is reported as a figure without bar. This check does not compare the layout with
the one before the change.
"""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

from chain_flush import FlushError, read_chains
from hold_buffers import Netlist, NetlistError
from layout_db import FLOP, PHYSICAL, inside, platform_lefs, read_def, read_lef

SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
CLOCK_PATH = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
CLOCK_INPUT = {"ICG": "CLK"}
SHOWN = 5


class SpareError(Exception):
    pass


def kind_of(master):
    return SUFFIX.sub("", master)


def expected_mix(cells, tie_cell, tie_fanout, masters):
    """Kinds of one island as {kind: (master, count)}, the input ties included."""
    if not cells:
        raise SpareError("no spare cells given")
    mix = {}
    inputs = 0
    for master in cells:
        if master not in masters:
            raise SpareError("no LEF view of spare master %s" % master)
        kind = kind_of(master)
        if kind in mix and mix[kind][0] != master:
            raise SpareError("kind %s stands for %s and %s" % (kind, mix[kind][0], master))
        mix[kind] = (master, mix.get(kind, (master, 0))[1] + 1)
        inputs += len(masters[master].inputs)
    if tie_cell not in masters or kind_of(tie_cell) in mix:
        raise SpareError("tie cell %s has no LEF view or is also among the spares" % tie_cell)
    mix[kind_of(tie_cell)] = (tie_cell, math.ceil(inputs / tie_fanout))
    return mix, inputs


def spare_islands(layout, prefix, failures):
    """Spare components by island, as {island: [(name, kind, index)]}."""
    pattern = re.compile(r"^%s(i\d+_\d+)_(\w+)_(\d+)$" % re.escape(prefix))
    islands = defaultdict(list)
    for name, component in layout.components.items():
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match:
            failures["names"].append("cell %s does not follow %siCC_RR_KIND_N" % (name, prefix))
            continue
        island, kind, index = match.group(1), match.group(2), int(match.group(3))
        if kind_of(component.master) != kind:
            failures["names"].append("cell %s is a %s" % (name, component.master))
            continue
        islands[island].append((name, kind, index))
    return islands


def expected_used(entries, mix):
    """The change's used spares as {master: count}, from MASTER:COUNT entries."""
    spare_masters = {master for master, count in mix.values()}
    expected = {}
    for entry in entries:
        master, separator, count = entry.rpartition(":")
        if not separator or not count.isdigit():
            raise SpareError("used spares %r is not MASTER:COUNT" % entry)
        if master not in spare_masters:
            raise SpareError("used spares %r: %s is not a master of the island mix" % (entry, master))
        if master in expected:
            raise SpareError("used spares of %s listed twice" % master)
        expected[master] = int(count)
    return expected


def built_islands(free, used, failures):
    """Islands as built, free and used spares together; a used spare must name an island of free spares."""
    built = defaultdict(list, {island: list(cells) for island, cells in free.items()})
    for island, cells in sorted(used.items()):
        if island not in free:
            failures["used"].append("%s names island %s, which holds no free spare" % (cells[0][0], island))
        built[island] += cells
    return built


def check_used(layout, used, mix, expected, failures):
    """Used spares of a spare kind, counted by master against the change's list."""
    found = Counter()
    for island, cells in sorted(used.items()):
        for name, kind, index in cells:
            if kind not in mix:
                failures["used"].append("%s is a %s, not a spare kind" % (name, layout.components[name].master))
            found[layout.components[name].master] += 1
    for master in sorted(set(found) | set(expected)):
        if found[master] != expected.get(master, 0):
            failures["used"].append("used spares %s: %d, %d expected" % (master, found[master],
                                                                         expected.get(master, 0)))
    return found


def check_mix(layout, islands, mix, failures):
    for island, cells in sorted(islands.items()):
        for (kind, index), count in sorted(Counter((kind, index) for name, kind, index in cells).items()):
            if count > 1:
                failures["mix"].append("island %s: %d cells are %s number %d" % (island, count, kind, index))
        found = Counter(kind for name, kind, index in cells)
        for kind in sorted(set(found) | set(mix)):
            count = mix[kind][1] if kind in mix else 0
            if found[kind] != count:
                failures["mix"].append("island %s: %d %s, %d expected" % (island, found[kind], kind, count))
        for name, kind, index in cells:
            if kind in mix and layout.components[name].master != mix[kind][0]:
                failures["mix"].append("cell %s is a %s, not a %s" % (name, layout.components[name].master,
                                                                      mix[kind][0]))
            if kind in mix and index >= mix[kind][1]:
                failures["mix"].append("cell %s: index above the island's count" % name)


def def_connectivity(layout):
    return layout.net_pins, layout.nets, {name: component.master for name, component in layout.components.items()}


def netlist_connectivity(netlist):
    pins = {}
    members = defaultdict(list)
    for name, instance in netlist.instances.items():
        for pin, net in instance["pins"].items():
            pins[(name, pin)] = net
            if not net.startswith("'"):
                members[net].append((name, pin))
    for net, loads in netlist.loads.items():
        members[net] += [load for load in loads if load[0] == "port"]
    for net, driver in netlist.drivers.items():
        if driver[0] == "port":
            members[net].append(driver)
    masters = {name: instance["master"] for name, instance in netlist.instances.items()}
    return pins, members, masters


def check_ties(source, connectivity, free, island_of, masters, tie_cell, tie_fanout, failures):
    """Free spares: inputs on tie nets of their own island, outputs open; ties load only inputs of
    spares (free or used, island_of) of their island."""
    pins, members, cell_masters = connectivity
    for island, cells in sorted(free.items()):
        for name, kind, index in cells:
            if name not in cell_masters:
                failures["netlist"].append("%s: no cell %s" % (source, name))
                continue
            master = masters[cell_masters[name]]
            if cell_masters[name] == tie_cell:
                for pin in sorted(master.outputs):
                    net = pins.get((name, pin))
                    if net is None or net.startswith("'"):
                        failures["ties"].append("%s: tie %s/%s drives no net" % (source, name, pin))
                        continue
                    loads = [member for member in members.get(net, []) if member != (name, pin)]
                    strangers = [member for member in loads if island_of.get(member[0]) != island
                                 or member[1] not in masters[cell_masters[member[0]]].inputs]
                    if strangers:
                        failures["ties"].append("%s: tie net %s of %s reaches %s" % (
                            source, net, island, " ".join("%s/%s" % member for member in strangers[:3])))
                    if len(loads) > tie_fanout:
                        failures["ties"].append("%s: tie net %s has %d loads, at most %d" % (
                            source, net, len(loads), tie_fanout))
                continue
            for pin in sorted(master.inputs):
                net = pins.get((name, pin))
                if net is None or net.startswith("'"):
                    failures["inputs"].append("%s: input %s/%s on no net" % (source, name, pin))
                    continue
                drivers = [member for member in members.get(net, []) if member[0] in cell_masters
                           and member[1] in masters[cell_masters[member[0]]].outputs]
                if len(drivers) != 1 or cell_masters[drivers[0][0]] != tie_cell or island_of.get(drivers[0][0]) != island:
                    failures["inputs"].append("%s: input %s/%s on net %s, not on a tie net of its island" % (
                        source, name, pin, net))
            for pin in sorted(master.outputs):
                net = pins.get((name, pin))
                if net is None or net.startswith("'"):
                    continue
                others = [member for member in members.get(net, []) if member != (name, pin)]
                if others:
                    failures["outputs"].append("%s: output %s/%s drives %s" % (
                        source, name, pin, " ".join("%s/%s" % member for member in others[:3])))


def clock_nets(layout, port):
    """Nets of the tree from a clock port through buffers, inverters and clock gates, and its sinks."""
    if port not in layout.pins or not layout.pins[port].net:
        raise SpareError("the DEF has no clock port %s on a net" % port)
    nets = set()
    sinks = 0
    pending = [layout.pins[port].net]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                continue
            master = layout.components[component].master
            path = CLOCK_PATH.match(master)
            if path and pin == CLOCK_INPUT.get(path.group(1), "A"):
                for output in layout.masters[master].outputs:
                    if (component, output) in layout.net_pins:
                        pending.append(layout.net_pins[(component, output)])
            elif pin in layout.masters[master].inputs:
                sinks += 1
    if not sinks:
        raise SpareError("the clock tree of %s reaches no sink" % port)
    return nets, sinks


def display(name):
    return re.sub(r"\\(.)", r"\1", name)


def centre(layout, component):
    box = layout.box(component)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def distances(layout, flops, spares):
    """Distance from each flip-flop to its nearest spare, Manhattan, in um."""
    points = numpy.array([centre(layout, layout.components[name]) for name in flops])
    targets = numpy.array([centre(layout, layout.components[name]) for name in spares])
    nearest = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        spans = numpy.abs(chunk[:, None, :] - targets[None, :, :]).sum(axis=2)
        nearest[start:start + 4096] = spans.min(axis=1)
    return nearest


def farthest(layout, flops, islands, kind):
    """Spares of one kind and, over the flip-flops, the largest and the median distance to the
    nearest of them with the flip-flop at the largest, as (names, largest, median, flip-flop);
    the distances are None where there is no spare of the kind or no flip-flop."""
    names = [name for cells in islands.values() for name, cell_kind, index in cells if cell_kind == kind]
    if not names or not flops:
        return names, None, None, ""
    nearest = distances(layout, flops, names)
    worst = int(nearest.argmax())
    return names, float(nearest[worst]), float(numpy.median(nearest)), flops[worst]


def figure(value):
    return "-" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan chain list of the flow run")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of a free spare")
    parser.add_argument("--used-prefix", required=True, help="name prefix of a spare that a change used")
    parser.add_argument("--expect-used", action="append", default=[], metavar="MASTER:COUNT",
                        help="used spares of one master that the change states, once for each master; "
                        "with none, no used spare may exist")
    parser.add_argument("--cells", required=True, help="masters of one island, the input ties aside")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--tie-fanout", required=True)
    parser.add_argument("--min-islands", required=True, help="the island count of the flow log")
    parser.add_argument("--max-distance", type=float, required=True, help="um, flip-flop to nearest spare of each kind")
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each clock")
    try:
        arguments = parser.parse_args()
    except SystemExit as stop:
        return 1 if stop.code else 0

    failures = defaultdict(list)
    try:
        if not arguments.prefix or not arguments.used_prefix or not arguments.tie_cell:
            raise SpareError("no spare prefix, no used spare prefix or no tie cell given")
        if arguments.prefix.startswith(arguments.used_prefix) or arguments.used_prefix.startswith(arguments.prefix):
            raise SpareError("the spare prefix %s and the used spare prefix %s overlap" % (
                arguments.prefix, arguments.used_prefix))
        if not arguments.tie_fanout.isdigit() or int(arguments.tie_fanout) < 1:
            raise SpareError("tie fanout %r is not a positive number" % arguments.tie_fanout)
        arguments.tie_fanout = int(arguments.tie_fanout)
        if not arguments.min_islands.isdigit() or int(arguments.min_islands) < 1:
            raise SpareError("no island count (%r), the flow log's line 'spare cells: N islands' gives it"
                             % arguments.min_islands)
        arguments.min_islands = int(arguments.min_islands)
        masters = read_lef(platform_lefs(arguments.flow_home))
        mix, inputs = expected_mix(arguments.cells.split(), arguments.tie_cell, arguments.tie_fanout, masters)
        expected = expected_used(arguments.expect_used, mix)
        layout = read_def(arguments.def_file, masters)
        if not layout.components or not layout.nets:
            raise SpareError("%s has no COMPONENTS or no NETS" % arguments.def_file)
        unknown = sorted({component.master for component in layout.components.values()} - set(masters))
        if unknown:
            raise SpareError("no LEF view of %s" % " ".join(unknown[:SHOWN]))
        netlist = Netlist(masters)
        netlist.parse(Path(arguments.netlist).read_text())
        chains = read_chains(arguments.chains)
        if not chains:
            raise SpareError("%s lists no chain" % arguments.chains)
        trees = {port: clock_nets(layout, port) for port in arguments.clock}
    except (SpareError, NetlistError, FlushError, OSError, ValueError, AttributeError) as error:
        print("spare_check: %s" % error, file=sys.stderr)
        print("SPARE CHECK FAIL: %s" % error)
        return 1

    prefixes = (arguments.prefix, arguments.used_prefix)
    free = spare_islands(layout, arguments.prefix, failures)
    used = spare_islands(layout, arguments.used_prefix, failures)
    islands = built_islands(free, used, failures)
    island_of = {name: island for island, cells in islands.items() for name, kind, index in cells}
    spares = sorted(island_of)
    if not free:
        failures["islands"].append("no spare cell named %s... in the DEF" % arguments.prefix)
    if len(islands) < arguments.min_islands:
        failures["islands"].append("%d islands in the DEF, at least %d expected" % (len(islands), arguments.min_islands))
    check_mix(layout, islands, mix, failures)
    used_masters = check_used(layout, used, mix, expected, failures)

    # netlist against the DEF, free and used spares
    netlist_spares = {name for name in netlist.instances if name.startswith(prefixes)}
    for name in sorted(netlist_spares - set(layout.components)):
        failures["netlist"].append("netlist cell %s is not in the DEF" % name)
    for name in sorted(set(spares) - netlist_spares):
        failures["netlist"].append("DEF cell %s is not in the netlist" % name)
    for name in sorted(netlist_spares & set(spares)):
        if netlist.instances[name]["master"] != layout.components[name].master:
            failures["netlist"].append("cell %s is a %s in the netlist and a %s in the DEF" % (
                name, netlist.instances[name]["master"], layout.components[name].master))

    check_ties("DEF", def_connectivity(layout), free, island_of, masters, arguments.tie_cell, arguments.tie_fanout,
               failures)
    check_ties("netlist", netlist_connectivity(netlist), free, island_of, masters, arguments.tie_cell,
               arguments.tie_fanout, failures)

    # scan chains (free and used spares) and clock trees (free spares)
    chain_members = {name for chain in chains for name, kind in chain[2]}
    for name in sorted(chain_members):
        if name.startswith(prefixes):
            failures["scan"].append("%s is in a scan chain" % name)
    for port, (nets, sinks) in trees.items():
        for net in sorted(nets):
            for component, pin in layout.nets.get(net, []):
                if component.startswith(arguments.prefix):
                    failures["clock"].append("%s/%s is on net %s of the %s tree" % (component, pin, net, port))

    # placement of the islands as built
    for name in spares:
        component = layout.components[name]
        if component.status != "FIXED":
            failures["placement"].append("%s is %s, not FIXED" % (name, component.status))
        elif not inside(layout.box(component), layout.die):
            failures["placement"].append("%s lies outside the die" % name)

    # distance from the flip-flops
    spare_set = set(island_of)
    flops = sorted(name for name, component in layout.components.items()
                   if FLOP.match(component.master) and name not in spare_set and component.status != "UNPLACED")
    if not flops:
        failures["distance"].append("the DEF has no placed flip-flop")
    # The bar is judged on the islands as built; the distance to the nearest free spare is a figure.
    kinds = {}
    free_kinds = {}
    for kind in sorted(mix):
        names, largest, median, flop = farthest(layout, flops, islands, kind)
        area = sum(masters[layout.components[name].master].width * masters[layout.components[name].master].height
                   for name in names)
        kinds[kind] = (len(names), area, largest, median, flop)
        if largest is None:
            failures["distance"].append("no %s spare, or no flip-flop, to measure" % kind)
        elif largest > arguments.max_distance:
            failures["distance"].append("%s: %.1f um from flip-flop %s to the nearest one, bar %.1f um" % (
                kind, largest, display(flop), arguments.max_distance))
        names, largest, median, flop = farthest(layout, flops, free, kind)
        free_kinds[kind] = (len(names), largest, median, flop)

    # areas
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    memory_area = cell_area = logic_area = spare_area = 0.0
    for name, component in layout.components.items():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            memory_area += area
        elif not component.master.startswith(("FILLER", "DECAP")):
            cell_area += area
            if name in spare_set:
                spare_area += area
            elif not PHYSICAL.match(component.master):
                logic_area += area
    shapes = Counter(len({layout.components[name].y for name, kind, index in cells}) for cells in islands.values())
    slvt = sum(1 for name in spares if layout.components[name].master.endswith("_ASAP7_75t_SL"))

    print("layout %s" % arguments.def_file)
    print("netlist %s" % arguments.netlist)
    print("scan chains %s: %d chains, %d members" % (arguments.chains, len(chains), len(chain_members)))
    for port, (nets, sinks) in trees.items():
        print("clock tree of %s: %d nets, %d sink pins" % (port, len(nets), sinks))
    print("island mix: %d cells, %d inputs on %d %s ties of at most %d inputs each" % (
        sum(count for master, count in mix.values()), inputs, mix[kind_of(arguments.tie_cell)][1],
        arguments.tie_cell, arguments.tie_fanout))
    print()
    print("islands as built (free and used spares): distance from each of the %d flip-flops to the nearest"
          " spare of a kind, Manhattan, bar %.1f um" % (len(flops), arguments.max_distance))
    print("%-10s %-20s %6s %6s %9s %8s %8s  %s" % ("kind", "master", "island", "count", "area um2", "max um",
                                                  "median", "farthest flip-flop"))
    for kind, (count, area, largest, median, flop) in kinds.items():
        print("%-10s %-20s %6d %6d %9.2f %8s %8s  %s" % (
            kind, mix[kind][0], mix[kind][1], count, area, figure(largest), figure(median), display(flop)))
    print()
    print("free spares left: distance from each flip-flop to the nearest free spare of a kind, Manhattan,"
          " a figure without bar")
    print("%-10s %6s %6s %8s %8s  %s" % ("kind", "used", "free", "max um", "median", "farthest flip-flop"))
    for kind, (count, largest, median, flop) in free_kinds.items():
        print("%-10s %6d %6d %8s %8s  %s" % (kind, used_masters[mix[kind][0]], count, figure(largest), figure(median),
                                             display(flop)))
    print()
    print("used spares (%s...): %d, expected %d%s" % (
        arguments.used_prefix, sum(used_masters.values()), sum(expected.values()),
        "".join(", %s %d" % (master, count) for master, count in sorted(used_masters.items()))))
    print("spare cells as built: %d (%d free, %d used) in %d islands (at least %d expected), %s" % (
        len(spares), len(spares) - sum(used_masters.values()), sum(used_masters.values()), len(islands),
        arguments.min_islands,
        ", ".join("%d of %d rows" % (shapes[rows], rows) for rows in sorted(shapes))))
    print("spare area as built: %.1f um2, %.2f%% of the %.1f um2 of standard cells without spares (taps and fill"
          " aside)"
          % (spare_area, 100 * spare_area / logic_area if logic_area else 0.0, logic_area))
    print("utilisation (cells and memories / core): %.4f with the spares, %.4f without" % (
        (cell_area + memory_area) / core_area, (cell_area - spare_area + memory_area) / core_area))
    print("SLVT cells among the spares: %d" % slvt)
    print()
    if failures:
        for group, messages in failures.items():
            for message in messages[:SHOWN]:
                print("fail %s: %s" % (group, message))
            if len(messages) > SHOWN:
                print("fail %s: %d more" % (group, len(messages) - SHOWN))
        print("SPARE CHECK FAIL: %s" % ", ".join("%d %s" % (len(messages), group) for group, messages in failures.items()))
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
