#!/usr/bin/env python3
"""Finds the layout nets that make place_addr's c4_pending, for the fix given by hand in eco/.

usage: eco_pending_net.py LIBERTY_DIR LAYOUT.v

c4_pending is set when the region in cycle 4 equals that of the response in cycle 5 or of a
valid pending-invalidate entry. Those are 11-bit compares, which random patterns almost never
meet, so each pattern here makes one of the nine sources equal to the cycle-4 region with a
chance of 15%. The function is then computed from those register values and compared with every
net, and with the OR of every two nets, in the cone of c5_access_fail, which reads c4_pending.
"""

import random
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_points  # noqa: E402

WIDTH = eco_points.WIDTH
MASK = eco_points.MASK
SOURCES = ["c5"] + [f"entry{entry}" for entry in range(8)]


def bits(values, bit):
    word = 0
    for index, value in enumerate(values):
        if (value >> bit) & 1:
            word |= 1 << index
    return word


def flags(values):
    return bits([int(value) for value in values], 0)


def main():
    lib_dir, layout_path = sys.argv[1:3]
    chooser = random.Random(7)
    region = [chooser.getrandbits(11) for _ in range(WIDTH)]
    other = {source: [region[k] if chooser.random() < 0.15 else chooser.getrandbits(11) for k in range(WIDTH)]
             for source in SOURCES}
    valid = {source: [chooser.random() < 0.5 for _ in range(WIDTH)] for source in SOURCES}

    # REGISTER VALUES
    forced = {}
    for bit in range(11):
        forced[f"reg:u_place_addr.c4_region[{bit}]$_DFF_P_"] = bits(region, bit)
        forced[f"reg:u_place_addr.c5_region[{bit}]$_DFF_P_"] = bits(other["c5"], bit)
        for entry in range(8):
            forced[f"reg:u_resp_ctrl.pend_entry[{entry}][{bit}]$_DFFE_PP_"] = bits(other[f"entry{entry}"], bit)
    forced["reg:u_place_addr.resp_accept_valid$_DFF_P_"] = flags(valid["c5"])
    for entry in range(8):
        forced[f"reg:u_resp_ctrl.pend_valid[{entry}]$_DFFE_PP_"] = flags(valid[f"entry{entry}"])
    plain = eco_points.random_value
    eco_points.random_value = lambda name: forced.get(name, plain(name))

    pending = flags([any(valid[source][k] and other[source][k] == region[k] for source in SOURCES)
                     for k in range(WIDTH)])
    layout = eco_points.Netlist(layout_path, eco_points.read_functions(lib_dir))
    missing = [name[4:] for name in forced if name[4:] not in layout.cells]
    if missing:
        sys.exit(f"eco_pending_net: registers missing from the layout: {missing[:3]}")

    # NETS AND PAIRS OF NETS
    cone = eco_points.fanin_nets(layout, layout.cells["u_place_addr.c5_access_fail$_DFF_P_"][1]["D"], 8)
    nets = sorted(net for net in cone if layout.value.get(net, 0) & ~pending & MASK == 0 and layout.value.get(net, 0))
    found = [net for net in nets if layout.value[net] == pending]
    if found:
        print(f"PENDING NET: {found[0]} ({bin(pending).count('1')} of {WIDTH} patterns set)")
        return
    for index, first in enumerate(nets):
        for second in nets[index + 1:]:
            if layout.value[first] | layout.value[second] == pending:
                print(f"PENDING NETS: {first} OR {second} ({bin(pending).count('1')} of {WIDTH} patterns set)")
                return
    sys.exit("eco_pending_net: no net or pair of nets carries c4_pending")


if __name__ == "__main__":
    main()
