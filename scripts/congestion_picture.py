#!/usr/bin/env python3
# Congestion picture of a routed stage

import re
import struct
import sys
import zlib

SCALE = 3.0
MACRO_COLOUR = (170, 170, 200)


def macro_sizes(lef_dir):
    sizes = {}
    for name in ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_64x64"):
        text = open(f"{lef_dir}/{name}.lef").read()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    return sizes


def write_png(rows, width, height, path):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path, lef_dir = sys.argv[1:5]
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()
    die_x, die_y = float(corners[2]) / dbu, float(corners[3]) / dbu
    width, height = int(die_x * SCALE) + 1, int(die_y * SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, height - int(y1 * SCALE)), min(height, height - int(y0 * SCALE))):
            for column in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE))):
                pixels[row][3 * column:3 * column + 3] = colour

    # Draw the macros
    sizes = macro_sizes(lef_dir)
    pattern = r"- (\S+) (fake\S+) .*?(?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)"
    for _, master, x, y, orient in re.findall(pattern, text):
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        x0, y0 = float(x) / dbu, float(y) / dbu
        paint(x0, y0, x0 + macro_width, y0 + macro_height, MACRO_COLOUR)

    # Draw the congested edges, red for the worst
    report = open(report_path).read()
    boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    levels = [int(value) for value in re.findall(r"congestion:(\d+)", report)]
    worst = max(levels, default=1)
    for box, level in zip(boxes, levels):
        x0, y0, x1, y1 = (float(value) for value in box)
        green = int(200 * (1 - level / worst))
        paint(x0 - 1 / SCALE, y0 - 1 / SCALE, x1 + 1 / SCALE, y1 + 1 / SCALE, (255, green, 0))

    write_png(pixels, width, height, png_path)
    print(f"congestion: {len(levels)} edges over the kept capacity, worst {worst}, picture {png_path}")


if __name__ == "__main__":
    main()
