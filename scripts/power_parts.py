#!/usr/bin/env python3
"""Power of a sign-off run by part of the block, against the sign-off figures."""

import argparse
import collections
import csv
import json
import sys

from enable_duty import (
    InputError,
    MACRO_CLOCK_PINS,
    cell_family,
    clock_nets,
    is_buffer,
    is_flop,
    is_macro,
    macro_label,
    natural_key,
    print_table,
    read_activity,
    read_netlist,
)

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = (
    "power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "clock_power_mw",
    "macro_power_mw",
    "leakage_power_mw",
)
TOTAL_TOLERANCE = 0.005
FIXED_TOLERANCE_MW = 0.1


def read_figures(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: unparsed report: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        table = csv.reader(handle, delimiter="\t")
        header = next(table, None)
        if header is None:
            raise InputError(f"{path}: empty table")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, row in enumerate(table, 2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: unparsed row of {len(row)} fields")
            try:
                power = [float(row[column]) for column in index[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed power figures {row[index[2]:]}")
            total = sum(power[:3])
            if abs(total - power[3]) > 1e-9 + 1e-6 * abs(power[3]):
                raise InputError(f"{path}:{number}: total {power[3]} is not the sum of its parts {total}")
            rows.append((row[index[0]], row[index[1]], *power))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def part_of(name, cell, netlist, clocks):
    if is_macro(cell):
        return "macro"
    family = cell_family(cell)
    if family.startswith("ICG"):
        return "gate"
    if is_flop(family):
        return "sequential"
    if name in netlist.instances and is_buffer(family):
        if netlist.instances[name][1].get("Y") in clocks:
            return "tree"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--netlist", help="netlist whose clock nets mark the clock tree (default RUN/layout/final.v)")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="fixed power of each SRAM macro that the limits add")
    parser.add_argument("--clock", default="core_clk", help="port whose toggle rate is the full clock rate")
    parser.add_argument("--rst", action="store_true", help="reStructuredText tables")
    arguments = parser.parse_args()

    try:
        figures = read_figures(f"{arguments.run}/report.json")
        instances = read_instances(f"{arguments.run}/power/instances.tsv")
        activity = read_activity(f"{arguments.run}/activity/activity.tcl")
        netlist = read_netlist(arguments.netlist or f"{arguments.run}/layout/final.v")
        clocks = clock_nets(netlist)
        if arguments.clock not in activity or activity[arguments.clock][0] <= 0:
            raise InputError(f"no toggling activity for the clock port {arguments.clock}")
        core_rate = activity[arguments.clock][0]

        # Physical cells such as fillers and taps are not in the netlist.
        absent = [row for row in instances if row[0] not in netlist.instances]
        powered = [row[0] for row in absent if row[5] != 0.0]
        if powered:
            raise InputError(f"{len(powered)} instances with power are not in the netlist, such as {powered[0]}")

        # sums by part
        sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
        macros = []
        for name, cell, internal, switching, leakage, _ in instances:
            part = part_of(name, cell, netlist, clocks)
            entry = sums[part]
            entry[0] += internal * 1e3
            entry[1] += switching * 1e3
            entry[2] += leakage * 1e3
            entry[3] += 1
            if part == "macro":
                macros.append((name, cell, internal * 1e3, switching * 1e3, leakage * 1e3))
        if not macros:
            raise InputError("no SRAM macros in the power table")

        # fixed macro power
        instance_sum = sum(sum(entry[:3]) for entry in sums.values())
        fixed = figures["power_mw"] - instance_sum
        expected = len(macros) * arguments.macro_mw
        if abs(fixed - expected) > FIXED_TOLERANCE_MW:
            raise InputError(
                f"sign-off power less the instances is {fixed:.3f} mW, not {len(macros)} x {arguments.macro_mw} = {expected:.3f} mW"
            )

        macro, gate, tree, sequential, combinational = (sums[part] for part in ("macro", "gate", "tree", "sequential", "combinational"))
        cell_leakage = gate[2] + tree[2] + sequential[2] + combinational[2]
        parts = [
            ("SRAM clock pins", "internal power of the macros", macro[0], macro[3]),
            ("SRAM outputs", "switching power of the macros' output nets", macro[1], macro[3]),
            ("SRAM fixed", f"sign-off power less the instances, {len(macros)} x {arguments.macro_mw} mW", fixed, len(macros)),
            ("SRAM leakage", "leakage of the macros", macro[2], macro[3]),
            ("sequential", "flops, internal and output switching", sequential[0] + sequential[1], sequential[3]),
            ("clock gates", "ICG cells, internal and output switching", gate[0] + gate[1], gate[3]),
            ("clock tree", "buffers and inverters on clock nets", tree[0] + tree[1], tree[3]),
            ("combinational", "all other cells, internal and output switching", combinational[0] + combinational[1], combinational[3]),
            ("cell leakage", "leakage of the standard cells", cell_leakage, gate[3] + tree[3] + sequential[3] + combinational[3]),
        ]
        total = sum(part[2] for part in parts)

        print(f"Power by part of {arguments.run}, typical corner, workload activity")
        print("The clock tree is every buffer or inverter whose output net reaches a flop, clock gate or")
        print("SRAM clock pin through buffers, inverters and clock gates.")
        print("The sign-off sequential, clock and combinational figures include the leakage of their cells,")
        print("and its clock figure takes the clock gates with the clock tree.")
        print("The sign-off macro figure holds all of the macros' power with the fixed part, and its leakage")
        print("figure includes the leakage of the macros.")

        rows = [(name, f"{power:.3f}", f"{100.0 * power / total:.1f}", count, meaning) for name, meaning, power, count in parts]
        rows.append(("total", f"{total:.3f}", "100.0", sum(entry[3] for entry in sums.values()), "sum of the parts"))
        print_table("Power by part", ["part", "mW", "%", "instances", "holds"], rows, arguments.rst)

        # against the sign-off figures
        here = {
            "power_mw": total,
            "sequential_power_mw": sequential[0] + sequential[1] + sequential[2],
            "combinational_power_mw": sum(combinational[:3]),
            "clock_power_mw": sum(tree[:3]) + sum(gate[:3]),
            "macro_power_mw": sum(macro[:3]) + fixed,
            "leakage_power_mw": macro[2] + cell_leakage,
        }
        grouped = {
            "power_mw": "sum of the parts",
            "sequential_power_mw": "sequential and its leakage",
            "combinational_power_mw": "combinational and its leakage",
            "clock_power_mw": "clock tree and clock gates with their leakage",
            "macro_power_mw": "SRAM clock pins, outputs, fixed and leakage",
            "leakage_power_mw": "SRAM leakage and cell leakage",
        }
        rows = [
            (name, f"{figures[name]:.3f}", f"{here[name]:.3f}", f"{round(here[name] - figures[name], 3) + 0.0:+.3f}", grouped[name])
            for name in FIGURES
        ]
        print_table("Sign-off figures against the parts", ["figure", "sign-off mW", "here mW", "difference", "parts summed"], rows, arguments.rst)

        # macros
        rows = []
        for name, cell, internal, switching, leakage in sorted(macros, key=lambda macro: natural_key(macro_label(macro[0]))):
            rates = []
            for pin in MACRO_CLOCK_PINS:
                key = f"{name}.{pin}"
                if key in activity:
                    rates.append(f"{pin} {activity[key][0] / core_rate:.4f}")
            if not rates:
                raise InputError(f"no activity for a clock pin of {name}")
            rows.append((macro_label(name), name, cell, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", ", ".join(rates)))
        print_table(
            f"SRAM macros, clock pin toggle rate as a fraction of {arguments.clock}",
            ["macro", "instance", "cell", "internal mW", "switching mW", "leakage mW", "clock rate"],
            rows,
            arguments.rst,
        )

        off = abs(total - figures["power_mw"]) / figures["power_mw"]
        if off > TOTAL_TOLERANCE:
            raise InputError(f"total {total:.3f} mW differs from the sign-off {figures['power_mw']:.3f} mW by {100.0 * off:.2f} %")
    except (InputError, OSError) as error:
        print(f"power_parts: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
