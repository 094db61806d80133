#!/usr/bin/env python3
"""A bad copy of a netlist for the equivalence self-test: the cell that drives one output port is
turned from an inverter into a buffer, or back."""
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()
cell = re.compile(r"(\n\s*)(INV|BUF)x\w+?(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\.Y\(" + re.escape(port) + r"\)\);)")
found = cell.search(text)
if not found:
    sys.exit(f"damage_netlist: no inverter or buffer drives {port}")
swapped = "BUFx2" if found.group(2) == "INV" else "INVx1"
text = text[:found.start()] + found.group(1) + swapped + found.group(3) + found.group(4) + text[found.end():]
with open(target, "w") as out:
    out.write(text)
print(f"damage_netlist: {found.group(2)} before {port} made {swapped}")
