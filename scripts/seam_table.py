#!/usr/bin/env python3
"""Horizontal routing demand and supply across a vertical cut line, by layer.

    seam_table.py DEF --cut X --span NAME:Y0:Y1 [--span ...] [--demand-only]

Reads a DEF (units from its header, lengths in um on the command line) and,
for each horizontal routing layer (M2, M4, M6) and each named span of y,
counts:

  demand  signal wire segments of the routed nets that cross the line x = X
          on that layer inside the span (one per crossing segment)
  tracks  the layer's routing tracks whose centre lies inside the span
  straps  those tracks that a special (power) wire crossing the line blocks:
          a track is blocked when its centre is closer to the strap's centre
          than half the strap's width plus three quarters of a pitch (half
          a wire of half a pitch and its spacing of half a pitch)
  macro   those tracks that lie over a placed block (macro) whose outline the
          line crosses, on the layers that the block obstructs (M1 to M4 for
          the kit's SRAMs)
  supply  tracks less straps less macro

A DEF without routing gives supply alone. The figures feed the seam table
of the plan (demand of the routed base, supply of a candidate floorplan).
The script stops on any NETS or SPECIALNETS statement that it cannot parse.
"""

import argparse
import re
import sys

HORIZONTAL = ("M2", "M4", "M6")
MACRO_BLOCKS = ("M1", "M2", "M3", "M4")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--cut", type=float, required=True, help="x of the cut line, um")
    parser.add_argument("--span", action="append", required=True, help="NAME:Y0:Y1 in um")
    parser.add_argument("--demand-only", action="store_true")
    return parser.parse_args()


def read_def(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):
    match = re.search(r"^%s \d+ ;\s*$(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    """Statements of a NETS or SPECIALNETS section, each starting with '-'."""
    parts = re.split(r"^\s*- ", body, flags=re.M)
    return [part for part in parts[1:]]


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wire_paths(statement):
    """(layer, width or None, [points]) for each path of ROUTED/FIXED/COVER/NEW."""
    paths = []
    tokens = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", statement)
    for token in tokens[1:]:
        words = token.split()
        if not words:
            continue
        layer = words[0]
        width = None
        rest = token[token.index(layer) + len(layer):]
        match = re.match(r"\s+(\d+)\s", rest)
        if match:
            width = int(match.group(1))
        # stop at the next '+' that is not part of the path (SHAPE, USE, ...)
        body = re.sub(r"\+\s*(?:SHAPE|MASK|STYLE)\s+\S+", " ", rest)
        body = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY|FIXEDBUMP|ORIGINAL|PATTERN)\b", body)[0]
        points = []
        for item in re.finditer(r"\([^)]*\)|[A-Za-z_][\w\[\]]*", body):
            text = item.group(0)
            if text.startswith("("):
                point = POINT.fullmatch(text.strip())
                if not point:
                    raise ValueError("unparsed point %r" % text)
                x, y = point.group(1), point.group(2)
                if points:
                    last = points[-1]
                    if last is None:
                        points.append(None)
                        continue
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                else:
                    if "*" in (x, y):
                        raise ValueError("path starts with '*': %r" % body)
                    x, y = int(x), int(y)
                points.append((x, y))
            else:
                # a via or a keyword inside the path ends the wire on this layer
                if text in ("TAPER", "TAPERRULE", "MASK", "RECT", "VIRTUAL"):
                    break
                points.append(None)
        paths.append((layer, width, points))
    return paths


def segments(points):
    previous = None
    for point in points:
        if point is not None and previous is not None:
            yield previous, point
        previous = point


def main():
    args = parse_args()
    text = read_def(args.def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("seam_table: no UNITS in %s" % args.def_file)
    dbu = int(units.group(1))
    cut = round(args.cut * dbu)
    spans = []
    for span in args.span:
        name, low, high = span.split(":")
        spans.append((name, round(float(low) * dbu), round(float(high) * dbu)))

    def span_of(y):
        for name, low, high in spans:
            if low <= y < high:
                return name
        return None

    demand = {(layer, name): 0 for layer in HORIZONTAL for name, _, _ in spans}
    nets = statements(section(text, "NETS"))
    routed = 0
    for statement in nets:
        try:
            paths = wire_paths(statement)
        except ValueError as error:
            sys.exit("seam_table: %s in net %s" % (error, statement.split()[0]))
        if paths:
            routed += 1
        for layer, _, points in paths:
            if layer not in HORIZONTAL:
                continue
            for (x0, y0), (x1, y1) in segments(points):
                if y0 != y1:
                    continue
                if min(x0, x1) < cut < max(x0, x1):
                    name = span_of(y0)
                    if name:
                        demand[(layer, name)] += 1

    if args.demand_only:
        print("seam: %s, cut x %.3f um, %d of %d nets routed" % (args.def_file, args.cut, routed, len(nets)))
        for layer in HORIZONTAL:
            print("seam: demand %s %s" % (layer, " ".join("%s=%d" % (name, demand[(layer, name)])
                                                        for name, _, _ in spans)))
        return

    # tracks
    tracks = {}
    for match in re.finditer(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        start, count, step, layer = int(match.group(1)), int(match.group(2)), int(match.group(3)), match.group(4)
        if layer in HORIZONTAL:
            tracks.setdefault(layer, set()).update(start + step * index for index in range(count))
    for layer in HORIZONTAL:
        if layer not in tracks:
            sys.exit("seam_table: no horizontal tracks of %s" % layer)
        # a layer may have several track patterns: its pitch is the least step
        ordered = sorted(tracks[layer])
        tracks[layer + "_pitch"] = min(b - a for a, b in zip(ordered, ordered[1:]))

    # straps that cross the line
    blocked = {layer: set() for layer in HORIZONTAL}
    for statement in statements(section(text, "SPECIALNETS")):
        try:
            paths = wire_paths(statement)
        except ValueError as error:
            sys.exit("seam_table: %s in special net %s" % (error, statement.split()[0]))
        for layer, width, points in paths:
            if layer not in HORIZONTAL or width is None:
                continue
            pitch = tracks[layer + "_pitch"]
            for (x0, y0), (x1, y1) in segments(points):
                if y0 != y1 or not (min(x0, x1) <= cut <= max(x0, x1)):
                    continue
                for track in tracks[layer]:
                    if abs(track - y0) < width / 2 + 0.75 * pitch:
                        blocked[layer].add(track)

    # macros that the line crosses
    macro_rows = []
    components = section(text, "COMPONENTS")
    macro_names = set(re.findall(r"^MACRO (\S+)", text, re.M))
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        master = match.group(2)
        if not master.startswith("fake"):
            continue
        macro_rows.append((match.group(1), master, int(match.group(3)), int(match.group(4)), match.group(5)))
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0),
             "fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}
    over_macro = {layer: set() for layer in HORIZONTAL}
    crossed = []
    for name, master, x, y, orient in macro_rows:
        if master not in sizes:
            sys.exit("seam_table: no size for %s" % master)
        width, height = (round(value * dbu) for value in sizes[master])
        if x <= cut <= x + width:
            crossed.append("%s %.3f-%.3f" % (name, y / dbu, (y + height) / dbu))
            for layer in HORIZONTAL:
                if layer in MACRO_BLOCKS:
                    over_macro[layer].update(track for track in tracks[layer] if y <= track <= y + height)

    print("seam: %s, cut x %.3f um, %d of %d nets routed" % (args.def_file, args.cut, routed, len(nets)))
    for entry in crossed:
        print("seam: the line crosses %s" % entry)
    for name, low, high in spans:
        for layer in HORIZONTAL:
            in_span = {track for track in tracks[layer] if low <= track < high}
            straps = len(in_span & blocked[layer])
            macro = len((in_span - blocked[layer]) & over_macro[layer])
            supply = len(in_span) - straps - macro
            print("seam: %-10s %s tracks %5d straps %4d macro %5d supply %5d demand %5d" % (
                name, layer, len(in_span), straps, macro, supply, demand[(layer, name)]))


if __name__ == "__main__":
    main()
