#!/usr/bin/env python3
import re
import sys

SLVT_LIMIT = 0.28
PHYSICAL = re.compile(r"^(DECAP|FILLER|FILLERx|TAPCELL)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s+\S")

netlist = sys.argv[1]
counts = {"L": 0, "R": 0, "SL": 0}
try:
    with open(netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                counts[match.group(2)] += 1
except OSError as error:
    print(f"FAIL: SLVT share: cannot read {netlist}: {error}")
    sys.exit(1)

total = sum(counts.values())
if total == 0:
    print(f"FAIL: SLVT share: no standard cell found in {netlist}")
    sys.exit(1)

share = counts["SL"] / total
summary = f"{counts['SL']} SLVT of {total} logic cells ({100 * share:.1f}%, at most {100 * SLVT_LIMIT:.0f}%); LVT {counts['L']}, RVT {counts['R']}"
if share > SLVT_LIMIT:
    print(f"FAIL: SLVT share: {summary}")
    sys.exit(1)
print(f"PASS: SLVT share: {summary}")
