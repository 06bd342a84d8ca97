#!/usr/bin/env python3

import argparse
import math
import sys

import numpy

from draw_layout import write_png

# colour, and the least size or the frame width in pixels
STYLES = {
    "die": ((255, 255, 255), "fill", 1),
    "core": ((235, 235, 235), "fill", 1),
    "tap": ((200, 200, 200), "fill", 1),
    "ingress": ((107, 174, 214), "fill", 1),
    "bank_queue": ((188, 164, 215), "fill", 1),
    "bank_pipe": ((134, 200, 128), "fill", 1),
    "egress": ((253, 174, 107), "fill", 1),
    "egress_clock": ((250, 220, 90), "fill", 1),
    "other": ((170, 150, 140), "fill", 1),
    "macro": ((252, 252, 252), "fill", 1),
    "macro_frame": ((60, 60, 60), "frame", 2),
    "core_clk_wire": ((90, 90, 90), "fill", 1),
    "egress_clk_wire": ((230, 60, 60), "fill", 1),
    "core_clk_trunk": ((0, 0, 0), "fill", 3),
    "egress_clk_trunk": ((200, 0, 0), "fill", 3),
    "core_clk_cell": ((90, 90, 90), "fill", 1),
    "egress_clk_cell": ((230, 60, 60), "fill", 1),
    "core_clk_node": ((0, 0, 0), "fill", 5),
    "egress_clk_node": ((200, 0, 0), "fill", 5),
    "spare_frame": ((220, 0, 200), "frame", 2),
    "spare_used_frame": ((0, 170, 60), "frame", 4),
    "pin": ((0, 0, 0), "fill", 1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    shapes = []
    with open(arguments.shapes) as stream:
        for line in stream:
            kind, *numbers = line.split()
            if kind not in STYLES or len(numbers) != 4:
                sys.exit(f"draw_route: cannot read line: {line.strip()}")
            shapes.append((kind, *map(float, numbers)))
    die = [shape for shape in shapes if shape[0] == "die"]
    if len(die) != 1:
        sys.exit("draw_route: the list needs exactly one die rectangle")
    _, left, bottom, right, top = die[0]
    scale = arguments.width / (right - left)
    height = int(round((top - bottom) * scale))
    pixels = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)

    # kinds are drawn in the order of STYLES. A shape takes every pixel that
    # it touches, and one smaller than its least size is widened about its
    # centre instead.
    for kind, (colour, mode, size) in STYLES.items():
        for _, x0, y0, x1, y1 in (shape for shape in shapes if shape[0] == kind):
            spans = []
            for low, high in ((x0 - left) * scale, (x1 - left) * scale), ((top - y1) * scale, (top - y0) * scale):
                if mode == "fill" and high - low < size:
                    low = int(math.floor((low + high) / 2 - size / 2 + 0.5))
                    spans.append((low, low + size))
                else:
                    spans.append((int(math.floor(low)), int(math.ceil(high))))
            (column0, column1), (row0, row1) = spans
            column0, column1 = max(column0, 0), min(column1, arguments.width)
            row0, row1 = max(row0, 0), min(row1, height)
            if mode == "frame":
                pixels[row0:row0 + size, column0:column1] = colour
                pixels[row1 - size:row1, column0:column1] = colour
                pixels[row0:row1, column0:column0 + size] = colour
                pixels[row0:row1, column1 - size:column1] = colour
            else:
                pixels[row0:row1, column0:column1] = colour
    write_png(arguments.png, pixels)
    print(f"draw_route: wrote {arguments.png} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
