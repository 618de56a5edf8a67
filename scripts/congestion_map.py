#!/usr/bin/env python3
"""PNG map of global-route overflow over the memories' outlines.

Each gcell over capacity is drawn in red (horizontal) or blue (vertical), brighter with more
overflow; memories are grey, and the die outline white.
"""

import argparse
import struct
import sys
import zlib
from pathlib import Path

from congestion_count import ENTRY
from layout_db import platform_lefs, read_def, read_lef


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, read_lef(platform_lefs(arguments.flow_home)))
    left, bottom, right, top = layout.die
    width = int((right - left) * arguments.scale) + 1
    height = int((top - bottom) * arguments.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour):
        x0 = max(int((box[0] - left) * arguments.scale), 0)
        x1 = min(int((box[2] - left) * arguments.scale), width - 1)
        y0 = max(int((box[1] - bottom) * arguments.scale), 0)
        y1 = min(int((box[3] - bottom) * arguments.scale), height - 1)
        for y in range(y0, y1 + 1):
            row = (height - 1 - y) * width
            for x in range(x0, x1 + 1):
                index = (row + x) * 3
                pixels[index:index + 3] = bytes(max(pixels[index + k], colour[k]) for k in range(3))

    for component in layout.components.values():
        if layout.masters[component.master].kind.startswith("BLOCK"):
            fill(layout.box(component), (70, 70, 70))
    for match in ENTRY.finditer(Path(arguments.report).read_text()):
        excess = min(int(match.group(4)), 8)
        level = 95 + 20 * excess
        colour = (level, 0, 0) if match.group(1) == "Horizontal" else (0, 60, level)
        fill(tuple(float(value) for value in match.group(5, 6, 7, 8)), colour)
    fill((left, bottom, right, bottom + 1 / arguments.scale), (255, 255, 255))
    fill((left, top - 1 / arguments.scale, right, top), (255, 255, 255))
    fill((left, bottom, left + 1 / arguments.scale, top), (255, 255, 255))
    fill((right - 1 / arguments.scale, bottom, right, top), (255, 255, 255))
    write_png(arguments.png, pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
