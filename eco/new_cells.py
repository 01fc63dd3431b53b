#!/usr/bin/env python3
"""Prints the components of the ECO layout's DEF that the start DEF lacks, fill aside.

usage: new_cells.py START.def ECO.def
"""

import re
import sys


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    return {name: master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}


start = components(sys.argv[1])
for name, master in sorted(components(sys.argv[2]).items()):
    if name not in start and not re.match(r"(FILLER|DECAP)", master):
        print(name)
