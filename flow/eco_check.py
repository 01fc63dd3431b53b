#!/usr/bin/env python3
"""Compares the ECO layout's netlist with the synthesized 1.3 netlist on fresh random patterns.

usage: eco_check.py LIBERTY_DIR LAYOUT.v NEW.v [SALT ...]

Every register input, macro pin, clock-gate enable and output port (scan outputs aside) must
read the same on each set of patterns, which eco_points.py did not use to find the patch. A
difference names the point and fails. This is a quick screen before the equivalence proof.
"""

import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_points  # noqa: E402


def main():
    lib_dir, layout_path, new_path = sys.argv[1:4]
    salts = sys.argv[4:] or ["check1", "check2", "check3"]
    functions = eco_points.read_functions(lib_dir)
    failed = 0
    for salt in salts:
        eco_points.SALT = salt
        layout = eco_points.Netlist(layout_path, functions)
        new = eco_points.Netlist(new_path, functions)
        layout_points = eco_points.sinks(layout)
        differ = []
        for point, net in sorted(eco_points.sinks(new).items()):
            if point.startswith("port:scan_out") or point not in layout_points:
                continue
            if layout.value.get(layout_points[point]) != new.value.get(net):
                differ.append(point)
        print(f"ECO CHECK {salt}: {len(differ)} points differ on {eco_points.WIDTH} patterns")
        for point in differ[:20]:
            print(f"  - {point}")
        failed += len(differ)
    print("ECO CHECK PASS" if failed == 0 else "ECO CHECK FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
