#!/usr/bin/env python3
import re
import struct
import sys
import zlib

SCALE = 2.0  # pixels per micron


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    points = list(zip(die[0::2], die[1::2]))
    blocks = []
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
             "fakeram7_64x256": (33.25, 46.8), "fakeram7_256x256": (33.25, 84.0), "thermal_sensor": (24.0, 18.0)}
    for match in re.finditer(r"- \S+ (fakeram\w+|thermal_sensor) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text):
        width, height = sizes[match.group(1)]
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        blocks.append((match.group(1), x, y, x + width, y + height))
    return points, blocks


def read_report(path):
    places = []
    text = open(path).read()
    for match in re.finditer(r"comment: (\d+) violations.*?\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        places.append((int(match.group(1)), *[float(v) for v in match.groups()[1:]]))
    return places


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    def_path, report_path, png_path = sys.argv[1:4]
    points, blocks = read_def(def_path)
    places = read_report(report_path)
    side_x = max(p[0] for p in points)
    side_y = max(p[1] for p in points)
    width, height = int(side_x * SCALE) + 1, int(side_y * SCALE) + 1
    pixels = bytearray(width * height * 3)

    # DIE AND MACROS
    for row in range(height):
        y = side_y - row / SCALE
        for column in range(width):
            x = column / SCALE
            colour = (235, 235, 235) if inside(points, x, y) else (40, 40, 40)
            for name, x0, y0, x1, y1 in blocks:
                if x0 <= x < x1 and y0 <= y < y1:
                    colour = (120, 140, 200) if name != "thermal_sensor" else (200, 120, 200)
            offset = (row * width + column) * 3
            pixels[offset:offset + 3] = bytes(colour)

    # CROWDED PLACES
    # Yellow for a few violations, red for the most crowded box of the report.
    peak = max((p[0] for p in places), default=1)
    for count, x0, y0, x1, y1 in places:
        shade = count / peak
        colour = (255, int(220 * (1 - shade)), 0)
        for row in range(int((side_y - y1) * SCALE), int((side_y - y0) * SCALE) + 1):
            for column in range(int(x0 * SCALE), int(x1 * SCALE) + 1):
                if 0 <= row < height and 0 <= column < width:
                    offset = (row * width + column) * 3
                    pixels[offset:offset + 3] = bytes(colour)
    write_png(png_path, pixels, width, height)
    print(f"{len(places)} crowded places, the most crowded with {peak} violations")


if __name__ == "__main__":
    main()
