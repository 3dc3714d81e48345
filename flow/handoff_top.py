#!/usr/bin/env python3
# Top that holds one block

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: handoff_top.py NETLIST TOP")
netlist, top = sys.argv[1], sys.argv[2]

# Read the block's port declarations
text = open(netlist).read()
module = re.search(r"\bmodule\s+coconut_btr\s*\((.*?)\);(.*?)\bendmodule", text, re.DOTALL)
if not module:
    sys.exit(f"handoff_top: no module coconut_btr in {netlist}")
ports = []
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);",
                                          module.group(2), re.MULTILINE):
    for name in names.split(","):
        ports.append((direction, (width or "").strip(), name.strip()))
if not ports:
    sys.exit(f"handoff_top: no ports declared in {netlist}")

# Write the top with the block's port names
with open(top, "w") as handle:
    handle.write("module coconut_btr_top (\n  " + ",\n  ".join(name for _, _, name in ports) + "\n);\n")
    for direction, width, name in ports:
        handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
    handle.write("  coconut_btr u_block (\n    " + ",\n    ".join(f".{name}({name})" for _, _, name in ports)
                 + "\n  );\nendmodule\n")
print(f"handoff_top: {len(ports)} ports of {netlist} in {top}")
