#!/usr/bin/env python3
"""Spare cells of one outline: types, area, reach, the reshape strip and their connections."""

import argparse
import collections
import glob
import os
import re
import sys

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import moved_instances  # noqa: E402

FAMILIES = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "ao21": "AO21", "oa21": "OA21",
            "ao22": "AO22", "xor2": "XOR2", "sdff": "SDFH", "tie": "TIELO"}
SPARE = re.compile(r"^spare_c(\d{3,})_([a-z0-9]+)_(\d+)$")
FAMILY = re.compile(r"^(.+?)(?:x\d+|xp\d+)?_ASAP7_75t_[A-Z]+$")
TIE = re.compile(r"^TIE(LO|HI)")
AREA_LIMIT = 0.02
SAMPLE_UM = 0.5
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
SWAPPED = {"E", "W", "FE", "FW"}


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pins_of = {}
        self.sections = set()


def shown(path):
    """A path inside the working folder relative to it, for reports and headers."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def spare_kind(name):
    match = SPARE.match(name)
    return (int(match.group(1)), match.group(2)) if match else None


def read_components(design, words):
    if len(words) < 4 or words[0] != "-":
        raise ValueError("%s: unparsed component: %s" % (design.path, " ".join(words[:8])))
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index > 0 and words[index - 1] == "+":
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError("%s: unparsed placement of %s" % (design.path, words[1]))
            status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    design.components[words[1]] = (words[2], status, x, y, orient)


def read_def(path, with_nets=True, all_nets=False):
    """Stream a DEF: units, die, rows, components and the nets that touch a spare or a tie cell (or every net)."""
    design = Design(path)
    declared = {}
    section = None
    pending = []
    keep = set()

    # net parser state: idle, pins (connections) or rest (options and routing)
    state = "idle"
    net = None
    pins = []
    use = "SIGNAL"
    connection = None
    net_count = 0

    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS" and len(words) >= 4:
                    design.dbu = int(words[3])
                elif key == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise ValueError("%s: DIEAREA is not a rectangle" % path)
                    design.die = tuple(numbers)
                elif key == "ROW":
                    if len(words) < 9 or words[6] != "DO" or words[8] != "BY":
                        raise ValueError("%s: unparsed row: %s" % (path, line.strip()))
                    step = (int(words[11]), int(words[12])) if len(words) > 12 and words[10] == "STEP" else (0, 0)
                    design.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9])) + step)
                elif key in SECTIONS:
                    if key == "NETS" and "COMPONENTS" not in design.sections:
                        raise ValueError("%s: NETS before COMPONENTS" % path)
                    section = key
                    design.sections.add(key)
                    if len(words) >= 2 and words[1].isdigit():
                        declared[key] = int(words[1])
                    if key == "NETS":
                        keep = {name for name, entry in design.components.items()
                                if spare_kind(name) or TIE.match(entry[0])}
                continue

            if line.startswith("END " + section):
                if section == "COMPONENTS" and pending:
                    raise ValueError("%s: unterminated component" % path)
                if section == "NETS" and state != "idle":
                    raise ValueError("%s: unterminated net %s" % (path, net))
                ended, section = section, None
                if ended == "COMPONENTS" and not with_nets:
                    break
                continue

            if section == "COMPONENTS":
                pending.extend(line.split())
                if pending and pending[-1].endswith(";"):
                    if pending[-1] == ";":
                        pending.pop()
                    else:
                        pending[-1] = pending[-1][:-1]
                    read_components(design, pending)
                    pending = []

            elif section == "NETS":
                if state == "rest" and ";" not in line and "USE" not in line:
                    continue
                words = line.split()
                index = 0
                while index < len(words):
                    word = words[index]
                    index += 1
                    if state == "idle":
                        if word != "-" or index >= len(words):
                            raise ValueError("%s: unparsed net near: %s" % (path, line.strip()[:80]))
                        net, pins, use, state = words[index], [], "SIGNAL", "pins"
                        index += 1
                        continue
                    ended = word.endswith(";")
                    if ended and word != ";":
                        word = word[:-1]
                    if state == "pins":
                        if connection is not None:
                            if word == ")":
                                if len(connection) < 2:
                                    raise ValueError("%s: unparsed pin of net %s" % (path, net))
                                pins.append((connection[0], connection[1]))
                                connection = None
                            else:
                                connection.append(word)
                        elif word == "(":
                            connection = []
                        elif word == "+":
                            state = "rest"
                        elif word != ";":
                            raise ValueError("%s: unparsed net %s near %s" % (path, net, word))
                    elif word == "USE" and index < len(words) and words[index - 2] == "+":
                        use = words[index].rstrip(";")
                    if ended:
                        if connection is not None:
                            raise ValueError("%s: unterminated pin of net %s" % (path, net))
                        net_count += 1
                        if all_nets or any(instance in keep for instance, _pin in pins):
                            design.nets[net] = {"pins": pins, "use": use}
                            for instance, pin in pins:
                                if all_nets and instance != "PIN" or instance in keep:
                                    design.pins_of.setdefault(instance, {})[pin] = net
                        state = "idle"

    if section is not None:
        raise ValueError("%s: no END %s" % (path, section))
    for key, found in (("COMPONENTS", len(design.components)), ("NETS", net_count)):
        if key == "NETS" and not with_nets:
            continue
        if key not in design.sections:
            raise ValueError("%s: no %s section" % (path, key))
        if declared.get(key) != found:
            raise ValueError("%s: %s declares %s, read %d" % (path, key, declared.get(key), found))
    if design.dbu is None or design.die is None or not design.rows:
        raise ValueError("%s: no %s" % (path, "UNITS" if design.dbu is None else
                                           "DIEAREA" if design.die is None else "ROW"))
    return design


def lef_files(directory, masters):
    """The LEF that defines each master: the cell library of its Vt, or a macro LEF of its own name."""
    files = {}
    for master in masters:
        vt = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if vt:
            found = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_28_%s_1x_*.lef" % vt.group(1))))
        else:
            found = [os.path.join(directory, master + ".lef")]
        found = [path for path in found if os.path.isfile(path)]
        if not found:
            raise ValueError("no LEF in %s for %s" % (directory, master))
        files.setdefault(found[-1], set()).add(master)
    return files


def read_lefs(directory, masters):
    """Size, class and signal pin directions of every master, and the sites."""
    cells = {}
    sites = {}
    for path in lef_files(directory, masters):
        current = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                    current = (words[0], words[1])
                    if words[0] == "MACRO":
                        cells[words[1]] = {"class": None, "size": None, "pins": {}}
                elif current is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1 and current[0] == "MACRO":
                    pin = words[1]
                    cells[current[1]]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    cells[current[1]]["pins"][pin]["direction"] = words[1].rstrip(";")
                elif pin and words[0] == "USE" and len(words) > 1:
                    cells[current[1]]["pins"][pin]["use"] = words[1].rstrip(";")
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif not pin and words[0] == "CLASS" and current[0] == "MACRO":
                    cells[current[1]]["class"] = words[1].rstrip(";")
                elif not pin and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if current[0] == "MACRO":
                        cells[current[1]]["size"] = size
                    else:
                        sites[current[1]] = size
                elif words[0] == "END" and len(words) > 1 and words[1] == current[1]:
                    current = None
    unsized = sorted(master for master in masters if cells.get(master, {}).get("size") is None)
    if unsized:
        raise ValueError("no LEF size for %s" % listed(unsized))
    return cells, sites


def listed(names, count=4):
    names = list(names)
    text = ", ".join(str(name) for name in names[:count])
    return text + (" and %d more" % (len(names) - count) if len(names) > count else "")


def box_of(entry, cells, dbu):
    master, _status, x, y, orient = entry
    width, height = (round(value * dbu) for value in cells[master]["size"])
    if orient in SWAPPED:
        width, height = height, width
    return x, y, x + width, y + height


def sample_points(design, site_width, row_height):
    """Points on the centre line of every row, at most SAMPLE_UM apart, in um."""
    dbu = design.dbu
    chunks = []
    for _site, x, y, count_x, count_y, step_x, step_y in design.rows:
        left = x / dbu
        right = (x + (count_x - 1) * step_x + site_width) / dbu
        steps = max(1, int(numpy.ceil((right - left) / SAMPLE_UM - 1e-9)))
        xs = numpy.linspace(left, right, steps + 1)
        for line in range(count_y):
            centre = (y + line * step_y + row_height / 2) / dbu
            chunks.append(numpy.column_stack((xs, numpy.full(xs.shape, centre))))
    return numpy.concatenate(chunks)


def worst_reach(points, centres, chunk=8192):
    """The largest Manhattan distance from a point to its nearest centre, and that point."""
    if len(centres) == 0:
        return float("inf"), None
    worst, where = -1.0, None
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        distance = (numpy.abs(block[:, 0:1] - centres[None, :, 0])
                    + numpy.abs(block[:, 1:2] - centres[None, :, 1])).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst:
            worst, where = float(distance[index]), tuple(block[index])
    return worst, where


def spares_of(design):
    """Spare instances as {name: (cluster, kind)}, and names under spare_ that break the pattern."""
    spares, misnamed = {}, []
    for name in design.components:
        if not name.startswith("spare_"):
            continue
        parsed = spare_kind(name)
        if parsed and parsed[1] in FAMILIES:
            spares[name] = parsed
        else:
            misnamed.append(name)
    return spares, sorted(misnamed)


def spot(design, name):
    """Master, lower-left corner in um and orientation of a placed instance."""
    master, _status, x, y, orient = design.components[name]
    return (master, x / design.dbu, y / design.dbu, orient) if x is not None else (master, 0.0, 0.0, orient)


def centres_of(design, spares, cells):
    """Cell centres in um by kind."""
    by_kind = {kind: [] for kind in FAMILIES}
    for name, (_cluster, kind) in spares.items():
        entry = design.components[name]
        if entry[2] is None:
            continue
        x0, y0, x1, y1 = box_of(entry, cells, design.dbu)
        by_kind[kind].append(((x0 + x1) / 2 / design.dbu, (y0 + y1) / 2 / design.dbu))
    return {kind: numpy.array(points, dtype=float).reshape(-1, 2) for kind, points in by_kind.items()}


def sequential(cells, master):
    return cells[master]["class"] == "BLOCK" or any(data["use"] == "CLOCK" for data in cells[master]["pins"].values())


def driver_of(design, cells, net, skip=None):
    """The instance and pin that drive a net, or the input port."""
    for instance, pin in design.nets.get(net, {"pins": []})["pins"]:
        if instance == "PIN":
            return "port " + pin
        if instance == skip:
            continue
        master = design.components.get(instance, ("",))[0]
        if cells.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
            return "%s %s" % (instance, pin)
    return "no driver"


def serves(design, cells, name, free=(), limit=20000, shown_count=3):
    """What a rewired spare now does: the register pins, macro pins and ports its outputs reach
    through combinational cells other than free spares, with the deepest count of cells, and the
    drivers of its inputs."""
    master = design.components[name][0]
    connected = design.pins_of.get(name, {})
    inputs, outputs = [], []
    for pin, data in sorted(cells[master]["pins"].items()):
        if data["use"] in ("POWER", "GROUND") or data["use"] == "CLOCK":
            continue
        net = connected.get(pin)
        if data["direction"] == "OUTPUT":
            if net:
                outputs.append(net)
        else:
            inputs.append("%s %s (%s)" % (pin, net, driver_of(design, cells, net, name)) if net
                          else "%s unconnected" % pin)

    # forward through combinational cells, breadth first
    endpoints, seen, depth = set(), {name}, 0
    front = collections.deque((net, 0) for net in outputs)
    while front and len(seen) < limit:
        net, level = front.popleft()
        for instance, pin in design.nets.get(net, {"pins": []})["pins"]:
            if instance == "PIN":
                endpoints.add("port " + pin)
                continue
            if instance in seen or instance in free:
                continue
            sink_master = design.components[instance][0]
            data = cells[sink_master]["pins"].get(pin, {})
            if data.get("direction") == "OUTPUT":
                continue
            if sequential(cells, sink_master):
                endpoints.add("%s %s" % (instance, pin))
                depth = max(depth, level)
                continue
            seen.add(instance)
            for out_pin, out_net in design.pins_of.get(instance, {}).items():
                if cells[sink_master]["pins"].get(out_pin, {}).get("direction") == "OUTPUT":
                    front.append((out_net, level + 1))
    if len(seen) >= limit:
        endpoints.add("more than %d cells" % limit)
    reached = ("reaches %s through at most %d cell%s" % (listed(sorted(endpoints), shown_count or len(endpoints)),
                                                        depth, "" if depth == 1 else "s")
               if endpoints else "reaches no register or port")
    return "%s; inputs %s" % (reached, "; ".join(inputs) or "none")


def analyse(design, cells, sites, args, base=None, start=None):
    """Every figure and fault of the outline: (lines, reasons, details, hand-off list)."""
    dbu = design.dbu
    lines, reasons, details = [], [], {}

    # a reason is a key and its figure in parentheses
    def fault(key, title, items):
        details[title] = items
        if items:
            reasons.append("%s (%d)" % (key, len(items)))

    row_sites = {row[0] for row in design.rows}
    if len(row_sites) != 1 or next(iter(row_sites)) not in sites:
        raise ValueError("%s: rows on sites %s, expected one site of the LEF"
                         % (design.path, listed(sorted(row_sites))))
    site_width, site_height = sites[next(iter(row_sites))]
    site_width_dbu, row_height = round(site_width * dbu), round(site_height * dbu)
    core_west = min(row[1] for row in design.rows)
    line = core_west + args.kept_sites * site_width_dbu
    lines.append("design %s, die %.3f x %.3f um, %d rows"
                 % (shown(design.path), (design.die[2] - design.die[0]) / dbu, (design.die[3] - design.die[1]) / dbu,
                    len(design.rows)))
    lines.append("strip line at x %.3f um (core west %.3f um + %d sites of %.3f um)"
                 % (line / dbu, core_west / dbu, args.kept_sites, site_width))

    spares, misnamed = spares_of(design)
    fault("misnamed", "instances named spare_ outside the pattern", misnamed)
    if not spares:
        lines.append("no spare cells in the DEF")
        reasons.append("no spares")
        return lines, reasons, details, []
    clusters = sorted({cluster for cluster, _kind in spares.values()})
    lines.append("clusters %d (c%03d to c%03d), %d spare cells"
                 % (len(clusters), clusters[0], clusters[-1], len(spares)))

    def area(master):
        width, height = cells[master]["size"]
        return width * height

    # count and area by type
    wrong_family = []
    unplaced = []
    for name, (_cluster, kind) in sorted(spares.items()):
        master, status = design.components[name][:2]
        if family(master) != FAMILIES[kind]:
            wrong_family.append("%s %s" % (name, master))
        if status != "FIXED":
            unplaced.append("%s %s" % (name, status))
    for kind in FAMILIES:
        names = [name for name, parsed in spares.items() if parsed[1] == kind]
        masters = sorted({design.components[name][0] for name in names})
        lines.append("type %s, %d cells of %s, %.3f um2"
                     % (kind, len(names), ", ".join(masters) or "none",
                        sum(area(design.components[name][0]) for name in names)))
        if not names:
            reasons.append("type %s missing" % kind)
    fault("master family", "masters outside the family of their type", wrong_family)

    # The kit has no mux, so each AO22 takes an inverter of its own cluster
    # on its select, the first AO22 the first INV and so on.
    by_cluster = {}
    for name, (cluster, kind) in sorted(spares.items(), key=lambda item: (item[1], int(item[0].rsplit("_", 1)[1]))):
        if kind in ("ao22", "inv") and design.components[name][2] is not None:
            by_cluster.setdefault(cluster, {"ao22": [], "inv": []})[kind].append(name)
    unpaired = []
    for cluster, members in sorted(by_cluster.items()):
        for mux in members["ao22"][len(members["inv"]):]:
            unpaired.append("c%03d %s" % (cluster, mux))
            lines.append("MISS c%03d %s has no inverter of its cluster for its select (%d AO22, %d INV)"
                         % (cluster, mux, len(members["ao22"]), len(members["inv"])))
    fault("mux inverter", "AO22 without a select inverter in its cluster", unpaired)
    muxes = sum(len(members["ao22"]) for members in by_cluster.values())
    lines.append("AO22 with a select inverter in their cluster %d of %d" % (muxes - len(unpaired), muxes))
    fault("not FIXED", "spares not FIXED", unplaced)
    lines.append("masters outside their type's family %d, spares not FIXED %d" % (len(wrong_family), len(unplaced)))

    # area against the rows and the placed cells
    spare_area = sum(area(design.components[name][0]) for name in spares)
    row_area = sum(count_x * count_y for _s, _x, _y, count_x, count_y, _a, _b in design.rows) * site_width * site_height
    cell_area = sum(area(master) for master, *_rest in design.components.values()
                    if cells[master]["class"] != "BLOCK" and moved_instances.kind(master) != "fill")
    share = spare_area / row_area
    lines.append("area %.3f um2, %.2f %% of the row area %.1f um2 (limit %.0f %%), %.2f %% of the placed "
                 "standard-cell area %.1f um2" % (spare_area, 100 * share, row_area, 100 * AREA_LIMIT,
                                                  100 * spare_area / cell_area, cell_area))
    if share > AREA_LIMIT:
        reasons.append("area (%.2f %% of the rows)" % (100 * share))

    # reach of each type over the rows
    points = sample_points(design, site_width_dbu, row_height)
    centres = centres_of(design, spares, cells)
    for kind in FAMILIES:
        worst, where = worst_reach(points, centres[kind])
        if where is None:
            lines.append("reach %s, no placed cell of this type (limit %g um)" % (kind, args.reach_um))
            reasons.append("reach %s (no cells)" % kind)
            continue
        lines.append("reach %s, worst %.2f um at (%.3f, %.3f) um (limit %g um)" % (kind, worst, where[0], where[1],
                                                                                 args.reach_um))
        if worst > args.reach_um:
            reasons.append("reach %s (%.2f um)" % (kind, worst))
    lines.append("reach sampled at %d points on the row centre lines, at most %.1f um apart" % (len(points), SAMPLE_UM))

    # the reshape strip
    in_strip = []
    for name in sorted(spares):
        entry = design.components[name]
        if entry[2] is not None and box_of(entry, cells, dbu)[2] > line:
            in_strip.append("%s east edge %.3f um" % (name, box_of(entry, cells, dbu)[2] / dbu))
    fault("in the strip", "spares in the strip", in_strip)
    lines.append("in the strip %d" % len(in_strip))

    # the base outline's spares as they were placed, and the ECO's start
    for role, reference in (("base", base), ("start", start)):
        if reference is None:
            continue
        base_spares, _misnamed = spares_of(reference)
        missing = sorted(name for name in base_spares if name not in spares)
        moved = sorted("%s %s %.3f %.3f %s to %s %.3f %.3f %s"
                       % ((name,) + spot(reference, name) + spot(design, name))
                       for name in base_spares if name in spares and spot(reference, name) != spot(design, name))
        added = sorted(name for name in spares if name not in base_spares)
        if not base_spares:
            reasons.append("no spares in the " + role)
        fault("missing from the " + role, "%s spares missing" % role, missing)
        fault("moved from the " + role, "%s spares moved or changed" % role, moved)
        if role == "start":
            fault("not in the start", "spares not in the start", added)
        lines.append("against the %s %s, %d %s spares, %d missing, %d moved or changed, %d not in the %s"
                     % (role, shown(reference.path), len(base_spares), role, len(missing), len(moved), len(added),
                        role))

    # tied inputs, free outputs and clocked flops
    def driven_by_tie(net):
        for instance, pin in design.nets.get(net, {"pins": []})["pins"]:
            master = design.components.get(instance, ("",))[0]
            if TIE.match(master) and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return instance
        return None

    def on_clock(net, name):
        if design.nets[net]["use"] == "CLOCK":
            return True
        for instance, pin in design.nets[net]["pins"]:
            if instance == "PIN" or instance == name or instance in spares:
                continue
            master = design.components.get(instance, ("",))[0]
            if master in cells and cells[master]["pins"].get(pin, {}).get("use") == "CLOCK":
                return True
        return False

    # After an ECO a spare is used when its output has a load; a tie when a
    # pin of no spare hangs on its net. Only free spares must stay tied.
    used = set()
    if start is not None:
        for name, (_cluster, kind) in spares.items():
            for pin, net in design.pins_of.get(name, {}).items():
                data = cells[design.components[name][0]]["pins"].get(pin, {})
                if data.get("direction") != "OUTPUT":
                    continue
                others = [entry for entry in design.nets[net]["pins"] if entry != (name, pin)]
                if kind == "tie":
                    others = [entry for entry in others if entry[0] not in spares]
                if others:
                    used.add(name)

    loose_inputs, loaded_outputs, clock_faults, floating = [], [], [], []
    inputs = own_tie = outputs = 0
    clock_nets = set()
    for name, (cluster, kind) in sorted(spares.items()):
        if kind == "tie":
            continue
        if name in used:
            for pin, data in sorted(cells[design.components[name][0]]["pins"].items()):
                if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND") \
                        and not design.pins_of.get(name, {}).get(pin):
                    floating.append("%s %s" % (name, pin))
        connected = design.pins_of.get(name, {})
        for pin, data in sorted(cells[design.components[name][0]]["pins"].items()):
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            if data["direction"] == "OUTPUT" and name not in used:
                outputs += 1
                others = [entry for entry in design.nets[net]["pins"] if entry != (name, pin)] if net else []
                if others:
                    loaded_outputs.append("%s %s on %s with %s" % (name, pin, net, listed(" ".join(e) for e in others)))
            elif data["use"] == "CLOCK":
                if net is None:
                    clock_faults.append("%s %s unconnected" % (name, pin))
                elif driven_by_tie(net):
                    clock_faults.append("%s %s on tie net %s" % (name, pin, net))
                elif not on_clock(net, name):
                    clock_faults.append("%s %s on %s, off the clock network" % (name, pin, net))
                else:
                    clock_nets.add(net)
            elif name not in used:
                inputs += 1
                tie = driven_by_tie(net) if net else None
                if tie is None:
                    loose_inputs.append("%s %s %s" % (name, pin, "on " + net if net else "unconnected"))
                elif spares.get(tie) == (cluster, "tie"):
                    own_tie += 1
    fault("inputs off a tie net", "spare inputs off a tie net", loose_inputs)
    fault("outputs with a load", "spare outputs with a load", loaded_outputs)
    fault("flop clocks", "spare flop clocks", clock_faults)
    fault("used inputs unconnected", "used spare inputs unconnected", floating)
    free = "free spares' " if start is not None else ""
    lines.append("%sinputs off a tie net %d of %d (%d on their own cluster's tie)"
                 % (free, len(loose_inputs), inputs, own_tie))
    lines.append("%soutputs with a load %d of %d" % (free, len(loaded_outputs), outputs))
    flops = sum(1 for _cluster, kind in spares.values() if kind == "sdff")
    lines.append("flop clocks %d faults of %d flops, on %d clock nets (%s)"
                 % (len(clock_faults), flops, len(clock_nets), listed(sorted(clock_nets), 3) or "none"))

    handoff = ["%s %s %s %.3f %.3f %s" % ((name, kind) + spot(design, name))
               for name, (_cluster, kind) in sorted(spares.items()) if design.components[name][2] is not None]
    if start is None:
        return lines, reasons, details, handoff

    # the ECO: used spares and their function, what is left and its reach
    function = {}
    free_spares = {name: parsed for name, parsed in spares.items() if name not in used}
    for name in sorted(used):
        _master, x, y, _orient = spot(design, name)
        function[name] = serves(design, cells, name, free_spares)
        lines.append("used %s %s, lower left (%.3f, %.3f) um, %s" % (name, spares[name][1], x, y, function[name]))
    free_centres = centres_of(design, free_spares, cells)
    for kind in FAMILIES:
        total = sum(1 for parsed in spares.values() if parsed[1] == kind)
        worst, where = worst_reach(points, free_centres[kind])
        lines.append("left %s %d of %d, reach of the free cells %s"
                     % (kind, total - sum(1 for name in used if spares[name][1] == kind), total,
                        "%.2f um at (%.3f, %.3f) um" % (worst, where[0], where[1]) if where else "none left"))
    muxes = [name for name, parsed in free_spares.items() if parsed[1] == "ao22"]
    inverters = {parsed[0] for parsed in free_spares.values() if parsed[1] == "inv"}
    lines.append("free AO22 with a free inverter in their cluster %d of %d"
                 % (sum(1 for name in muxes if spares[name][0] in inverters), len(muxes)))
    lines.append("used %d of %d spares, the reach limit holds for the placement, not for the free cells"
                 % (len(used), len(spares)))
    handoff = ["%s %s" % (entry, "used " + serves(design, cells, entry.split()[0], free_spares, shown_count=None)
                          if entry.split()[0] in used else "free") for entry in handoff]
    return lines, reasons, details, handoff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--base", help="the base outline's DEF, whose spares must stay as they were")
    parser.add_argument("--start", help="the DEF that an ECO started from: the DEF is then read as that ECO")
    parser.add_argument("--kept-sites", type=int, default=4207, help="sites kept from the core's west edge")
    parser.add_argument("--reach-um", type=float, default=15.0)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--list", help="write the hand-off list of spares here")
    parser.add_argument("--report", help="write the figures with every fault listed here")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path, all_nets=bool(args.start))
        base = read_def(args.base, with_nets=False) if args.base else None
        start = read_def(args.start, with_nets=False) if args.start else None
        masters = {entry[0] for entry in design.components.values()}
        for reference in (base, start):
            if reference:
                masters |= {entry[0] for entry in reference.components.values()}
        cells, sites = read_lefs(args.lef_dir, masters)
        lines, reasons, details, handoff = analyse(design, cells, sites, args, base, start)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("spares: FAIL cannot read the inputs: %s" % error)
        return 1

    for text in lines:
        print("spares: " + text)
    for title, items in details.items():
        if items:
            print("spares: %s: %s" % (title, listed(items)))
    verdict = "spares: PASS" if not reasons else "spares: FAIL " + ", ".join(reasons)
    print(verdict)

    generated = "# Generated by scripts/spare_report.py from %s" % shown(args.def_path)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(generated + "\n")
            stream.write("".join("spares: %s\n" % text for text in lines))
            for title, items in details.items():
                stream.write("\n%s: %d\n" % (title, len(items)))
                stream.write("".join("  %s\n" % item for item in items))
            stream.write("\n" + verdict + "\n")
    if args.list:
        with open(args.list, "w") as stream:
            stream.write(generated + ": instance, type, master, lower-left x y (um), orientation%s\n"
                         % (", and free or used with what it serves (after the ECO from %s)" % shown(args.start)
                            if args.start else ""))
            stream.write("".join(entry + "\n" for entry in handoff))
    return 0 if not reasons else 1


if __name__ == "__main__":
    sys.exit(main())
