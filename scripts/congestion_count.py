#!/usr/bin/env python3
"""Global-route overflow by floorplan region, from the router's congestion report.

The network's north and south edges are the lines where the centre column meets the upper
and lower bank rows' inner edges; a gcell counts for an edge when it lies within the band
around that line.
"""

import argparse
import re
import sys
from pathlib import Path

from layout_db import floorplan_regions, overlap, platform_lefs, read_def, read_lef, read_settings

ENTRY = re.compile(
    r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--band", type=float, default=5.0, help="half height of an edge band in um")
    arguments = parser.parse_args()

    text = Path(arguments.report).read_text()
    entries = []
    for match in ENTRY.finditer(text):
        direction = match.group(1).lower()
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        entries.append((direction, int(match.group(4)), box))
    if text.strip() and not entries:
        print("congestion report has entries that cannot be read")
        return 1

    settings = read_settings(arguments.config)
    layout = read_def(arguments.def_file, read_lef(platform_lefs(arguments.flow_home)))
    regions = floorplan_regions(layout, float(settings["BANK_CHANNEL"]))
    left, bottom, right, top = layout.die
    centre = regions["centre middle"]
    areas = {
        "die": layout.die,
        "central third": (left + (right - left) / 3, bottom, left + 2 * (right - left) / 3, top),
        "network north edge": (centre[0], centre[3] - arguments.band, centre[2], centre[3] + arguments.band),
        "network south edge": (centre[0], centre[1] - arguments.band, centre[2], centre[1] + arguments.band),
        "west corridor": regions["west corridor"],
        "east corridor": regions["east corridor"],
    }
    print("%-20s %12s %12s %12s %12s" % ("area", "h_gcells", "h_overflow", "v_gcells", "v_overflow"))
    for name, area in areas.items():
        counts = {"horizontal": [0, 0], "vertical": [0, 0]}
        for direction, excess, box in entries:
            if overlap(box, area) > 0:
                counts[direction][0] += 1
                counts[direction][1] += excess
        print("%-20s %12d %12d %12d %12d" % (name, counts["horizontal"][0], counts["horizontal"][1],
                                            counts["vertical"][0], counts["vertical"][1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
