#!/usr/bin/env python3
import argparse
import collections
import gzip
import math
import os
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TAP_AREA = 0.108 * 0.270
TAP_DISTANCE = 25.0

KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule", ")", ".", "/*", "//")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
MACRO_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)


def platform():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("outline.py: FLOW_HOME is not set")
    return Path(home) / "platforms" / "asap7"


def liberty_areas(folder):
    """Area of every cell in the slow-corner Liberty files."""
    areas = {}
    files = sorted(folder.glob("asap7sc7p5t_*_SS_nldm_*.lib*")) + sorted(folder.glob("fakeram*.lib"))
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found[1])
                    cell = None
    if not areas:
        sys.exit(f"outline.py: no Liberty areas found in {folder}")
    return areas


def macro_footprint(cell):
    text = (platform() / "lef" / f"{cell}.lef").read_text()
    width, height = map(float, MACRO_SIZE.search(text).groups())
    return width, height


def instances(netlist):
    """(cell, instance) for every instance of the flat netlist; a statement that is not understood stops the script."""
    found = []
    with open(netlist) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if stripped.endswith("("):
                match = INSTANCE.match(line)
                if not match:
                    sys.exit(f"outline.py: {netlist}:{number}: instance not understood: {stripped[:80]}")
                found.append((match[1], match[2].lstrip("\\")))
            elif stripped and not stripped.startswith(KEYWORDS) and not stripped.endswith((",", ";")):
                sys.exit(f"outline.py: {netlist}:{number}: line not understood: {stripped[:80]}")
    if not found:
        sys.exit(f"outline.py: {netlist} holds no instances")
    return found


def unit_of(instance):
    """The top-level instance that holds a cell, without its generate index."""
    head = instance.split(".")[0] if "." in instance else "(top level)"
    return re.sub(r"\[\d+\]$", "", head)


def scan_twin(cell):
    """The scan flip-flop that replaces a plain one in layout (SDFH for DFFHQN, SDFL for DFFLQN)."""
    found = re.match(r"DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$", cell)
    return f"SDF{found[1]}{found[2]}_ASAP7_75t_{found[3]}" if found else None


def grid_ceiling(length, pitch):
    """The length rounded up to a whole number of pitches, where a length already on the grid stays."""
    return math.ceil(round(length / pitch, 6)) * pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--aspect", type=float, default=1.4)
    options = parser.parse_args()

    areas = liberty_areas(platform() / "lib" / "NLDM")
    units = collections.defaultdict(lambda: collections.Counter())
    copies = collections.defaultdict(set)
    vt_count = collections.Counter()
    macros = collections.Counter()

    for cell, instance in instances(options.netlist):
        if cell not in areas:
            sys.exit(f"outline.py: {cell} ({instance}) has no area in the Liberty files")
        unit = unit_of(instance)
        copies[unit].add(instance.split(".")[0] if "." in instance else "")
        if cell.startswith("fakeram"):
            macros[cell] += 1
            units[unit]["macros"] += 1
            continue
        twin = scan_twin(cell)
        if re.match(r"DFF|SDF", cell) and not twin and not cell.startswith("DFFASRHQN"):
            sys.exit(f"outline.py: {cell} ({instance}) has no scan twin")
        units[unit]["cells"] += 1
        units[unit]["area"] += areas[cell]
        units[unit]["scan_area"] += areas[twin] if twin else areas[cell]
        units[unit]["flops"] += cell.startswith("DFF")
        units[unit]["slvt"] += cell.endswith("_SL")
        vt_count[cell.rsplit("_", 1)[1]] += 1

    total = collections.Counter()
    for unit in units.values():
        total.update(unit)

    print("Cells and area by unit")
    print()
    rows = [("unit", "copies", "cells", "flip-flops", "SLVT", "area um2", "with scan um2", "share")]
    for name in sorted(units, key=lambda name: -units[name]["scan_area"]):
        unit = units[name]
        rows.append((name, str(len(copies[name])), f"{unit['cells']:,}", f"{unit['flops']:,}", f"{unit['slvt']:,}",
                     f"{unit['area']:,.1f}", f"{unit['scan_area']:,.1f}", f"{100 * unit['scan_area'] / total['scan_area']:.1f}%"))
    rows.append(("total", "", f"{total['cells']:,}", f"{total['flops']:,}", f"{total['slvt']:,}",
                 f"{total['area']:,.1f}", f"{total['scan_area']:,.1f}", "100.0%"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width) for column, (text, width) in enumerate(zip(row, widths))).rstrip())
        if index in (0, len(rows) - 2):
            print(rule)
    print(rule)
    print()
    print(f"threshold voltage: {', '.join(f'{vt} {count:,}' for vt, count in sorted(vt_count.items()))}; "
          f"SLVT share {100 * total['slvt'] / total['cells']:.1f}% of {total['cells']:,} cells")

    macro_area = 0.0
    for cell, count in sorted(macros.items()):
        width, height = macro_footprint(cell)
        macro_area += count * width * height
        print(f"macro {cell}: {count} x {width:g} x {height:g} um")
    print(f"macro area {macro_area:,.1f} um2")

    # taps: every row has its own taps at the tap distance and an end cap at each end and beside each macro
    taps, height = 0.0, 0.0
    for _ in range(20):
        core = (total["scan_area"] + taps + macro_area) / options.utilization
        height = grid_ceiling(math.sqrt(core / options.aspect), ROW_HEIGHT)
        width = grid_ceiling(options.aspect * height, SITE_WIDTH)
        rows_count = round(height / ROW_HEIGHT)
        macro_rows = sum(count * round(macro_footprint(cell)[1] / ROW_HEIGHT) for cell, count in macros.items())
        tap_cells = rows_count * (math.ceil(width / TAP_DISTANCE) + 2) + 2 * macro_rows
        if abs(tap_cells * TAP_AREA - taps) < 0.01:
            break
        taps = tap_cells * TAP_AREA
    print()
    print("Outline")
    print(f"standard cells with scan flip-flops {total['scan_area']:,.1f} um2 + taps {taps:,.1f} um2 ({tap_cells:,} cells) "
          f"+ macros {macro_area:,.1f} um2 = {total['scan_area'] + taps + macro_area:,.1f} um2")
    print(f"core area at {options.utilization:.0%} utilization {core:,.1f} um2")
    print(f"height sqrt({core:,.1f} / {options.aspect}) = {math.sqrt(core / options.aspect):.3f} um, "
          f"rounded up to {rows_count} rows of {ROW_HEIGHT} um; width {options.aspect} x {height:.3f} = {options.aspect * height:.3f} um, "
          f"rounded up to {round(width / SITE_WIDTH)} sites of {SITE_WIDTH} um")
    print(f"core {width:.3f} x {height:.3f} um ({round(width / SITE_WIDTH)} sites x {rows_count} rows), "
          f"aspect {width / height:.3f}, area {width * height:,.1f} um2, "
          f"utilization {(total['scan_area'] + taps + macro_area) / (width * height):.1%}")


if __name__ == "__main__":
    main()
