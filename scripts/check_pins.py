#!/usr/bin/env python3
"""Die and pins of a layout against a reference layout of the same outline."""
import argparse
import re
import sys


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins_section:
        sys.exit(f"pins: FAIL no DIEAREA or PINS section in {path}")
    pins = {}
    for entry in pins_section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+) ", entry)
        if not name:
            sys.exit(f"pins: FAIL unparsed pin entry in {path}: {entry[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            sys.exit(f"pins: FAIL pin {name.group(1)} in {path} has no shape or place")
        pins[name.group(1)] = (direction.group(1) if direction else "", tuple(shapes), tuple(place))
    return " ".join(die.group(1).split()), pins


def side(place, die):
    x, y = int(place[0][0]), int(place[0][1])
    numbers = [int(value) for value in re.findall(r"-?\d+", die)]
    width, height = numbers[2] - numbers[0], numbers[3] - numbers[1]
    return min((x, "west"), (width - x, "east"), (y, "south"), (height - y, "north"))[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("layout")
    arguments = parser.parse_args()

    reference_die, reference = read_def(arguments.reference)
    die, pins = read_def(arguments.layout)
    faults = []
    if die != reference_die:
        faults.append(f"die {die}, expected {reference_die}")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name} missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name} not in the reference")
    for name in sorted(set(pins) & set(reference)):
        direction, shapes, place = pins[name]
        want_direction, want_shapes, want_place = reference[name]
        if direction != want_direction:
            faults.append(f"{name} direction {direction}, expected {want_direction}")
        if shapes != want_shapes:
            faults.append(f"{name} shape {shapes}, expected {want_shapes}")
        if place != want_place:
            faults.append(f"{name} moved to {place[0][:2]} on the {side(place, die)} edge, "
                          f"expected {want_place[0][:2]} on the {side(want_place, reference_die)} edge")

    print(f"pins: {len(pins)} pins against {len(reference)} of {arguments.reference}")
    for fault in faults[:20]:
        print(f"pins: {fault}")
    if faults:
        print(f"pins: FAIL, {len(faults)} differences")
        return 1
    print("pins: PASS, die, pin shapes, layers, places and so sides and order as the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
