#!/usr/bin/env python3
"""Prints the windows around the cells that an ECO added or resized, one line each.

usage: eco_regions.py START.def ECO.def [SIDE_UM]

A line is NAME X0 Y0 X1 Y1 PATTERN, where PATTERN matches the window's added and resized cells.
Fill is left out, and cells within half a window of each other share one.
"""

import re
import sys


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.M | re.S):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return cells


def main():
    start = components(sys.argv[1])
    final = components(sys.argv[2])
    side = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
    changed = [(name, x, y) for name, (master, x, y) in sorted(final.items())
               if not re.match(r"(FILLER|DECAP)", master) and (name not in start or start[name][0] != master)]
    windows = []
    for name, x, y in changed:
        for window in windows:
            if abs(window["x"] - x) < side / 2 and abs(window["y"] - y) < side / 2:
                window["names"].append(name)
                break
        else:
            windows.append({"x": x, "y": y, "names": [name]})
    for index, window in enumerate(windows):
        pattern = "^(" + "|".join(re.escape(name) for name in window["names"]) + ")$"
        print(f"repair_{index} {window['x'] - side / 2:.2f} {window['y'] - side / 2:.2f} "
              f"{window['x'] + side / 2:.2f} {window['y'] + side / 2:.2f} {pattern}")


if __name__ == "__main__":
    main()
