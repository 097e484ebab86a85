#!/usr/bin/env python3
"""Worst rail of each bump alignment's static drop run."""

import argparse
import json
import re
import sys

DROP = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$")


def worst_rail(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    check = report["checks"]["ir"]
    rails = []
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        found = DROP.match(item["text"])
        if not found:
            raise ValueError(f"unread item {item['name']}: {item['text']}")
        percent, limit, millivolts, where = found.groups()
        rails.append((float(percent), item["name"][5:], float(limit), float(millivolts), where, item["status"]))
    if not rails:
        raise ValueError("no drop items")
    return check["status"], max(rails)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--configs", required=True, help="folder with one folder of configuration and log per alignment")
    parser.add_argument("--runs", required=True, help="folder holding the runs ir_ALIGNMENT")
    parser.add_argument("alignments", nargs="+")
    arguments = parser.parse_args()

    failed = False
    for alignment in arguments.alignments:
        run = f"{arguments.runs}/ir_{alignment}"
        try:
            with open(f"{arguments.configs}/{alignment}/run.rc") as handle:
                code = int(handle.read())
            status, (percent, rail, limit, millivolts, where, _) = worst_rail(f"{run}/report.json")
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            print(f"ir {alignment}: FAIL, no result ({error}) in {run}")
            failed = True
            continue
        verdict = "PASS" if status == "pass" and code == 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"ir {alignment}: {verdict}, worst rail {rail} {percent:g} % (limit {limit:g}), "
              f"{millivolts:g} mV at {where}, exit {code}, {run}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
