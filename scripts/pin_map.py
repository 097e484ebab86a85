#!/usr/bin/env python3
"""Signal ports of a DEF by die edge, as a reStructuredText table."""

import argparse
import collections
import re
import sys

EDGES = ("west", "east", "south", "north")
# A pin must sit on the die boundary to within this many database units.
TOLERANCE = 200


def read_pins(path):
    units = None
    die = None
    pins = []
    pin = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins:
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": None, "layer": None,
                           "shape": None, "place": None}
                    pins.append(pin)
                if pin is None:
                    sys.exit(f"{path}: cannot read pin line: {line.strip()}")
                found = re.search(r"\+ DIRECTION (\S+)", line)
                if found:
                    pin["direction"] = found.group(1)
                found = re.search(r"\+ USE (\S+)", line)
                if found:
                    pin["use"] = found.group(1)
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found and pin["layer"] is None:
                    pin["layer"] = found.group(1)
                    pin["shape"] = [int(value) for value in found.group(2, 3, 4, 5)]
                found = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    pin["place"] = (int(found.group(1)), int(found.group(2)))
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    if not pins:
        sys.exit(f"{path}: no PINS")
    return units, die, pins


def edge_of(pin, die):
    x, y = pin["place"]
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    if abs(gaps[edge]) > TOLERANCE:
        sys.exit(f"{pin['name']}: {gaps[edge]} database units inside the die, on no edge")
    return edge


def bus_of(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def bits_text(bus, bits):
    if bits == [None]:
        return f"``{bus}``"
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"``{bus}[{bits[-1]}:{bits[0]}]``" if len(bits) > 1 else f"``{bus}[{bits[0]}]``"
    return f"``{bus}``, bits " + ", ".join(str(bit) for bit in bits)


def groups(units, die, pins):
    """Rows of (edge, first position, ports, direction, layer, count, pitch, range)."""
    found = collections.defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or pin["layer"] is None:
            sys.exit(f"{pin['name']}: not placed")
        edge = edge_of(pin, die)
        along = pin["place"][1] if edge in ("west", "east") else pin["place"][0]
        bus, bit = bus_of(pin["name"])
        found[(edge, bus)].append((along / units, bit, pin))
    rows = []
    for (edge, bus), members in found.items():
        members.sort(key=lambda member: member[0])
        positions = [member[0] for member in members]
        steps = [round(later - earlier, 3) for earlier, later in zip(positions, positions[1:])]
        pitch = collections.Counter(steps).most_common(1)[0][0] if steps else None
        layers = sorted({member[2]["layer"] for member in members})
        directions = sorted({member[2]["direction"].lower() for member in members})
        rows.append((EDGES.index(edge), positions[0], edge, bits_text(bus, [member[1] for member in members]),
                     "/".join(directions), ", ".join(layers), len(members), pitch,
                     (positions[0], positions[-1])))
    rows.sort()
    return rows


def table(rows, caption):
    lines = [
        f".. list-table:: {caption}",
        "   :header-rows: 1",
        "   :widths: 10 34 8 8 8 12 20",
        "",
        "   * - Edge",
        "     - Ports",
        "     - Dir",
        "     - Layer",
        "     - Pins",
        "     - Pitch (um)",
        "     - Range (um)",
    ]
    for _, _, edge, ports, direction, layer, count, pitch, span in rows:
        lines += [
            f"   * - {edge}",
            f"     - {ports}",
            f"     - {direction}",
            f"     - {layer}",
            f"     - {count}",
            f"     - {pitch:.3f}" if pitch is not None else "     -",
            f"     - {span[0]:.3f} to {span[1]:.3f}" if count > 1 else f"     - {span[0]:.3f}",
        ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--caption", default="Pins by edge")
    arguments = parser.parse_args()
    units, die, pins = read_pins(arguments.def_file)
    rows = groups(units, die, pins)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    counts = collections.Counter()
    for row in rows:
        counts[row[2]] += row[6]
    sys.stdout.write(table(rows, arguments.caption))
    summary = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
    sys.stderr.write(f"pins: die {width:.3f} x {height:.3f} um, east edge at x = {die[2] / units:.3f} um, "
                     f"{sum(counts.values())} signal pins: {summary}\n")


if __name__ == "__main__":
    main()
