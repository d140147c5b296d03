#!/usr/bin/env python3
"""Congestion map of a global route as a PNG picture."""

import argparse
import re
import struct
import zlib

ITEM = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?"
    r"capacity:(\d+) usage:(\d+) congestion:(-?\d+).*?"
    r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)",
    re.S,
)


def read_report(path):
    with open(path) as report:
        text = report.read()
    for match in ITEM.finditer(text):
        direction, capacity, usage, _, x0, y0, x1, y1 = match.groups()
        yield direction, int(capacity), int(usage), tuple(map(float, (x0, y0, x1, y1)))


def read_die(path):
    units = 1000.0
    with open(path) as design:
        for line in design:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise SystemExit(f"no DIEAREA in {path}")


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("picture", help="PNG file to write")
    parser.add_argument("--def", dest="design", required=True, help="DEF of the design, for its die")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    options = parser.parse_args()

    die_width, die_height = read_die(options.design)
    width = int(die_width * options.scale) + 1
    height = int(die_height * options.scale) + 1
    # Sum the overflow of each gcell edge over the layers, by direction
    horizontal = [[0.0] * width for _ in range(height)]
    vertical = [[0.0] * width for _ in range(height)]
    count = {"Horizontal": 0, "Vertical": 0}
    worst = 0.0
    for direction, capacity, usage, box in read_report(options.report):
        share = (usage - capacity) / max(capacity, 1)
        if share <= 0:
            continue
        count[direction] += 1
        grid = horizontal if direction == "Horizontal" else vertical
        x0, y0, x1, y1 = (int(value * options.scale) for value in box)
        for y in range(max(y0, 0), min(y1 + 1, height)):
            for x in range(max(x0, 0), min(x1 + 1, width)):
                grid[y][x] += share
                worst = max(worst, grid[y][x])

    # Draw horizontal overflow in red and vertical in blue, full colour at 50%
    rows = []
    for y in range(height - 1, -1, -1):
        row = []
        for x in range(width):
            red = min(255, int(510 * horizontal[y][x]))
            blue = min(255, int(510 * vertical[y][x]))
            if red or blue:
                row += [red, 0, blue]
            else:
                row += [235, 235, 235]
        rows.append(row)
    write_png(options.picture, width, height, rows)
    print(f"congestion map: {count['Horizontal']} horizontal and {count['Vertical']} vertical "
          f"gcell edges over capacity, worst {100 * worst:.0f}% over, in {options.picture}")


if __name__ == "__main__":
    main()
