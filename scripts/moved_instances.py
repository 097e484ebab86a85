#!/usr/bin/env python3
"""Standard cells that moved between two DEFs of the block, with their share."""

import argparse
import re
import sys

MOVED_LIMIT = 0.20

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
NAME_BREAKS = "_.$/["


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self._text = None
        self._nets = None

    def net_pins(self):
        """Connections of every net as {net: [(instance, pin)]}, read on first use."""
        if self._nets is None:
            self._nets = {}
            for statement in section(self._text, "NETS"):
                head = statement.split("+", 1)[0]
                match = re.match(r"\s*-\s+(\S+)", head)
                if match:
                    self._nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():])
        return self._nets


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return []
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise ValueError("no END %s" % name)
    return text[start.end():end].split(";")


def read_def(path):
    design = Def(path)
    with open(path, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    design._text = text

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if units:
        design.dbu = int(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError("%s: no rectangular DIEAREA" % path)
    design.die = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((name, site, int(x), int(y), orient, int(count_x), int(count_y),
                            int(step_x or 0), int(step_y or 0)))

    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section(text, "COMPONENTS"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise ValueError("%s: unparsed component: %s" % (path, statement.strip()[:80]))
            continue
        spot = place.search(statement)
        if spot:
            status, x, y, orient = spot.group(1), int(spot.group(2)), int(spot.group(3)), spot.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        design.components[head.group(1)] = (head.group(2), status, x, y, orient)

    layer_box = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for statement in section(text, "PINS"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise ValueError("%s: unparsed pin: %s" % (path, statement.strip()[:80]))
            continue
        spot = place.search(statement)
        boxes = [(match.group(1),) + tuple(int(value) for value in match.groups()[1:])
                 for match in layer_box.finditer(statement)]
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        design.pins[head.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "status": spot.group(1) if spot else "UNPLACED",
            "x": int(spot.group(2)) if spot else None,
            "y": int(spot.group(3)) if spot else None,
            "orient": spot.group(4) if spot else None,
            "boxes": boxes,
        }
    return design


def kind(master):
    if not STANDARD_CELL.search(master):
        return "other"
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    return "cell"


def register_family(master):
    return REGISTER.match(master) is not None


def source_of(design, net, drivers, depth=32):
    """The net that feeds a pin through buffers and inverter pairs, with its polarity."""
    inverted = False
    for _ in range(depth):
        driver = drivers.get(net)
        if driver is None:
            break
        instance = driver[0]
        master = design.components.get(instance, ("",))[0]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            break
        inputs = [name for name, pin in design.instance_pins.get(instance, []) if pin == "A"]
        if not inputs:
            break
        if INVERTER.match(master):
            inverted = not inverted
        net = inputs[0]
    return net, inverted


def connection_maps(design):
    drivers = {}
    instance_pins = {}
    for net, pins in design.net_pins().items():
        for instance, pin in pins:
            if instance == "PIN":
                continue
            instance_pins.setdefault(instance, []).append((net, pin))
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    design.instance_pins = instance_pins
    return drivers


def clone_sources(base, reshaped, new_registers):
    """Each new register with the old register it was cloned from, by name or by its D input."""
    base_registers = {name for name, (master, *_rest) in base.components.items() if register_family(master)}
    found = {}
    for name in new_registers:
        for cut in range(len(name) - 1, 0, -1):
            if name[cut] in NAME_BREAKS and name[:cut] in base_registers:
                found[name] = (name[:cut], "name")
                break
    rest = [name for name in new_registers if name not in found]
    if not rest:
        return found

    drivers = connection_maps(reshaped)
    by_source = {}
    for name in base_registers:
        if name not in reshaped.components:
            continue
        data = [net for net, pin in reshaped.instance_pins.get(name, []) if pin == "D"]
        if data:
            by_source.setdefault(source_of(reshaped, data[0], drivers), []).append(name)
    for name in rest:
        data = [net for net, pin in reshaped.instance_pins.get(name, []) if pin == "D"]
        if data:
            originals = by_source.get(source_of(reshaped, data[0], drivers))
            if originals:
                found[name] = (sorted(originals)[0], "D input")
    return found


def compare(base, reshaped):
    result = {"moved": [], "resized": [], "added": [], "removed": [], "cells": 0,
              "taps": {"moved": 0, "added": 0, "removed": 0, "total": 0}, "fill": 0, "other": 0}
    for name, (master, status, x, y, orient) in reshaped.components.items():
        group = kind(master)
        if group == "fill":
            result["fill"] += 1
            continue
        if group == "other":
            result["other"] += 1
            continue
        start = base.components.get(name)
        if group == "tap":
            taps = result["taps"]
            taps["total"] += 1
            if start is None:
                taps["added"] += 1
            elif (start[2], start[3], start[4]) != (x, y, orient):
                taps["moved"] += 1
            continue
        if status == "UNPLACED":
            raise ValueError("%s: %s is not placed" % (reshaped.path, name))
        result["cells"] += 1
        if start is None:
            result["added"].append((name, master))
            continue
        if start[0] != master:
            result["resized"].append((name, start[0], master))
        if (start[2], start[3], start[4]) != (x, y, orient):
            result["moved"].append((name, master, start[2], start[3], start[4], x, y, orient))
    for name, (master, *_rest) in base.components.items():
        group = kind(master)
        if name in reshaped.components or group in ("fill", "other"):
            continue
        if group == "tap":
            result["taps"]["removed"] += 1
        else:
            result["removed"].append((name, master))

    new_registers = [name for name, master in result["added"] if register_family(master)]
    result["clones"] = clone_sources(base, reshaped, new_registers) if new_registers else {}
    result["new_registers"] = new_registers
    result["share"] = len(result["moved"]) / result["cells"] if result["cells"] else 1.0
    return result


def report(result, base, reshaped, dbu):
    moved_names = {entry[0] for entry in result["moved"]}
    resized_moved = sum(1 for entry in result["resized"] if entry[0] in moved_names)
    taps = result["taps"]
    lines = [
        "base:     %s" % base.path,
        "reshaped: %s" % reshaped.path,
        "standard cells placed in the reshaped DEF: %d (without fill, decap and taps)" % result["cells"],
        "moved:    %d (%.2f %% of the reshaped DEF's %d standard cells, limit %.0f %%)"
        % (len(result["moved"]), 100 * result["share"], result["cells"], 100 * MOVED_LIMIT),
        "resized:  %d (%d of them also moved)" % (len(result["resized"]), resized_moved),
        "added:    %d (%d registers, %d of them clones)"
        % (len(result["added"]), len(result["new_registers"]), len(result["clones"])),
        "removed:  %d" % len(result["removed"]),
        "taps:     %d in the reshaped DEF, %d moved, %d added, %d removed (not counted: no logic, laid out again for new rows)"
        % (taps["total"], taps["moved"], taps["added"], taps["removed"]),
        "fill and decap: %d in the reshaped DEF (not counted: no logic, filled again after any placement change)"
        % result["fill"],
        "macros and other blocks: %d (not counted)" % result["other"],
    ]

    lines.append("")
    lines.append("new registers (instance, master, source, matched by)")
    masters = dict(result["added"])
    for name in result["new_registers"]:
        source, how = result["clones"].get(name, ("-", "no match"))
        lines.append("  %s %s %s %s" % (name, masters[name], source, how))
    lines.append("")
    lines.append("moved (instance, master, from x y orient, to x y orient, um)")
    for name, master, x0, y0, orient0, x1, y1, orient1 in sorted(result["moved"]):
        lines.append("  %s %s %.3f %.3f %s %.3f %.3f %s" % (
            name, master, x0 / dbu, y0 / dbu, orient0, x1 / dbu, y1 / dbu, orient1))
    lines.append("")
    lines.append("resized (instance, from, to)")
    lines.extend("  %s %s %s" % entry for entry in sorted(result["resized"]))
    lines.append("")
    lines.append("added (instance, master)")
    lines.extend("  %s %s" % entry for entry in sorted(result["added"]))
    lines.append("")
    lines.append("removed (instance, master)")
    lines.extend("  %s %s" % entry for entry in sorted(result["removed"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("reshaped_def")
    parser.add_argument("-o", "--output", help="report with every instance listed")
    args = parser.parse_args()

    try:
        base = read_def(args.base_def)
        reshaped = read_def(args.reshaped_def)
        result = compare(base, reshaped)
    except (OSError, ValueError) as error:
        print("moved: FAIL, %s" % error)
        return 2
    lines = report(result, base, reshaped, reshaped.dbu)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    for line in lines[2:10]:
        print(line)
    verdict = "PASS" if result["share"] <= MOVED_LIMIT else "FAIL"
    print("moved: %s %.2f %% of standard cells moved (%d of %d), limit %.0f %%"
          % (verdict, 100 * result["share"], len(result["moved"]), result["cells"], 100 * MOVED_LIMIT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
