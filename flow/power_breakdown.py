#!/usr/bin/env python3
# Splits the sign-off power report's per-instance table into SRAMs, the sensor, clock network,
# hold buffers, registers and other logic.
import csv
import re
import sys


def group(instance, cell):
    if cell.startswith("fakeram"):
        # The staging buffer is accessed in about half the cycles, every other macro in 2% or fewer.
        return "SRAM macros, staging buffer" if instance.startswith("u_stage_buf.") else "SRAM macros, other"
    if instance.startswith("spare_"):
        return "spare cells"
    if cell == "thermal_sensor":
        return "sensor"
    if re.match(r"(clkbuf|clkload|sram_clkbuf|clk_root|cts_)", instance) or cell.startswith("ICG"):
        return "clock network (tree buffers and clock gates)"
    if re.match(r"(hold|hold_mend)", instance):
        return "hold buffers"
    if re.match(r"(SDF|DFF)", cell):
        return "registers"
    if re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "fill and taps"
    return "other logic and repair buffers"


totals = {}
with open(sys.argv[1]) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        key = group(row["instance"], row["cell"])
        count, watts = totals.get(key, (0, 0.0))
        totals[key] = (count + 1, watts + float(row["total_w"]))
if not totals:
    sys.exit(f"no instances read from {sys.argv[1]}")
whole = sum(watts for _, watts in totals.values())
print(f"{'Group':48s} {'Cells':>8s} {'mW':>8s} {'Share':>7s}")
for key, (count, watts) in sorted(totals.items(), key=lambda item: -item[1][1]):
    print(f"{key:48s} {count:8d} {watts * 1e3:8.1f} {100 * watts / whole:6.1f}%")
print(f"{'total':48s} {sum(count for count, _ in totals.values()):8d} {whole * 1e3:8.1f}")
