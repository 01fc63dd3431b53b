#!/usr/bin/env python3
import re
import sys

source, target, pin, kind, amount = sys.argv[1:6]
text = open(source).read()
start = text.find(f'pin("{pin}")')
at = text.find(f"timing_type : {kind};", start) if start >= 0 else -1
if at < 0:
    sys.exit(f"no {kind} group on pin {pin} in {source}")
end = text.find("timing()", at)
close = text.find("\n    }\n", at)
end = min(value for value in (end, close) if value > 0)


def raise_values(match):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + float(amount):g}", match.group(1))
    return f"values({numbers});"


group, count = re.subn(r"values\(([^;]*)\);", raise_values, text[at:end])
if count == 0:
    sys.exit(f"no values in the {kind} group of {pin}")
open(target, "w").write(text[:at] + group + text[end:])
print(f"{pin} {kind}: {count} tables raised by {amount} ps in {target}")
