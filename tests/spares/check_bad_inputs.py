#!/usr/bin/env python3
"""Break a DEF with good spares in known ways, and run the spare report on each copy."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import spare_report  # noqa: E402

# Each copy and the keys of the reasons it must fail with. The cluster case
# takes its keys from the types whose reach it breaks.
CASES = {
    "spare_in_strip": ["in the strip"],
    "type_removed": ["type xor2 missing", "reach xor2"],
    "cluster_removed": [],
    "output_loaded": ["outputs with a load"],
    "input_off_tie": ["inputs off a tie net"],
    "flop_clock_unconnected": ["flop clocks"],
    "flop_clock_on_tie": ["flop clocks"],
    "master_of_another_family": ["master family"],
    "spare_not_fixed": ["not FIXED"],
    "area_over_limit": ["area"],
    "no_spares": ["no spares"],
    "reshape_spare_moved": ["moved from the base"],
    "reshape_spare_missing": ["missing from the base"],
    "mux_inverter_missing": ["mux inverter"],
    "eco_free_input_off_tie": ["inputs off a tie net"],
    "eco_spare_moved": ["moved from the start"],
    "eco_spare_resized": ["moved from the start"],
}
# copies that must pass, and what they are
PASSES = {
    "reshape_cut": "cut at the strip line and checked against the good DEF",
    "eco_rewired": "a NAND2 spare wired into the logic, checked against the good DEF as its start",
}
ECO_USED = "used 1 of"

REACH_MARGIN_UM = 1.0
DUPLICATES = 2


class Good:
    """The good DEF as text and as read by the report, with its grid and strip line."""

    def __init__(self, path, lef_dir, kept_sites):
        with open(path) as stream:
            self.text = stream.read()
        self.design = spare_report.read_def(path)
        masters = {entry[0] for entry in self.design.components.values()}
        self.cells, sites = spare_report.read_lefs(lef_dir, masters)
        site = sites[self.design.rows[0][0]]
        dbu = self.design.dbu
        self.site_width, self.row_height = round(site[0] * dbu), round(site[1] * dbu)
        self.line = min(row[1] for row in self.design.rows) + kept_sites * self.site_width
        self.spares, _misnamed = spare_report.spares_of(self.design)
        if not self.spares:
            raise ValueError("%s has no spares to break" % path)
        self.netlist = spare_report.read_def(path, all_nets=True)

    def net_of(self, instance, pin):
        return self.design.pins_of[instance][pin]

    def plain_net(self):
        """A signal net of the design that touches no spare and no tie cell."""
        nets = self.text[self.text.index("\nNETS "):]
        for match in re.finditer(r"^    - (\S+) \( (\S+) (\S+) \)", nets, re.M):
            if match.group(1) not in self.design.nets and match.group(2) != "PIN":
                return match.group(1)
        raise ValueError("no plain net")

    def of_kind(self, kind):
        return sorted(name for name, parsed in self.spares.items() if parsed[1] == kind)


def signal_nets(good, count, avoid=()):
    """Signal nets with a driving cell and a load that touch no spare, tie cell or port."""
    found = []
    for net, data in sorted(good.netlist.nets.items()):
        if net in avoid or data["use"] != "SIGNAL" or len(data["pins"]) < 2:
            continue
        if any(instance == "PIN" or instance in good.design.pins_of for instance, _pin in data["pins"]):
            continue
        if spare_report.driver_of(good.netlist, good.cells, net).startswith("no "):
            continue
        found.append(net)
        if len(found) == count:
            return found
    raise ValueError("fewer than %d plain signal nets" % count)


def rewired(good):
    """The good DEF after a small ECO: a NAND2 spare takes two signal nets and drives one input
    of the combinational cell that feeds a register's D."""
    netlist, cells = good.netlist, good.cells
    for register in sorted(netlist.components):
        master = netlist.components[register][0]
        if register in good.spares or not spare_report.sequential(cells, master):
            continue
        data_net = netlist.pins_of.get(register, {}).get("D")
        if not data_net:
            continue
        driver = spare_report.driver_of(netlist, cells, data_net).split()
        if len(driver) != 2 or driver[0] == "port" or spare_report.sequential(cells, netlist.components[driver[0]][0]):
            continue
        gate = driver[0]
        gate_inputs = [pin for pin, net in sorted(netlist.pins_of[gate].items())
                       if cells[netlist.components[gate][0]]["pins"][pin]["direction"] == "INPUT"]
        if gate_inputs:
            break
    else:
        raise ValueError("no register fed by a combinational cell")
    spare = good.of_kind("nand2")[0]
    first, second = signal_nets(good, 2, avoid={data_net, netlist.pins_of[gate][gate_inputs[0]]})
    text = drop_pin(drop_pin(good.text, spare, "A"), spare, "B")
    text = add_pins(add_pins(text, first, [(spare, "A")]), second, [(spare, "B")])
    text = drop_pin(text, gate, gate_inputs[0])
    text = text.replace("\nEND NETS", "\n    - eco_spare_out ( %s Y ) ( %s %s ) + USE SIGNAL ;\nEND NETS"
                        % (spare, gate, gate_inputs[0]), 1)
    text = re.sub(r"^NETS (\d+) ;", lambda m: "NETS %d ;" % (int(m.group(1)) + 1), text, count=1, flags=re.M)
    return text, spare, "%s on %s and %s drives %s %s, which feeds %s D" % (spare, first, second, gate,
                                                                            gate_inputs[0], register)


def components_count(text, change):
    return re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + change), text,
                  count=1, flags=re.M)


def remove_instances(text, names):
    """Drop the components and every net pin of the named instances."""
    names = set(names)
    kept = []
    removed = 0
    for line in text.split("\n"):
        match = re.match(r"^    - (\S+) \S+ \+", line)
        if match and match.group(1) in names:
            removed += 1
            continue
        kept.append(line)
    text = "\n".join(kept)
    start = text.index("\nNETS ")
    text = text[:start] + re.sub(r"\( (\S+) \S+ \) ?", lambda m: "" if m.group(1) in names else m.group(0),
                                 text[start:])
    return components_count(text, -removed)


def add_pins(text, net, pins):
    start = text.index("\nNETS ")
    head = re.compile(r"^(    - %s )" % re.escape(net), re.M)
    match = head.search(text, start)
    if not match:
        raise ValueError("no net " + net)
    return text[:match.end()] + "".join("( %s %s ) " % pin for pin in pins) + text[match.end():]


def drop_pin(text, instance, pin):
    start = text.index("\nNETS ")
    edited, count = re.subn(r"\( %s %s \) ?" % (re.escape(instance), re.escape(pin)), "", text[start:])
    if count != 1:
        raise ValueError("%s %s is on %d nets" % (instance, pin, count))
    return text[:start] + edited


def edit_component(text, name, edit):
    pattern = re.compile(r"^    - %s \S+ \+.*$" % re.escape(name), re.M)
    match = pattern.search(text)
    if not match:
        raise ValueError("no component " + name)
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def move(dx, dy=0):
    def edit(line):
        return re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: "( %d %d )" % (int(m.group(1)) + dx, int(m.group(2)) + dy),
                      line, count=1)
    return edit


def cut_at_line(good):
    """The good DEF with its die and rows cut at the strip line, as the reshape leaves them."""
    die = good.design.die
    core_right = max(row[1] + (row[3] - 1) * row[5] + good.site_width for row in good.design.rows)
    lines = []
    for line in good.text.split("\n"):
        if line.startswith("DIEAREA"):
            line = "DIEAREA ( %d %d ) ( %d %d ) ;" % (die[0], die[1], good.line + die[2] - core_right, die[3])
        elif line.startswith("ROW "):
            words = line.split()
            x = int(words[3])
            if x + good.site_width > good.line:
                continue
            words[7] = str(min(int(words[7]), (good.line - x) // good.site_width))
            line = " ".join(words)
        lines.append(line)
    return "\n".join(lines)


def reach_without(good, points, kinds=tuple(spare_report.FAMILIES)):
    """The worst reach of each type once one cluster is taken out, for every cluster."""
    clusters = sorted({cluster for cluster, _kind in good.spares.values()})
    index_of = {cluster: index for index, cluster in enumerate(clusters)}
    worst = {}
    for kind in kinds:
        names = [name for name in good.of_kind(kind) if good.design.components[name][2] is not None]
        names.sort(key=lambda name: good.spares[name][0])
        boxes = [spare_report.box_of(good.design.components[name], good.cells, good.design.dbu) for name in names]
        centres = numpy.array([((b[0] + b[2]) / 2 / good.design.dbu, (b[1] + b[3]) / 2 / good.design.dbu)
                               for b in boxes]).reshape(-1, 2)
        owners = numpy.array([index_of[good.spares[name][0]] for name in names], dtype=int)
        starts = numpy.flatnonzero(numpy.r_[True, owners[1:] != owners[:-1]]) if len(owners) else []
        groups = owners[starts] if len(owners) else owners
        nearest_max = numpy.full(len(clusters), -1.0)
        second_max = numpy.full(len(clusters), -1.0)
        for start in range(0, len(points), 8192):
            block = points[start:start + 8192]
            distance = (numpy.abs(block[:, 0:1] - centres[None, :, 0])
                        + numpy.abs(block[:, 1:2] - centres[None, :, 1]))
            by_cluster = distance if len(starts) == len(owners) else numpy.minimum.reduceat(distance, starts, axis=1)
            first = groups[by_cluster.argmin(axis=1)]
            if by_cluster.shape[1] > 1:
                second = numpy.partition(by_cluster, 1, axis=1)[:, 1]
            else:
                second = numpy.full(len(block), numpy.inf)
            numpy.maximum.at(nearest_max, first, by_cluster.min(axis=1))
            numpy.maximum.at(second_max, first, second)
        top = numpy.argsort(nearest_max)[::-1][:2]
        for index in range(len(clusters)):
            other = nearest_max[top[1]] if top[0] == index else nearest_max[top[0]]
            worst.setdefault(clusters[index], {})[kind] = max(second_max[index], other)
    return worst


def broken(name, good, reach_um):
    text = good.text
    options = []
    expected = list(CASES.get(name, []))
    if name == "spare_in_strip":
        # the spare nearest the line, half across it
        spare = max(good.spares, key=lambda n: spare_report.box_of(good.design.components[n], good.cells,
                                                                     good.design.dbu)[2])
        box = spare_report.box_of(good.design.components[spare], good.cells, good.design.dbu)
        shift = (good.line - (box[2] - box[0]) // 2 - box[0]) // good.site_width * good.site_width
        shift = max(shift, good.line - box[2] + good.site_width)
        text = edit_component(text, spare, move(shift))
    elif name == "type_removed":
        text = remove_instances(text, good.of_kind("xor2"))
    elif name == "cluster_removed":
        points = spare_report.sample_points(good.design, good.site_width, good.row_height)
        worst = reach_without(good, points)
        cluster = max(worst, key=lambda c: max(worst[c].values()))
        if max(worst[cluster].values()) <= reach_um + REACH_MARGIN_UM:
            raise ValueError("no single cluster takes the reach %.1f um past the limit" % REACH_MARGIN_UM)
        expected = ["reach " + kind for kind, value in worst[cluster].items() if value > reach_um]
        text = remove_instances(text, [n for n, parsed in good.spares.items() if parsed[0] == cluster])
        print("cluster_removed: c%03d, worst reach without it %s" % (cluster, ", ".join(
            "%s %.2f um" % item for item in worst[cluster].items())))
    elif name == "mux_inverter_missing":
        # the cluster whose inverters the others cover best, so that the inverter reach still holds
        points = spare_report.sample_points(good.design, good.site_width, good.row_height)
        worst = reach_without(good, points, ("inv",))
        cluster = min(worst, key=lambda c: worst[c]["inv"])
        if worst[cluster]["inv"] > reach_um:
            expected.append("reach inv")
        text = remove_instances(text, [n for n, parsed in good.spares.items() if parsed == (cluster, "inv")])
        print("mux_inverter_missing: c%03d without its inverters, worst inverter reach %.2f um"
              % (cluster, worst[cluster]["inv"]))
    elif name == "eco_rewired":
        text, _spare, what = rewired(good)
        options = ["--start", "GOOD"]
        print("eco_rewired: " + what)
    elif name == "eco_free_input_off_tie":
        text, _spare, _what = rewired(good)
        spare = good.of_kind("nor2")[0]
        text = add_pins(drop_pin(text, spare, "A"), signal_nets(good, 3)[2], [(spare, "A")])
        options = ["--start", "GOOD"]
    elif name == "eco_spare_moved":
        text, _spare, _what = rewired(good)
        text = edit_component(text, good.of_kind("oa21")[0], move(-good.site_width))
        options = ["--start", "GOOD"]
    elif name == "eco_spare_resized":
        text, spare, _what = rewired(good)
        text = edit_component(text, spare, lambda line: line.replace(" NAND2x1_", " NAND2xp5_", 1))
        options = ["--start", "GOOD"]
    elif name == "output_loaded":
        text = add_pins(text, good.plain_net(), [(good.of_kind("nand2")[0], "Y")])
    elif name == "input_off_tie":
        spare = good.of_kind("nor2")[0]
        text = add_pins(drop_pin(text, spare, "A"), good.plain_net(), [(spare, "A")])
    elif name == "flop_clock_unconnected":
        text = drop_pin(text, good.of_kind("sdff")[0], "CLK")
    elif name == "flop_clock_on_tie":
        flop = good.of_kind("sdff")[0]
        text = add_pins(drop_pin(text, flop, "CLK"), good.net_of(flop, "D"), [(flop, "CLK")])
    elif name == "master_of_another_family":
        text = edit_component(text, good.of_kind("xor2")[0], lambda line: line.replace(" XOR2x", " XNOR2x", 1))
    elif name == "spare_not_fixed":
        text = edit_component(text, good.of_kind("buf")[0], lambda line: line.replace("+ FIXED", "+ PLACED", 1))
    elif name == "area_over_limit":
        # every cluster again at the same place under new names, with its own tie net and clock
        text = duplicate_spares(good, text)
    elif name == "reshape_cut":
        text = cut_at_line(good)
        options = ["--base", "GOOD"]
    elif name == "no_spares":
        text = remove_instances(text, good.spares)
    elif name == "reshape_spare_moved":
        text = edit_component(cut_at_line(good), good.of_kind("tie")[0], move(-good.site_width))
        options = ["--base", "GOOD"]
    elif name == "reshape_spare_missing":
        text = remove_instances(cut_at_line(good), [good.of_kind("inv")[0]])
        options = ["--base", "GOOD"]
    if text == good.text:
        raise ValueError("case %s changed nothing" % name)
    return text, options, expected


def duplicate_spares(good, text):
    lines = {match.group(1): match.group(0) for match in re.finditer(r"^    - (spare_\S+) \S+ \+.*$", text, re.M)}
    added = []
    nets = []
    clocks = {}
    for copy in range(1, DUPLICATES + 1):
        def renamed(name):
            cluster, kind = good.spares[name]
            index = re.search(r"_(\d+)$", name).group(1)
            return "spare_c%03d_%s_%s" % (cluster + 1000 * copy, kind, index)

        for name in sorted(good.spares):
            added.append(lines[name].replace("- %s " % name, "- %s " % renamed(name), 1))
        for net, data in good.design.nets.items():
            if all(instance in good.spares for instance, _pin in data["pins"]):
                pins = " ".join("( %s %s )" % (renamed(instance), pin) for instance, pin in data["pins"])
                nets.append("    - %s_copy%d %s + USE SIGNAL ;" % (net, copy, pins))
        for name in good.of_kind("sdff"):
            clocks.setdefault(good.net_of(name, "CLK"), []).append((renamed(name), "CLK"))
    text = text.replace("\nEND COMPONENTS", "\n" + "\n".join(added) + "\nEND COMPONENTS", 1)
    text = components_count(text, len(added))
    text = text.replace("\nEND NETS", "\n" + "\n".join(nets) + "\nEND NETS", 1)
    text = re.sub(r"^NETS (\d+) ;", lambda m: "NETS %d ;" % (int(m.group(1)) + len(nets)), text, count=1, flags=re.M)
    for net, pins in clocks.items():
        text = add_pins(text, net, pins)
    return text


def run_report(def_path, options, log_path, lef_dir):
    command = [sys.executable, os.path.join(ROOT, "scripts", "spare_report.py"), def_path, "--lef-dir", lef_dir]
    done = subprocess.run(command + options, cwd=ROOT, capture_output=True, text=True)
    with open(log_path, "w") as stream:
        stream.write(done.stdout + done.stderr)
    verdict = [line for line in done.stdout.splitlines() if line.startswith("spares: PASS")
               or line.startswith("spares: FAIL")]
    keys = set()
    if verdict and verdict[-1].startswith("spares: FAIL "):
        keys = {reason.split(" (")[0] for reason in verdict[-1][len("spares: FAIL "):].split(", ")}
    return done.returncode, keys, done.stdout, bool(verdict) and verdict[-1] == "spares: PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good_def")
    parser.add_argument("out_dir")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--kept-sites", type=int, default=4207)
    parser.add_argument("--reach-um", type=float, default=15.0)
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    good = Good(args.good_def, args.lef_dir, args.kept_sites)
    good_path = os.path.abspath(args.good_def)

    # each copy is written and checked in its own job, so that only a few are held at once
    def check(name):
        text, options, expected = broken(name, good, args.reach_um)
        def_path = os.path.join(args.out_dir, name + ".def")
        with open(def_path, "w") as stream:
            stream.write(text)
        del text
        options = [good_path if option == "GOOD" else option for option in options]
        return run_report(def_path, options, os.path.join(args.out_dir, name + ".log"), args.lef_dir) + (expected,)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = {name: pool.submit(check, name) for name in list(CASES) + list(PASSES)}
        runs["good"] = pool.submit(run_report, good_path, [], os.path.join(args.out_dir, "good.log"), args.lef_dir)

        status, _keys, output, passed = runs["good"].result()
        clean = {"good": status == 0 and passed}
        print("good (exit %d):" % status)
        print("".join("  " + line + "\n" for line in output.splitlines()), end="")
        for name, what in PASSES.items():
            status, _keys, output, passed, _expected = runs[name].result()
            clean[name] = status == 0 and passed and (not name.startswith("eco_") or ECO_USED in output)
            print("%-4s %-26s exit %d, %s" % ("ok" if clean[name] else "MISS", name, status, what))
            if name.startswith("eco_"):
                print("".join("  " + line + "\n" for line in output.splitlines()
                              if line.startswith(("spares: used", "spares: left"))), end="")

        misses = 0
        for name in CASES:
            status, failed, _output, _passed, expected = runs[name].result()
            missing = [key for key in expected if key not in failed]
            stray = sorted(failed - set(expected))
            ok = status != 0 and bool(failed) and not missing and not stray
            misses += not ok
            print("%-4s %-26s exit %d, failed: %s%s%s" % (
                "ok" if ok else "MISS", name, status, ", ".join(sorted(failed)) or "nothing",
                "; expected also: " + ", ".join(missing) if missing else "",
                "; not expected: " + ", ".join(stray) if stray else ""))
    print("bad inputs: %d of %d caught as expected, good DEF %s, %s"
          % (len(CASES) - misses, len(CASES), "passed" if clean["good"] else "FAILED",
             ", ".join("%s %s" % (name, "passed" if clean[name] else "FAILED") for name in PASSES)))
    return 0 if all(clean.values()) and not misses else 1


if __name__ == "__main__":
    sys.exit(main())
