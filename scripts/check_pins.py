#!/usr/bin/env python3
"""Die and pins of a layout against a reference layout.

By default the reference has the same outline, and die, pin shapes, layers
and places must be equal. With --shifted the layout is another outline (the
compact outline against the 893 MHz base): each pin must keep its side, layer
and shape, the pins of each side their order, and the steps between
neighbours along each side must be those of the reference, so that a side's
row of pins may only move as a whole. The supply pins (USE POWER or GROUND)
are the grid's straps, which follow the outline, and are left out there;
the floorplan check holds their layers."""
import argparse
import re
import sys


shifted_mode = False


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
        if shifted_mode and re.search(r"\+ USE (?:POWER|GROUND)\b", entry):
            continue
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
    parser.add_argument("--shifted", action="store_true",
                        help="another outline: sides, layers, shapes, order and steps along each side")
    arguments = parser.parse_args()
    global shifted_mode
    shifted_mode = arguments.shifted

    reference_die, reference = read_def(arguments.reference)
    die, pins = read_def(arguments.layout)
    faults = []
    if arguments.shifted:
        return shifted(arguments, reference_die, reference, die, pins)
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


def along(place, edge):
    """Coordinate of a pin along its side."""
    x, y = int(place[0][0]), int(place[0][1])
    return y if edge in ("west", "east") else x


def shifted(arguments, reference_die, reference, die, pins):
    faults = []
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"{name} missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"{name} not in the reference")
    rows = {}
    for name in sorted(set(pins) & set(reference)):
        direction, shapes, place = pins[name]
        want_direction, want_shapes, want_place = reference[name]
        edge, want_edge = side(place, die), side(want_place, reference_die)
        if direction != want_direction:
            faults.append(f"{name} direction {direction}, expected {want_direction}")
        if shapes != want_shapes:
            faults.append(f"{name} shape or layer {shapes}, expected {want_shapes}")
        if place[0][2] != want_place[0][2]:
            faults.append(f"{name} orientation {place[0][2]}, expected {want_place[0][2]}")
        if edge != want_edge:
            faults.append(f"{name} on the {edge} edge, expected the {want_edge} edge")
            continue
        rows.setdefault(edge, []).append((name, along(place, edge), along(want_place, want_edge)))
    for edge, row in sorted(rows.items()):
        order = [name for name, _, _ in sorted(row, key=lambda entry: entry[1])]
        want_order = [name for name, _, _ in sorted(row, key=lambda entry: entry[2])]
        if order != want_order:
            first = next(index for index, (a, b) in enumerate(zip(order, want_order)) if a != b)
            faults.append(f"{edge} edge: order differs from pin {first + 1} ({order[first]}, expected {want_order[first]})")
            continue
        places = sorted(entry[1] for entry in row)
        want_places = sorted(entry[2] for entry in row)
        steps = [b - a for a, b in zip(places, places[1:])]
        want_steps = [b - a for a, b in zip(want_places, want_places[1:])]
        for index, (step, want_step) in enumerate(zip(steps, want_steps)):
            if step != want_step:
                faults.append(f"{edge} edge: {order[index]} to {order[index + 1]} {step} dbu apart, expected {want_step}")
        print(f"pins: {edge} edge, {len(row)} pins, row moved by {places[0] - want_places[0]} dbu as a whole"
              if not any(s != w for s, w in zip(steps, want_steps)) else f"pins: {edge} edge, {len(row)} pins")
    print(f"pins: {len(pins)} pins against {len(reference)} of {arguments.reference}, outline {die}")
    for fault in faults[:20]:
        print(f"pins: {fault}")
    if faults:
        print(f"pins: FAIL, {len(faults)} differences")
        return 1
    print("pins: PASS, sides, layers, shapes, order and steps along each side as the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
