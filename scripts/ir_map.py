#!/usr/bin/env python3
"""PNG map of the static drop of VDD and VSS from the sign-off's voltage files.

The two supplies are drawn side by side, VDD on the left. Each micron of die takes the largest
drop of the cell and macro pins in it, from dark blue at no drop through green and yellow to
red at the limit, and magenta above it. Grey has no pin, as over the macros. The bump pads of
each supply are outlined in black. The bar below runs from no drop to twice the limit.
"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

import numpy

from congestion_map import write_png

SCALE = 2
GAP = 16
BAR = 12
EMPTY = (150, 150, 150)
COLOURS = [(0.0, (20, 30, 120)), (0.33, (30, 150, 200)), (0.55, (60, 190, 60)),
           (0.8, (240, 220, 40)), (1.0, (220, 30, 20))]


def colour(fraction):
    if fraction > 1.0:
        return (230, 0, 230)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def read_drops(path, ground, supply, width, height):
    drops = numpy.full((height, width), numpy.nan)
    count = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise ValueError("%s: unexpected columns %s" % (path, header))
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if ground else supply - volts
            column = min(int(x), width - 1)
            line = min(int(y), height - 1)
            drops[line, column] = numpy.fmax(drops[line, column], drop)
            count += 1
    if count == 0:
        raise ValueError("%s has no pins" % path)
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off's ir folder")
    parser.add_argument("--sources", required=True, help="TOML fragment with power.sources")
    parser.add_argument("--die", required=True, type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", required=True, type=float, help="VDD in volts")
    parser.add_argument("--limit", required=True, type=float, help="drop limit, % of the supply")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad, um")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    width = int(numpy.ceil(arguments.die[0]))
    height = int(numpy.ceil(arguments.die[1]))
    limit = arguments.supply * arguments.limit / 100
    try:
        sources = tomllib.loads(Path(arguments.sources).read_text())["power"]["sources"]
        panels = []
        for net, ground in (("VDD", False), ("VSS", True)):
            drops = read_drops(Path(arguments.ir) / ("%s.voltage.csv" % net), ground,
                               arguments.supply, width, height)
            print("%s: worst drop %.1f mV, %.2f%% of the supply"
                  % (net, 1000 * numpy.nanmax(drops), 100 * numpy.nanmax(drops) / arguments.supply))
            panels.append((drops, sources[net]))
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print("ir_map: %s" % error, file=sys.stderr)
        return 1

    panel_width = width * SCALE
    image_width = 2 * panel_width + GAP
    image_height = height * SCALE + GAP + BAR
    image = numpy.full((image_height, image_width, 3), 255, dtype=numpy.uint8)
    for index, (drops, points) in enumerate(panels):
        left = index * (panel_width + GAP)
        for line in range(height):
            top = (height - 1 - line) * SCALE
            for column in range(width):
                drop = drops[line, column]
                rgb = EMPTY if numpy.isnan(drop) else colour(drop / limit)
                image[top:top + SCALE, left + column * SCALE:left + (column + 1) * SCALE] = rgb
        half = arguments.pad / 2
        centres = {}
        for _, x, y in points:
            centres.setdefault(x, []).append(y)
        for x, ys in centres.items():
            ys = sorted(ys)
            bottom = ys[0]
            for previous, y in zip(ys, ys[1:] + [None]):
                if y is not None and y - previous < arguments.pad / 2:
                    continue
                x0 = left + int((x - half) * SCALE)
                x1 = left + int((x + half) * SCALE)
                y0 = int((height - bottom) * SCALE)
                y1 = int((height - previous) * SCALE)
                image[max(y1, 0):y0, max(x0, left)] = 0
                image[max(y1, 0):y0, min(x1, left + panel_width - 1)] = 0
                image[max(y1, 0), max(x0, left):min(x1, left + panel_width - 1)] = 0
                image[min(y0, height * SCALE - 1), max(x0, left):min(x1, left + panel_width - 1)] = 0
                bottom = y
    bar_top = height * SCALE + GAP
    for column in range(image_width):
        image[bar_top:bar_top + BAR, column] = colour(2.0 * column / (image_width - 1))
    write_png(arguments.png, image.flatten().tolist(), image_width, image_height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
