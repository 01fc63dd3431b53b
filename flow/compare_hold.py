#!/usr/bin/env python3
# Usage: compare_hold.py STA_TSV FLOW_LOG COUNT
#
# Compares sign-off's hold slack of its COUNT worst endpoints (sta.tsv of a mode and corner) with
# the flow's reading of the same pins (HOLD lines of flow/hold_compare.tcl), in ps.
import statistics
import sys

if len(sys.argv) != 4:
    sys.exit('usage: compare_hold.py STA_TSV FLOW_LOG COUNT')
signoff = []
for line in open(sys.argv[1]):
    fields = line.rstrip('\n').split('\t')
    if fields[:3] == ['slack', 'min', 'hold']:
        signoff.append((float(fields[4]) * 1e3, fields[5]))
signoff.sort()
signoff = signoff[:int(sys.argv[3])]
flow = {}
for line in open(sys.argv[2]):
    fields = line.split()
    if len(fields) == 3 and fields[0] == 'HOLD':
        if fields[2] == 'missing':
            sys.exit('compare_hold: the flow has no pin %s' % fields[1])
        flow[fields[1]] = float(fields[2]) * 1e3
if not signoff or any(name not in flow for _, name in signoff):
    sys.exit('compare_hold: the flow log lacks endpoints of the sign-off list')
differences = [flow[name] - slack for slack, name in signoff]
print('endpoints %d, sign-off worst %.1f ps, flow worst %.1f ps' % (len(signoff), signoff[0][0], min(flow[name] for _, name in signoff)))
print('flow less sign-off: mean %+.2f ps, min %+.2f ps, max %+.2f ps' % (statistics.mean(differences), min(differences), max(differences)))
worst = max(range(len(differences)), key=lambda index: abs(differences[index]))
print('largest gap %+.2f ps at %s' % (differences[worst], signoff[worst][1]))
