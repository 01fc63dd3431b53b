#!/usr/bin/env python3
"""Writes the gate-level patch of a functional ECO as Tcl data for flow/eco_function.tcl.

usage: eco_patch.py NEW.v OLD.v DIFF.json PATCH.tcl

NEW.v is the synthesized netlist of the changed RTL and OLD.v that of the frozen RTL. DIFF.json
is the equivalence report of OLD.v against NEW.v. A register changes when the report finds its
data input different, when it is new, or when its data cone reads a new register. Each changed
register takes its data cone from NEW.v, down to register outputs, macro outputs and ports,
which the layout already holds under the same names.
"""

import json
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
MACRO_PREFIXES = ("fakeram", "thermal_sensor")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = set()
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports.add(name.strip())
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net
        cells[name] = (master, connections)
    return ports, cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith(MACRO_PREFIXES)


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    new_path, old_path, diff_path, out_path = sys.argv[1:5]
    ports, cells = read_netlist(new_path)
    _, old_cells = read_netlist(old_path)

    drivers = {}
    macro_pins = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if is_macro(master):
                macro_pins[net].append((name, pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    new_registers = sorted(name for name in registers if name not in old_cells)

    # CHANGED REGISTERS
    report = json.load(open(diff_path))
    changed = set(new_registers)
    for point in report["diagnosis"]["failing"]:
        name = point["candidate"].rsplit(":", 1)[0]
        if name not in registers:
            sys.exit(f"eco_patch: a differing point is not a register's data input: {point['candidate']}")
        changed.add(name)

    def cone(register):
        gates = []
        leaves = set()
        seen = set()
        stack = [cells[register][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in drivers:
                driver, pin = drivers[net]
                master = cells[driver][0]
                if is_register(master) or master.startswith("ICG"):
                    leaves.add((driver, pin, net))
                    continue
                gates.append(driver)
                for input_pin, input_net in cells[driver][1].items():
                    if input_pin not in OUTPUT_PINS:
                        stack.append(input_net)
            elif net in macro_pins:
                # A net that no gate drives and one macro pin holds is that macro's output.
                outputs = macro_pins[net]
                if len(outputs) != 1:
                    sys.exit(f"eco_patch: no single macro output drives {net}")
                leaves.add((outputs[0][0], outputs[0][1], net))
            elif net.split("[")[0] in ports:
                leaves.add(("", net, net))
            else:
                sys.exit(f"eco_patch: net {net} has no driver")
        return gates, leaves

    for register in sorted(registers - changed):
        _, leaves = cone(register)
        if any(leaf[0] in new_registers for leaf in leaves):
            changed.add(register)

    # PATCH
    # Gates are copied once however many cones share them. Nets inside the copied logic are new,
    # and a leaf is the layout's net on the same register, macro or port pin.
    copied = {}
    groups = []
    for register in sorted(changed):
        gates, leaves = cone(register)
        groups.append((register, gates, leaves))
        for gate in gates:
            copied[gate] = True

    def net_key(net):
        if net in drivers and drivers[net][0] in copied:
            return f"n:{net}"
        if net in drivers:
            driver, pin = drivers[net]
            return f"p:{layout_name(driver)}:{pin}"
        if net in macro_pins:
            outputs = macro_pins[net]
            return f"p:{layout_name(outputs[0][0])}:{outputs[0][1]}"
        return f"b:{net}"

    lines = [f"# Generated by flow/eco_patch.py from {new_path} and {old_path}; do not edit."]
    lines.append("set eco_cells {")
    for index, gate in enumerate(sorted(copied)):
        master, pins = cells[gate]
        connections = " ".join(f"{pin} {{{net_key(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{eco_cell_{index} {master} {{{connections}}} {{{gate}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for register in sorted(changed):
        master, pins = cells[register]
        data = net_key(pins["D"])
        clock_net = pins["CLK"]
        if register in new_registers:
            module = register.split(".")[0]
            peers = sorted(name for name, (peer_master, peer_pins) in cells.items()
                           if is_register(peer_master) and name.startswith(module + ".") and name not in new_registers
                           and peer_pins.get("CLK") == clock_net)[:64]
            if not peers:
                sys.exit(f"eco_patch: new register {register} has no clock peer")
            output = f"n:{pins['QN']}"
            lines.append(f"  {{new {{{layout_name(register)}}} {master} {{{data}}} {{{output}}} {{{' '.join('{' + layout_name(p) + '}' for p in peers)}}}}}")
        else:
            lines.append(f"  {{changed {{{layout_name(register)}}} {master} {{{data}}} {{}} {{}}}}")
    lines.append("}")

    lines.append("set eco_groups {")
    for register, gates, leaves in groups:
        cell_names = " ".join(f"eco_cell_{sorted(copied).index(gate)}" for gate in gates)
        leaf_keys = " ".join("{" + net_key(net) + "}" for _, _, net in sorted(leaves))
        lines.append(f"  {{{{{layout_name(register)}}} {{{cell_names}}} {{{leaf_keys}}}}}")
    lines.append("}")

    open(out_path, "w").write("\n".join(lines) + "\n")
    print(f"ECO PATCH: {len(changed)} registers ({len(new_registers)} new), {len(copied)} gates copied")
    for register in sorted(changed):
        print(f"ECO PATCH: register {register}{' (new)' if register in new_registers else ''}")


if __name__ == "__main__":
    main()
