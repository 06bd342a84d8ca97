#!/usr/bin/env python3

import argparse
import struct
import sys
import zlib

import numpy

COLOURS = {
    "die": (255, 255, 255),
    "core": (238, 238, 238),
    "macro": (90, 90, 90),
    "tap": (200, 200, 200),
    "ingress": (31, 119, 180),
    "bank_queue": (148, 103, 189),
    "bank_pipe": (44, 160, 44),
    "egress": (255, 127, 14),
    "egress_clock": (214, 39, 40),
    "other": (140, 86, 75),
    "pin": (0, 0, 0),
}


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rectangles")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    shapes = []
    with open(arguments.rectangles) as stream:
        for line in stream:
            kind, *numbers = line.split()
            if kind not in COLOURS or len(numbers) != 4:
                sys.exit(f"draw_layout: cannot read line: {line.strip()}")
            shapes.append((kind, *map(float, numbers)))
    die = [shape for shape in shapes if shape[0] == "die"]
    if len(die) != 1:
        sys.exit("draw_layout: the list needs exactly one die rectangle")
    _, left, bottom, right, top = die[0]
    scale = arguments.width / (right - left)
    height = int(round((top - bottom) * scale))
    pixels = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)

    # drawn in list order, so later kinds cover earlier ones
    for kind, x0, y0, x1, y1 in shapes:
        column0 = int((x0 - left) * scale)
        column1 = max(column0 + 1, int(round((x1 - left) * scale)))
        row0 = height - max(int(round((y1 - bottom) * scale)), int((y0 - bottom) * scale) + 1)
        row1 = height - int((y0 - bottom) * scale)
        pixels[max(row0, 0):max(row1, 0), max(column0, 0):max(column1, 0)] = COLOURS[kind]
    write_png(arguments.png, pixels)


if __name__ == "__main__":
    main()
