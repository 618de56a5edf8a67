#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan rules; exits 1 if one is broken."""

import argparse
import re
import sys
from pathlib import Path

from layout_db import (FLOP, PHYSICAL, REPEATER, bank_index, floorplan_regions, inside, overlap,
                       platform_lefs, read_def, read_lef, read_settings)

UTILIZATION_LIMIT = 0.60
CORRIDOR_SHARE = 0.02
ASPECT_RATIO = 1.4
TOLERANCE = 0.01

PORT_SIDES = [
    (r"s_axis_", "top"),
    (r"m_axis_|ahb_|clk$|hclk$|rst_n$|hresetn$|scan_", "bottom"),
    (r"pt_in\[", "left"),
    (r"pt_out\[", "right"),
]
SIDE_LAYERS = {"top": {"M5", "M7"}, "bottom": {"M5", "M7"}, "left": {"M4", "M6"}, "right": {"M4", "M6"}}


class Check:
    def __init__(self):
        self.faults = []

    def fail(self, rule, text):
        self.faults.append("%s: %s" % (rule, text))

    def require(self, condition, rule, text):
        if not condition:
            self.fail(rule, text)


def side_of(layout, pin):
    left, bottom, right, top = layout.die
    distances = {"left": pin.x - left, "right": right - pin.x, "bottom": pin.y - bottom, "top": top - pin.y}
    return min(distances, key=distances.get)


def check_outline(layout, check):
    left, bottom, right, top = layout.die
    ratio = (right - left) / (top - bottom)
    check.require(abs(ratio - ASPECT_RATIO) <= TOLERANCE * ASPECT_RATIO, "outline",
                  "die is %.3f times as wide as tall, not %.1f" % (ratio, ASPECT_RATIO))
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in layout.components.values():
        master = layout.masters[component.master]
        if component.master.startswith(("FILLER", "DECAP")):
            continue
        used += master.width * master.height
    utilization = used / core_area
    print("utilization %.3f of a core of %.1f um2" % (utilization, core_area))
    check.require(utilization <= UTILIZATION_LIMIT, "utilization",
                  "%.3f is over %.2f" % (utilization, UTILIZATION_LIMIT))


def check_macros(layout, settings, check):
    channel = float(settings["BANK_CHANNEL"])
    corridor = float(settings["CORRIDOR_HEIGHT"])
    macros = [c for c in layout.components.values() if layout.masters[c.master].kind.startswith("BLOCK")]
    check.require(len(macros) == 19, "macros", "%d memories placed, 19 expected" % len(macros))
    middle_x = (layout.core[0] + layout.core[2]) / 2
    middle_y = (layout.core[1] + layout.core[3]) / 2
    for macro in macros:
        box = layout.box(macro)
        check.require(macro.status in ("FIXED", "FIRM"), "macros", "%s is not fixed" % macro.name)
        check.require(inside(box, layout.core), "macros", "%s lies outside the core" % macro.name)
        pins_east = macro.orient == "FN"
        check.require(macro.orient in ("N", "FN"), "orientation",
                      "%s is %s; only R0 and MY keep its M4 pins reachable" % (macro.name, macro.orient))
        centre = (box[0] + box[2]) / 2
        if macro.master == "fakeram_256x128":
            index = bank_index(macro.name)
            check.require(pins_east == (centre < middle_x), "orientation",
                          "%s does not face the centre column" % macro.name)
            if index is not None:
                check.require((index < 8) == (centre < middle_x), "bank order",
                              "%s is in the wrong group" % macro.name)
                check.require((index % 8 < 4) == (box[1] > middle_y), "bank order",
                              "%s is in the wrong row" % macro.name)
        for other in macros:
            if other.name < macro.name and overlap(box, layout.box(other)) > 0:
                check.fail("macros", "%s overlaps %s" % (macro.name, other.name))

    # channels beside the pin edges and the corridor between the bank rows
    boxes = {macro.name: layout.box(macro) for macro in macros}
    for macro in macros:
        box = boxes[macro.name]
        pins_east = macro.orient == "FN"
        lane = (box[2], box[1], box[2] + channel - TOLERANCE, box[3]) if pins_east else \
            (box[0] - channel + TOLERANCE, box[1], box[0], box[3])
        for other in macros:
            if other.name != macro.name and overlap(lane, boxes[other.name]) > 0:
                check.fail("channels", "%s has less than %.1f um beside its pins" % (macro.name, channel))
        check.require(inside(lane, layout.core), "channels", "%s has its pins at the core edge" % macro.name)
    regions = floorplan_regions(layout, channel)
    gap = regions["west corridor"][3] - regions["west corridor"][1]
    check.require(gap >= corridor - TOLERANCE, "corridor", "bank rows %.2f um apart, %.1f required" % (gap, corridor))


def check_keepouts(layout, settings, check):
    channel = float(settings["BANK_CHANNEL"])
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    regions = floorplan_regions(layout, 0.0)
    stages = {}
    for name, (region, members) in layout.groups.items():
        box = layout.regions.get(region)
        if box is None:
            check.fail("keep-outs", "group %s has no region" % name)
            continue
        for member in members:
            component = layout.components[member]
            if not inside(layout.box(component), box):
                check.fail("keep-outs", "%s lies outside its region %s" % (member, region))
        if name.startswith("pt_stage"):
            stages[name] = box
    check.require(set(stages) == {"pt_stage_one", "pt_stage_two"}, "keep-outs",
                  "pass-through stage regions missing, found %s" % sorted(stages))
    if len(stages) == 2:
        one, two = stages["pt_stage_one"], stages["pt_stage_two"]
        check.require(abs(one[0] - layout.core[0]) < TOLERANCE, "keep-outs",
                      "stage 1 region does not start at the west core edge")
        check.require(abs(two[2] - layout.core[2]) < TOLERANCE, "keep-outs",
                      "stage 2 region does not end at the east core edge")
        for region in (one, two):
            check.require(inside(region, (layout.core[0], regions["west corridor"][1],
                                          layout.core[2], regions["west corridor"][3])),
                          "keep-outs", "a stage region leaves the corridor")
        bottom = regions["west corridor"][1] + halo_y
        top = regions["west corridor"][3] - halo_y
        west = (one[2], bottom, regions["west corridor"][2] - channel, top)
        east = (regions["east corridor"][0] + channel, bottom, two[0], top)
        # legalizing after the keep-out is lifted may push a few cells over its edges
        for name, stretch in (("west", west), ("east", east)):
            area = (stretch[2] - stretch[0]) * (stretch[3] - stretch[1])
            used = sum(overlap(layout.box(c), stretch) for c in layout.components.values()
                       if not REPEATER.match(c.master) and not PHYSICAL.match(c.master))
            print("%s corridor stretch: %.1f um2 of cells other than repeaters in %.1f um2" % (name, used, area))
            check.require(used <= CORRIDOR_SHARE * area, "keep-outs",
                          "cells other than repeaters hold %.1f%% of the %s corridor stretch" % (100 * used / area, name))

    macros = [layout.box(c) for c in layout.components.values() if layout.masters[c.master].kind.startswith("BLOCK")]
    halos = [(box[0] - halo_x + TOLERANCE, box[1] - halo_y + TOLERANCE,
              box[2] + halo_x - TOLERANCE, box[3] + halo_y - TOLERANCE) for box in macros]
    crowding = 0
    for component in layout.components.values():
        if layout.masters[component.master].kind.startswith("BLOCK"):
            continue
        box = layout.box(component)
        if any(overlap(box, halo) > 0 for halo in halos):
            crowding += 1
    check.require(crowding == 0, "keep-outs", "%d cells inside a memory's halo" % crowding)


def check_pins(layout, check):
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    regions = None
    for pin in layout.pins.values():
        if pin.x is None:
            check.fail("pins", "%s is not placed" % pin.name)
            continue
        side = side_of(layout, pin)
        wanted = next((edge for pattern, edge in PORT_SIDES if re.match(pattern, pin.name)), None)
        if pin.name in ("VDD", "VSS"):
            continue
        check.require(wanted is not None, "pins", "%s has no side in the plan" % pin.name)
        if wanted is None:
            continue
        check.require(side == wanted, "pins", "%s is on the %s edge, not %s" % (pin.name, side, wanted))
        check.require(pin.layer in SIDE_LAYERS[wanted], "pins", "%s is on %s" % (pin.name, pin.layer))
        if wanted == "top":
            check.require(die_width / 3 - TOLERANCE <= pin.x <= 2 * die_width / 3 + TOLERANCE, "pins",
                          "%s is outside the centre third of the north edge" % pin.name)
    for bus, edge in (("pt_in", "left"), ("pt_out", "right")):
        places = [layout.pins.get("%s[%d]" % (bus, bit)) for bit in range(256)]
        if None in places:
            check.fail("pins", "%s is not complete" % bus)
            continue
        lower = [pin.y for pin in places[:128]]
        upper = [pin.y for pin in places[128:]]
        check.require(lower == sorted(lower) and upper == sorted(upper), "pins", "%s is not in bit order" % bus)
        centre = sum(pin.y for pin in places) / 256
        check.require(abs(centre - die_height / 2) < 5.0, "pins",
                      "%s is centred at %.1f um, not at mid-height" % (bus, centre))


def clock_domain(layout, component, pin, cache):
    net = layout.pin_net(component, pin)
    for _ in range(40):
        if net is None:
            return None
        if net in cache:
            return cache[net]
        driver = layout.driver(net)
        if driver is None:
            return None
        name, port = driver
        if name == "PIN":
            cache[net] = port
            return port
        master = layout.components[name].master
        if master.startswith("ICG"):
            net = layout.pin_net(name, "CLK")
        elif REPEATER.match(master) or master.startswith("CKINV") or master.startswith("CKBUF"):
            net = layout.pin_net(name, "A")
        else:
            return None
    return None


def upstream_flops(layout, net, depth):
    driver = layout.driver(net) if net else None
    if driver is None or driver[0] == "PIN":
        return set()
    name = driver[0]
    master = layout.components[name].master
    if FLOP.match(master):
        return {name}
    if depth == 0 or master.startswith("ICG"):
        return set()
    found = set()
    for pin in layout.masters[master].inputs:
        found |= upstream_flops(layout, layout.pin_net(name, pin), depth - 1)
    return found


def check_chains(layout, chains, spare_prefix, check):
    cache = {}
    # spare flip-flops stay out of the chains
    design = {name: c for name, c in layout.components.items() if not name.startswith(spare_prefix)}
    flops = {name for name, c in design.items() if c.master.startswith("SDF")}
    others = [name for name, c in design.items()
              if FLOP.match(c.master) and not c.master.startswith("SDF")]
    check.require(all(layout.components[name].master.startswith("DFFASRHQN") for name in others),
                  "chains", "flip-flops without scan other than the reset synchronisers: %s" %
                  [name for name in others if not layout.components[name].master.startswith("DFFASRHQN")][:5])
    check.require(len(others) <= 4, "chains", "%d flip-flops without scan, 4 expected" % len(others))
    seen = set()
    lengths = []
    for chain in range(chains):
        out_pin = layout.pins.get("scan_out[%d]" % chain)
        if out_pin is None or not out_pin.net:
            check.fail("chains", "scan_out[%d] is not connected" % chain)
            continue
        sequence = []
        net = out_pin.net
        reached = None
        for _ in range(100000):
            driver = layout.driver(net)
            if driver is None:
                break
            name, pin = driver
            if name == "PIN":
                reached = pin
                break
            master = layout.components[name].master
            if master.startswith("SDF"):
                sequence.append(name)
                net = layout.pin_net(name, "SI")
            elif master.startswith("DLL"):
                sequence.append(name)
                net = layout.pin_net(name, "D")
            elif REPEATER.match(master):
                net = layout.pin_net(name, "A")
            else:
                break
        if reached != "scan_in[%d]" % chain:
            check.fail("chains", "chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
            continue
        sequence.reverse()
        chain_flops = [name for name in sequence if name in flops]
        lengths.append(len(chain_flops))
        for name in chain_flops:
            check.require(name not in seen, "chains", "%s is on two chains" % name)
            seen.add(name)
        previous = None
        latch = None
        for name in sequence:
            if name not in flops:
                latch = name
                continue
            domain = clock_domain(layout, name, "CLK", cache)
            check.require(domain is not None, "chains", "%s has no clock port" % name)
            if previous is not None and domain != previous[1]:
                latch_domain = clock_domain(layout, latch, "CLK", cache) if latch else None
                check.require(latch is not None and latch_domain == previous[1], "chains",
                              "chain %d passes from %s to %s at %s without a lockup latch on %s" %
                              (chain, previous[1], domain, name, previous[1]))
            previous = (name, domain)
            latch = None
        if chain_flops:
            last = chain_flops[-1]
            domain = clock_domain(layout, last, "CLK", cache)
            sources = upstream_flops(layout, layout.pin_net(last, "D"), 3)
            foreign = [source for source in sources
                       if clock_domain(layout, source, "CLK", cache) not in (None, domain)]
            check.require(not foreign, "chains", "chain %d ends on %s, which receives a crossing" % (chain, last))
    if lengths:
        print("scan chains: %d, %d to %d flip-flops" % (len(lengths), min(lengths), max(lengths)))
        check.require(max(lengths) - min(lengths) <= 1, "chains",
                      "lengths from %d to %d differ by more than one" % (min(lengths), max(lengths)))
    missing = flops - seen
    check.require(not missing, "chains", "%d scan flip-flops on no chain, such as %s" %
                  (len(missing), sorted(missing)[:3]))


def check_layers(layout, settings, route_script, check):
    text = Path(route_script).read_text()
    signal = re.search(r"set_routing_layers\s+.*-signal\s+(M\d)-(M\d)", text)
    clock = re.search(r"set_routing_layers\s+.*-clock\s+(M\d)-(M\d)", text)
    check.require(signal is not None, "layers", "no signal layer range in %s" % route_script)
    for found, kind in ((signal, "signal"), (clock, "clock")):
        if found:
            check.require(int(found.group(2)[1:]) <= 7, "layers", "%s routing reaches %s" % (kind, found.group(2)))
    for pin in layout.pins.values():
        if pin.name not in ("VDD", "VSS") and pin.layer:
            check.require(int(pin.layer[1:]) <= 7, "layers", "%s is on %s" % (pin.name, pin.layer))
    for layer in layout.wire_layers:
        if re.fullmatch(r"M\d", layer):
            check.require(int(layer[1:]) <= 7, "layers", "a signal wire runs on %s" % layer)
    check.require({"M8", "M9"} <= layout.special_layers, "layers",
                  "the grid has no M8 and M9 mesh (layers %s)" % sorted(layout.special_layers))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    layout = read_def(arguments.def_file, read_lef(platform_lefs(arguments.flow_home)))
    route_script = Path(arguments.config).parent / "route_layers.tcl"
    check = Check()
    check_outline(layout, check)
    check_macros(layout, settings, check)
    check_keepouts(layout, settings, check)
    check_pins(layout, check)
    check_chains(layout, int(settings["SCAN_CHAINS"]), settings["SPARE_PREFIX"], check)
    check_layers(layout, settings, route_script, check)
    for fault in check.faults:
        print("FAIL " + fault)
    print("floorplan check: %s (%d rules broken)" % ("FAIL" if check.faults else "PASS", len(check.faults)))
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
