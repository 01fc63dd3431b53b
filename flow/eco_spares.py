#!/usr/bin/env python3
"""Maps the gate-level patch of eco_points.py onto the layout's spare cells.

usage: eco_spares.py LIBERTY_DIR LAYOUT.v LAYOUT.def SPARES.txt PATCH.json MANUAL.json REACH_UM OUT.tcl

MANUAL.json adds fixes that the patch search leaves out: a load pin moves to a layout net, or
takes a two-input gate of its own net and a helper gate of two layout nets.

Each patch gate is built from the kinds that a spare cluster holds, with its unused inputs tied to
the cluster's tie-low cell or to an inverter of it. A group of gates goes to the nearest cluster,
within REACH_UM of the centroid of the cells it reads and drives, that still holds what the group
needs. A group that no cluster in reach can take is built from new cells of the library, placed at
that centroid for the layout stage to legalize in filler space; they change the base layers.
"""

import json
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_points import read_functions, read_netlist  # noqa: E402

# SPARE KINDS
# Kind, master's base name and its input pins; every output is Y.
KINDS = {
    "inv": ["A"],
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "and2": ["A", "B"],
    "or2": ["A", "B"],
    "and3": ["A", "B", "C"],
    "xor2": ["A", "B"],
    "ao32": ["A1", "A2", "A3", "B1", "B2"],
    "oa332": ["A1", "A2", "A3", "B1", "B2", "B3", "C1", "C2"],
    "oa22": ["A1", "A2", "B1", "B2"],
    "ao221": ["A1", "A2", "B1", "B2", "C"],
    "ao33": ["A1", "A2", "A3", "B1", "B2", "B3"],
    "oai22": ["A1", "A2", "B1", "B2"],
    "oai21": ["A1", "A2", "B"],
}

# RECIPES
# Each function has alternatives, tried in order. A step is a spare kind or another function,
# with its inputs given as the function's pins, "0", "1" or "@k" for the output of step k.
RECIPES = {
    "INV": [[("inv", {"A": "A"})]],
    "BUF": [[("and2", {"A": "A", "B": "1"})], [("inv", {"A": "A"}), ("inv", {"A": "@0"})]],
    "NAND2": [[("nand2", {"A": "A", "B": "B"})], [("AND2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"})]],
    "NOR2": [[("nor2", {"A": "A", "B": "B"})], [("OR2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"})]],
    "AND2": [[("and2", {"A": "A", "B": "B"})],
             [("and3", {"A": "A", "B": "B", "C": "1"})],
             [("ao32", {"A1": "A", "A2": "B", "A3": "1", "B1": "0", "B2": "0"})]],
    "OR2": [[("or2", {"A": "A", "B": "B"})],
            [("ao221", {"A1": "A", "A2": "1", "B1": "B", "B2": "1", "C": "0"})],
            [("oa332", {"A1": "A", "A2": "B", "A3": "0", "B1": "1", "B2": "0", "B3": "0", "C1": "1", "C2": "0"})]],
    "XOR2": [[("xor2", {"A": "A", "B": "B"})]],
    "XNOR2": [[("xor2", {"A": "A", "B": "B"}), ("inv", {"A": "@0"})]],
    "AND3": [[("and3", {"A": "A", "B": "B", "C": "C"})],
             [("ao32", {"A1": "A", "A2": "B", "A3": "C", "B1": "0", "B2": "0"})],
             [("ao33", {"A1": "A", "A2": "B", "A3": "C", "B1": "0", "B2": "0", "B3": "0"})],
             [("oa332", {"A1": "A", "A2": "0", "A3": "0", "B1": "B", "B2": "0", "B3": "0", "C1": "C", "C2": "0"})]],
    "AND4": [[("AND3", {"A": "A", "B": "B", "C": "C"}), ("AND2", {"A": "@0", "B": "D"})]],
    "OR3": [[("oa332", {"A1": "A", "A2": "B", "A3": "C", "B1": "1", "B2": "0", "B3": "0", "C1": "1", "C2": "0"})],
            [("ao221", {"A1": "A", "A2": "1", "B1": "B", "B2": "1", "C": "C"})],
            [("OR2", {"A": "A", "B": "B"}), ("OR2", {"A": "@0", "B": "C"})]],
    "AND5": [[("AND3", {"A": "A", "B": "B", "C": "C"}), ("AND3", {"A": "@0", "B": "D", "C": "E"})]],
    "OR4": [[("OR3", {"A": "A", "B": "B", "C": "C"}), ("OR2", {"A": "@0", "B": "D"})]],
    "OR5": [[("OR3", {"A": "A", "B": "B", "C": "C"}), ("OR3", {"A": "@0", "B": "D", "C": "E"})]],
    "NAND3": [[("AND3", {"A": "A", "B": "B", "C": "C"}), ("inv", {"A": "@0"})]],
    "NOR3": [[("OR3", {"A": "A", "B": "B", "C": "C"}), ("inv", {"A": "@0"})]],
    "AO21": [[("ao221", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "1", "C": "0"})],
             [("ao32", {"A1": "A1", "A2": "A2", "A3": "1", "B1": "B", "B2": "1"})],
             [("ao33", {"A1": "A1", "A2": "A2", "A3": "1", "B1": "B", "B2": "1", "B3": "1"})],
             [("AND2", {"A": "A1", "B": "A2"}), ("OR2", {"A": "@0", "B": "B"})]],
    "AO22": [[("ao221", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "C": "0"})],
             [("ao32", {"A1": "A1", "A2": "A2", "A3": "1", "B1": "B1", "B2": "B2"})],
             [("ao33", {"A1": "A1", "A2": "A2", "A3": "1", "B1": "B1", "B2": "B2", "B3": "1"})]],
    "AO32": [[("ao32", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"})],
             [("ao33", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "1"})]],
    "AO33": [[("ao33", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"})]],
    "AO221": [[("ao221", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "C": "C"})],
              [("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("OR2", {"A": "@0", "B": "C"})]],
    "AO222": [[("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
               ("AO21", {"A1": "C1", "A2": "C2", "B": "@0"})]],
    "AO331": [[("AO33", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"}),
               ("OR2", {"A": "@0", "B": "C"})]],
    "AO332": [[("AO33", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3"}),
               ("AO21", {"A1": "C1", "A2": "C2", "B": "@0"})]],
    "AO322": [[("AO32", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"}),
               ("AO21", {"A1": "C1", "A2": "C2", "B": "@0"})]],
    "OA21": [[("oa22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "0"})],
             [("oa332", {"A1": "A1", "A2": "A2", "A3": "0", "B1": "B", "B2": "0", "B3": "0", "C1": "1", "C2": "0"})]],
    "OA22": [[("oa22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
             [("oa332", {"A1": "A1", "A2": "A2", "A3": "0", "B1": "B1", "B2": "B2", "B3": "0", "C1": "1", "C2": "0"})]],
    "OA211": [[("oa332", {"A1": "A1", "A2": "A2", "A3": "0", "B1": "B", "B2": "0", "B3": "0", "C1": "C", "C2": "0"})]],
    "OA31": [[("oa332", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "0", "B3": "0", "C1": "1", "C2": "0"})]],
    "OA33": [[("oa332", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3", "C1": "1", "C2": "0"})]],
    "OA331": [[("oa332", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3", "C1": "C1", "C2": "0"})]],
    "OA332": [[("oa332", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2", "B3": "B3", "C1": "C1", "C2": "C2"})],
              [("OR3", {"A": "A1", "B": "A2", "C": "A3"}), ("OR3", {"A": "B1", "B": "B2", "C": "B3"}),
               ("OR2", {"A": "C1", "B": "C2"}), ("AND3", {"A": "@0", "B": "@1", "C": "@2"})]],
    "OAI21": [[("oai21", {"A1": "A1", "A2": "A2", "B": "B"})], [("OA21", {"A1": "A1", "A2": "A2", "B": "B"}), ("inv", {"A": "@0"})]],
    "OAI22": [[("oai22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
              [("OA22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("inv", {"A": "@0"})]],
    "AOI21": [[("AO21", {"A1": "A1", "A2": "A2", "B": "B"}), ("inv", {"A": "@0"})]],
    "AOI22": [[("AO22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}), ("inv", {"A": "@0"})]],
    # two-input patches of eco_points.py
    "ANDN": [[("inv", {"A": "B"}), ("AND2", {"A": "A", "B": "@0"})]],
    "ORN": [[("inv", {"A": "B"}), ("OR2", {"A": "A", "B": "@0"})]],
}


def base_name(master):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+)", master)
    if not match:
        sys.exit(f"eco_spares: no base name for {master}")
    return match.group(1)


# An inverter whose loads lie farther than this from their centroid is a new cell, not a spare.
SPREAD_UM = 40.0


class Cluster:
    def __init__(self, name, x, y):
        self.name = name
        self.x = x
        self.y = y
        self.free = defaultdict(list)
        self.used = []
        self.one = None

    def take(self, kind):
        return self.free[kind].pop(0) if self.free[kind] else None


class Mapper:
    """Builds gates in one cluster; a failed attempt is rolled back by the caller."""

    def __init__(self, cluster):
        self.cluster = cluster
        self.connections = []
        self.taken = []
        self.count = 0

    def constant(self, value):
        if value == "0":
            return f"{self.cluster.name}_low"
        if self.cluster.one is None:
            inst = self.cluster.take("inv")
            if inst is None:
                return None
            self.taken.append(("inv", inst))
            self.cluster.one = f"eco_one_{self.cluster.name}"
            self.connections.append((inst, "A", f"{self.cluster.name}_low"))
            self.connections.append((inst, "Y", self.cluster.one))
        return self.cluster.one

    def build(self, function, operands, output, master=None, output_pin="Y"):
        """Drives OUTPUT with FUNCTION of OPERANDS (pin to net); False if the cluster lacks a cell.
        MASTER, the copied gate's own cell, and its OUTPUT_PIN are used only by new cells."""
        if function in KINDS:
            inst = self.cluster.take(function)
            if inst is None:
                return False
            self.taken.append((function, inst))
            for pin in KINDS[function]:
                net = operands[pin]
                if net in ("0", "1"):
                    net = self.constant(net)
                    if net is None:
                        return False
                self.connections.append((inst, pin, net))
            self.connections.append((inst, "Y", output))
            return True
        if function not in RECIPES:
            return False
        for alternative in RECIPES[function]:
            state = (len(self.connections), list(self.taken), self.cluster.one, self.count)
            done = True
            outputs = []
            for index, (step, pins) in enumerate(alternative):
                last = index == len(alternative) - 1
                step_output = output if last else f"eco_{self.cluster.name}_t{self.count}"
                self.count += 1
                step_operands = {}
                for pin, operand in pins.items():
                    if operand.startswith("@"):
                        step_operands[pin] = outputs[int(operand[1:])]
                    elif operand in ("0", "1"):
                        step_operands[pin] = operand
                    else:
                        step_operands[pin] = operands[operand]
                if not self.build(step, step_operands, step_output):
                    done = False
                    break
                outputs.append(step_output)
            if done:
                return True
            length, taken, one, count = state
            for kind, inst in self.taken[len(taken):]:
                self.cluster.free[kind].insert(0, inst)
            self.connections = self.connections[:length]
            self.taken = taken
            self.cluster.one = one
            self.count = count
        return False


class NewCells:
    """New cells of the library for groups that no spare cluster in reach can take."""

    def __init__(self, functions):
        self.functions = functions
        self.cells = []

    def master(self, function):
        """The smallest regular-threshold cell of FUNCTION's base name, if the library has one."""
        found = []
        for name in self.functions:
            match = re.match(r"^([A-Z0-9]+?)x(p?)(\d+)_ASAP7_75t_R$", name)
            if match and match.group(1) == function.upper():
                found.append((int(match.group(3)) / (10 if match.group(2) else 1), name))
        return min(found)[1] if found else None

    def add(self, master, centre):
        name = f"eco_new_{len(self.cells)}"
        self.cells.append((name, master, centre))
        return name


class NewMapper(Mapper):
    """Builds a group from new cells: the copied gate's own master, or the function's smallest cell."""

    def __init__(self, new_cells, centre):
        self.new_cells = new_cells
        self.centre = centre
        self.connections = []
        self.taken = []
        self.count = 0
        self.ties = {}
        self.cluster = type("Place", (), {"name": f"new{len(new_cells.cells)}", "one": None})()

    def constant(self, value):
        if value not in self.ties:
            master = self.new_cells.master("TIELO" if value == "0" else "TIEHI")
            inst = self.new_cells.add(master, self.centre)
            self.taken.append((master, inst))
            self.ties[value] = f"{inst}_net"
            self.connections.append((inst, "L" if value == "0" else "H", self.ties[value]))
        return self.ties[value]

    def build(self, function, operands, output, master=None, output_pin="Y"):
        if master is None:
            master = self.new_cells.master(function)
        if master is None:
            return super().build(function, operands, output)
        inputs = self.new_cells.functions[master].get("_inputs", [])
        if sorted(inputs) != sorted(operands):
            sys.exit(f"eco_spares: {master} has inputs {inputs}, the patch gives {sorted(operands)}")
        inst = self.new_cells.add(master, self.centre)
        self.taken.append((master, inst))
        for pin in inputs:
            net = operands[pin]
            if net in ("0", "1"):
                net = self.constant(net)
            self.connections.append((inst, pin, net))
        self.connections.append((inst, output_pin, output))
        return True


def read_positions(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    positions = {}
    for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        positions[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return positions


def main():
    lib_dir, layout_path, def_path, spares_path, patch_path, manual_path, reach, out_path = sys.argv[1:9]
    reach = float(reach)
    functions = read_functions(lib_dir)
    _, _, cells = read_netlist(layout_path)
    positions = read_positions(def_path)
    patch = json.load(open(patch_path))

    driver = {}
    for name, (master, pins) in cells.items():
        outputs = {pin for pin in functions.get(master, {}) if pin != "_inputs"}
        if master.startswith(("DFF", "SDF")):
            outputs = {"Q", "QN"}
        for pin, net in pins.items():
            if pin in outputs:
                driver[net] = name

    # CLUSTERS AND THEIR CELLS
    clusters = {}
    for line in open(spares_path).read().splitlines()[1:]:
        name, x, y = line.split()[:3]
        clusters[name] = Cluster(name, float(x), float(y))
    for name in sorted(cells, key=lambda item: (len(item), item)):
        match = re.match(r"^(spare_\d+)_([a-z0-9]+)_\d+$", name)
        if match and match.group(1) in clusters and match.group(2) in KINDS:
            clusters[match.group(1)].free[match.group(2)].append(name)

    # NETS THAT THE PATCH DRIVES
    # A fix net takes a net of the layout as it is, an inverter of one, a constant, or a gate tree.
    gates = patch["gates"]
    helpers = patch.get("helpers", {})
    fix_net = {}
    for fix in patch["fixes"]:
        record = fix["patch"]
        if record["kind"] == "old":
            fix_net[fix["net"]] = ("net", record["net"])
        elif record["kind"] == "op":
            fix_net[fix["net"]] = ("op", record["op"], record["inputs"])
        else:
            source = record["source"]
            if source[0] == "old":
                fix_net[fix["net"]] = ("inv", source[1]) if source[2] else ("net", source[1])
            elif source[0] == "const":
                fix_net[fix["net"]] = ("const", str(source[1]))
            else:
                fix_net[fix["net"]] = ("tree", source[1])

    fix_output = {}

    def resolve(net):
        while True:
            if net in fix_output:
                return fix_output[net]
            if net in fix_net and fix_net[net][0] == "net":
                net = fix_net[net][1]
                continue
            if net in fix_net:
                sys.exit(f"eco_spares: {net} is read before it is built")
            return net

    def chase(net):
        """The layout net that a patch net stands for, if it is one as it is."""
        while net in fix_net and fix_net[net][0] == "net":
            net = fix_net[net][1]
        return net

    loads = defaultdict(list)
    for cell, pin, _, after in patch["rewires"]:
        loads[after].append((cell, pin))

    # FIXES GIVEN BY HAND
    # A fix is a pin moved to a layout net, or a two-input gate of the pin's net and a helper.
    moved = {(cell, pin) for cell, pin, _, _ in patch["rewires"]}
    extra_rewires = []
    for index, fix in enumerate(json.load(open(manual_path))["fixes"]):
        cell, pin = fix["load"]
        if "net" in fix and any((cell, pin, fix["net"]) == (c, p, chase(a)) for c, p, _, a in patch["rewires"]):
            print(f"ECO SPARES: the fix by hand at {cell}/{pin} is in the patch already")
            continue
        if (cell, pin) in moved or cell not in cells:
            sys.exit(f"eco_spares: the fix by hand at {cell}/{pin} meets the patch or no cell")
        if "net" in fix:
            extra_rewires.append((cell, pin, fix["net"]))
            continue
        name = f"eco_manual{index}"
        helpers[f"{name}_helper"] = fix["helper"]
        fix_net[name] = ("op", fix["op"], [cells[cell][1][pin], f"{name}_helper"])
        loads[name].append((cell, pin))
        patch["fixes"].append({"net": name})


    # GROUPS
    # One group for each fix net that needs cells; shared gates join the first group that needs them.
    built = {}
    connections = []
    rewires = []
    report = []
    new_report = []

    def tree_gates(root, found):
        name = root_gate(root)
        if name is None or name in found:
            return found
        found.append(name)
        for pin in gates[name]["pins"].values():
            if pin[0] == "new" and root_gate(pin[1]) is not None:
                tree_gates(pin[1], found)
        return found

    gate_of = {}
    def root_gate(net):
        return gate_of.get(net)

    for name, gate in gates.items():
        gate_of[gate["output"]] = name

    def position(name):
        if name in positions:
            return positions[name]
        return None

    new_cells = NewCells(functions)
    # A group is built after the patch nets that it reads: a later site's net can feed an earlier
    # one's gates.
    def reads(fix_name):
        kind = fix_net[fix_name]
        nets = []
        if kind[0] in ("net", "inv"):
            nets = [kind[1]]
        elif kind[0] == "op":
            pending = list(kind[2])
            while pending:
                net = pending.pop()
                if net in helpers:
                    pending.extend(helpers[net]["inputs"])
                else:
                    nets.append(net)
        elif kind[0] == "tree":
            nets = [pin[1] for name in tree_gates(kind[1], []) for pin in gates[name]["pins"].values()
                    if pin[0] == "old"]
        return [net for net in nets if net in fix_net and net != fix_name]

    order_of_fixes = []
    visiting = set()

    def visit(fix_name):
        if fix_name in order_of_fixes:
            return
        if fix_name in visiting:
            sys.exit(f"eco_spares: the patch nets read each other in a loop at {fix_name}")
        visiting.add(fix_name)
        for net in reads(fix_name):
            visit(net)
        visiting.discard(fix_name)
        order_of_fixes.append(fix_name)

    for fix in patch["fixes"]:
        visit(fix["net"])

    for fix_name in order_of_fixes:
        kind = fix_net[fix_name]
        if kind[0] == "net":
            target = resolve(fix_name)
            fix_output[fix_name] = target
            for cell, pin in loads[fix_name]:
                rewires.append((cell, pin, target))
            continue
        points = [position(cell) for cell, _ in loads[fix_name]]
        inputs = []
        if kind[0] in ("inv", "op"):
            inputs = [resolve(kind[1])] if kind[0] == "inv" else [resolve(net) for net in kind[2] if net not in helpers]
            pending = [net for net in (kind[2] if kind[0] == "op" else []) if net in helpers]
            while pending:
                net = pending.pop()
                for item in helpers[net]["inputs"]:
                    if item in helpers:
                        pending.append(item)
                    else:
                        inputs.append(resolve(item))
        elif kind[0] == "tree":
            for name in tree_gates(kind[1], []):
                for pin in gates[name]["pins"].values():
                    if pin[0] == "old":
                        inputs.append(resolve(pin[1]))
        points += [position(driver[net]) for net in inputs if net in driver]
        points = [point for point in points if point]
        if not points:
            sys.exit(f"eco_spares: no place for {fix_name}")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread = max(abs(p[0] - centre[0]) + abs(p[1] - centre[1]) for p in points)

        def attempt(mapper):
            """Builds the group with MAPPER; returns its output net, or None if a cell is missing."""
            built_here = []
            if kind[0] == "const":
                output = mapper.constant(kind[1])
                return (output, built_here, {}) if output is not None else None
            if kind[0] == "inv":
                ok = mapper.build("INV", {"A": resolve(kind[1])}, fix_name)
                return (fix_name, built_here, {}) if ok else None
            if kind[0] == "op":
                def helper_net(net):
                    if net not in helpers:
                        return resolve(net)
                    if net in built or net in built_here:
                        return net
                    helper = helpers[net]
                    first = helper_net(helper["inputs"][0])
                    second = helper_net(helper["inputs"][1])
                    if first is None or second is None or not mapper.build(helper["op"], {"A": first, "B": second}, net):
                        return None
                    built_here.append(net)
                    return net

                operands = [helper_net(net) for net in kind[2]]
                ok = None not in operands and mapper.build(kind[1], {"A": operands[0], "B": operands[1]}, fix_name)
                return (fix_name, built_here, {}) if ok else None
            root = kind[1]
            if root in built:
                return built[root], built_here, {}
            nets = {}
            inverters = {}
            for name in reversed(tree_gates(root, [])):
                gate = gates[name]
                operands = {}
                for pin, value in gate["pins"].items():
                    if value[0] == "new":
                        if value[1] in built:
                            operands[pin] = built[value[1]]
                        elif value[1] in nets:
                            operands[pin] = nets[value[1]]
                        else:
                            operands[pin] = f"eco_{value[1]}"
                    elif value[0] == "old":
                        net = resolve(value[1])
                        if value[2]:
                            key = f"inv:{net}"
                            if key in built:
                                net = built[key]
                            elif key in inverters:
                                net = inverters[key]
                            else:
                                inverted = f"eco_inv_{net}"
                                if not mapper.build("INV", {"A": net}, inverted):
                                    return None
                                inverters[key] = inverted
                                net = inverted
                        operands[pin] = net
                    else:
                        operands[pin] = str(value[1])
                gate_output = f"eco_{gate['output']}"
                if not mapper.build(base_name(gate["master"]), operands, gate_output, gate["master"],
                                    gate.get("output_pin", "Y")):
                    return None
                nets[gate["output"]] = gate_output
            nets.update(inverters)
            return nets[root], built_here, nets

        def accept(mapper, result):
            output, built_here, nets = result
            built.update(nets)
            for net in built_here:
                built[net] = net
            connections.extend(mapper.connections)
            fix_output[fix_name] = output
            for cell, pin in loads[fix_name]:
                rewires.append((cell, pin, output))

        # A spare is an x1 cell that keeps its size and site. An inverter whose loads lie over more
        # than SPREAD_UM from their centroid needs a driver that can grow and sit among them, so
        # it is a new cell.
        order = sorted(clusters.values(), key=lambda c: abs(c.x - centre[0]) + abs(c.y - centre[1]))
        if kind[0] == "inv" and spread > SPREAD_UM:
            order = []
        placed = False
        for cluster in order:
            distance = abs(cluster.x - centre[0]) + abs(cluster.y - centre[1])
            if distance > reach:
                break
            mapper = Mapper(cluster)
            one = cluster.one
            result = attempt(mapper)
            if result is not None:
                accept(mapper, result)
                cluster.used.extend(inst for _, inst in mapper.taken)
                report.append((fix_name, cluster.name, round(distance, 1), round(spread, 1),
                               Counter(kind_ for kind_, _ in mapper.taken)))
                placed = True
                break
            for kind_, inst in reversed(mapper.taken):
                cluster.free[kind_].insert(0, inst)
            cluster.one = one
        if placed:
            continue
        # NEW CELLS
        # No cluster in reach holds the group, or the group is a wide inverter: it is built from new
        # cells of the library at the
        # centroid of its pins, in filler space that the layout stage legalizes, with the 1.3
        # netlist's own masters where the group copies its gates.
        mapper = NewMapper(new_cells, centre)
        result = attempt(mapper)
        if result is None:
            sys.exit(f"eco_spares: {fix_name} cannot be built from new cells")
        accept(mapper, result)
        why = f"loads spread {spread:.1f} um" if not order else f"no cluster within {reach:g} um holds the whole group"
        new_report.append((fix_name, centre, why, Counter(master for master, _ in mapper.taken)))
    rewires.extend(extra_rewires)

    # TCL
    with open(out_path, "w") as handle:
        handle.write("# Generated by flow/eco_spares.py from the patch of flow/eco_points.py; do not edit.\n")
        handle.write("set eco_spare_pins {\n")
        for inst, pin, net in connections:
            handle.write(f"  {{{inst} {pin} {net}}}\n")
        handle.write("}\nset eco_new_cells {\n")
        for name, master, (x, y) in new_cells.cells:
            handle.write(f"  {{{name} {master} {x:.3f} {y:.3f}}}\n")
        handle.write("}\nset eco_load_pins {\n")
        for cell, pin, net in rewires:
            handle.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
    used = Counter()
    for fix_name, cluster, distance, spread, kinds in report:
        used.update({cluster: sum(kinds.values())})
        print(f"ECO SPARES: {fix_name} in {cluster}, {distance} um from the centroid of its pins "
              f"(spread {spread} um), {dict(kinds)}")
    for fix_name, centre, why, masters in new_report:
        print(f"ECO NEW CELLS: {fix_name} at ({centre[0]:.1f}, {centre[1]:.1f}), {why}, {dict(masters)}")
    print(f"ECO SPARES: {sum(used.values())} spare gates in {len(used)} clusters, "
          f"{len(new_cells.cells)} new cells, {len(rewires)} load pins moved; by cluster {dict(used)}")


if __name__ == "__main__":
    main()
