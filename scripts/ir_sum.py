#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

TOP = "luteq"
PARTITIONS = ["luteq_eq_tall", "luteq_eq_wide", "luteq_upd"]

# an item reads "0.83 % (at most 2.5), 6.2 mV at INSTANCE (X, Y)"
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def drops(path):
    """{rail: drop in percent} of one level's sign-off run."""
    report = json.loads(path.read_text())
    if "ir" in report.get("not_run", []):
        raise ValueError("the run left out the ir check")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("the report has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise ValueError(f"no drop was measured on {rail}: {item.get('text', '')!r}")
        found[rail] = float(match.group(1))
    if not found:
        raise ValueError("the ir check names no rail")
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        raise ValueError("the figure ir_drop_pct is missing")
    # the items are printed to five digits, the figure is exact
    if abs(max(found.values()) - worst) > 1e-4 * max(1.0, worst):
        raise ValueError(f"the rails' worst drop {max(found.values())} is not the figure ir_drop_pct {worst}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top and the worst partition, added per rail.")
    parser.add_argument("--root", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's report.json from elsewhere")
    parser.add_argument("--limit", type=float, default=3.0, help="largest summed drop per rail, in percent")
    parser.add_argument("--top-share", type=float, default=2.5, help="the top's share of the limit, in percent")
    parser.add_argument("--partition-share", type=float, default=0.5, help="each partition's share, in percent")
    args = parser.parse_args()

    paths = {level: Path(args.root) / level / "report.json" for level in [TOP] + PARTITIONS}
    for item in args.report:
        level, _, path = item.partition("=")
        if level not in paths or not path:
            parser.error(f"{item}: give LEVEL=FILE with LEVEL one of {', '.join(paths)}")
        paths[level] = Path(path)

    levels = {}
    missing = False
    for level, path in paths.items():
        try:
            levels[level] = drops(path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"FAIL  {level}: {path}: {error}")
            missing = True
    if missing:
        return 2

    rails = sorted(set().union(*levels.values()))
    failed = False
    print(f"{'rail':<8} {'top %':>7} {'worst partition':<16} {'%':>7} {'sum %':>7} {'limit %':>8}")
    for rail in rails:
        absent = [level for level, found in levels.items() if rail not in found]
        if absent:
            print(f"FAIL  {rail}: no figure at {', '.join(absent)}")
            failed = True
            continue
        top = levels[TOP][rail]
        partition = max(PARTITIONS, key=lambda level: levels[level][rail])
        total = top + levels[partition][rail]
        print(f"{rail:<8} {top:>7.3f} {partition:<16} {levels[partition][rail]:>7.3f} {total:>7.3f} {args.limit:>8g}")
        for level in [TOP] + PARTITIONS:
            share = args.top_share if level == TOP else args.partition_share
            if levels[level][rail] > share:
                print(f"note  {level} uses {levels[level][rail]:.3f}% on {rail}, over its share of {share:g}%")
        if total > args.limit:
            failed = True
    print(f"{'FAIL' if failed else 'PASS'}  summed drop on {len(rails)} rails against {args.limit:g}% per rail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
