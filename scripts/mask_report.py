#!/usr/bin/env python3
"""Mask layers that a metal-only ECO changed: its final DEF against the DEF it started from."""

import argparse
import collections
import os
import re
import sys
import time

REQUIRED = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SKIPPED = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "BLOCKAGES", "PINPROPERTIES", "SLOTS",
           "BEGINEXT", "COMPONENTMASKSHIFT"}
# sections that change shapes without being read into them: they must match
VERBATIM = {"NONDEFAULTRULES", "STYLES"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
READ = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "FILLS")
BASE = "base"
SAMPLES = 3
LISTED = 20


class Unparsed(ValueError):
    pass


def shown(path):
    """A path inside the working folder relative to it, for reports."""
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def transform(rect, orient, x=0, y=0):
    """A rectangle relative to an origin, turned by a DEF orientation and moved to (x, y)."""
    x0, y0, x1, y1 = rect
    points = []
    for px, py in ((x0, y0), (x1, y1)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = -px, -py
        elif orient == "W":
            qx, qy = -py, px
        elif orient == "E":
            qx, qy = py, -px
        elif orient == "FN":
            qx, qy = -px, py
        elif orient == "FS":
            qx, qy = px, -py
        elif orient == "FW":
            qx, qy = py, px
        else:
            qx, qy = -py, -px
        points.append((qx + x, qy + y))
    (ax, ay), (bx, by) = points
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_tech(path, dbu):
    """Routing and cut layers in order with their wire widths, and the fixed vias, in DEF units."""
    layers, widths, vias = [], {}, {}
    kind = None
    layer = None
    via = None
    via_layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, kind = words[1], None
            elif layer and words[0] == "TYPE":
                kind = words[1].rstrip(";")
                if kind in ("ROUTING", "CUT") and layer not in layers:
                    layers.append(layer)
            elif layer and words[0] == "WIDTH" and kind == "ROUTING" and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via, via_layer = words[1], None
                vias[via] = []
            elif via and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                vias[via].append((via_layer, tuple(round(value * dbu) for value in values)))
            elif via and words[0] == "POLYGON":
                raise Unparsed("%s:%d: polygon in via %s" % (path, number, via))
            elif via and words[:2] == ["END", via]:
                via = None
    if not layers or not vias:
        raise Unparsed("%s: no %s" % (path, "routing layers" if not layers else "vias"))
    return layers, widths, vias


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.nets = {}
        self.special = {}
        self.pins = {}
        self.fills = []
        self.verbatim = {}
        self.sections = set()
        self.switch = {}
        self.texts = {}
        self.connections = {}


def statements(body, path, state):
    """Statements of a section's text, as token lists, with the line count kept in state."""
    pieces = body.split(";\n")
    if pieces[-1].strip():
        raise Unparsed("%s:%d: unterminated statement at the END of the section" % (path, state[0] + body.count("\n")))
    for piece in pieces[:-1]:
        state[0] += piece.count("\n") + 1
        yield piece
    state[0] += pieces[-1].count("\n")


def point(words, index, last):
    """A point ( x y [ext] ) at words[index], '*' taken from the last point: (x, y, ext, next index)."""
    if words[index] != "(":
        raise IndexError
    x = last[0] if words[index + 1] == "*" else int(words[index + 1])
    y = last[1] if words[index + 2] == "*" else int(words[index + 2])
    if words[index + 3] == ")":
        return x, y, None, index + 4
    if words[index + 4] != ")":
        raise IndexError
    return x, y, int(words[index + 3]), index + 5


def read_wiring(design, words, index, special):
    """The routing of one net from words[index] on: shape keys, and the index after it."""
    shapes = []
    append = shapes.append
    count = len(words)
    vias = design.vias
    while index < count and words[index] == "+" and words[index + 1] in WIRING:
        index += 3 if words[index + 1] == "SHIELD" else 2
        first = True
        while first or (index < count and words[index] == "NEW"):
            if not first:
                index += 1
            first = False
            layer = words[index]
            index += 1
            width = rule = None
            if special:
                width = int(words[index])
                index += 1
            while words[index] != "(":
                word = words[index]
                if word == "TAPER":
                    rule, index = "TAPER", index + 1
                elif word == "+" and words[index + 1] == "SHAPE":
                    index += 3
                elif word == "+" and words[index + 1] == "MASK":
                    rule, index = "MASK" + words[index + 2], index + 3
                elif word in ("TAPERRULE", "STYLE"):
                    rule, index = "%s %s" % (word, words[index + 1]), index + 2
                else:
                    raise IndexError
            if words[index + 3] == ")":
                x, y, ext = int(words[index + 1]), int(words[index + 2]), None
                index += 4
            else:
                x, y, ext, index = point(words, index, (0, 0))
            mask = None
            while index < count:
                word = words[index]
                if word == "(":
                    first_x, first_y, close = words[index + 1], words[index + 2], words[index + 3]
                    next_x = x if first_x == "*" else int(first_x)
                    next_y = y if first_y == "*" else int(first_y)
                    if close == ")":
                        next_ext = None
                        index += 4
                    elif words[index + 4] == ")":
                        next_ext = int(close)
                        index += 5
                    else:
                        raise IndexError
                    if (next_x, next_y) < (x, y):
                        append(("W", layer, next_x, next_y, next_ext, x, y, ext, width, rule, mask))
                    else:
                        append(("W", layer, x, y, ext, next_x, next_y, next_ext, width, rule, mask))
                    x, y, ext = next_x, next_y, next_ext
                elif word == "NEW" or word == "+":
                    break
                elif word == "MASK":
                    mask, index = words[index + 1], index + 2
                    continue
                elif word == "RECT":
                    if words[index + 1] != "(" or words[index + 6] != ")":
                        raise IndexError
                    append(("R", layer, (x + int(words[index + 2]), y + int(words[index + 3]),
                                         x + int(words[index + 4]), y + int(words[index + 5])), mask))
                    index += 7
                elif word == "VIRTUAL":
                    x, y, ext, index = point(words, index + 1, (x, y))
                elif word in vias or word in TECH_VIAS:
                    orient = "N"
                    index += 1
                    if index < count and words[index] in ORIENTS:
                        orient, index = words[index], index + 1
                    array = None
                    if index < count and words[index] == "DO":
                        if words[index + 2] != "BY" or words[index + 4] != "STEP":
                            raise IndexError
                        array = tuple(int(words[index + offset]) for offset in (1, 3, 5, 6))
                        index += 7
                    append(("V", word, x, y, orient, array, mask))
                    switched = design.switch.get((word, layer))
                    if switched is None:
                        switched = design.switch[word, layer] = other_layer(design, word, layer)
                    layer = switched
                else:
                    raise IndexError
                mask = None
    return shapes, index


def other_layer(design, name, layer):
    """The metal that a path goes on in after a via."""
    metals = [entry for entry in dict.fromkeys(shape[0] for shape in design.vias.get(name) or TECH_VIAS[name])
              if entry in WIDTHS]
    if layer in metals and len(metals) == 2:
        return metals[1] if metals[0] == layer else metals[0]
    return layer


def read_via(words):
    """A via of the VIAS section: its shapes by layer, with a generated cut array as one shape."""
    shapes = []
    options = {}
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise IndexError
        key = words[index + 1]
        if key == "RECT":
            if words[index + 3] != "(" or words[index + 7] != "(" or words[index + 10] != ")":
                raise IndexError
            values = [int(words[index + offset]) for offset in (4, 5, 8, 9)]
            shapes.append((words[index + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                              max(values[0], values[2]), max(values[1], values[3]))))
            index += 11
        elif key in ("VIARULE", "PATTERN"):
            options[key] = words[index + 2]
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            options[key] = [int(word) for word in words[index + 2:index + 4]]
            index += 4
        elif key == "LAYERS":
            options[key] = words[index + 2:index + 5]
            index += 5
        elif key in ("ENCLOSURE", "OFFSET"):
            options[key] = [int(word) for word in words[index + 2:index + 6]]
            index += 6
        else:
            raise IndexError
    if "VIARULE" in options:
        if "PATTERN" in options:
            raise IndexError
        columns = options.get("ROWCOL", [1, 1])
        rows, cols = columns
        size_x, size_y = options["CUTSIZE"]
        space_x, space_y = options["CUTSPACING"]
        origin_x, origin_y = options.get("ORIGIN", [0, 0])
        offset = options.get("OFFSET", [0, 0, 0, 0])
        enclosure = options["ENCLOSURE"]
        width = cols * size_x + (cols - 1) * space_x
        height = rows * size_y + (rows - 1) * space_y
        bottom, cut, top = options["LAYERS"]
        array = (origin_x - width // 2, origin_y - height // 2, origin_x + width - width // 2,
                 origin_y + height - height // 2)
        for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            shapes.append((layer, (array[0] - enclose_x + shift_x, array[1] - enclose_y + shift_y,
                                   array[2] + enclose_x + shift_x, array[3] + enclose_y + shift_y)))
        shapes.append((cut, array))
    if not shapes:
        raise IndexError
    return shapes


def read_pin(design, words):
    """Shapes of a pin's ports on their layers, placed: (net, [(layer, box)])."""
    net = None
    shapes = []
    pending = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise IndexError
        key = words[index + 1]
        if key == "NET":
            net, index = words[index + 2], index + 3
        elif key in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, _ext, index = point(words, index, (0, 0))
            x1, y1, _ext, index = point(words, index, (0, 0))
            pending.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif key == "VIA":
            name = words[index + 2]
            index += 3
            if words[index] == "MASK":
                index += 2
            x, y, _ext, index = point(words, index, (0, 0))
            pending.extend((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                           for layer, box in design.vias.get(name) or TECH_VIAS[name])
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, _ext, index = point(words, index + 2, (0, 0))
            orient = words[index]
            index += 1
            shapes.extend((layer, transform(box, orient, x, y)) for layer, box in pending)
            pending = []
        else:
            raise IndexError
    if pending:
        raise IndexError
    return net, shapes


def units_of(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words and words[0] in REQUIRED:
                break
    raise Unparsed("%s: no UNITS before the sections" % path)


def read_def(path, reference=None):
    design = Def(path)
    state = [0]
    declared = {}
    counted = collections.Counter()
    with open(path, encoding="utf-8", errors="replace") as stream:
        whole = stream.read()
    position = 0
    while position < len(whole):
        cut = whole.find("\n", position)
        cut = len(whole) if cut < 0 else cut + 1
        line = whole[position:cut]
        position = cut
        state[0] += 1
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "END" and words[1:] == ["DESIGN"]:
            design.sections.add("END DESIGN")
            break
        try:
            if key == "UNITS":
                design.dbu = int(words[3])
            elif key == "DIEAREA":
                design.die = tuple(int(word) for word in words if re.fullmatch(r"-?\d+", word))
            elif key == "ROW":
                design.rows.append(" ".join(words))
            elif key in HEADER:
                pass
            elif key in SKIPPED or key in VERBATIM or key in READ:
                ending = re.compile(r"^END %s\s*$" % key, re.M).search(whole, position)
                if not ending:
                    raise Unparsed("%s: no END %s" % (path, key))
                body = whole[position:ending.start()]
                design.sections.add(key)
                if key in READ:
                    declared[key] = int(words[1])
                    if key == "VIAS" or reference is None or design.vias != reference.vias:
                        reuse = None
                    else:
                        reuse = reference
                    read_section(design, key, statements(body, path, state), counted, state, reuse)
                else:
                    design.verbatim[key] = body
                    state[0] += body.count("\n")
                state[0] += 1
                position = ending.end() + 1
            else:
                raise IndexError
        except (IndexError, ValueError, KeyError) as error:
            if isinstance(error, Unparsed):
                raise
            raise Unparsed("%s:%d: unparsed line: %s" % (path, state[0], line.strip()[:100]))
    for key in REQUIRED + ("END DESIGN",):
        if key not in design.sections:
            raise Unparsed("%s: no %s" % (path, key if key == "END DESIGN" else key + " section"))
    for key, count in declared.items():
        if counted[key] != count:
            raise Unparsed("%s: %s declares %d, read %d" % (path, key, count, counted[key]))
    if design.dbu is None or design.die is None:
        raise Unparsed("%s: no %s" % (path, "UNITS" if design.dbu is None else "DIEAREA"))
    return design


def read_section(design, key, entries, counted, state, reference):
    nets = key in ("NETS", "SPECIALNETS")
    table = design.nets if key == "NETS" else design.special
    for piece in entries:
        # a net written as in the start DEF has its shapes, unless a via changed
        if reference is not None and nets:
            name = piece.split(None, 2)[1:2]
            if name and reference.texts.get(name[0]) == piece:
                counted[key] += 1
                table[name[0]] = (reference.nets if key == "NETS" else reference.special)[name[0]]
                design.connections[name[0]] = reference.connections[name[0]]
                continue
        words = piece.split()
        try:
            if words[0] != "-":
                raise IndexError
            counted[key] += 1
            if key == "VIAS":
                design.vias[words[1]] = read_via(words)
            elif key == "COMPONENTS":
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                        x, y, _ext, after = point(words, index + 1, (0, 0))
                        place = (x, y, words[after])
                design.components[words[1]] = (words[2], place)
            elif key == "PINS":
                design.pins[words[1]] = read_pin(design, words)
            elif key == "FILLS":
                design.fills.extend(read_fill(words))
            else:
                index = 2
                while index < len(words) and words[index] == "(":
                    close = words.index(")", index)
                    index = close + 1
                design.connections[words[1]] = tuple(sorted(" ".join(words[start + 1:start + 3])
                                                            for start in range(2, index)
                                                            if words[start] == "("))
                shapes = []
                special = key == "SPECIALNETS"
                while index < len(words):
                    if words[index] != "+":
                        raise IndexError
                    if words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                        found, index = read_wiring(design, words, index, special)
                        shapes.extend(found)
                    elif words[index + 1] == "RECT" and special:
                        layer = words[index + 2]
                        x0, y0, _ext, after = point(words, index + 3, (0, 0))
                        x1, y1, _ext, index = point(words, after, (0, 0))
                        shapes.append(("R", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), None))
                    elif words[index + 1] == "POLYGON" and special:
                        layer = words[index + 2]
                        index += 3
                        points = []
                        while index < len(words) and words[index] == "(":
                            x, y, _ext, index = point(words, index, points[-1] if points else (0, 0))
                            points.append((x, y))
                        shapes.append(("P", layer, tuple(points)))
                    elif words[index + 1] in ("NONDEFAULTRULE", "SOURCE", "USE", "WEIGHT", "PATTERN", "ESTCAP",
                                              "XTALK", "FREQUENCY", "ORIGINAL", "SHIELDNET", "VOLTAGE",
                                              "FIXEDBUMP"):
                        if words[index + 1] == "NONDEFAULTRULE":
                            shapes.append(("NDR", words[index + 2]))
                        index += 2 if words[index + 1] == "FIXEDBUMP" else 3
                    elif words[index + 1] == "PROPERTY":
                        index += 4
                    else:
                        raise IndexError
                table[words[1]] = shapes
                design.texts[words[1]] = piece
        except (IndexError, ValueError, KeyError):
            raise Unparsed("%s: unparsed %s entry ending at line %d: %s" % (design.path, key, state[0],
                                                                          " ".join(piece.split()[:12])))


def read_fill(words):
    shapes = []
    if words[1] == "LAYER":
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("MASK",):
                index += 3
            elif words[index] == "+" and words[index + 1] == "OPC":
                index += 2
            elif words[index] == "RECT":
                x0, y0, _ext, after = point(words, index + 1, (0, 0))
                x1, y1, _ext, index = point(words, after, (0, 0))
                shapes.append(("R", layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), None))
            elif words[index] == "POLYGON":
                index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    x, y, _ext, index = point(words, index, points[-1] if points else (0, 0))
                    points.append((x, y))
                shapes.append(("P", layer, tuple(points)))
            else:
                raise IndexError
    elif words[1] == "VIA":
        name = words[2]
        index = 3
        while index < len(words):
            if words[index] == "+":
                index += 3 if words[index + 1] == "MASK" else 2
            else:
                x, y, _ext, index = point(words, index, (0, 0))
                shapes.append(("V", name, x, y, "N", None, None))
    else:
        raise IndexError
    return shapes


def boxes(design, shape):
    """The layer and box of every mask shape that a shape key stands for."""
    kind = shape[0]
    if kind == "W":
        _kind, layer, x0, y0, ext0, x1, y1, ext1, width, _rule, _mask = shape
        if width is None:
            width = WIDTHS[layer]
            default = width // 2
        else:
            default = 0
        half = width // 2
        ext0 = default if ext0 is None else ext0
        ext1 = default if ext1 is None else ext1
        if y0 == y1:
            return [(layer, (min(x0, x1) - ext0, y0 - half, max(x0, x1) + ext1, y0 + width - half))]
        if x0 == x1:
            return [(layer, (x0 - half, min(y0, y1) - ext0, x0 + width - half, max(y0, y1) + ext1))]
        return [(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))]
    if kind == "R":
        return [(shape[1], shape[2])]
    if kind == "P":
        xs = [x for x, _y in shape[2]]
        ys = [y for _x, y in shape[2]]
        return [(shape[1], (min(xs), min(ys), max(xs), max(ys)))]
    if kind == "V":
        _kind, name, x, y, orient, array, _mask = shape
        definition = design.vias.get(name) or TECH_VIAS[name]
        found = []
        columns, rows, step_x, step_y = array or (1, 1, 0, 0)
        for column in range(columns):
            for row in range(rows):
                found.extend((layer, transform(box, orient, x + column * step_x, y + row * step_y))
                             for layer, box in definition)
        return found
    return []


def described(layer, box, dbu):
    return "%s (%.3f %.3f) (%.3f %.3f)" % (layer, box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu)


def compare(start, eco):
    """Per layer the shapes added and removed, the nets rerouted, the base layers and the verdict."""
    added = collections.defaultdict(list)
    removed = collections.defaultdict(list)
    owners = collections.defaultdict(set)
    changed_vias = {name for name in set(start.vias) | set(eco.vias) if start.vias.get(name) != eco.vias.get(name)}
    rerouted = []

    def differ(owner, old, new):
        old_count, new_count = collections.Counter(old), collections.Counter(new)
        common = old_count & new_count
        for key in list(common):
            if key[0] == "V" and key[1] in changed_vias:
                del common[key]
        gone = old_count - common
        came = new_count - common
        for design, keys, target in ((start, gone, removed), (eco, came, added)):
            for key, count in keys.items():
                if key[0] == "NDR":
                    target["NDR"].append((owner, key[1], None))
                    continue
                for layer, box in boxes(design, key):
                    target[layer].extend([(owner, layer, box)] * count)
                    owners[layer].add(owner)
        return bool(gone or came)

    for name in sorted(set(start.nets) | set(eco.nets)):
        old, new = start.nets.get(name, []), eco.nets.get(name, [])
        if old is new:
            continue
        if differ("net " + name, old, new):
            rerouted.append(name)
    special = [name for name in sorted(set(start.special) | set(eco.special))
               if differ("special net " + name, start.special.get(name, []), eco.special.get(name, []))]
    pins = []
    for name in sorted(set(start.pins) | set(eco.pins)):
        old = [("R",) + shape + (None,) for shape in start.pins.get(name, (None, []))[1]]
        new = [("R",) + shape + (None,) for shape in eco.pins.get(name, (None, []))[1]]
        if start.pins.get(name, (None,))[0] != eco.pins.get(name, (None,))[0] or differ("pin " + name, old, new):
            pins.append(name)
    fills = differ("fill", start.fills, eco.fills)

    # base layers: die, rows and every component's master and place
    base = []
    if start.die != eco.die:
        base.append("die %s to %s" % (start.die, eco.die))
    if start.rows != eco.rows:
        base.append("rows changed (%d to %d)" % (len(start.rows), len(eco.rows)))
    counts = collections.Counter()
    for name in sorted(set(start.components) | set(eco.components)):
        old, new = start.components.get(name), eco.components.get(name)
        if old == new:
            continue
        if old is None:
            what = "added"
            text = "%s %s added" % (name, new[0])
        elif new is None:
            what = "removed"
            text = "%s %s removed" % (name, old[0])
        elif old[0] != new[0]:
            what = "master changed"
            text = "%s %s to %s" % (name, old[0], new[0])
        elif old[1] is None or new[1] is None or old[1][:2] != new[1][:2]:
            what = "moved"
            text = "%s %s at %s to %s" % (name, new[0], old[1], new[1])
        else:
            what = "flipped"
            text = "%s %s %s to %s" % (name, new[0], old[1][2], new[1][2])
        counts[what] += 1
        if counts[what] <= SAMPLES:
            base.append(text)
    rewired = [name for name in sorted(set(start.nets) | set(eco.nets))
               if start.connections.get(name) != eco.connections.get(name)]
    return added, removed, owners, rerouted, special, pins, fills, base, counts, rewired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco_def", metavar="DEF")
    parser.add_argument("--start", required=True, help="the DEF that the ECO started from")
    parser.add_argument("--hold", default="", help="comma list of layers that must not change")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--report", help="write the report here as well")
    args = parser.parse_args()
    began = time.time()
    lines = []
    failures = []

    global TECH_VIAS, WIDTHS
    try:
        dbu = units_of(args.start)
        if units_of(args.eco_def) != dbu:
            raise Unparsed("the two DEFs have other units")
        layers, WIDTHS, TECH_VIAS = read_tech(args.tech_lef, dbu)
        start = read_def(args.start)
        eco = read_def(args.eco_def, start)
    except (OSError, Unparsed) as error:
        print("masks: FAIL cannot read the inputs: %s" % error)
        return 1
    for key in sorted(VERBATIM & (start.sections | eco.sections)):
        if start.verbatim.get(key) != eco.verbatim.get(key):
            failures.append("%s differs and is not read into shapes" % key)
    held = [layer.strip() for layer in args.hold.split(",") if layer.strip()]
    unknown = [layer for layer in held if layer not in layers]
    if unknown:
        print("masks: FAIL held layers not in the technology: %s" % ", ".join(unknown))
        return 1

    added, removed, owners, rerouted, special, pins, fills, base, counts, rewired = compare(start, eco)
    strange = sorted((set(added) | set(removed)) - set(layers) - {"NDR"})
    for layer in strange:
        failures.append("shapes on %s, which is no routing or cut layer of the technology" % layer)

    lines.append("start %s, ECO %s, %d and %d nets, %d and %d components"
                 % (shown(args.start), shown(args.eco_def), len(start.nets), len(eco.nets), len(start.components),
                    len(eco.components)))
    lines.append("%-6s %8s %8s %6s  %s" % ("layer", "added", "removed", "owners", "mask"))
    changed = []
    for layer in layers + strange:
        plus, minus = len(added.get(layer, [])), len(removed.get(layer, []))
        state = "changed" if plus or minus else "same"
        if plus or minus:
            changed.append(layer)
        lines.append("%-6s %8d %8d %6d  %s%s" % (layer, plus, minus, len(owners.get(layer, ())), state,
                                                 ", held" if layer in held else ""))
    base_changed = bool(base)
    lines.append("%-6s %8d %8d %6s  %s" % (BASE, counts["added"], counts["removed"],
                                            "", "changed" if base_changed else "same"))
    lines.append("base layers: components added %d, removed %d, moved %d, flipped %d, master changed %d%s"
                 % (counts["added"], counts["removed"], counts["moved"], counts["flipped"],
                    counts["master changed"], "" if start.die == eco.die and start.rows == eco.rows
                    else ", die or rows changed"))
    for text in base:
        lines.append("base change: " + text)
    lines.append("rerouted nets %d%s%s" % (len(rerouted), ": " + " ".join(rerouted[:LISTED]) if rerouted else "",
                                            " and %d more" % (len(rerouted) - LISTED) if len(rerouted) > LISTED else ""))
    unrouted = [name for name in rewired if name not in set(rerouted)]
    lines.append("nets with other pins %d, of them with their shapes as before %d%s"
                 % (len(rewired), len(unrouted), ": " + " ".join(unrouted[:LISTED]) if unrouted else ""))
    lines.append("special nets changed %d%s, pins changed %d%s, fills %s"
                 % (len(special), " (%s)" % " ".join(special) if special else "", len(pins),
                    " (%s)" % " ".join(pins[:LISTED]) if pins else "", "changed" if fills else "same"))
    if "NDR" in added or "NDR" in removed:
        failures.append("nondefault rules of nets changed")
    lines.append("changed masks: %s" % (", ".join(changed + ([BASE] if base_changed else [])) or "none"))

    if base_changed:
        failures.append("base layers changed: %s" % base[0])
    for layer in held:
        if layer in changed:
            owner, _layer, box = (added.get(layer) or removed.get(layer))[0]
            failures.append("held layer %s changed: %d added, %d removed, e.g. %s %s of %s"
                            % (layer, len(added.get(layer, [])), len(removed.get(layer, [])),
                               "added" if added.get(layer) else "removed", described(layer, box, eco.dbu), owner))
    lines.append("held %s; read and compared in %.1f s" % (", ".join(held) or "none", time.time() - began))

    output = ["masks: " + text for text in lines]
    output += ["masks: FAIL " + text for text in failures]
    output.append("masks: PASS" if not failures else "masks: FAIL %d" % len(failures))
    print("\n".join(output))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("# Generated by scripts/mask_report.py from %s against %s\n"
                         % (shown(args.eco_def), shown(args.start)))
            stream.write("\n".join(output) + "\n")
            stream.write("\nrerouted nets: %d\n" % len(rerouted))
            stream.write("".join("  %s\n" % name for name in rerouted))
            for layer in changed:
                stream.write("\n%s: added %d, removed %d\n" % (layer, len(added.get(layer, [])),
                                                                len(removed.get(layer, []))))
                for word, entries in (("added", added), ("removed", removed)):
                    stream.write("".join("  %s %s of %s\n" % (word, described(layer, box, eco.dbu), owner)
                                         for owner, _layer, box in entries.get(layer, [])))
    return 0 if not failures else 1


TECH_VIAS = {}
WIDTHS = {}

if __name__ == "__main__":
    sys.exit(main())
