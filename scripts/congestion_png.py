#!/usr/bin/env python3
# ============================================================================
# congestion_png.py    Routing congestion map from a heat map dump
# ============================================================================
"""Draws the routing congestion that openroad's gui::dump_heatmap wrote as a
PNG, one block of pixels for each gcell, and prints the share of gcells over
80% and over 100% of their capacity."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def colour(value):
    """Blue at 0%, green at 50%, yellow at 80%, red at 100% and above."""
    stops = [(0.0, (20, 40, 140)), (50.0, (40, 170, 70)), (80.0, (240, 220, 40)), (100.0, (220, 30, 30))]
    if value >= stops[-1][0]:
        return stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=8, help="pixels for each gcell")
    arguments = parser.parse_args()

    cells = []
    with open(arguments.csv) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["value (%)"])))
    if not cells:
        sys.exit(f"{arguments.csv} holds no gcells")

    xs = sorted({x for x, _, _ in cells})
    ys = sorted({y for _, y, _ in cells})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: i for i, y in enumerate(ys)}
    grid = numpy.zeros((len(ys), len(xs)))
    for x, y, value in cells:
        grid[row[y], column[x]] = value

    scale = arguments.scale
    pixels = numpy.zeros((len(ys) * scale, len(xs) * scale, 3), dtype=numpy.uint8)
    for j in range(len(ys)):
        for i in range(len(xs)):
            top = (len(ys) - 1 - j) * scale
            pixels[top:top + scale, i * scale:(i + 1) * scale] = colour(grid[j, i])
    write_png(arguments.png, pixels)

    count = grid.size
    print(f"gcells {count}, over 80%: {(grid > 80).sum() / count:.2%}, over 100%: {(grid > 100).sum() / count:.2%}, "
          f"highest {grid.max():.0f}%")


if __name__ == "__main__":
    main()
