#!/usr/bin/env python3
"""Change a routed DEF in known ways, and run the mask report on each copy against the original."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# Each copy, whether the report must pass, and what its output must hold:
# for a failing copy the text of a FAIL line, for a passing one a line.
CASES = {
    "unchanged": ("pass", ["masks: changed masks: none"]),
    "eco_on_low_layers": ("pass", ["masks: changed masks: M2, V2, M3", "masks: rerouted nets 1"]),
    "shape_added_on_m8": ("fail", ["held layer M8 changed: 1 added"]),
    "via_added_on_v8": ("fail", ["held layer V8 changed: 1 added", "held layer M8 changed", "held layer M9 changed"]),
    "power_stripe_on_m9": ("fail", ["held layer M9 changed: 1 added, 1 removed", "of special net VDD"]),
    "pin_shape_on_m9": ("fail", ["held layer M9 changed", "of pin VDD"]),
    "cell_moved": ("fail", ["base layers changed: "]),
    "cell_resized": ("fail", ["base layers changed: ", "INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R"]),
    "cell_flipped": ("fail", ["base layers changed: "]),
    "cell_added": ("fail", ["base layers changed: ", "added"]),
    "unparsed_line": ("fail", ["cannot read the inputs", "unparsed NETS entry"]),
    "section_missing": ("fail", ["cannot read the inputs", "no SPECIALNETS section"]),
    "truncated": ("fail", ["cannot read the inputs"]),
}


class Good:
    def __init__(self, path):
        with open(path) as stream:
            self.text = stream.read()
        self.nets_at = self.text.index("\nNETS ")
        self.components_at = self.text.index("\nCOMPONENTS ")

    def routed_net(self, skip=0):
        """Start and end of a routed signal net's statement, and the first point of its routing."""
        found = re.compile(r"^    - (\S+) [^;]*?\+ ROUTED \S+ \( (\d+) (\d+) \)", re.M | re.S)
        for match in found.finditer(self.text, self.nets_at):
            if skip:
                skip -= 1
                continue
            end = self.text.index(";\n", match.start())
            return match.group(1), match.start(), end, int(match.group(2)), int(match.group(3))
        raise ValueError("no routed net")

    def cell(self, master):
        match = re.compile(r"^    - (\S+) %s \+ PLACED \( (\d+) (\d+) \) (\S+) ;$" % re.escape(master), re.M).search(
            self.text, self.components_at)
        if not match:
            raise ValueError("no placed %s" % master)
        return match


def add_routing(good, skip, elements):
    """The good DEF with routing elements added to a net, made from the net's first point."""
    _name, _start, end, x, y = good.routed_net(skip)
    added = "".join("\n      " + element % {"x": x, "y": y} for element in elements)
    return good.text[:end] + added + " " + good.text[end:]


def broken(name, good):
    text = good.text
    if name == "unchanged":
        return None
    if name == "eco_on_low_layers":
        text = add_routing(good, 0, ["NEW M2 ( %(x)d %(y)d ) ( 240000 * )", "NEW M2 ( 240000 %(y)d ) VIA23"])
    elif name == "shape_added_on_m8":
        text = add_routing(good, 0, ["NEW M8 ( %(x)d 60040 ) ( 240000 * )"])
    elif name == "via_added_on_v8":
        text = add_routing(good, 1, ["NEW M8 ( %(x)d 60040 ) VIA89"])
    elif name == "power_stripe_on_m9":
        specials = text.index("\nSPECIALNETS ")
        match = re.compile(r"NEW M9 1600 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)").search(text, specials)
        if not match:
            raise ValueError("no M9 stripe")
        text = text[:match.start()] + "NEW M9 1600 + SHAPE STRIPE ( %s %d ) ( %s %s )" % (
            match.group(1), int(match.group(2)) + 80, match.group(3), match.group(4)) + text[match.end():]
    elif name == "pin_shape_on_m9":
        pins = text.index("\nPINS ")
        match = re.compile(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \)").search(text, pins)
        text = text[:match.start()] + "+ LAYER M9 ( %d %s )" % (int(match.group(1)) - 80, match.group(2)) \
            + text[match.end():]
    elif name in ("cell_moved", "cell_resized", "cell_flipped"):
        match = good.cell("INVx1_ASAP7_75t_R")
        line = match.group(0)
        if name == "cell_moved":
            edited = line.replace("( %s " % match.group(2), "( %d " % (int(match.group(2)) + 54), 1)
        elif name == "cell_resized":
            edited = line.replace(" INVx1_ASAP7_75t_R ", " INVx2_ASAP7_75t_R ", 1)
        else:
            flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[match.group(4)]
            edited = line[:-len(" %s ;" % match.group(4))] + " %s ;" % flipped
        text = text[:match.start()] + edited + text[match.end():]
    elif name == "cell_added":
        match = good.cell("INVx1_ASAP7_75t_R")
        text = text[:match.end()] + "\n    - eco_added_inverter INVx1_ASAP7_75t_R + PLACED ( %s %s ) %s ;" % (
            match.group(2), match.group(3), match.group(4)) + text[match.end():]
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: "COMPONENTS %d ;" % (int(m.group(1)) + 1), text, count=1,
                      flags=re.M)
    elif name == "unparsed_line":
        text = add_routing(good, 2, ["NEW M3 ( %(x)d %(y)d ) SHIFTED ( * 60000 )"])
    elif name == "section_missing":
        start = text.index("\nSPECIALNETS ")
        end = text.index("\nEND SPECIALNETS\n") + len("\nEND SPECIALNETS")
        text = text[:start] + text[end:]
    elif name == "truncated":
        text = text[:good.nets_at + (len(text) - good.nets_at) // 2]
    if text == good.text:
        raise ValueError("case %s changed nothing" % name)
    return text


def run_report(def_path, good_path, hold, tech_lef, log_path):
    command = [sys.executable, os.path.join(ROOT, "scripts", "mask_report.py"), def_path, "--start", good_path,
               "--hold", hold, "--tech-lef", tech_lef]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(log_path, "w") as stream:
        stream.write(done.stdout + done.stderr)
    return done.returncode, done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("good_def")
    parser.add_argument("out_dir")
    parser.add_argument("--hold", default="M6,V6,M7,V7,M8,V8,M9,V9")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--keep", action="store_true", help="keep the changed copies beside their logs")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    good = Good(args.good_def)
    good_path = os.path.abspath(args.good_def)

    # a copy is as large as the layout, so each is removed once it has been read
    def check(name):
        text = broken(name, good)
        def_path = good_path
        if text is not None:
            def_path = os.path.join(args.out_dir, name + ".def")
            with open(def_path, "w") as stream:
                stream.write(text)
            del text
        try:
            return run_report(def_path, good_path, args.hold, args.tech_lef, os.path.join(args.out_dir, name + ".log"))
        finally:
            if def_path != good_path and not args.keep:
                os.remove(def_path)

    misses = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = {name: pool.submit(check, name) for name in CASES}
        for name, (verdict, wanted) in CASES.items():
            status, output = runs[name].result()
            lines = output.splitlines()
            if verdict == "pass":
                ok = status == 0 and "masks: PASS" in lines and all(
                    any(line.startswith(text) for line in lines) for text in wanted)
            else:
                failed = [line for line in lines if line.startswith("masks: FAIL ")]
                ok = status == 1 and all(any(text in line for line in failed) for text in wanted)
            misses += not ok
            shown = [line for line in lines if line.startswith(("masks: FAIL", "masks: changed masks"))]
            print("%-4s %-20s exit %d, expected to %s: %s" % ("ok" if ok else "MISS", name, status, verdict,
                                                               " | ".join(shown)[:300] or "no verdict"))
    print("mask inputs: %d of %d as expected" % (len(CASES) - misses, len(CASES)))
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
