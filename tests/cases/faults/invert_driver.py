#!/usr/bin/env python3
# deliberate test bug: turns the cell that drives one output port into its complement, in a netlist or in a DEF
import argparse
import re
import sys

COMPLEMENT = {"NOR2": "OR2x2", "OR2": "NOR2x1", "NAND2": "AND2x2", "AND2": "NAND2x1", "INV": "BUFx2", "BUF": "INVx1"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist that names the driver")
parser.add_argument("port")
parser.add_argument("--def", dest="def_path", help="change the driver's master in this DEF's COMPONENTS instead")
args = parser.parse_args()

# the statement that holds .Y(port), whether one pin a line or not
text = open(args.netlist).read()
output = text.find(".Y(%s)" % args.port)
start = text.rfind(";", 0, output) + 1
match = re.compile(r"\s*(\w+?)x\w+?(_ASAP7_75t_\w+)\s+(\S+)\s*\(").match(text, start) if output >= 0 else None
if not match or match.group(1) not in COMPLEMENT:
    sys.exit(f"invert_driver: no complementable driver of {args.port} in {args.netlist}")
cell = COMPLEMENT[match.group(1)] + match.group(2)
instance = match.group(3)

if args.def_path is None:
    text = text[:match.start(1)] + cell + text[match.end(2):]
    open(args.netlist, "w").write(text)
    print(f"invert_driver: {instance} is now {cell}")
    sys.exit(0)

# A netlist's escaped name loses its backslash in the DEF, which escapes the
# bus brackets instead.
name = instance[1:] if instance.startswith("\\") else instance
name = re.sub(r"([\[\]])", r"\\\1", name)
design = open(args.def_path).read()
components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", design, re.M | re.S)
line = re.compile(r"^(\s+- %s )(\S+)( )" % re.escape(name), re.M)
placed = line.search(design, components.start(1), components.end(1)) if components else None
if not placed:
    sys.exit(f"invert_driver: no component {name} in {args.def_path}")
design = design[:placed.start(2)] + cell + design[placed.end(2):]
open(args.def_path, "w").write(design)
print(f"invert_driver: {name} in {args.def_path} is now {cell} (was {placed.group(2)})")
