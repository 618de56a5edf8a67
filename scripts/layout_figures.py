#!/usr/bin/env python3
"""Utilisation, SLVT share, clock arrival by register group and clock-path slew of a layout."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from layout_db import PHYSICAL, platform_lefs, read_def, read_lef

SLVT_LIMIT = 0.25
CORNERS = ("SS", "TT", "FF")
GROUP_LINE = re.compile(r"^group (\w+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$")
SLEW_LINE = re.compile(r"^slew (\w+) (\S+) (-?[\d.]+)$")
SPARE_LINE = re.compile(r"^spares (\d+)$")
TREE_LINE = re.compile(r"^tree_pins (\w+) (\d+)$")
LIMIT = re.compile(r"^\s*set_max_transition\s+(?:-clock_path\s+([\d.]+)|([\d.]+)\s+-clock_path)\s+"
                   r"\[(?:all_clocks|get_clocks\s+(?:\{([\w\s]+)\}|(\w+)))\]\s*(?:#.*)?$")


class FigureError(Exception):
    pass


def cell_figures(layout):
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    cells = 0
    slvt = 0
    for component in layout.components.values():
        master = layout.masters.get(component.master)
        if master is None:
            raise FigureError("no LEF view of %s" % component.master)
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macro_area += area
            continue
        if component.master.startswith(("FILLER", "DECAP")):
            continue
        cell_area += area
        if PHYSICAL.match(component.master):
            continue
        cells += 1
        if component.master.endswith("_ASAP7_75t_SL"):
            slvt += 1
    if not cells:
        raise FigureError("the DEF holds no standard cell")
    return {
        "utilisation": (cell_area + macro_area) / core_area,
        "density": cell_area / (core_area - macro_area),
        "cells": cells,
        "slvt": slvt,
        "slvt_share": slvt / cells,
    }


def slew_limits(sdc):
    """Clock-path slew limits of a constraint file as {clock: limit}, the clock "*" for all."""
    limits = {}
    text = Path(sdc).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if "set_max_transition" not in line or line.lstrip().startswith("#"):
            continue
        if "-clock_path" not in line:
            continue
        match = LIMIT.match(line)
        if not match:
            raise FigureError("%s:%d: clock-path slew limit that this script cannot measure: %s"
                              % (sdc, number, line.strip()))
        value = float(match.group(1) or match.group(2))
        names = (match.group(3) or match.group(4) or "*").split()
        for name in names:
            limits[name] = min(value, limits.get(name, value))
    return limits


def clock_names(sdc):
    return re.findall(r"create_clock\s+-name\s+(\w+)", Path(sdc).read_text())


def routed(def_file):
    with open(def_file) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and "+ ROUTED" in line:
                return True
    return False


def spef_faults(log):
    """Lines in which the parasitics reader names an object it did not find."""
    return [line for line in Path(log).read_text().splitlines() if ".spef line" in line]


def parasitics_source(arguments):
    if arguments.parasitics != "auto":
        return arguments.parasitics
    if arguments.spef:
        return "spef"
    return "extract" if routed(arguments.def_file) else "placement"


def measure(arguments, corner, mode, sdc, parasitics, slew_clocks, work):
    out = work / ("%s_%s.txt" % (mode, corner))
    log = work / ("%s_%s.log" % (mode, corner))
    if out.exists():
        out.unlink()
    environment = dict(os.environ, FLOW_HOME=arguments.flow_home, LAYOUT_CORNER=corner,
                       LAYOUT_DEF=str(Path(arguments.def_file).resolve()), LAYOUT_SDC=str(Path(sdc).resolve()),
                       LAYOUT_PARASITICS=parasitics, LAYOUT_SPEF=str(arguments.spef or ""),
                       LAYOUT_WORK=str(work), LAYOUT_OUT=str(out), LAYOUT_SLEW_CLOCKS=" ".join(slew_clocks),
                       LAYOUT_SPARE_PREFIX=arguments.spare_prefix)
    script = Path(__file__).resolve().parent / "clock_figures.tcl"
    command = ["openroad", "-exit", "-no_init", "-threads", str(arguments.threads), str(script)]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise FigureError("%s %s: OpenROAD ran past %d s (log %s)" % (mode, corner, arguments.timeout, log))
    if result.returncode != 0 or not out.exists():
        raise FigureError("%s %s: OpenROAD ended with exit %d (log %s)" % (mode, corner, result.returncode, log))
    faults = spef_faults(log)
    if faults:
        raise FigureError("%s %s: %d parasitics not read, first: %s" % (mode, corner, len(faults), faults[0]))

    groups = {}
    slews = {}
    trees = {}
    errors = []
    spares = None
    finished = False
    for line in out.read_text().splitlines():
        group = GROUP_LINE.match(line)
        slew = SLEW_LINE.match(line)
        tree = TREE_LINE.match(line)
        if group:
            groups[group.group(1)] = (int(group.group(2)),) + tuple(float(value) for value in group.group(3, 4, 5))
        elif slew:
            slews.setdefault(slew.group(1), []).append((float(slew.group(3)), slew.group(2)))
        elif tree:
            trees[tree.group(1)] = int(tree.group(2))
        elif SPARE_LINE.match(line):
            spares = int(SPARE_LINE.match(line).group(1))
        elif line == "done":
            finished = True
        elif line.startswith("error "):
            errors.append("%s %s: %s" % (mode, corner, line[6:]))
        else:
            raise FigureError("%s %s: line not understood in %s: %r" % (mode, corner, out, line))
    if not finished or spares is None:
        raise FigureError("%s %s: the measurement did not finish (%s)" % (mode, corner, out))
    for clock in slew_clocks:
        if not trees.get(clock):
            raise FigureError("%s %s: no clock-tree pin found for %s" % (mode, corner, clock))
    return groups, slews, errors, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", help="parasitics of the layout; without it routed wires are extracted, "
                                       "or placed ones estimated")
    parser.add_argument("--parasitics", choices=["auto", "spef", "extract", "placement"], default="auto",
                        help="auto: the SPEF if given, else extraction of a routed layout, else the estimate")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare-prefix", default="",
                        help="name prefix of the spare flip-flops, whose clock is tied and which are only counted")
    arguments = parser.parse_args()

    work = Path(arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        layout = read_def(arguments.def_file, read_lef(platform_lefs(arguments.flow_home)))
        figures = cell_figures(layout)
        modes = [entry.split("=", 1) for entry in arguments.mode]
        limits = {name: slew_limits(sdc) for name, sdc in modes}
        parasitics = parasitics_source(arguments)
        if parasitics == "spef" and not arguments.spef:
            raise FigureError("no SPEF given")
    except (FigureError, OSError, ValueError) as error:
        print("layout_figures: %s" % error, file=sys.stderr)
        return 1

    print("layout %s" % arguments.def_file)
    print("parasitics: %s" % {"spef": "SPEF %s" % arguments.spef, "extract": "extracted from the routed wires",
                              "placement": "estimated from placement"}[parasitics])
    print()
    print("%-44s %10s" % ("figure", "value"))
    print("%-44s %10.3f" % ("utilisation (cells and memories / core)", figures["utilisation"]))
    print("%-44s %10.3f" % ("cell density outside the memories", figures["density"]))
    print("%-44s %10d" % ("standard cells (taps, fill and decap aside)", figures["cells"]))
    print("%-44s %9.1f%%" % ("SLVT share of those cells (limit 25%)", 100 * figures["slvt_share"]))
    if figures["slvt_share"] > SLVT_LIMIT:
        failures.append("SLVT share %.1f%% is over 25%%" % (100 * figures["slvt_share"]))

    rows = []
    spare_counts = []
    for name, sdc in modes:
        slew_clocks = []
        if limits[name]:
            slew_clocks = clock_names(sdc) if "*" in limits[name] else sorted(limits[name])
        for corner in arguments.corners:
            try:
                groups, slews, errors, spares = measure(arguments, corner, name, sdc, parasitics, slew_clocks,
                                                        work)
            except FigureError as error:
                failures.append(str(error))
                continue
            failures += errors
            spare_counts.append(spares)
            if parasitics == "extract":
                parasitics = "spef"
                arguments.spef = work / "extracted.spef"
            for group, (count, low, mean, high) in groups.items():
                rows.append((name, corner, group, count, low, mean, high, high - low))
            for clock, values in slews.items():
                limit = limits[name].get(clock, limits[name].get("*"))
                worst, pin = max(values)
                over = [pin for value, pin in values if value > limit]
                print("clock-path slew %s %s %s: worst %.1f ps at %s, limit %.1f ps, %d pins over of %d"
                      % (name, corner, clock, worst, pin, limit, len(over), len(values)))
                if over:
                    failures.append("%s %s %s: %d clock-tree pins over the slew limit, worst %s"
                                    % (name, corner, clock, len(over), pin))

    print()
    if arguments.spare_prefix:
        print("spare flip-flops, clock tied low, left out of the clock figures: %s"
              % ", ".join(sorted({str(count) for count in spare_counts})))
    print("clock arrival at register and memory clock pins, rising edge, late, in ps")
    print("%-6s %-6s %-16s %7s %9s %9s %9s %9s" % ("mode", "corner", "group", "pins", "min", "mean", "max",
                                                    "spread"))
    for row in rows:
        print("%-6s %-6s %-16s %7d %9.1f %9.1f %9.1f %9.1f" % row)
    print()
    if not any(limits.values()):
        print("clock-path slew: not applicable, the constraints set no set_max_transition -clock_path")

    if failures:
        for failure in failures:
            print("FAIL: %s" % failure)
        return 1
    print("LAYOUT FIGURES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
