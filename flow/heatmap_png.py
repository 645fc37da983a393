#!/usr/bin/env python3
# =============================================================================
# heatmap_png.py
# PNG of a routing congestion map from its CSV dump
# =============================================================================

import argparse
import csv
import struct
import sys
import zlib

# Usage from 0 to 100% runs from blue through green and yellow to red, and
# anything over 100% (overflow) is drawn white.
COLOURS = [
    (0.0, (20, 30, 120)),
    (40.0, (30, 160, 200)),
    (70.0, (60, 200, 60)),
    (85.0, (240, 220, 40)),
    (100.0, (220, 40, 30)),
]
OVERFLOW = (255, 255, 255)


def colour(value):
    if value > 100.0:
        return OVERFLOW
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a congestion map CSV as a PNG")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    cells = []
    with open(args.csv) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 5:
            print(f"heatmap: {args.csv} has no x0,y0,x1,y1,value header")
            sys.exit(1)
        for row in reader:
            x0, y0, x1, y1, value = (float(field) for field in row)
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        print(f"heatmap: {args.csv} holds no map")
        sys.exit(1)

    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    line = {y: index for index, y in enumerate(ys)}
    grid = [[0.0] * len(xs) for _ in ys]
    for x0, y0, x1, y1, value in cells:
        grid[line[y0]][column[x0]] = value

    scale = args.scale
    rows = []
    for values in reversed(grid):
        pixels = []
        for value in values:
            pixels.extend(colour(value) * scale)
        rows.extend([pixels] * scale)
    write_png(args.out, len(xs) * scale, len(ys) * scale, rows)

    peak = max(cell[4] for cell in cells)
    over = sum(1 for cell in cells if cell[4] > 100.0)
    print(f"heatmap: {args.out}, {len(xs)} x {len(ys)} gcells, peak {peak:.1f}%, {over} over 100%")


if __name__ == "__main__":
    main()
