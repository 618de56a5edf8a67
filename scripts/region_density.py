#!/usr/bin/env python3
"""Standard-cell density of each floorplan region of a placed DEF."""

import argparse
import sys

from layout_db import (PHYSICAL, floorplan_regions, overlap, platform_lefs, read_def, read_lef,
                       read_settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--flow-home", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    layout = read_def(arguments.def_file, read_lef(platform_lefs(arguments.flow_home)))
    regions = floorplan_regions(layout, float(settings["BANK_CHANNEL"]))

    macros = [layout.box(c) for c in layout.components.values()
              if layout.masters[c.master].kind.startswith("BLOCK")]
    cells = [layout.box(c) for c in layout.components.values()
             if not layout.masters[c.master].kind.startswith("BLOCK")
             and not PHYSICAL.match(c.master)]

    print("%-14s %10s %10s %10s %8s" % ("region", "area_um2", "free_um2", "cells_um2", "density"))
    for name, box in regions.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        free = area - sum(overlap(box, macro) for macro in macros)
        used = sum(overlap(box, cell) for cell in cells)
        density = used / free if free > 0 else 0.0
        print("%-14s %10.1f %10.1f %10.1f %8.3f" % (name, area, free, used, density))
    return 0


if __name__ == "__main__":
    sys.exit(main())
