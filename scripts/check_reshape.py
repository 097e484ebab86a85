#!/usr/bin/env python3
"""Reshaped layout against the base: outline, pins, macros, utilization and moved cells."""

import argparse
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import moved_instances  # noqa: E402

TARGET_UTILIZATION = 0.55
UTILIZATION_FLOOR = 0.54
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef",
             "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]
SITE = "asap7sc7p5t"

failures = 0


def result(ok, name, value, limit=""):
    global failures
    if not ok:
        failures += 1
    print("%-4s %-36s %s%s" % ("PASS" if ok else "FAIL", name, value, "  (%s)" % limit if limit else ""))


def read_lefs(directory):
    masters = {}
    sites = {}
    for name in LEF_FILES:
        path = os.path.join(directory, name)
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    current = (words[0], words[1])
                    if words[0] == "MACRO":
                        masters[words[1]] = {"class": None, "size": None}
                elif current and words[0] == "CLASS" and current[0] == "MACRO":
                    masters[current[1]]["class"] = words[1].rstrip(";")
                elif current and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if current[0] == "MACRO":
                        masters[current[1]]["size"] = size
                    else:
                        sites[current[1]] = size
                elif current and words[0] == "END" and len(words) > 1 and words[1] == current[1]:
                    current = None
    return masters, sites


def core_of(design, site_width, row_height):
    if not design.rows:
        raise ValueError("%s: no rows" % design.path)
    left = min(row[2] for row in design.rows)
    bottom = min(row[3] for row in design.rows)
    right = max(row[2] + (row[5] - 1) * row[7] + site_width for row in design.rows)
    top = max(row[3] for row in design.rows) + row_height
    return left, bottom, right, top


def transform(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def pin_shapes(pin):
    if pin["status"] == "UNPLACED" or not pin["boxes"]:
        return None
    shapes = []
    for layer, *box in pin["boxes"]:
        x0, y0, x1, y1 = transform(box, pin["orient"])
        shapes.append((layer, x0 + pin["x"], y0 + pin["y"], x1 + pin["x"], y1 + pin["y"]))
    return sorted(shapes)


def edge_of(shapes, die):
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    if left <= die[0]:
        return "west"
    if right >= die[2]:
        return "east"
    if bottom <= die[1]:
        return "south"
    if top >= die[3]:
        return "north"
    return "inside"


def signal_pins(design):
    pins = {}
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        pins[name] = pin_shapes(pin)
    return pins


def listed(names, count=4):
    names = list(names)
    text = ", ".join(names[:count])
    return text + (" and %d more" % (len(names) - count) if len(names) > count else "")


def read_record(path):
    """The cut step's key=value record: strip depth, die and core sizes."""
    record = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.strip().partition("=")
            if key:
                record[key] = value
    sizes = {}
    for name in ("die", "core"):
        width, _, height = record[name + "_um"].partition(" x ")
        sizes[name] = (float(width), float(height))
    return float(record["strip_depth_um"]), sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("reshaped_def")
    parser.add_argument("record", nargs="?", help="the cut step's record (key=value)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--core-sites", type=int, required=True, help="sites of the released reshaped core")
    parser.add_argument("--moved-report", help="write the moved-cell list here")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef_dir)
        base = moved_instances.read_def(args.base_def)
        reshaped = moved_instances.read_def(args.reshaped_def)
    except (OSError, ValueError) as error:
        result(False, "inputs", str(error))
        return 2
    dbu = reshaped.dbu
    site_width, row_height = (round(value * dbu) for value in sites[SITE])
    unknown = {master for design in (base, reshaped) for master, *_rest in design.components.values()
               if master not in masters}
    if unknown:
        result(False, "masters in the LEFs", "unknown: " + listed(sorted(unknown)))
        return 2

    # outline: only the east edge moves
    base_core = core_of(base, site_width, row_height)
    core = core_of(reshaped, site_width, row_height)
    strip = base.die[2] - reshaped.die[2]
    same_sides = base.die[:2] == reshaped.die[:2] and base.die[3] == reshaped.die[3] \
        and base_core[:2] == core[:2] and base_core[3] == core[3] and base_core[2] - core[2] == strip
    result(same_sides and strip > 0, "outline, east edge only",
           "die %.3f x %.3f um, core %.3f x %.3f um, strip %.3f um"
           % ((reshaped.die[2] - reshaped.die[0]) / dbu, (reshaped.die[3] - reshaped.die[1]) / dbu,
              (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu, strip / dbu),
           "west, south and north edges as in the base")

    # The strip is the released one: the reshaped core keeps --core-sites
    # sites. It was set by the rule at release 1.0, and with the base's
    # routed cell area C now (standard cells with taps, without fill and
    # decap) the cut must still bring utilization to 55 % or more. The width
    # that the rule would give from C is printed beside it.
    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def cell_area_of(design):
        return sum(area(master) for master, *_rest in design.components.values()
                   if masters[master]["class"] != "BLOCK" and moved_instances.kind(master) != "fill")

    frozen_cell_area = cell_area_of(base)
    macro_area = sum(area(master) for master, *_rest in base.components.values()
                     if masters[master]["class"] == "BLOCK")
    core_height = (base_core[3] - base_core[1]) / dbu
    exact_width = (frozen_cell_area / TARGET_UTILIZATION + macro_area) / core_height
    rule_sites = math.floor(exact_width * dbu / site_width + 1e-9)
    released_strip = (base_core[2] - base_core[0]) - args.core_sites * site_width
    result(strip == released_strip, "strip depth as released",
           "%.3f um cut, released %.3f um (core of %d sites); the rule would now keep %d sites "
           "(width %.3f um from C %.1f um2, macros %.1f um2)"
           % (strip / dbu, released_strip / dbu, args.core_sites, rule_sites, exact_width,
              frozen_cell_area, macro_area),
           "the released outline")
    cut_free = (core[2] - core[0]) / dbu * core_height - macro_area
    result(frozen_cell_area / cut_free >= TARGET_UTILIZATION, "utilization after the cut",
           "%.2f %% of C in the reshaped core" % (100 * frozen_cell_area / cut_free),
           "at least %.1f %%" % (100 * TARGET_UTILIZATION))

    if args.record:
        try:
            depth, sizes = read_record(args.record)
            built = {"die": reshaped.die, "core": core}
            agree = abs(depth * dbu - strip) < 0.5 and all(
                abs(sizes[name][0] - (box[2] - box[0]) / dbu) < 0.0005
                and abs(sizes[name][1] - (box[3] - box[1]) / dbu) < 0.0005 for name, box in built.items())
            result(agree, "strip record", "depth %.3f um, die %.3f x %.3f um, core %.3f x %.3f um"
                   % ((depth,) + sizes["die"] + sizes["core"]), "as the reshaped DEF")
        except (OSError, ValueError, KeyError) as error:
            result(False, "strip record", "unreadable: %s" % error)

    # pins by the base's edges
    base_pins = signal_pins(base)
    pins = signal_pins(reshaped)
    unplaced = [name for name, shapes in list(base_pins.items()) + list(pins.items()) if shapes is None]
    result(set(base_pins) == set(pins) and not unplaced, "signal pins, same ports",
           "%d in the base, %d reshaped" % (len(base_pins), len(pins)),
           "; ".join(filter(None, [
               "missing " + listed(sorted(set(base_pins) - set(pins))) if set(base_pins) - set(pins) else "",
               "new " + listed(sorted(set(pins) - set(base_pins))) if set(pins) - set(base_pins) else "",
               "unplaced " + listed(sorted(set(unplaced))) if unplaced else ""])))
    edges = {}
    for name, shapes in base_pins.items():
        if shapes is not None:
            edges.setdefault(edge_of(shapes, base.die), []).append(name)

    for side in ("west", "south"):
        names = edges.get(side, [])
        changed = sorted(name for name in names if pins.get(name) != base_pins[name])
        result(bool(names) and not changed, "%s pins unchanged" % side,
               "%d pins, %d changed" % (len(names), len(changed)),
               listed(changed) if changed else "same layer, shape and place")

    east = edges.get("east", [])
    base_order = sorted(east, key=lambda name: base_pins[name][0][2])
    present = [name for name in base_order if pins.get(name)]
    order = sorted(present, key=lambda name: pins[name][0][2])
    out_of_order = [name for name, before in zip(order, [n for n in base_order if n in present]) if name != before]
    result(bool(east) and len(present) == len(east) and not out_of_order, "east pins in order",
           "%d pins, %d out of place" % (len(east), len(out_of_order)),
           listed(out_of_order) if out_of_order else "same order from south to north")

    changed_layer = [name for name in present
                     if [(s[0], s[3] - s[1], s[4] - s[2]) for s in pins[name]]
                     != [(s[0], s[3] - s[1], s[4] - s[2]) for s in base_pins[name]]]
    layers = sorted({shape[0] for name in present for shape in pins[name]})
    result(bool(present) and not changed_layer, "east pins, layer and shape", ", ".join(layers),
           listed(changed_layer) if changed_layer else "as in the base")

    def pitches(table, names):
        centres = sorted((table[name][0][2] + table[name][0][4]) / 2 for name in names)
        return sorted({b - a for a, b in zip(centres, centres[1:])})

    base_pitch = pitches(base_pins, present)
    pitch = pitches(pins, present)
    result(bool(present) and pitch == base_pitch and len(pitch) == 1, "east pin pitch",
           ", ".join("%.3f" % (value / dbu) for value in pitch) + " um",
           "base " + ", ".join("%.3f" % (value / dbu) for value in base_pitch) + " um")

    not_shifted = [name for name in present
                   if [(s[0], s[1] - strip, s[2], s[3] - strip, s[4]) for s in base_pins[name]] != pins[name]
                   or max(s[3] for s in pins[name]) != reshaped.die[2]]
    result(bool(present) and not not_shifted, "east pins moved with the edge",
           "%d of %d by %.3f um to x %.3f um" % (len(present) - len(not_shifted), len(present), strip / dbu,
                                                 reshaped.die[2] / dbu),
           listed(not_shifted) if not_shifted else "exactly the strip, at the new die edge")

    north = sorted(name for name, shapes in pins.items() if shapes and edge_of(shapes, reshaped.die) == "north")
    result(not north, "pins on the north edge", str(len(north)), listed(north) if north else "none")

    # macros
    def macros(design):
        return {name: entry for name, entry in design.components.items()
                if masters[entry[0]]["class"] == "BLOCK"}

    base_macros = macros(base)
    new_macros = macros(reshaped)
    moved_macros = sorted(name for name in set(base_macros) | set(new_macros)
                          if base_macros.get(name) != new_macros.get(name))
    result(bool(base_macros) and not moved_macros, "macros, place and orientation",
           "%d of %d unchanged" % (len(base_macros) - len(moved_macros), len(base_macros)),
           listed(moved_macros) if moved_macros else "same place and orientation")

    def right_edge(entry):
        width, height = masters[entry[0]]["size"]
        extent = height if entry[4] in ("E", "W", "FE", "FW") else width
        return entry[2] + round(extent * dbu)

    in_strip = sorted(name for name, entry in new_macros.items() if right_edge(entry) > core[2])
    margin = min((core[2] - right_edge(entry)) / dbu for entry in new_macros.values()) if new_macros else 0
    result(bool(new_macros) and not in_strip, "macros outside the strip",
           "%d in it, %.2f um from the nearest to the new core edge" % (len(in_strip), margin),
           listed(in_strip) if in_strip else "none in the strip")

    # utilization as built: the reshape removes the strip's taps and repair
    # adds and resizes cells, so this may fall a little below the cut's figure
    cell_area = cell_area_of(reshaped)
    free_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu \
        - sum(area(entry[0]) for entry in new_macros.values())
    utilization = cell_area / free_area
    result(utilization >= UTILIZATION_FLOOR, "utilization as built",
           "%.2f %% (cells %.1f um2, free %.1f um2)" % (100 * utilization, cell_area, free_area),
           "at least %.1f %%" % (100 * UTILIZATION_FLOOR))

    # moved standard cells
    try:
        moved = moved_instances.compare(base, reshaped)
    except ValueError as error:
        result(False, "moved standard cells", str(error))
        print("reshape check FAILED: %d item(s)" % failures)
        return 1
    if args.moved_report:
        with open(args.moved_report, "w") as stream:
            stream.write("\n".join(moved_instances.report(moved, base, reshaped, dbu)) + "\n")
    result(moved["share"] <= moved_instances.MOVED_LIMIT, "moved standard cells",
           "%.2f %% (%d of %d; %d resized, %d added, %d removed, %d new registers)"
           % (100 * moved["share"], len(moved["moved"]), moved["cells"], len(moved["resized"]),
              len(moved["added"]), len(moved["removed"]), len(moved["new_registers"])),
           "at most %.0f %% of the reshaped DEF's standard cells" % (100 * moved_instances.MOVED_LIMIT))

    print("reshape check passed" if failures == 0 else "reshape check FAILED: %d item(s)" % failures)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
