#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef_shapes import layer_map, read_macros  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--cell", default="pheasant_iser")
    args = parser.parse_args()

    layers = layer_map(args.lyt)
    macros = read_macros(args.lef)
    if args.cell not in macros:
        sys.exit(f"FAIL: no macro {args.cell} in {args.lef}")
    macro = macros[args.cell]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.cell)
    if top is None:
        sys.exit(f"FAIL: no cell {args.cell} in {args.gds}")
    unit = 1 / layout.dbu

    def box(values):
        return db.Box(*[int(round(value * unit)) for value in values])

    def region(name):
        index = layout.find_layer(*layers[name])
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    failures = []

    # OUTLINE
    outline = region("DIEAREA")
    if outline.is_empty():
        failures.append("the GDS has no outline")
    width, height = macro["size"]
    if outline.bbox() != box((0, 0, width, height)):
        failures.append(f"LEF size {width} x {height} um, GDS outline {outline.bbox()}")
    obstruction = db.Region([box(rect) for layer, rect in macro["obs"] if layer == "M1"])
    if obstruction.is_empty() or not (obstruction ^ outline).is_empty():
        failures.append("the M1 obstruction of the LEF does not follow the GDS outline")

    # SIGNAL PINS
    # Each LEF pin has a GDS pin shape on the same layer and place that carries its name.
    gds_pins = {}
    for name, (number, datatype) in layers.items():
        if not name.endswith(".PIN"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            label = shape.property(1)
            if label is not None:
                gds_pins.setdefault(str(label), set()).add((name[:-4], shape.bbox()))
    lef_signals = 0
    lef_layers = set()
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        lef_signals += 1
        for port in pin["ports"]:
            for layer, rect in port["shapes"]:
                lef_layers.add(layer)
                if (layer, box(rect)) not in gds_pins.get(name, set()):
                    found = ", ".join(f"{gds_layer} {shape}" for gds_layer, shape in sorted(gds_pins.get(name, set()), key=str)) or "nothing"
                    failures.append(f"pin {name} on {layer} at {rect}: GDS has {found}")
    signal_names = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(gds_pins) - signal_names - {"VDD", "VSS", "VDDA"}):
        failures.append(f"GDS pin {name} is not in the LEF")

    # SUPPLY PINS
    # Supply pins of the LEF lie on drawn metal of the same layer in the GDS.
    supply_layers = set()
    for name in ("VDD", "VSS", "VDDA"):
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"the LEF has no {name} pin")
            continue
        for layer in {layer for port in pin["ports"] for layer, _ in port["shapes"]}:
            supply_layers.add(layer)
            shapes = db.Region([box(rect) for port in pin["ports"] for shape_layer, rect in port["shapes"] if shape_layer == layer])
            uncovered = shapes - region(layer)
            if not uncovered.is_empty():
                failures.append(f"{name} on {layer}: {uncovered.area() / unit ** 2:.2f} um2 of pin without metal in the GDS")

    obs_layers = {layer for layer, _ in macro["obs"]}
    for layer in sorted(lef_layers | supply_layers | obs_layers):
        if region(layer).is_empty():
            failures.append(f"layer {layer} of the LEF has no shape in the GDS")

    print(f"ABSTRACT: {lef_signals} signal pins on {', '.join(sorted(lef_layers))}, supply pins on {', '.join(sorted(supply_layers))}, "
          f"obstructions on {', '.join(sorted(obs_layers))}, outline {width} x {height} um")
    if failures:
        for failure in failures[:20]:
            print(f"  - {failure}")
        print(f"FAIL: {len(failures)} disagreements between {args.lef} and {args.gds}")
        sys.exit(1)
    print("PASS: the abstract and the GDS agree on outline, pins and layers")


if __name__ == "__main__":
    main()
