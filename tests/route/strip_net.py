# Writes a copy of a DEF with the routed wiring of one net removed.
import sys

source, target, net = sys.argv[1:4]
in_nets = False
in_net = False
removed = 0

with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        words = line.split()
        if words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            in_nets = False
        elif in_nets and words[:1] == ["-"]:
            in_net = words[1] == net
        elif in_net and (words[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]) or words[:1] == ["NEW"]):
            removed += 1
            if line.rstrip().endswith(";"):
                writer.write("      ;\n")
                in_net = False
            continue
        writer.write(line)

if removed == 0:
    sys.exit(f"no routed wiring of net {net} in {source}")
print(f"removed {removed} wiring lines of net {net}")
