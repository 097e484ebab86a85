#!/usr/bin/env python3
"""Cut the base DEF by hand into a reshaped DEF and broken copies, and run the reshape check on each."""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_reshape  # noqa: E402

moved_instances = check_reshape.moved_instances
HALO = 1400

# each broken copy and the check lines it must fail
CASES = {
    "west_pin_one_track": ["west pins unchanged"],
    "south_pin_to_north": ["south pins unchanged", "pins on the north edge"],
    "east_pins_swapped": ["east pins in order", "east pins moved with the edge"],
    "east_pin_on_m6": ["east pins, layer and shape", "east pins moved with the edge"],
    "east_pin_off_pitch": ["east pin pitch", "east pins moved with the edge"],
    "east_pins_left_behind": ["east pins moved with the edge"],
    "port_missing": ["signal pins, same ports", "east pins in order", "east pin pitch"],
    "macro_flipped": ["macros, place and orientation"],
    "macro_in_strip": ["macros, place and orientation", "macros outside the strip"],
    "strip_one_site_short": ["strip depth as released"],
    "strip_one_site_deep": ["strip depth as released"],
    "strip_under_floor": ["strip depth as released", "utilization after the cut", "utilization as built"],
    "strip_far_too_deep": ["strip depth as released"],
    "north_edge_moved": ["outline, east edge only", "strip record"],
    "every_cell_moved": ["moved standard cells"],
    "record_wrong": ["strip record"],
}

# Where the cut leaves utilization within a site of 55 %, as at release
# 1.0, a strip one site short also fails that line.
MAY_ALSO_FAIL = {"strip_one_site_short": ["utilization after the cut"]}

# Sites off the released strip for the copy whose cells as built fall under
# 54 %, and for one far too deep. One site moves that figure by only about
# 0.02 %.
UNDER_FLOOR_SITES = -150
FAR_TOO_DEEP_SITES = 90


def released_strip(base, sites, core_sites):
    """The released strip depth (DBU): the base core less the reshaped core's sites."""
    site_width, row_height = (round(value * base.dbu) for value in sites[check_reshape.SITE])
    left, bottom, right, top = check_reshape.core_of(base, site_width, row_height)
    return (right - left) - core_sites * site_width, site_width, row_height


def cut(base_text, masters, grid, strip, shift_cells=0, move_pins=True):
    """The base with the east strip cut off: the lines of a reshaped DEF and its record."""
    site, row_height = grid
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", base_text, re.M)
    die_left, die_bottom, die_right, die_top = (int(value) for value in die.groups())
    rows = [(int(x), int(y), int(count))
            for x, y, count in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1", base_text, re.M)]
    core_right = max(x + count * site for x, _y, count in rows)
    line = core_right - strip

    # The cells east of the last macro are squeezed west into what is left,
    # so that the count of moved cells is close to what a real cut moves.
    macro_right = 0
    for name, master, x, orient in re.findall(r"^\s+- (\S+) (\S+) \+ FIXED \( (\d+) \d+ \) (\w+) ;", base_text, re.M):
        if masters.get(master, {}).get("class") == "BLOCK":
            macro_right = max(macro_right, int(x) + round(masters[master]["size"][0] * 1000))
    squeeze_from = (macro_right + HALO + site - 1) // site * site
    scale = (line - squeeze_from) / (core_right - squeeze_from)

    lines = []
    section = None
    count = 0
    component = re.compile(r"^(\s+- (\S+) (\S+) \+ (?:SOURCE \w+ \+ )?(PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \w+ ;)$")
    for text in base_text.split("\n"):
        if text.startswith("DIEAREA"):
            text = "DIEAREA ( %d %d ) ( %d %d ) ;" % (die_left, die_bottom, die_right - strip, die_top)
        elif text.startswith("ROW "):
            words = text.split()
            x, count_x = int(words[3]), int(words[7])
            if x >= line:
                continue
            words[7] = str(min(count_x, (line - x) // site))
            text = " ".join(words)
        elif text.startswith("COMPONENTS "):
            section = "components"
        elif text.startswith("END COMPONENTS"):
            section = None
        elif text.startswith("PINS "):
            section = "pins"
        elif text.startswith("END PINS"):
            section = None
        elif section == "components":
            match = component.match(text)
            if not match:
                raise ValueError("unparsed component: " + text)
            master, x = match.group(3), int(match.group(5))
            width = round(masters[master]["size"][0] * 1000)
            kind = moved_instances.kind(master)
            if kind in ("fill", "tap") and x + width > line:
                continue
            if kind == "cell":
                if x >= squeeze_from:
                    x = squeeze_from + round((x - squeeze_from) * scale / site) * site
                    x = min(x, line - width)
                x += shift_cells
            text = "%s%d%s" % (match.group(1), x, match.group(6))
            count += 1
        elif section == "pins":
            fixed = re.match(r"^(\s+\+ FIXED \( )(\d+)( \d+ \) \w+ ;)$", text)
            if fixed and move_pins and int(fixed.group(2)) >= die_right - 200:
                text = "%s%d%s" % (fixed.group(1), int(fixed.group(2)) - strip, fixed.group(3))
        lines.append(text)
    text = "\n".join(lines)
    text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % count, text, flags=re.M)
    core_left = min(row[0] for row in rows)
    core_bottom = min(row[1] for row in rows)
    core_top = max(row[1] for row in rows) + row_height
    record = {"strip_depth_um": "%.3f" % (strip / 1000),
              "die_um": "%.3f x %.3f" % ((die_right - strip - die_left) / 1000, (die_top - die_bottom) / 1000),
              "core_um": "%.3f x %.3f" % ((line - core_left) / 1000, (core_top - core_bottom) / 1000)}
    return text, record


def pin_block(text, name):
    match = re.search(r"^    - %s \+ NET .*?;\n" % re.escape(name), text, re.M | re.S)
    if not match:
        raise ValueError("no pin " + name)
    return match


def edit_pin(text, name, edit):
    match = pin_block(text, name)
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def fixed_at(block):
    x, y = re.search(r"\+ FIXED \( (\d+) (\d+) \)", block).groups()
    return int(x), int(y)


def move_pin(x, y):
    return lambda block: re.sub(r"\+ FIXED \( \d+ \d+ \)", "+ FIXED ( %d %d )" % (x, y), block)


def broken(name, good, base_text, masters, grid, strip, record):
    site = grid[0]
    text, data = good, dict(record)
    if name == "west_pin_one_track":
        x, y = fixed_at(pin_block(text, "parse_valid[0]").group(0))
        text = edit_pin(text, "parse_valid[0]", move_pin(x, y + 48))
    elif name == "south_pin_to_north":
        x, _ = fixed_at(pin_block(text, "irq").group(0))
        top = int(re.search(r"^DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text, re.M).group(1))
        text = edit_pin(text, "irq", move_pin(x, top - 96))
    elif name == "east_pins_swapped":
        first = fixed_at(pin_block(text, "qm_disp_valid[0]").group(0))
        second = fixed_at(pin_block(text, "qm_disp_credit[0]").group(0))
        text = edit_pin(text, "qm_disp_valid[0]", move_pin(*second))
        text = edit_pin(text, "qm_disp_credit[0]", move_pin(*first))
    elif name == "east_pin_on_m6":
        text = edit_pin(text, "qm_link_up", lambda block: block.replace("LAYER M4", "LAYER M6"))
    elif name == "east_pin_off_pitch":
        x, y = fixed_at(pin_block(text, "qm_link_up").group(0))
        text = edit_pin(text, "qm_link_up", move_pin(x, y + 48))
    elif name == "east_pins_left_behind":
        text, _ = cut(base_text, masters, grid, strip, move_pins=False)
    elif name == "port_missing":
        match = pin_block(text, "qm_link_up")
        text = text[:match.start()] + text[match.end():]
        text = re.sub(r"^PINS (\d+) ;", lambda m: "PINS %d ;" % (int(m.group(1)) - 1), text, flags=re.M)
    elif name == "macro_flipped":
        text = re.sub(r"(- u_xbar\.g_bank\\\[7\\\]\.u_bank\.u_ram\.u_ram \S+ \+ FIXED \( \d+ \d+ \) )N ;", r"\1FN ;", text)
    elif name == "macro_in_strip":
        # half of the macro east of the new core edge
        macro = re.compile(r"(- u_xbar\.g_bank\\\[7\\\]\.u_bank\.u_ram\.u_ram (\S+) \+ FIXED \( )\d+")
        rows = re.findall(r"^ROW \S+ \S+ (\d+) \d+ \S+ DO (\d+) BY 1", text, re.M)
        line = max(int(x) + int(count) * site for x, count in rows)
        width = round(masters[macro.search(text).group(2)]["size"][0] * 1000)
        text = macro.sub(lambda m: "%s%d" % (m.group(1), (line - width // 2) // site * site), text)
    elif name == "strip_one_site_short":
        text, data = cut(base_text, masters, grid, strip - site)
    elif name == "strip_one_site_deep":
        text, data = cut(base_text, masters, grid, strip + site)
    elif name == "strip_under_floor":
        text, data = cut(base_text, masters, grid, strip + UNDER_FLOOR_SITES * site)
    elif name == "strip_far_too_deep":
        text, data = cut(base_text, masters, grid, strip + FAR_TOO_DEEP_SITES * site)
    elif name == "north_edge_moved":
        text = re.sub(r"^(DIEAREA \( \d+ \d+ \) \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 270),
                      text, flags=re.M)
    elif name == "every_cell_moved":
        text, data = cut(base_text, masters, grid, strip, shift_cells=site)
    elif name == "record_wrong":
        data["strip_depth_um"] = "%.3f" % ((strip - site) / 1000)
    if text == good and data == record:
        raise ValueError("case %s changed nothing" % name)
    return text, data


def run_check(base_def, reshaped_def, record_path, log_path, core_sites):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_reshape.py"), base_def, reshaped_def, record_path,
               "--core-sites", str(core_sites)]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(log_path, "w") as stream:
        stream.write(done.stdout + done.stderr)
    failed = set()
    for line in done.stdout.splitlines():
        match = re.match(r"^FAIL (.+?)\s{2,}", line)
        if match:
            failed.add(match.group(1).strip())
    return done.returncode, failed, done.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("out_dir")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--core-sites", type=int, required=True, help="sites of the released reshaped core")
    args = parser.parse_args()

    os.makedirs(args.out_dir, exist_ok=True)
    masters, sites = check_reshape.read_lefs(args.lef_dir)
    with open(args.base_def) as stream:
        base_text = stream.read()
    strip, site_width, row_height = released_strip(moved_instances.read_def(args.base_def), sites, args.core_sites)
    grid = (site_width, row_height)
    print("released strip: %.3f um (%d sites)" % (strip / 1000, strip // site_width))
    good, record = cut(base_text, masters, grid, strip)

    def write(name, text, data):
        def_path = os.path.join(args.out_dir, name + ".def")
        record_path = os.path.join(args.out_dir, name + "_cut.txt")
        with open(def_path, "w") as stream:
            stream.write(text)
        with open(record_path, "w") as stream:
            stream.write("".join("%s=%s\n" % item for item in data.items()))
        return def_path, record_path

    def check(name, text, data):
        def_path, record_path = write(name, text, data)
        return run_check(args.base_def, def_path, record_path, os.path.join(args.out_dir, name + ".log"),
                         args.core_sites)

    copies = {name: broken(name, good, base_text, masters, grid, strip, record) for name in CASES}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        clean = pool.submit(check, "cut", good, record)
        runs = {name: pool.submit(check, name, *copy) for name, copy in copies.items()}
        status, _failed, output = clean.result()
        clean_passed = status == 0
        print("cut (exit %d):" % status)
        print("".join("  " + line + "\n" for line in output.splitlines()), end="")

        misses = 0
        for name, expected in CASES.items():
            status, failed, _output = runs[name].result()
            missing = [line for line in expected if line not in failed]
            stray = sorted(failed - set(expected) - set(MAY_ALSO_FAIL.get(name, [])))
            ok = status != 0 and not missing and not stray
            misses += not ok
            print("%-4s %-26s exit %d, failed: %s%s%s" % (
                "ok" if ok else "MISS", name, status, ", ".join(sorted(failed)) or "nothing",
                "; expected also: " + ", ".join(missing) if missing else "",
                "; not expected: " + ", ".join(stray) if stray else ""))
    print("bad inputs: %d of %d caught as expected, clean cut %s"
          % (len(CASES) - misses, len(CASES), "passed" if clean_passed else "FAILED"))
    return 0 if clean_passed and not misses else 1

if __name__ == "__main__":
    sys.exit(main())
