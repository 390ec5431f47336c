#!/usr/bin/env python3
# Control output left floating

import re
import sys

netlist, port = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# cut the driver of the port's output buffer off its input
match = re.search(r"\n\s*\w+\s+(\S+)\s+\(\.A\(([^)]+)\),\s*\.Y\(" + re.escape(port) + r"\)\);", text)
if not match:
    sys.exit(f"fault: no output buffer drives {port}")
statement = match.group(0).replace(f".A({match.group(2)})", ".A(fault_floating)")
text = text.replace(match.group(0), statement)
text = re.sub(r"(\n\s*wire\s)", r"\n wire fault_floating;\1", text, count=1)
open(netlist, "w").write(text)
print(f"fault: {port} buffer {match.group(1)} cut off {match.group(2)}")
