#!/usr/bin/env python3
# Usage: sram_power.py SIGNOFF_RUN_FOLDER [OUT.tsv]
#
# Reads a sign-off run's activity (activity/activity.tcl) and per-instance power
# (power/instances.tsv) and gives, for each SRAM macro, its access duty on the workload (the share
# of time that ce_in is high), its power, and the power that a clock gated by ce_in would leave.
# The macros' Liberty charges the same energy on each clock edge whatever ce_in is, so a gated
# macro keeps its signal-pin and leakage power and the clock-pin power times its duty.
import re
import sys

CLOCK_ENERGY_PJ = 1.345          # per edge, rise and fall, in the macros' Liberty
FREQUENCY_GHZ = 1.2


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: sram_power.py SIGNOFF_RUN_FOLDER [OUT.tsv]')
    run = sys.argv[1]
    duty = {}
    for line in open(run + '/activity/activity.tcl'):
        found = re.match(r'set "::so::activity\((.*)\.u_macro\.ce_in\)" \{(\S+) (\S+)\}', line)
        if found:
            duty[found.group(1).replace('\\', '')] = float(found.group(3))
    power = {}
    for line in open(run + '/power/instances.tsv'):
        fields = line.rstrip('\n').split('\t')
        if len(fields) == 6 and fields[1].startswith('fakeram'):
            power[fields[0].replace('\\', '')[:-len('.u_macro')]] = [float(value) * 1e3 for value in fields[2:]]
    if not power or set(duty) != set(power):
        sys.exit('sram_power: the activity and power tables name different SRAMs (%d, %d)' % (len(duty), len(power)))

    clock_mw = 2 * CLOCK_ENERGY_PJ * FREQUENCY_GHZ
    rows = [('sram', 'ce_duty', 'total_mw', 'clock_pin_mw', 'gated_total_mw', 'saving_mw')]
    total = gated = 0.0
    for name in sorted(power):
        internal, switching, leakage, whole = power[name]
        if internal < clock_mw * 0.99:
            sys.exit('sram_power: %s has %.3f mW of internal power, under its ungated clock-pin figure' % (name, internal))
        left = whole - clock_mw * (1.0 - duty[name])
        rows.append((name, '%.4f' % duty[name], '%.3f' % whole, '%.3f' % clock_mw, '%.3f' % left, '%.3f' % (whole - left)))
        total += whole
        gated += left
    rows.append(('all', '', '%.2f' % total, '%.2f' % (clock_mw * len(power)), '%.2f' % gated, '%.2f' % (total - gated)))
    text = '# written by flow/sram_power.py from %s\n' % sys.argv[1]
    text += ''.join('\t'.join(row) + '\n' for row in rows)
    sys.stdout.write(text)
    if len(sys.argv) > 2:
        open(sys.argv[2], 'w').write(text)


main()
