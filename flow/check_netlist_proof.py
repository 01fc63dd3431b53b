#!/usr/bin/env python3
import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_netlist_proof.py NETLIST PROVED.sha256")
    netlist, proved = sys.argv[1:]
    try:
        fields = open(proved).read().split()
    except OSError:
        sys.exit(f"FAIL: no record of a passing proof ({proved}); run the routed-netlist equivalence first")
    if len(fields) != 2 or len(fields[0]) != 64:
        sys.exit(f"FAIL: {proved} is not a hash and a file name")
    digest = hashlib.sha256()
    try:
        with open(netlist, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    if digest.hexdigest() != fields[0]:
        sys.exit(f"FAIL: {netlist} has sha256 {digest.hexdigest()[:16]}, the proof read {fields[1]} with {fields[0][:16]}")
    print(f"PASS: {netlist} is the netlist that the proof read ({fields[1]}, sha256 {fields[0][:16]})")


if __name__ == "__main__":
    main()
