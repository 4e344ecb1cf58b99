#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py    global-route overflow by place, and its map
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import struct
import sys
import zlib

VIOLATION = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

EDGE = 12.0
SCALE = 4.0


def read_layout(path):
    die, macros, cells = None, [], []
    for line in open(path):
        fields = line.split()
        if fields[0] == "die":
            die = (float(fields[1]), float(fields[2]))
        elif fields[0] == "macro":
            macros.append(tuple(map(float, fields[2:6])))
        elif fields[0] == "cell":
            cells.append(tuple(map(float, fields[2:4])))
    if die is None:
        sys.exit("congestion_map: FAIL: no die line in " + path)
    return die, macros, cells


def place_of(x, y, macros, notch):
    if x < notch[0] and y < notch[1]:
        return "inside the notch"
    for x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            inner = min(x - x0, x1 - x, y - y0, y1 - y) > EDGE
            return "over an SRAM" if inner else "SRAM edge"
    for x0, y0, x1, y1 in macros:
        if x0 - EDGE <= x <= x1 + EDGE and y0 - EDGE <= y <= y1 + EDGE:
            return "SRAM edge"
    return "logic"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row]) for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("layout")
    parser.add_argument("--notch", default="1344,1032")
    parser.add_argument("--image")
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    violations = VIOLATION.findall(text)
    if text.count("violation type:") != len(violations):
        sys.exit("congestion_map: FAIL: %d violations, %d parsed"
                 % (text.count("violation type:"), len(violations)))
    die, macros, cells = read_layout(arguments.layout)
    notch = tuple(float(v) for v in arguments.notch.split(","))

    # Overflow by place
    tiles = collections.Counter()
    overflow = collections.Counter()
    marks = []
    for direction, _, capacity, _, excess, x0, y0, x1, y1 in violations:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        key = (place_of(x, y, macros, notch), "none" if capacity == "0" else "some", direction)
        tiles[key] += 1
        overflow[key] += int(excess)
        marks.append((x, y, capacity != "0"))

    print("%-18s %-9s %-11s %7s %9s" % ("place", "capacity", "direction", "tiles", "overflow"))
    for key in sorted(overflow):
        print("%-18s %-9s %-11s %7d %9d" % (key + (tiles[key], overflow[key])))
    print("total overflow %d in %d tiles" % (sum(overflow.values()), sum(tiles.values())))

    # Map: cells grey, SRAMs pale, notch dark, overflow black (no capacity) or orange
    if arguments.image:
        width, height = int(die[0] / SCALE), int(die[1] / SCALE)
        pixels = [[255] * (3 * width) for _ in range(height)]

        def paint(x, y, colour):
            column, row = int(x / SCALE), height - 1 - int(y / SCALE)
            if 0 <= column < width and 0 <= row < height:
                pixels[row][3 * column:3 * column + 3] = colour

        for x, y in cells:
            paint(x, y, (170, 170, 170))
        for x0, y0, x1, y1 in macros:
            for row in range(int(y0 / SCALE), int(y1 / SCALE)):
                for column in range(int(x0 / SCALE), int(x1 / SCALE)):
                    paint(column * SCALE, row * SCALE, (235, 230, 170))
        for row in range(int(notch[1] / SCALE)):
            for column in range(int(notch[0] / SCALE)):
                paint(column * SCALE, row * SCALE, (70, 70, 70))
        for x, y, has_capacity in marks:
            paint(x, y, (255, 120, 0) if has_capacity else (0, 0, 0))
        write_png(arguments.image, pixels, width, height)


if __name__ == "__main__":
    main()
