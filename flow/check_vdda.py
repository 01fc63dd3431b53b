#!/usr/bin/env python3
import csv
import sys

# VDDA TARGET
# The sensor supply is 0.7 V and may drop by 2% at most, against 3% for VDD and VSS.
VDDA_VOLTS = 0.7
DROP_LIMIT = 0.02

path = sys.argv[1]
worst = None
rows = 0
try:
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            rows += 1
            if worst is None or volts < worst[0]:
                worst = (volts, row["Instance"], row["Terminal"], row["X location"], row["Y location"])
except (OSError, KeyError, ValueError) as error:
    print(f"FAIL: VDDA drop: cannot read {path}: {error}")
    sys.exit(1)

if rows == 0:
    print(f"FAIL: VDDA drop: {path} holds no pin voltage")
    sys.exit(1)

volts, instance, terminal, x, y = worst
drop = (VDDA_VOLTS - volts) / VDDA_VOLTS
summary = f"{100 * drop:.3f}% ({1000 * (VDDA_VOLTS - volts):.2f} mV, at most {100 * DROP_LIMIT:.0f}%) at {instance}/{terminal} ({x}, {y}) over {rows} pins"
if drop > DROP_LIMIT:
    print(f"FAIL: VDDA drop: {summary}")
    sys.exit(1)
print(f"PASS: VDDA drop: {summary}")
