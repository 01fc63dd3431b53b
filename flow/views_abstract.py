#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

UNIT = 1000
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = ["VDD", "VSS", "VDDA"]
INTERFACES = {"rx", "tx", "cmd", "cpl", "sgl", "pld", "apb", "scan"}
# The sensor halo comes from the plan (Sensor) and is drawn by the floorplan, not stored in the layout.
SENSOR_HALO = 5.0


def nm(value):
    return int(round(float(value) * UNIT))


def um(value):
    return f"{value / UNIT:.3f}".rstrip("0").rstrip(".") if value % UNIT else str(value // UNIT)


def read_facts(path):
    facts = {"pins": [], "supply": [], "sensor": None, "outline": None}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "outline":
            values = [nm(value) for value in fields[1:]]
            facts["outline"] = db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
        elif kind == "pin":
            name, direction, use, layer = fields[1:5]
            facts["pins"].append((name, direction, use, layer, db.Box(*[nm(value) for value in fields[5:9]])))
        elif kind == "supply":
            facts["supply"].append((fields[1], fields[2], db.Box(*[nm(value) for value in fields[3:7]])))
        elif kind == "sensor":
            facts["sensor"] = (fields[1], db.Box(*[nm(value) for value in fields[2:6]]))
        else:
            sys.exit(f"unknown line in {path}: {line.strip()}")
    if facts["outline"] is None or not facts["pins"] or not facts["supply"] or facts["sensor"] is None:
        sys.exit(f"{path} lacks the outline, pins, supply straps or sensor")
    return facts


def layer_rules(tech_lef):
    rules = {}
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        if layer and re.match(r"\s*END\s+" + re.escape(layer), line):
            layer = None
            continue
        match = re.match(r"\s*(PITCH|SPACING|WIDTH)\s+([0-9.]+)", line)
        if layer and match:
            rules.setdefault(layer, {}).setdefault(match.group(1), nm(match.group(2)))
    # M8 and M9 give their spacing as a table only, so pitch less width stands in.
    for layer, rule in rules.items():
        if "SPACING" not in rule and "PITCH" in rule and "WIDTH" in rule:
            rule["SPACING"] = rule["PITCH"] - rule["WIDTH"]
    for layer in OBSTRUCTED + SUPPLY_LAYERS:
        if "PITCH" not in rules.get(layer, {}) or "SPACING" not in rules.get(layer, {}):
            sys.exit(f"no pitch or spacing for {layer} in {tech_lef}")
    return rules


# EDGES
# Each edge of the outline is named by the side it faces. Edges off the bounding box face the notch.
def edges(outline):
    box = outline.bbox()
    points = list(outline.each_point_hull())
    area = sum(a.x * b.y - b.x * a.y for a, b in zip(points, points[1:] + points[:1]))
    found = []
    for a, b in zip(points, points[1:] + points[:1]):
        dx, dy = b.x - a.x, b.y - a.y
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        side = {(0, -1): "south", (0, 1): "north", (-1, 0): "west", (1, 0): "east"}[
            ((normal[0] > 0) - (normal[0] < 0), (normal[1] > 0) - (normal[1] < 0))]
        on_box = (dx == 0 and a.x in (box.left, box.right)) or (dy == 0 and a.y in (box.bottom, box.top))
        found.append({"side": side, "notch": not on_box, "a": a, "b": b})
    return found


def edge_of(pin, found):
    def distance(edge):
        a, b = edge["a"], edge["b"]
        if a.x == b.x:
            low, high = sorted((a.y, b.y))
            if pin.top < low or pin.bottom > high:
                return None
            return min(abs(pin.left - a.x), abs(pin.right - a.x))
        low, high = sorted((a.x, b.x))
        if pin.right < low or pin.left > high:
            return None
        return min(abs(pin.bottom - a.y), abs(pin.top - a.y))
    scored = [(distance(edge), index) for index, edge in enumerate(found) if distance(edge) is not None]
    return found[min(scored)[1]] if scored else None


def reach_edge(pin, edge):
    a = edge["a"]
    if edge["a"].x == edge["b"].x:
        return db.Box(min(pin.left, a.x), pin.bottom, max(pin.right, a.x), pin.top)
    return db.Box(pin.left, min(pin.bottom, a.y), pin.right, max(pin.top, a.y))


def rect_lines(region, indent):
    lines = []
    for polygon in region.merged().each():
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            box = part.bbox()
            if db.Polygon(box).area() != part.area():
                sys.exit("an obstruction is not rectilinear")
            lines.append(f"{indent}RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    facts = read_facts(args.facts)
    rules = layer_rules(args.tech_lef)
    outline = facts["outline"]
    box = outline.bbox()
    found = edges(outline)

    # SIGNAL PINS AND THEIR CUT-OUTS
    pins = {}
    cutouts = {layer: db.Region() for layer in OBSTRUCTED}
    placed = []
    for name, direction, use, layer, shape in facts["pins"]:
        if layer not in OBSTRUCTED:
            sys.exit(f"pin {name} lies on {layer}, above the signal layers")
        edge = edge_of(shape, found)
        if edge is None:
            sys.exit(f"pin {name} lies on no edge of the outline")
        pins.setdefault(name, {"direction": direction, "use": use, "shapes": []})["shapes"].append((layer, shape))
        clearance = rules[layer]["PITCH"]
        cutouts[layer].insert(reach_edge(shape, edge).enlarged(clearance, clearance))
        placed.append((name, layer, edge))

    # SUPPLY STRAPS AND BUMP SITES
    straps = {net: {layer: db.Region() for layer in SUPPLY_LAYERS} for net in SUPPLY_NETS}
    for net, layer, shape in facts["supply"]:
        if net in straps:
            straps[net][layer].insert(shape)
    for net in SUPPLY_NETS:
        if straps[net]["M9"].is_empty():
            sys.exit(f"no {net} strap on M9")
    polygon, m9_straps = bumps.read_def(args.def_file)
    assigned = bumps.assign_sites(polygon, m9_straps)
    half = nm(bumps.PAD_HALF)
    bump_ports = {net: [] for net in SUPPLY_NETS}
    bump_rows = []
    for net, sites in assigned.items():
        for x, y in sites:
            pad = db.Region(db.Box(nm(x) - half, nm(y) - half, nm(x) + half, nm(y) + half))
            under = (straps[net]["M9"] & pad).merged()
            bump_rows.append((net, x, y, not under.is_empty()))
            if not under.is_empty():
                bump_ports[net].append(under)

    # SENSOR NO-WIRE AREA
    # The sensor and its halo stay free of wires on every layer. Its own supply straps on M8 and M9 are pins.
    sensor_name, sensor_box = facts["sensor"]
    halo = nm(SENSOR_HALO)
    keep_out = db.Region(sensor_box.enlarged(halo, halo))

    # LEF
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"# Generated by flow/views_abstract.py from the routed layout; do not edit.",
             "MACRO pheasant_iser",
             "  CLASS BLOCK ;",
             "  FOREIGN pheasant_iser 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {um(box.width())} BY {um(box.height())} ;"]
    for name in sorted(pins):
        pin = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;", "    PORT"]
        for layer, shape in pin["shapes"]:
            lines += [f"      LAYER {layer} ;",
                      f"        RECT {um(shape.left)} {um(shape.bottom)} {um(shape.right)} {um(shape.top)} ;"]
        lines += ["    END", f"  END {name}"]
    for net in SUPPLY_NETS:
        use = "GROUND" if net == "VSS" else "POWER"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            if not straps[net][layer].is_empty():
                lines += [f"      LAYER {layer} ;"] + rect_lines(straps[net][layer], "        ")
        lines += ["    END"]
        for under in bump_ports[net]:
            lines += ["    PORT", "      CLASS BUMP ;", "      LAYER M9 ;"] + rect_lines(under, "        ") + ["    END"]
        lines += [f"  END {net}"]
    outline_region = db.Region(outline)
    lines += ["  OBS"]
    for layer in OBSTRUCTED:
        lines += [f"    LAYER {layer} ;"] + rect_lines(outline_region - cutouts[layer], "      ")
    for layer in SUPPLY_LAYERS:
        clearance = rules[layer]["SPACING"]
        own = db.Region()
        for net in SUPPLY_NETS:
            own += straps[net][layer]
        lines += [f"    LAYER {layer} ;"] + rect_lines((keep_out & outline_region) - own.sized(clearance), "      ")
    lines += ["  END", "END pheasant_iser", "", "END LIBRARY"]
    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # LAYOUT TABLE
    rows = {}
    for name, layer, edge in placed:
        base = re.sub(r"\[\d+\]$", "", name)
        prefix = base.split("_")[0]
        group = prefix + "_" if prefix in INTERFACES else base
        key = (edge["side"] + (", notch" if edge["notch"] else ""), layer)
        rows.setdefault(key, {}).setdefault(group, 0)
        rows[key][group] += 1
    notch = [edge for edge in found if edge["notch"]]
    table = ["Pheasant-ISER layout figures", "============================", "",
             "Generated by flow/views_abstract.py from the current routed layout. Every figure here",
             "changes with the floorplan.", "",
             f"- Bounding box: {um(box.width())} x {um(box.height())} um, outline area {outline.area() / UNIT ** 2:.1f} um2.",
             f"- Outline corners (um): {', '.join(f'({um(p.x)}, {um(p.y)})' for p in outline.each_point_hull())}."]
    for edge in notch:
        length = abs(edge["b"].x - edge["a"].x) + abs(edge["b"].y - edge["a"].y)
        table.append(f"- Notch edge facing {edge['side']}: from ({um(edge['a'].x)}, {um(edge['a'].y)}) to "
                     f"({um(edge['b'].x)}, {um(edge['b'].y)}), {um(length)} um.")
    table.append(f"- Sensor {sensor_name}: ({um(sensor_box.left)}, {um(sensor_box.bottom)}) to "
                 f"({um(sensor_box.right)}, {um(sensor_box.top)}); no-wire area with its {SENSOR_HALO:g} um halo: "
                 f"({um(sensor_box.left - halo)}, {um(sensor_box.bottom - halo)}) to "
                 f"({um(sensor_box.right + halo)}, {um(sensor_box.top + halo)}).")
    table += ["", "Pins by edge and layer", "----------------------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Edge", "     - Layer", "     - Pins", "     - Interfaces"]
    for (side, layer), groups in sorted(rows.items()):
        interfaces = ", ".join(f"``{group}`` ({count})" for group, count in sorted(groups.items()))
        table += [f"   * - {side}", f"     - {layer}", f"     - {sum(groups.values())}", f"     - {interfaces}"]
    table += ["", "Bump sites", "----------", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Net", "     - Sites", "     - Centres without a strap of their net (um)"]
    for net in SUPPLY_NETS:
        sites = [row for row in bump_rows if row[0] == net]
        unfed = ", ".join(f"({x:g}, {y:g})" for _, x, y, fed in sites if not fed) or "none"
        table += [f"   * - {net}", f"     - {len(sites)}", f"     - {unfed}"]
    vdda = [row for row in bump_rows if row[0] == "VDDA"][0]
    table += ["", f"The VDDA bump site is centred at ({vdda[1]:g}, {vdda[2]:g}) um. Every site is a "
              f"{2 * bumps.PAD_HALF:g} x {2 * bumps.PAD_HALF:g} um pad on a {bumps.PITCH:g} um grid.", ""]
    with open(args.table, "w") as handle:
        handle.write("\n".join(table))

    print(f"VIEWS: abstract with {len(pins)} signal pins, {sum(len(ports) for ports in bump_ports.values())} bump ports, "
          f"{um(box.width())} x {um(box.height())} um")


if __name__ == "__main__":
    main()
