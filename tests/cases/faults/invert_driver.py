#!/usr/bin/env python3
# deliberate test bug: turns the cell that drives one output port of a netlist into its complement
import re
import sys

COMPLEMENT = {"NOR2": "OR2x2", "OR2": "NOR2x1", "NAND2": "AND2x2", "AND2": "NAND2x1", "INV": "BUFx2", "BUF": "INVx1"}

netlist, port = sys.argv[1], sys.argv[2]
text = open(netlist).read()
pattern = re.compile(r"^(  )(\w+?)x\w+?(_ASAP7_75t_\w+) (\S+) \(\n((?:    \..*\n)*?)    \.Y\(" + re.escape(port) + r"\)",
                     re.M)
match = pattern.search(text)
if not match or match.group(2) not in COMPLEMENT:
    sys.exit(f"invert_driver: no complementable driver of {port} in {netlist}")
cell = COMPLEMENT[match.group(2)] + match.group(3)
text = text[:match.start(2)] + cell + text[match.end(3):]
open(netlist, "w").write(text)
print(f"invert_driver: {match.group(4)} is now {cell}")
