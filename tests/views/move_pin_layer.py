#!/usr/bin/env python3
import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
match = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.S | re.M)
if not match:
    sys.exit(f"no pin {pin} in {source}")
block = re.sub(r"LAYER M(\d)", lambda layer: f"LAYER M{int(layer.group(1)) + 1}", match.group(0))
open(target, "w").write(text[:match.start()] + block + text[match.end():])
print(f"{pin} moved one layer up in {target}")
