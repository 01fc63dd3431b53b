#!/usr/bin/env python3
import argparse
import sys

TOLERANCE = 3.0


def read_table(path):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"FAIL: {path}:{number} is not a port and two slacks: {line}")
        values = []
        for field in fields[1:]:
            try:
                value = float(field)
            except ValueError:
                if field != "INF":
                    sys.exit(f"FAIL: {path}:{number} has slack '{field}'")
                value = None
            values.append(None if value is not None and abs(value) > 1e20 else value)
        table[fields[0]] = values
    if not table:
        sys.exit(f"FAIL: {path} is empty")
    return table


def read_gaps(path, mode, corner):
    gaps = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL: {path}:{number} needs mode, corner, port, check, limit and reason")
        if fields[0] in (mode, "*") and fields[1] in (corner, "*"):
            gaps[(fields[2], fields[3])] = (float(fields[4]), fields[5])
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--layout", required=True, help="layout slack with common-path credit")
    parser.add_argument("--layout-no-crpr", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--gaps", required=True)
    args = parser.parse_args()

    layout = read_table(args.layout)
    plain = read_table(args.layout_no_crpr)
    model = read_table(args.model)
    gaps = read_gaps(args.gaps, args.mode, args.corner)
    label = f"{args.mode} {args.corner}"

    failures = []
    if set(layout) != set(model) or set(layout) != set(plain):
        failures.append(f"ports differ: {sorted(set(layout) ^ set(model))[:10]}")
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    credit = {"setup": (0.0, ""), "hold": (0.0, "")}
    used = set()
    for port in sorted(set(layout) & set(model) & set(plain)):
        for index, check in enumerate(("setup", "hold")):
            own, bare, seen = layout[port][index], plain[port][index], model[port][index]
            if (bare is None) != (seen is None):
                failures.append(f"{port} {check}: layout {bare}, model {seen}")
                continue
            if bare is None:
                continue
            difference = seen - bare
            allowed = TOLERANCE
            if (port, check) in gaps:
                allowed = gaps[(port, check)][0]
                used.add((port, check))
            elif abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > allowed:
                failures.append(f"{port} {check}: model {seen:.1f} ps against layout {bare:.1f} ps ({difference:+.1f})")
            if seen - own < credit[check][0]:
                credit[check] = (seen - own, port)
    for key in sorted(set(gaps) - used):
        failures.append(f"listed gap {key[0]} {key[1]} matches no timed port")

    for check in ("setup", "hold"):
        difference, port = worst[check]
        print(f"MODEL {label} {check}: worst difference {difference:+.1f} ps at {port or 'no port'} "
              f"(common-path credit aside); model less layout with the credit down to {credit[check][0]:+.1f} ps at {credit[check][1] or 'no port'}")
    for (port, check), (limit, reason) in sorted(gaps.items()):
        if (port, check) in used:
            print(f"MODEL {label} listed gap {port} {check}: {model[port][('setup', 'hold').index(check)] - plain[port][('setup', 'hold').index(check)]:+.1f} ps, limit {limit:g} ps, {reason}")
    if failures:
        for failure in failures[:20]:
            print(f"  - {failure}")
        print(f"FAIL: {len(failures)} port checks of the {label} model differ from the layout")
        sys.exit(1)
    print(f"PASS: the {label} model matches the layout at {len(layout)} ports within {TOLERANCE:g} ps or the listed gaps")


if __name__ == "__main__":
    main()
