#!/usr/bin/env python3
# Usage: hold_classes.py NETLIST.v [OUT.tsv]
#
# Counts the hold-repair cells of a layout netlist (instances named hold*) by the pin that each
# chain of them ends on: an SRAM input (sram), a scan flop's SI (scan_si), a flop's D or a clock
# gate's enable (reg_d), an output port (port) or another gate (other). A chain that ends on pins of
# several classes counts as mixed.
import collections
import re
import sys


def parse(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    if not module:
        sys.exit('hold_classes: no module in ' + path)
    body = module.group(2)
    outputs = set()
    for decl in re.finditer(r'\boutput\s+(\[[^\]]*\]\s*)?([^;]+);', body):
        for name in decl.group(2).split(','):
            outputs.add(name.strip())
    cells = {}
    for inst in re.finditer(r'^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', body, re.S | re.M):
        master, name, pins = inst.group(1), inst.group(2).strip(), inst.group(3)
        if master in ('input', 'output', 'wire', 'assign', 'inout'):
            continue
        conns = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', pins):
            value = pin.group(2)
            if value.startswith('{'):
                # A bus pin joined to a concatenation: each bit is a net of its own.
                for index, bit in enumerate(value.strip('{}').split(',')):
                    conns['%s[%d]' % (pin.group(1), index)] = bit.strip()
            else:
                conns[pin.group(1)] = value
        cells[name] = (master, conns)
    return cells, outputs


def classify(master, pin):
    if master.startswith('fakeram'):
        return 'sram'
    if master.startswith('SDF') and pin == 'SI':
        return 'scan_si'
    if master.startswith(('SDF', 'DFF', 'ICG')) and pin in ('D', 'ENA', 'SE'):
        return 'reg_d'
    return 'other'


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: hold_classes.py NETLIST.v [OUT.tsv]')
    cells, outputs = parse(sys.argv[1])
    loads = collections.defaultdict(list)
    for name, (master, conns) in cells.items():
        for pin, net in conns.items():
            if pin not in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN') and net:
                loads[net].append((name, master, pin))
    holds = {n: c for n, c in cells.items() if n.startswith('hold')}
    if not holds:
        sys.exit('hold_classes: no hold cell in ' + sys.argv[1])
    masters = collections.Counter()
    counts = collections.Counter()
    memo = {}

    def ends(name, depth=0):
        if name in memo:
            return memo[name]
        master, conns = cells[name]
        if 'A' not in conns or 'Y' not in conns:
            sys.exit('hold_classes: hold cell %s lacks A or Y' % name)
        found = set()
        net = conns['Y']
        if net in outputs or net.split('[')[0] in outputs:
            found.add('port')
        for load, load_master, pin in loads[net]:
            if load.startswith('hold') and depth < 200:
                found |= ends(load, depth + 1)
            else:
                found.add(classify(load_master, pin))
        memo[name] = found
        return found

    for name, (master, _) in holds.items():
        found = ends(name)
        counts['mixed' if len(found) > 1 else (next(iter(found)) if found else 'unloaded')] += 1
        masters[master] += 1
    rows = [('class', 'hold_cells')] + sorted(counts.items(), key=lambda r: -r[1]) + [('total', len(holds))]
    text = '# written by flow/hold_classes.py from %s\n' % sys.argv[1]
    text += ''.join('%s\t%s\n' % r for r in rows)
    text += ''.join('master\t%s\t%d\n' % m for m in masters.most_common())
    sys.stdout.write(text)
    if len(sys.argv) > 2:
        open(sys.argv[2], 'w').write(text)


main()
