#!/usr/bin/env python3
"""Finds the gate-level patch that turns a layout netlist into a new synthesized netlist.

usage: eco_points.py LIBERTY_DIR LAYOUT.v NEW.v PATCH.json [MANUAL.json]

Both netlists are simulated on the same random values of their registers, macro outputs and
input ports (8,192 patterns at once). A register, macro input, clock-gate enable or output port
of NEW.v whose input reads other values than in LAYOUT.v is a changed point. Each changed point
takes its logic from NEW.v, down to the first net whose values some net of LAYOUT.v carries,
or carries inverted, also on a second, independent set of patterns; those nets are the patch's
inputs. Nets that are almost constant are not taken as inputs, since random values cannot tell
them apart. The patch is proved afterwards by
the equivalence check of the patched layout against the RTL, not by this script.
"""

import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
RARE = 48
MACRO_PREFIXES = ("fakeram", "thermal_sensor")
REGISTER_PREFIXES = ("DFF", "SDF")
GATE_PREFIXES = ("ICG",)
BUFFER_PREFIXES = ("BUF", "HB")


# LIBERTY FUNCTIONS
def read_functions(lib_dir):
    functions = {}
    for name in sorted(os.listdir(lib_dir)):
        if not (name.endswith(".lib.gz") or name.endswith(".lib")) or "_TT_" not in name:
            continue
        opener = gzip.open if name.endswith(".gz") else open
        text = opener(os.path.join(lib_dir, name), "rt").read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                if direction and direction.group(1) == "output" and function:
                    pins[pin_match.group(1)] = function.group(1)
                elif direction and direction.group(1) == "input":
                    pins.setdefault("_inputs", []).append(pin_match.group(1))
            functions.setdefault(cell, pins)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return compile(expression.strip(), text, "eval")


# NETLISTS
def read_netlist(path):
    text = open(path).read()
    start = text.index(");") + 2
    ports = {"input": [], "output": []}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text[start:], re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in width.strip("[] \t").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].append(f"{name}[{bit}]")
            else:
                ports[kind].append(name)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text[start:], re.M)
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text[start:], re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            elif net:
                connections[pin] = clean(net)
        cells[name] = (master, connections)
    return ports, [(clean(a), clean(b)) for a, b in assigns], cells


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


SALT = ""


def random_bits(name):
    digest = hashlib.sha256((SALT + name).encode()).digest()
    value = 0
    block = int.from_bytes(digest, "big")
    for index in range(WIDTH // 256 + 1):
        block = int.from_bytes(hashlib.sha256(block.to_bytes(32, "big") + index.to_bytes(4, "big")).digest(), "big")
        value = (value << 256) | block
    return value & MASK


# PATTERNS
# Half the patterns are uniform. Index and key compares of 8 to 11 bits almost never match on
# those, so in the other half each vector (a register bus, a macro pin bus or a port bus) keeps its
# own random value in half the patterns and is all zeros or all ones in the rest, chosen for each
# vector apart. Two vectors then compare equal in one pattern of eight, while state vectors still
# take every value.
UNIFORM = (1 << (WIDTH // 2)) - 1


def random_value(name):
    group = re.sub(r"\[\d+\](?=[^\[]*$)", "", name)
    own = random_bits(name)
    keep = random_bits("keep:" + group) | UNIFORM
    level = random_bits("level:" + group) & ~UNIFORM
    return (own & keep) | (level & ~keep & MASK)


class Netlist:
    def __init__(self, path, functions):
        self.ports, assigns, self.cells = read_netlist(path)
        self.functions = functions
        self.value = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}
        self.macro_outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.ports["input"]:
            self.value[port] = random_value("port:" + port)
        for name, (master, pins) in self.cells.items():
            if master.startswith(REGISTER_PREFIXES):
                state = random_value("reg:" + name)
                for pin, net in pins.items():
                    if pin == "QN":
                        self.value[net] = ~state & MASK
                    elif pin == "Q":
                        self.value[net] = state
            elif master.startswith(MACRO_PREFIXES) or master not in functions:
                for pin, net in pins.items():
                    if net not in self.value and net not in self.driver:
                        self.value[net] = random_value(f"macro:{name}/{pin}")
                        self.macro_outputs.add((name, pin))
            elif master.startswith(GATE_PREFIXES):
                for pin, net in pins.items():
                    if pin == "GCLK":
                        self.value[net] = random_value(f"gclk:{name}")
        self.assigns = assigns
        self.evaluate()

    def output_pins(self, master):
        if master.startswith(REGISTER_PREFIXES):
            return {"Q", "QN"}
        if master.startswith(GATE_PREFIXES):
            return {"GCLK"}
        pins = self.functions.get(master, {})
        return {pin for pin in pins if pin != "_inputs"}

    def evaluate(self):
        code = {}
        self.order = []
        self.level = {}
        self.code = code
        pending = defaultdict(int)
        waiting = defaultdict(list)
        ready = []
        gates = [name for name, (master, _) in self.cells.items()
                 if master in self.functions and not master.startswith(REGISTER_PREFIXES + GATE_PREFIXES + MACRO_PREFIXES)]
        for name in gates:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if pin in self.functions[master] or net in self.value:
                    continue
                pending[name] += 1
                waiting[net].append(name)
            if pending[name] == 0:
                ready.append(name)
        while True:
            while ready:
                name = ready.pop()
                self.order.append(name)
                master, pins = self.cells[name]
                scope = {"MASK": MASK}
                level = 0
                for pin, net in pins.items():
                    if pin not in self.functions[master]:
                        scope[pin] = self.value.get(net, 0)
                        level = max(level, self.level.get(net, 0))
                for pin, function in self.functions[master].items():
                    if pin == "_inputs" or pin not in pins:
                        continue
                    key = (master, pin)
                    if key not in code:
                        code[key] = compile_function(function)
                    result = eval(code[key], {}, scope) & MASK
                    net = pins[pin]
                    self.value[net] = result
                    self.level[net] = level + 1
                    for load in waiting.pop(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
            progressed = False
            for target, source in self.assigns:
                if source in self.value and target not in self.value:
                    self.value[target] = self.value[source]
                    for load in waiting.pop(target, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
                    progressed = True
            if not progressed and not ready:
                break
        stuck = [name for name in gates if pending[name] > 0]
        if stuck:
            sys.exit(f"eco_points: {len(stuck)} gates of {len(gates)} were not evaluated, e.g. {stuck[:3]}")


def informative(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


def sinks(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith(REGISTER_PREFIXES):
            if "D" in pins:
                points[f"{name}/D"] = pins["D"]
        elif master.startswith(GATE_PREFIXES):
            if "ENA" in pins:
                points[f"{name}/ENA"] = pins["ENA"]
        elif master.startswith(MACRO_PREFIXES):
            for pin, net in pins.items():
                if (name, pin) not in netlist.macro_outputs:
                    points[f"{name}/{pin}"] = net
    for port in netlist.ports["output"]:
        points[f"port:{port}"] = port
    return points


def fanin_nets(netlist, net, depth):
    found = {net: 0}
    frontier = [(net, 0)]
    while frontier:
        item, level = frontier.pop()
        if item not in netlist.driver:
            continue
        name, _ = netlist.driver[item]
        master, pins = netlist.cells[name]
        if master.startswith(REGISTER_PREFIXES + GATE_PREFIXES + MACRO_PREFIXES) or master not in netlist.functions:
            continue
        step = 0 if master.startswith(BUFFER_PREFIXES) else 1
        if level + step > depth:
            continue
        for pin, input_net in pins.items():
            if pin in netlist.functions[master] or (input_net in found and found[input_net] <= level + step):
                continue
            found[input_net] = level + step
            frontier.append((input_net, level + step))
    return found


OPS = {
    "AND2": (lambda a, b: a & b, 1),
    "OR2": (lambda a, b: a | b, 1),
    "NAND2": (lambda a, b: ~(a & b) & MASK, 1),
    "NOR2": (lambda a, b: ~(a | b) & MASK, 1),
    "ANDN": (lambda a, b: a & ~b & MASK, 2),
    "ORN": (lambda a, b: (a | ~b) & MASK, 2),
    "XOR2": (lambda a, b: a ^ b, 1),
}


class Layout:
    """The layout netlist as it is edited: a site is a net (every load) or one load pin."""

    def __init__(self, old, new, points):
        self.old = old
        self.new = new
        self.points = points
        self.rank = {name: index for index, name in enumerate(old.order)}
        self.point_load = {}
        for point in points:
            if point.startswith("port:"):
                self.point_load[point] = ("port", point[5:])
            else:
                cell, pin = point.rsplit("/", 1)
                self.point_load[point] = (cell, pin)
        self.load_point = {load: point for point, load in self.point_load.items()}
        self.held = {}
        self.port_points = defaultdict(list)
        for point in points:
            if point.startswith("port:"):
                self.port_points[points[point][0]].append(point)
        self.reset()

    def reset(self):
        self.cones = {}
        self.programs = {}

    def point_net(self, point):
        cell, pin = self.point_load[point]
        if cell == "port":
            return self.points[point][0]
        return self.old.cells[cell][1][pin]

    def target(self, point):
        if point in self.held:
            return self.held[point]
        return self.new.value[self.points[point][1]]

    def loads(self, site):
        net, load = site
        return [load] if load else list(self.old.loads.get(net, [])) + [
            self.point_load[point] for point in self.port_points.get(net, [])]

    def cone(self, site):
        if site in self.cones:
            return self.cones[site]
        gates = set()
        direct = []
        stack = list(self.loads(site))
        while stack and len(gates) <= 3000:
            cell, pin = stack.pop()
            if (cell, pin) in self.load_point:
                direct.append(((cell, pin), self.load_point[(cell, pin)]))
            if cell not in self.rank or cell in gates:
                continue
            gates.add(cell)
            master, pins = self.old.cells[cell]
            for output in self.old.output_pins(master):
                output_net = pins.get(output)
                if output_net:
                    stack.extend(self.old.loads.get(output_net, []))
                    stack.extend(self.point_load[point] for point in self.port_points.get(output_net, []))
        if len(gates) > 3000:
            self.cones[site] = None
            return None
        ordered = sorted(gates, key=self.rank.get)
        nets = set()
        for cell in ordered:
            master, pins = self.old.cells[cell]
            for output in self.old.output_pins(master):
                if output in pins:
                    nets.add(pins[output])
        self.cones[site] = (ordered, nets, direct)
        return self.cones[site]

    def program(self, site):
        if site in self.programs:
            return self.programs[site]
        ordered, nets, direct = self.cone(site)
        net, load = site
        overridden = set(self.loads(site))
        local = {}
        outside = {}
        lines = ["def run(v):"]

        def reference(cell, pin, input_net):
            if (cell, pin) in overridden:
                return "v"
            if input_net in local:
                return local[input_net]
            key = f"c{len(outside)}"
            outside[key] = self.old.value.get(input_net, 0)
            return key

        for index, cell in enumerate(ordered):
            master, pins = self.old.cells[cell]
            names = {pin: reference(cell, pin, input_net) for pin, input_net in pins.items()
                     if pin not in self.old.functions[master]}
            for pin, function in self.old.functions[master].items():
                if pin == "_inputs" or pin not in pins:
                    continue
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                expression = re.sub(r"\b1\b", "MASK", expression)
                expression = re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda match: names.get(match.group(1), match.group(1)), expression)
                variable = f"n{index}_{pin}"
                lines.append(f"    {variable} = ({expression.strip()}) & MASK")
                local[pins[pin]] = variable
        results = []
        for (cell, pin), point in direct:
            if (cell, pin) in overridden:
                results.append((point, "v"))
            else:
                results.append((point, local.get(self.point_net(point), None)))
        results = [(point, variable) for point, variable in results if variable is not None]
        lines.append("    return (" + "".join(f"{variable}, " for _, variable in results) + ")")
        scope = dict(outside)
        scope["MASK"] = MASK
        exec("\n".join(lines), scope)
        self.programs[site] = (scope["run"], [point for point, _ in results], local)
        return self.programs[site]

    def judge(self, site, value):
        run, points, _ = self.program(site)
        fixed = []
        broken = False
        progress = 0
        for point, result in zip(points, run(value)):
            target = self.target(point)
            before = bin(self.old.value.get(self.point_net(point), 0) ^ target).count("1")
            after = bin(result ^ target).count("1")
            progress += before - after
            if after == 0 and before:
                fixed.append(point)
            elif before == 0 and after:
                broken = True
        return fixed, broken, progress

    def apply(self, site, value, name):
        """Moves the site's loads onto the new net NAME, which carries VALUE, and updates values."""
        run, points, local = self.program(site)
        ordered, nets, direct = self.cone(site)
        # values of the cone with the new input
        outputs = run(value)
        net, load = site
        for cell, pin in self.loads(site):
            if cell == "port":
                continue
            self.old.cells[cell][1][pin] = name
            if (cell, pin) in self.old.loads.get(net, []):
                self.old.loads[net].remove((cell, pin))
            self.old.loads[name].append((cell, pin))
        if not load:
            for point in self.port_points.pop(net, []):
                self.points[point] = (name, self.points[point][1])
                self.port_points[name].append(point)
        self.old.value[name] = value
        self.reevaluate(ordered)
        self.reset()

    def reevaluate(self, ordered):
        for cell in ordered:
            master, pins = self.old.cells[cell]
            scope = {"MASK": MASK}
            for pin, input_net in pins.items():
                if pin not in self.old.functions[master]:
                    scope[pin] = self.old.value.get(input_net, 0)
            for pin, function in self.old.functions[master].items():
                if pin == "_inputs" or pin not in pins:
                    continue
                key = (master, pin)
                if key not in self.old.code:
                    self.old.code[key] = compile_function(function)
                self.old.value[pins[pin]] = eval(self.old.code[key], {}, scope) & MASK

    def wrong(self):
        return {point for point in self.points if self.old.value.get(self.point_net(point)) != self.target(point)}


def main():
    lib_dir, layout_path, new_path, out_path = sys.argv[1:5]
    by_hand = set()
    if len(sys.argv) > 5:
        by_hand = {"/".join(fix["load"]) for fix in json.load(open(sys.argv[5]))["fixes"]}
    functions = read_functions(lib_dir)
    # A second, independent set of patterns checks each net of the layout that the patch takes for
    # a net of the new netlist, since two nets can agree on one set only by chance.
    global SALT
    SALT = "verify"
    old_verify = Netlist(layout_path, functions)
    new_verify = Netlist(new_path, functions)
    SALT = ""
    old = Netlist(layout_path, functions)
    new = Netlist(new_path, functions)

    old_points = sinks(old)
    new_points = sinks(new)
    points = {}
    for point, net in sorted(new_points.items()):
        if point.startswith("port:scan_out"):
            continue
        if new.value.get(net) is None:
            sys.exit(f"eco_points: no value for {point} ({net})")
        if point not in old_points:
            sys.exit(f"eco_points: {point} is new, and the patch takes no new register or pin")
        points[point] = (old_points[point], net)
    # Points that eco/ mends by hand keep their layout value here, so no site may change them.
    layout = Layout(old, new, points)
    layout.held = {point: old.value.get(points[point][0]) for point in by_hand if point in points}
    changed = sorted(layout.wrong())
    original = {name: dict(pins) for name, (master, pins) in old.cells.items()}

    # NETS OF THE LAYOUT BY THEIR VALUES
    # Of the layout nets with one function, the shallowest is taken, as the earliest to arrive.
    def value_index(exclude):
        index = {}
        for net, value in old.value.items():
            if net not in exclude and informative(value) and (net in old.driver or net.startswith(("eco_fix", "eco_diff")) or net in old.ports["input"]):
                if value not in index or old.level.get(net, 0) < old.level.get(index[value], 0):
                    index[value] = net
        return index

    by_value = value_index(set())
    gates = {}
    rejected = []

    def cost(net, seen, index):
        value = new.value[net]
        if value in index or ((value == 0 or value == MASK) and net not in new.driver):
            return 0
        if (~value & MASK) in index:
            return 1
        if net in seen:
            return 0
        if net not in new.driver:
            return 10 ** 6
        seen.add(net)
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        if master.startswith(REGISTER_PREFIXES + GATE_PREFIXES + MACRO_PREFIXES):
            return 10 ** 6
        return 1 + sum(cost(input_net, seen, index) for pin, input_net in pins.items() if pin not in new.functions[master])

    def agrees(new_net, old_net, inverted):
        """False if the verifying patterns tell the two nets apart. A patch net has no value there."""
        if old_net not in old_verify.value:
            return True
        expected = new_verify.value.get(new_net, 0)
        return old_verify.value[old_net] == ((~expected & MASK) if inverted else expected)

    def source(net, index):
        value = new.value[net]
        if value in index and agrees(net, index[value], False):
            return ["old", index[value], False]
        if (~value & MASK) in index and agrees(net, index[~value & MASK], True):
            return ["old", index[~value & MASK], True]
        if value in index or (~value & MASK) in index:
            rejected.append((net, index.get(value, index.get(~value & MASK))))
        # Only a tied net is a constant: a net that random patterns never set can still be set by
        # the rare state that it decodes, so its gate is copied.
        if (value == 0 or value == MASK) and net not in new.driver:
            return ["const", int(value == MASK), False]
        if net not in new.driver or new.cells[new.driver[net][0]][0].startswith(
                REGISTER_PREFIXES + GATE_PREFIXES + MACRO_PREFIXES):
            sys.exit(f"eco_points: {net} of the new netlist matches no layout net on the verifying patterns")
        name, _ = new.driver[net]
        master, pins = new.cells[name]
        if name not in gates:
            gates[name] = None
            connections = {}
            for input_pin, input_net in pins.items():
                if input_pin not in new.functions[master]:
                    connections[input_pin] = source(input_net, index)
            gates[name] = {"master": master, "output": net, "output_pin": new.driver[net][1], "pins": connections}
        return ["new", net, False]

    # RECTIFICATION
    # Greedily, the site (a net with all its loads, or one load pin) whose new value brings the
    # most pattern bits of the changed points to the new netlist's, per patch gate, and breaks no
    # point, takes that value. A value is a net of the new netlist, a layout net as it is, or one
    # two-input gate of the site's own net and a layout net.
    used = set()
    fixes = []
    helpers = {}
    related = set()
    remaining = set(changed)
    while remaining:
        sites = {}
        for point in sorted(remaining):
            old_net = layout.point_net(point)
            sites.setdefault((old_net, layout.point_load[point]), set()).add(point)
            for net, depth in fanin_nets(old, old_net, 3).items():
                if net in old.driver and not old.cells[old.driver[net][0]][0].startswith(
                        REGISTER_PREFIXES + GATE_PREFIXES + MACRO_PREFIXES):
                    sites.setdefault((net, None), set()).add(point)
                    for load in old.loads.get(net, []):
                        sites.setdefault((net, load), set()).add(point)
        best = None
        near = {}
        for site in [site for site in sites if site[1] and len(old.loads.get(site[0], [])) == 1
                     and site[1] not in layout.load_point]:
            del sites[site]
        print(f"ECO POINTS: {len(sites)} sites for {len(remaining)} points", flush=True)
        for site, reached in sites.items():
            cone = layout.cone(site)
            if cone is None or len(cone[0]) > 400 or cone[1] & used:
                continue
            run, site_points, _ = layout.program(site)
            if not site_points:
                continue
            current = old.value.get(site[0], 0)
            base = run(current)
            flipped = run(~current & MASK)
            helpful = 0
            harmful = 0
            for point, result, other in zip(site_points, base, flipped):
                change = result ^ other
                wrong = result ^ layout.target(point)
                helpful |= change & wrong
                harmful |= change & ~wrong & MASK
            if not helpful:
                continue
            exclude = cone[1]
            candidates = {}
            for point in reached:
                if point not in near:
                    near[point] = (
                        [(new.value[net], net) for net in fanin_nets(new, points[point][1], 5)],
                        [(old.value[net], net) for net in fanin_nets(old, layout.point_net(point), 5)
                         if informative(old.value.get(net, 0))])
                new_near, old_near = near[point]
                for value, net in new_near:
                    candidates.setdefault(value, ("new", net))
                for value, net in old_near:
                    if net in exclude or net == site[0]:
                        continue
                    candidates.setdefault(value, ("old", net))
                    for op, (function, _) in OPS.items():
                        candidates.setdefault(function(current, value), ("op", op, net))
            ranked = []
            for value, origin in candidates.items():
                change = value ^ current
                if not change & helpful:
                    continue
                ranked.append((bin(change & helpful).count("1") - 4 * bin(change & harmful).count("1"), value, origin))
            ranked.sort(key=lambda item: -item[0])
            for _, value, origin in ranked[:24]:
                fixed, broken, progress = layout.judge(site, value)
                if progress <= 0 or broken:
                    continue
                if origin[0] == "new":
                    price = cost(origin[1], set(), by_value)
                elif origin[0] == "old":
                    price = 0
                else:
                    price = OPS[origin[1]][1]
                if price and not fixed:
                    continue
                # Among equal candidates the shallowest source wins, as the earliest to arrive.
                depth = old.level.get(origin[-1], 0) if origin[0] in ("old", "op") else new.level.get(origin[1], 0)
                score = (progress / (1 + price), len(fixed), -price, -depth)
                if best is None or score > best[0]:
                    best = (score, site, value, origin)
        # DIFFERENCE NETS
        # A point that differs from the new netlist exactly where some net, or one gate of two
        # nets, is 1 is mended at its own pin by one more gate. The difference net is kept, so
        # points with the same difference share it.
        for point in sorted(remaining):
            site = (layout.point_net(point), layout.point_load[point])
            current = old.value.get(site[0], 0)
            difference = current ^ layout.target(point)
            if current & difference == difference:
                wanted = [(~difference & MASK, "AND2", 1), (difference, "ANDN", 2)]
            elif not current & difference:
                wanted = [(difference, "OR2", 1), (~difference & MASK, "ORN", 2)]
            else:
                wanted = [(difference, "XOR2", 1)]
            if point not in near:
                near[point] = (
                    [(new.value[net], net) for net in fanin_nets(new, points[point][1], 5)],
                    [(old.value[net], net) for net in fanin_nets(old, layout.point_net(point), 5)
                     if informative(old.value.get(net, 0))])
            inputs = [(value, net) for value, net in near[point][1] if net != site[0]]
            inputs += [(old.value[net], net) for net in sorted(set(helpers) | related)
                       if net != site[0] and informative(old.value.get(net, 0))]
            found = None
            for value, op, price in wanted:
                if value in by_value and by_value[value] != site[0]:
                    found = (price, op, ("net", by_value[value]))
                    break
            if found is None:
                for value, op, price in wanted:
                    for index, (first, first_net) in enumerate(inputs):
                        for second, second_net in inputs[index + 1:]:
                            for helper_op in ("AND2", "OR2", "NAND2", "NOR2", "XOR2", "ANDN", "ORN"):
                                function, helper_price = OPS[helper_op]
                                for a, a_net, b, b_net in ((first, first_net, second, second_net),
                                                           (second, second_net, first, first_net)):
                                    if function(a, b) == value and (found is None or price + helper_price < found[0]):
                                        found = (price + helper_price, op, ("gate", helper_op, a_net, b_net))
                                    if helper_op not in ("ANDN", "ORN"):
                                        break
                    if found is not None:
                        break
            if found is None:
                # one gate of two nets, then a second gate with a third net
                for value, op, price in wanted:
                    partial = []
                    for index, (first, first_net) in enumerate(inputs):
                        for second, second_net in inputs[index + 1:]:
                            for helper_op in ("AND2", "OR2", "NAND2", "NOR2", "XOR2", "ANDN", "ORN"):
                                function, helper_price = OPS[helper_op]
                                for a, a_net, b, b_net in ((first, first_net, second, second_net),
                                                           (second, second_net, first, first_net)):
                                    result = function(a, b)
                                    if result & value == value:
                                        partial.append((bin(result & ~value & MASK).count("1"), "AND2", result,
                                                        (helper_op, a_net, b_net), helper_price))
                                    elif result & ~value & MASK == 0:
                                        partial.append((bin(value & ~result).count("1"), "OR2", result,
                                                        (helper_op, a_net, b_net), helper_price))
                                    if helper_op not in ("ANDN", "ORN"):
                                        break
                    partial.sort(key=lambda item: item[0])
                    for _, outer, result, inner, inner_price in partial[:400]:
                        for third, third_net in inputs:
                            for inverted, third_value in ((False, third), (True, ~third & MASK)):
                                combined = result & third_value if outer == "AND2" else result | third_value
                                if combined == value:
                                    total = price + inner_price + 1 + int(inverted)
                                    if found is None or total < found[0]:
                                        outer_op = ("ANDN" if inverted else "AND2") if outer == "AND2" else \
                                                   ("ORN" if inverted else "OR2")
                                        found = (total, op, ("gate2", outer_op, inner, third_net))
                        if found is not None:
                            break
                    if found is not None:
                        break
            if found is None:
                continue
            price, op, helper = found
            fixed, broken, progress = layout.judge(site, layout.target(point))
            if progress <= 0 or broken:
                continue
            score = (progress / (1 + price), len(fixed), -price)
            if best is None or score > best[0]:
                best = (score, site, layout.target(point), ("diff", op, helper))

        if best is None:
            sys.exit(f"eco_points: no rectification mends {sorted(remaining)[:5]}")
        _, site, value, origin = best
        exclude = layout.cone(site)[1]
        index = {value_: net for value_, net in by_value.items() if net not in exclude}
        name = f"eco_fix{len(fixes)}"
        before = set(gates)
        if origin[0] == "new":
            record = {"kind": "new", "source": source(origin[1], index)}
        elif origin[0] == "old":
            record = {"kind": "old", "net": origin[1]}
        elif origin[0] == "diff":
            helper = origin[2]
            if helper[0] == "net":
                helper_net = helper[1]
            elif helper[0] == "gate":
                helper_net = f"eco_diff{len(helpers)}"
                function = OPS[helper[1]][0]
                old.value[helper_net] = function(old.value[helper[2]], old.value[helper[3]])
                helpers[helper_net] = {"op": helper[1], "inputs": [helper[2], helper[3]]}
                used.update([helper[2], helper[3]])
            else:
                inner_op, a_net, b_net = helper[2]
                inner_net = f"eco_diff{len(helpers)}"
                old.value[inner_net] = OPS[inner_op][0](old.value[a_net], old.value[b_net])
                helpers[inner_net] = {"op": inner_op, "inputs": [a_net, b_net]}
                helper_net = f"eco_diff{len(helpers)}"
                old.value[helper_net] = OPS[helper[1]][0](old.value[inner_net], old.value[helper[3]])
                helpers[helper_net] = {"op": helper[1], "inputs": [inner_net, helper[3]]}
                used.update([a_net, b_net, helper[3]])
            record = {"kind": "op", "op": origin[1], "inputs": [site[0], helper_net]}
        else:
            record = {"kind": "op", "op": origin[1], "inputs": [site[0], origin[2]]}
        inputs = set()
        if record["kind"] == "new" and record["source"][0] == "old":
            inputs.add(record["source"][1])
        elif record["kind"] == "old":
            inputs.add(record["net"])
        elif record["kind"] == "op":
            inputs.update(record["inputs"])
        for gate in set(gates) - before:
            inputs.update(pin[1] for pin in gates[gate]["pins"].values() if pin[0] == "old")
        used.update(inputs)
        related.update(inputs)
        related.add(site[0])
        fixed = layout.judge(site, value)[0]
        layout.apply(site, value, name)
        by_value = value_index(set())
        fixes.append({"net": name, "site_net": site[0], "site_load": list(site[1]) if site[1] else None,
                      "patch": record, "mends": sorted(fixed)})
        remaining = layout.wrong() & set(points)
        remaining = {point for point in remaining}
        print(f"ECO POINTS: {name} at {site[0]} {site[1] or 'all loads'} from {record['kind']} "
              f"{origin[1:]}, mending {len(fixed)}, {len(remaining)} left", flush=True)

    # DEAD PATCHES
    # A later site can take over every load of an earlier patch net, which then goes unless a
    # live patch reads it.
    live_nets = {fix["net"] for fix in fixes if old.loads.get(fix["net"]) or layout.port_points.get(fix["net"])}
    while True:
        needed = set()
        stack = []
        reads = set()
        for fix in fixes:
            if fix["net"] not in live_nets:
                continue
            record = fix["patch"]
            if record["kind"] == "op":
                reads.update(record["inputs"])
                pending = [net for net in record["inputs"] if net in helpers]
                while pending:
                    net = pending.pop()
                    reads.update(helpers[net]["inputs"])
                    pending.extend(item for item in helpers[net]["inputs"] if item in helpers)
            elif record["kind"] == "old":
                reads.add(record["net"])
            elif record["source"][0] == "old":
                reads.add(record["source"][1])
            elif record["source"][0] == "new":
                stack.append(record["source"][1])
        while stack:
            net = stack.pop()
            name = new.driver[net][0]
            if name in needed:
                continue
            needed.add(name)
            for pin in gates[name]["pins"].values():
                if pin[0] == "new":
                    stack.append(pin[1])
                elif pin[0] == "old":
                    reads.add(pin[1])
        grown = live_nets | {fix["net"] for fix in fixes if fix["net"] in reads}
        if grown == live_nets:
            break
        live_nets = grown
    gates = {name: gate for name, gate in gates.items() if name in needed}
    print(f"ECO POINTS: {len(fixes) - len(live_nets)} patch nets left without loads and dropped")
    fixes = [fix for fix in fixes if fix["net"] in live_nets]

    rewires = []
    for name, pins in original.items():
        for pin, net in pins.items():
            if old.cells[name][1][pin] != net:
                rewires.append([name, pin, net, old.cells[name][1][pin]])
    if any(point.startswith("port:") for fix in fixes for point in fix["mends"]):
        sys.exit("eco_points: an output port changed, and the patch does not move ports")

    report = {"changed_points": changed, "fixes": fixes, "gates": gates, "helpers": helpers, "rewires": rewires,
              "patterns": WIDTH}
    json.dump(report, open(out_path, "w"), indent=1, sort_keys=True)
    masters = defaultdict(int)
    for gate in gates.values():
        masters[gate["master"]] += 1
    for fix in fixes:
        if fix["patch"]["kind"] == "op":
            masters[fix["patch"]["op"]] += 1
    for net, old_net in rejected:
        print(f"ECO POINTS: {net} of the new netlist agrees with {old_net} of the layout only on the search's patterns")
    print(f"ECO POINTS: {len(changed)} changed points, {len(fixes)} sites, {len(gates)} gates from the new netlist")
    for master, count in sorted(masters.items()):
        print(f"ECO POINTS: gate {master} x{count}")


if __name__ == "__main__":
    main()
