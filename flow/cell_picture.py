#!/usr/bin/env python3
# Usage: cell_picture.py DEF LEF_FOLDER PATTERN X0 Y0 X1 Y1 OUT.png [PIXELS_PER_UM]
#
# Draws the placed cells of a window of a layout: macros dark grey, other cells light grey with a
# darker outline, and the cells whose name matches the regular expression PATTERN in solid magenta,
# so that they stand out at any size. Sizes come from the LEF files in LEF_FOLDER and the
# sensor's LEF under views/.
import glob
import os
import re
import struct
import sys
import zlib

BACKGROUND = (0, 0, 0)
MACRO = (70, 70, 70)
CELL = (150, 150, 150)
OUTLINE = (90, 90, 90)
MARKED = (255, 0, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r'\s*MACRO\s+(\S+)', line)
            if found:
                name = found.group(1)
            found = re.match(r'\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    block = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for entry in block.split(';')[1:]:
        found = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            yield name.replace('\\', ''), master, int(x) / units, int(y) / units, orient


def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    if len(sys.argv) < 9:
        sys.exit('usage: cell_picture.py DEF LEF_FOLDER PATTERN X0 Y0 X1 Y1 OUT.png [PIXELS_PER_UM]')
    def_path, lef_folder, pattern = sys.argv[1:4]
    x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])
    scale = float(sys.argv[9]) if len(sys.argv) > 9 else 10.0
    sizes = lef_sizes(glob.glob(lef_folder + '/*.lef') + ['views/thermal_sensor.lef'])
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = bytearray(BACKGROUND * (width * height))
    marked = 0
    drawn = 0
    cells = sorted(components(def_path), key=lambda cell: bool(re.search(pattern, cell[0])))
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit('cell_picture: no LEF size for %s' % master)
        cell_w, cell_h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            cell_w, cell_h = cell_h, cell_w
        if x > x1 or y > y1 or x + cell_w < x0 or y + cell_h < y0:
            continue
        is_marked = bool(re.search(pattern, name))
        is_macro = cell_w > 10 and cell_h > 10
        fill = MARKED if is_marked else (MACRO if is_macro else CELL)
        left = max(0, int((x - x0) * scale))
        right = min(width, int((x + cell_w - x0) * scale))
        bottom = max(0, int((y - y0) * scale))
        top = min(height, int((y + cell_h - y0) * scale))
        for row in range(bottom, top):
            line = height - 1 - row
            for column in range(left, right):
                edge = row in (bottom, top - 1) or column in (left, right - 1)
                colour = OUTLINE if edge and not is_marked and not is_macro else fill
                pixels[(line * width + column) * 3:(line * width + column) * 3 + 3] = bytes(colour)
        drawn += 1
        marked += is_marked
    # A picture before a change may have nothing to mark, and says so.
    if marked == 0 and os.environ.get('CELL_PICTURE_NONE_MARKED') != '1':
        sys.exit('cell_picture: no cell matching %s in the window' % pattern)
    write_png(sys.argv[8], width, height, pixels)
    print('PICTURE: %s, %d cells drawn, %d marked' % (sys.argv[8], drawn, marked))


main()
