#!/usr/bin/env python3
"""Enable duty of the SRAM ports, the clock gates and the registers held by a feedback mux."""

import argparse
import collections
import re
import sys


class InputError(Exception):
    pass


TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|([(){},;.])"
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ACTIVITY = re.compile(r'set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')
CELL_FAMILY = re.compile(r"([A-Za-z0-9]+?)(?:xp?\d+[a-z]*)?_ASAP7")
BIT_INDEX = re.compile(r"\[\d+\]")

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP_FAMILIES = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
BUFFER_FAMILIES = ("BUF", "INV", "CKINV", "HB")
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if is_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def family(self, name):
        return cell_family(self.instances[name][0])

    def root(self, net):
        """Net, and its driver, behind any chain of buffers and inverters."""
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            if not is_buffer(self.family(name)):
                return net, (name, pin)
            net = self.instances[name][1].get("A")
        return net, self.driver.get(net)


def is_output(pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or base.endswith("_out")


def cell_family(cell):
    found = CELL_FAMILY.match(cell)
    return found.group(1) if found else cell


def is_flop(family):
    return family.startswith(FLOP_FAMILIES)


def is_buffer(family):
    return family.startswith(BUFFER_FAMILIES)


def is_macro(cell):
    return cell.startswith("fake")


def tokenize(text, path):
    tokens = []
    for found in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = found.lastindex
        if kind in (1, 2):
            tokens.append(("name", found.group(kind)))
        elif kind in (3, 4):
            tokens.append(("select", (int(found.group(3)), found.group(4))))
        elif kind == 5:
            tokens.append(("constant", found.group(5)))
        elif kind == 6:
            tokens.append(("number", found.group(6)))
        elif kind == 7:
            tokens.append(("mark", found.group(7)))
        else:
            raise InputError(f"{path}: unparsed character {found.group(0)!r}")
    tokens.append(("end", None))
    return tokens


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    instances = {}
    vectors = {}
    position = 0

    def fail(what):
        raise InputError(f"{path}: unparsed netlist near token {position} ({tokens[position][1]!r}): {what}")

    def expect(mark):
        nonlocal position
        if tokens[position] != ("mark", mark):
            fail(f"expected {mark!r}")
        position += 1

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if (kind, value) == ("mark", "{"):
            position += 1
            bits = expression()
            while tokens[position] == ("mark", ","):
                position += 1
                bits += expression()
            expect("}")
            return bits
        if kind == "constant":
            position += 1
            return [None]
        if kind != "name":
            fail("expected a net")
        position += 1
        if tokens[position][0] == "select":
            high, low = tokens[position][1]
            position += 1
            if low is None:
                return [f"{value}[{high}]"]
            step = -1 if high >= int(low) else 1
            return [f"{value}[{bit}]" for bit in range(high, int(low) + step, step)]
        if value in vectors:
            high, low = vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    while tokens[position][0] != "end":
        kind, value = tokens[position]
        if kind != "name":
            fail("expected a statement")
        if value == "module":
            while tokens[position] not in (("mark", ";"), ("end", None)):
                position += 1
            expect(";")
            continue
        if value == "endmodule":
            position += 1
            continue
        if value in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position][0] == "select":
                high, low = tokens[position][1]
                if low is None:
                    fail("expected a range")
                width = (high, int(low))
                position += 1
            while True:
                if tokens[position][0] != "name":
                    fail("expected a declared name")
                declared = tokens[position][1]
                position += 1
                if width:
                    vectors[declared] = width
                if tokens[position] == ("mark", ";"):
                    position += 1
                    break
                expect(",")
            continue
        if tokens[position + 1][0] != "name":
            fail("expected an instance name")
        cell, name = value, tokens[position + 1][1]
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ("mark", ")"):
            expect(".")
            if tokens[position][0] != "name":
                fail("expected a pin name")
            pin = tokens[position][1]
            position += 1
            expect("(")
            bits = [] if tokens[position] == ("mark", ")") else expression()
            expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            if tokens[position] == ("mark", ","):
                position += 1
        expect(")")
        expect(";")
        instances[name] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return Netlist(instances)


def read_activity(path):
    activity = {}
    applying = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue

            # The table ends in the loop that applies it to the pins and ports.
            if line.startswith("foreach "):
                applying = True
            if applying:
                if line.startswith("set "):
                    raise InputError(f"{path}:{number}: activity line after the table: {line.strip()[:80]}")
                continue

            found = ACTIVITY.match(line)
            if not found:
                raise InputError(f"{path}:{number}: unparsed activity line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed activity figures: {line.strip()[:80]}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def pin_activity(activity, instance, pin):
    key = f"{instance}.{pin}"
    if key not in activity:
        raise InputError(f"no activity for pin {key}")
    return activity[key]


def clock_nets(netlist):
    """Nets that reach a clock pin through buffers, inverters and clock gates."""
    pending = []
    for name, (cell, pins) in netlist.instances.items():
        family = cell_family(cell)
        if is_flop(family) or family.startswith("ICG"):
            pending.append(pins.get("CLK"))
        elif is_macro(cell):
            pending += [pins.get(pin) for pin in MACRO_CLOCK_PINS]
    nets = set()
    while pending:
        net = pending.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        if net not in netlist.driver:
            continue
        name, pin = netlist.driver[net]
        family = netlist.family(name)
        if is_buffer(family):
            pending.append(netlist.instances[name][1].get("A"))
        elif family.startswith("ICG") and pin == "GCLK":
            pending.append(netlist.instances[name][1].get("CLK"))
    return nets


def print_table(title, headers, rows, rst):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    print()
    if rst:
        print(title)
        print("~" * len(title))
        print()
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print(line(headers))
        print(rule)
        for row in cells:
            print(line(row))
        print(rule)
    else:
        print(title)
        print(line(headers))
        print(line(["-" * width for width in widths]))
        for row in cells:
            print(line(row))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def macro_label(name):
    for pattern, label in (
        (r"g_lane\[(\d+)\]\.u_lane\.u_table\.u_ram$", "T"),
        (r"u_rebalancer\.u_history\.u_ram$", "R"),
        (r"u_xbar\.g_bank\[(\d+)\]\.u_bank\.u_ram\.u_ram$", "B"),
        (r"u_hold\.g_ram\[(\d+)\]\.u_ram\.u_ram$", "H"),
    ):
        found = re.search(pattern, name)
        if found:
            return label + (found.group(1) if found.groups() else "")
    return name


def macro_ports(pins):
    if "rclk" in pins:
        return [("read", "rclk", "ren_in"), ("write", "wclk", "wen_in")]
    if "clk" in pins:
        return [("access", "clk", "ce_in"), ("write", "clk", "we_in")]
    raise InputError(f"macro without a known clock pin: {sorted(pins)[:6]}")


def sram_rows(netlist, activity, core_rate):
    rows = []
    macros = [(name, cell, pins) for name, (cell, pins) in netlist.instances.items() if is_macro(cell)]
    for name, cell, pins in sorted(macros, key=lambda macro: natural_key(macro_label(macro[0]))):
        for port, clock, enable in macro_ports(pins):
            duty = pin_activity(activity, name, enable)[1]
            rate = pin_activity(activity, name, clock)[0]
            rows.append((macro_label(name), name, cell, port, f"{clock}/{enable}", f"{duty:.4f}", f"{rate / core_rate:.4f}"))
    if not rows:
        raise InputError("no SRAM macros in the netlist")
    return rows


def gated_flops(netlist, net):
    flops = set()
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            family = netlist.family(name)
            if is_buffer(family):
                pending.append(netlist.instances[name][1].get("Y"))
            elif is_flop(family) and pin == "CLK":
                flops.add(name)
    return flops


def gate_rows(netlist, activity, core_rate):
    rows = []
    gated = set()
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if not cell_family(cell).startswith("ICG"):
            continue
        duty = pin_activity(activity, name, "ENA")[1]
        rate = pin_activity(activity, name, "GCLK")[0]
        flops = gated_flops(netlist, pins.get("GCLK"))
        gated |= flops
        rows.append((name, cell, f"{duty:.4f}", f"{rate / core_rate:.4f}", len(flops)))
    return rows, gated


def register_name(flop):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", flop)


def register_family(flop):
    """Register name with its bit indices dropped and other indices starred."""
    name = re.sub(r"(\[\d+\])+$", "", register_name(flop))
    return BIT_INDEX.sub("[*]", name)


def group_name(flops):
    """Register and bit range of a group, or the common prefix of its registers."""
    bits = {}
    for flop in flops:
        found = re.fullmatch(r"(.*)\[(\d+)\]", register_name(flop))
        if found:
            bits.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            bits.setdefault(register_name(flop), [])
    if len(bits) == 1:
        register, indices = bits.popitem()
        if not indices:
            return register
        low, high = min(indices), max(indices)
        if low == high:
            return f"{register}[{low}]"
        gaps = "" if high - low + 1 == len(indices) else " in part"
        return f"{register}[{high}:{low}]{gaps}"
    registers = sorted(bits, key=lambda register: (-len(bits[register]), register))
    prefix = registers[0]
    for register in registers[1:]:
        while not register.startswith(prefix):
            prefix = prefix[:-1]
    prefix = prefix[: prefix.rfind(".") + 1]
    rest = [register[len(prefix):] for register in registers]
    more = f" and {len(rest) - 3} more" if len(rest) > 3 else ""
    return f"{prefix}{{{', '.join(rest[:3])}{more}}}"


def feedback_mux(netlist, flop, depth):
    """Mux cell in the D cone of a flop that takes the flop's own output.

    Returns (mux, feedback pins) or (None, reason)."""
    pins = netlist.instances[flop][1]
    own = pins.get("QN") or pins.get("Q")
    if own is None or pins.get("D") is None:
        return None, "no D or Q pin"
    frontier = [pins["D"]]
    seen = set()
    for _ in range(depth):
        following = []
        for net in frontier:
            root, driver = netlist.root(net)
            if root == own:
                return None, "D follows Q through buffers"
            if driver is None or driver[0] in seen:
                continue
            name, _ = driver
            seen.add(name)
            mux_cell, mux_pins = netlist.instances[name]
            family = cell_family(mux_cell)
            if is_flop(family) or is_macro(mux_cell):
                continue
            inputs = {pin: mux_net for pin, mux_net in mux_pins.items() if not is_output(pin) and mux_net is not None}
            feedback = [pin for pin, mux_net in inputs.items() if netlist.root(mux_net)[0] == own]
            if feedback:
                return name, feedback
            following += inputs.values()
        frontier = following
    return None, f"no feedback within {depth} cells of D"


def hold_term(family, pins, feedback):
    """Pins of the product or sum term that passes the feedback, and whether a
    high level on them holds the register (AND term) or a low level (OR term).

    Returns (pins, and_term) or (None, reason)."""
    simple = re.fullmatch(r"(N?AND|N?OR)\d", family)
    complex_gate = re.fullmatch(r"(AOI?|OAI?)\d+", family)
    if simple:
        members = [pin for pin in pins if pin not in feedback]
        and_term = simple.group(1).endswith("AND")
    elif complex_gate:
        letters = {pin[0] for pin in feedback}
        if len(letters) != 1:
            return None, f"feedback in two terms of {family}"
        letter = letters.pop()
        members = [pin for pin in pins if pin[0] == letter and pin not in feedback]
        and_term = complex_gate.group(1).startswith("AO")
    else:
        return None, f"feedback through {family}, no mux"
    if not members:
        return None, f"feedback alone in its term of {family}"
    return members, and_term


def enable_groups(netlist, activity, depth):
    groups = {}
    unidentified = collections.defaultdict(list)
    flops = 0
    for flop, (cell, pins) in netlist.instances.items():
        if not is_flop(cell_family(cell)):
            continue
        flops += 1
        mux, found = feedback_mux(netlist, flop, depth)
        if mux is None:
            unidentified[found].append(flop)
            continue
        mux_cell, mux_pins = netlist.instances[mux]
        family = cell_family(mux_cell)
        inputs = [pin for pin in mux_pins if not is_output(pin)]
        members, and_term = hold_term(family, inputs, found)
        if members is None:
            unidentified[and_term].append(flop)
            continue
        roots = tuple(sorted({netlist.root(mux_pins[pin])[0] for pin in members}))
        if len(roots) == 1:
            held = pin_activity(activity, mux, members[0])[1]
            enable = 1.0 - held if and_term else held
        else:
            enable = None
        group = groups.setdefault(roots, {"flops": [], "duty": [], "cells": collections.Counter()})
        group["flops"].append(flop)
        group["cells"][family] += 1
        if enable is not None:
            group["duty"].append(enable)
    return groups, unidentified, flops


def enable_net_name(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return net
    return f"{net} ({netlist.family(driver[0])} {driver[0]}.{driver[1]})"


def synth_enable_flops(path):
    names = set()
    with open(path) as handle:
        for found in re.finditer(r"\\(\S+\$_DFFE_[A-Z0-9]+_)\s", handle.read()):
            names.add(found.group(1))
    if not names:
        raise InputError(f"{path}: no enable flops ($_DFFE_ names)")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", help="netlist to read (default RUN/layout/final.v)")
    parser.add_argument("--synth", help="synthesized netlist whose $_DFFE_ names the groups are compared with")
    parser.add_argument("--clock", default="core_clk", help="port whose toggle rate is the full clock rate")
    parser.add_argument("--depth", type=int, default=3, help="cells searched back from D for the feedback mux")
    parser.add_argument("--min-bits", type=int, default=1, help="smallest group listed")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    arguments = parser.parse_args()

    try:
        activity = read_activity(f"{arguments.run}/activity/activity.tcl")
        netlist = read_netlist(arguments.netlist or f"{arguments.run}/layout/final.v")
        if arguments.clock not in activity:
            raise InputError(f"no activity for the clock port {arguments.clock}")
        core_rate = activity[arguments.clock][0]
        if core_rate <= 0:
            raise InputError(f"clock port {arguments.clock} does not toggle")
        synth = synth_enable_flops(arguments.synth) if arguments.synth else None

        # SRAM ports
        print(f"Enable duty of {arguments.run}")
        print(f"Clock rates are fractions of {arguments.clock} at {core_rate:.6g} transitions per second.")

        print_table(
            "SRAM ports",
            ["macro", "instance", "cell", "port", "pins", "enable duty", "clock rate"],
            sram_rows(netlist, activity, core_rate),
            arguments.rst,
        )

        # clock gates
        gates, gated = gate_rows(netlist, activity, core_rate)
        if gates:
            print_table(
                "Clock gates",
                ["instance", "cell", "enable duty", "gated clock rate", "flops"],
                gates,
                arguments.rst,
            )
        else:
            print("\nThe netlist has no clock gates.")

        # register groups
        groups, unidentified, flops = enable_groups(netlist, activity, arguments.depth)
        if not flops:
            raise InputError("no flops in the netlist")
        print()
        print("A register group is the flops whose D comes from a cell that also takes the flop's own")
        print("output, and whose hold term in that cell has the same other net once traced back through")
        print("buffers and inverters. The enable duty is the fraction of time that the hold term lets")
        print("D load, averaged over the bits. It is n/a where the hold term has several nets.")
        print("Gated counts the bits that a clock gate already clocks.")
        rows = []
        for roots, group in groups.items():
            bits = len(group["flops"])
            if bits < arguments.min_bits:
                continue
            duty = f"{sum(group['duty']) / len(group['duty']):.4f}" if len(group["duty"]) == bits else "n/a"
            nets = ", ".join(enable_net_name(netlist, net) for net in roots)
            cells = " ".join(f"{family}:{count}" for family, count in group["cells"].most_common())
            behind = len(gated.intersection(group["flops"]))
            rows.append((group_name(group["flops"]), bits, duty, behind, nets, cells))
        rows.sort(key=lambda row: (-row[1], row[0]))
        print_table(
            f"Register groups of at least {arguments.min_bits} bits",
            ["register", "bits", "enable duty", "gated", "enable net", "mux cells"],
            rows,
            arguments.rst,
        )

        # by register family
        families = collections.defaultdict(lambda: {"bits": 0, "duty": 0.0, "known": 0, "named": 0, "gated": 0, "left": 0})
        for group in groups.values():
            known = len(group["duty"]) == len(group["flops"])
            for flop in group["flops"]:
                entry = families[register_family(flop)]
                entry["bits"] += 1
                entry["named"] += "$_DFFE_" in flop
                entry["gated"] += flop in gated
                if known:
                    entry["duty"] += sum(group["duty"]) / len(group["duty"])
                    entry["known"] += 1
        for flops_left in unidentified.values():
            for flop in flops_left:
                families[register_family(flop)]["left"] += 1
        rows = []
        for family, entry in families.items():
            if entry["bits"] == 0:
                continue
            duty = f"{entry['duty'] / entry['known']:.4f}" if entry["known"] else "n/a"
            rows.append((family, entry["bits"], duty, entry["named"], entry["gated"], entry["left"]))
        rows.sort(key=lambda row: (-row[1], row[0]))
        print_table(
            "Held bits by register family",
            ["register family", "held bits", "mean enable duty", "named $_DFFE_", "gated", "not identified"],
            rows,
            arguments.rst,
        )
        print(f"\nTotal {sum(row[1] for row in rows)} held bits in {len(rows)} register families.")

        # flops left over
        held = sum(len(group["flops"]) for group in groups.values())
        left = sum(len(flops_left) for flops_left in unidentified.values())
        print(f"\n{flops} flops, {held} held by a feedback mux in {len(groups)} groups, {left} without an identified enable.")
        rows = []
        for reason, flops_left in sorted(unidentified.items(), key=lambda item: -len(item[1])):
            counts = collections.Counter(register_family(flop) for flop in flops_left)
            named = sum(1 for flop in flops_left if "$_DFFE_" in flop)
            listed = ", ".join(f"{family} {count}" for family, count in counts.most_common(6))
            more = f" and {len(counts) - 6} more" if len(counts) > 6 else ""
            rows.append((reason, len(flops_left), named, listed + more))
        print_table(
            "Flops without an identified enable",
            ["reason", "flops", "named $_DFFE_", "register families"],
            rows,
            arguments.rst,
        )

        if synth is None:
            print("\nNo synthesized netlist was given, so the groups are not compared with its enable flops.")
            return 0
        # against the synthesized netlist
        identified = {flop for group in groups.values() for flop in group["flops"]}
        final_names = {flop for flop in netlist.instances if "$_DFFE_" in flop}
        counts = collections.defaultdict(lambda: [0, 0, 0])
        for flop in synth:
            entry = counts[register_family(flop)]
            entry[0] += 1
            entry[1] += flop in final_names
            entry[2] += flop in identified
        rows = [
            (family, synth_bits, final_bits, found, "yes" if synth_bits == found else "no")
            for family, (synth_bits, final_bits, found) in counts.items()
        ]
        rows.sort(key=lambda row: (-row[1], row[0]))
        print_table(
            f"Enable flops of {arguments.synth} against the groups",
            ["register family", "synthesized", "in netlist", "in a group", "match"],
            rows,
            arguments.rst,
        )
        matched = len(synth & identified)
        others = identified - synth
        print(
            f"\n{len(synth)} enable flops in the synthesized netlist, {len(synth & final_names)} of them in this netlist "
            f"and {matched} in a group ({100.0 * matched / len(synth):.1f} %). "
            f"{sum(1 for row in rows if row[4] == 'yes')} of {len(rows)} register families match."
        )
        print(
            f"The groups also hold {len(others)} flops that were synthesized without an enable, "
            f"in {len({register_family(flop) for flop in others})} register families."
        )
    except (InputError, OSError) as error:
        print(f"enable_duty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
