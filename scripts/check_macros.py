#!/usr/bin/env python3
"""Macros of a DEF against a reference DEF: same names, places and orientations."""
import re
import sys

MACRO_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")


def macros(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"macros: FAIL no COMPONENTS section in {path}")
    found = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in MACRO_MASTERS:
            continue
        place = re.search(r"\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"macros: FAIL no placement for {words[1]} in {path}")
        found[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    return found


reference = macros(sys.argv[1])
design = macros(sys.argv[2])
if len(reference) != 21:
    sys.exit(f"macros: FAIL {len(reference)} macros in the reference, expected 21")

faults = []
for name in sorted(set(reference) | set(design)):
    if name not in design:
        faults.append(f"{name} missing")
    elif name not in reference:
        faults.append(f"{name} not in the reference")
    elif design[name] != reference[name]:
        master, x, y, orient = design[name]
        ref_master, ref_x, ref_y, ref_orient = reference[name]
        faults.append(f"{name} {master} at ({x} {y}) {orient}, reference {ref_master} at ({ref_x} {ref_y}) {ref_orient}")

for fault in faults:
    print(f"macros: {fault}")
if faults:
    print(f"macros: FAIL {len(faults)} of {len(reference)} macros differ from {sys.argv[1]}")
    sys.exit(1)
print(f"macros: PASS {len(design)} macros at the places and orientations of {sys.argv[1]}")
