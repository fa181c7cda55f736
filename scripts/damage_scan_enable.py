#!/usr/bin/env python3
# a netlist with the scan enable of one flop tied low, for the scan shift check's own test
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flop = re.search(r"\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\(([^;]*?)\.SE\(([^()]+)\)", text)
if flop is None:
    sys.exit(f"{source}: no scan flop with a connected SE")
start, end = flop.span(3)
text = text[:start] + "1'b0" + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: SE of {flop.group(1)} tied low, was {flop.group(3)}")
