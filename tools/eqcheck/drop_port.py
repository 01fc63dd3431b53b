#!/usr/bin/env python3
# Prints a netlist with one output port of the top turned into an inner wire.
import re
import sys

path, port = sys.argv[1:3]
text = open(path).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*,\s*\\?%s\b(?=\s*[,)])" % re.escape(port), "", head, count=1)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
sys.stdout.write(head + ";" + body)
