#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from pathlib import Path

TOP = "luteq"
PARTITIONS = ["luteq_eq_tall", "luteq_eq_wide", "luteq_upd"]

# an item reads "0.83 % (at most 2.5), 6.2 mV at INSTANCE (X, Y)"
DROP_TEXT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V\s*$", re.M)
INSTANCE = re.compile(r"^\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(", re.M)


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


def instances(run):
    """{instance: level} of the partitions in the top's final netlist."""
    netlist = run / "layout" / "final.v"
    found = {name: level for level, name in INSTANCE.findall(netlist.read_text(errors="replace"))}
    if not found:
        raise ValueError(f"{netlist} holds no partition")
    return found


def drops_at(run, rail, names):
    """{instance: drop in percent} of the top's grid at each partition's supply pins."""
    log = (run / "ir" / f"{rail}.log").read_text(errors="replace")
    supply = SUPPLY.search(log)
    if not supply:
        raise ValueError(f"{run}/ir/{rail}.log gives no supply voltage")
    supply = float(supply.group(1))
    nominal = supply if supply > 0 else None
    worst = {}
    with open(run / "ir" / f"{rail}.voltage.csv", newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, [])
        if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
            raise ValueError(f"{run}/ir/{rail}.voltage.csv has the header {header}")
        for row in rows:
            if len(row) != len(header):
                raise ValueError(f"{run}/ir/{rail}.voltage.csv: unparsed row {row}")
            # the grid analysis names a block's nodes INSTANCE_N
            name = re.sub(r"_\d+$", "", row[0].replace("\\", ""))
            if name not in names and row[0] not in names:
                continue
            name = row[0] if row[0] in names else name
            volts = float(row[-1])
            drop = 100.0 * ((supply - volts) / nominal if nominal else volts / reference(run, rail))
            worst[name] = max(drop, worst.get(name, drop))
    missing = [name for name in names if name not in worst]
    if missing:
        raise ValueError(f"{run}/ir/{rail}.voltage.csv has no node of {', '.join(missing)}")
    return worst


def reference(run, rail):
    """The supply against which a ground rail's rise counts, from the top's power rail."""
    for log in sorted((run / "ir").glob("*.log")):
        supply = SUPPLY.search(log.read_text(errors="replace"))
        if supply and float(supply.group(1)) > 0:
            return float(supply.group(1))
    raise ValueError(f"{run}/ir names no rail with a supply above 0 V")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each partition added to the top's at that partition.")
    parser.add_argument("--root", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off run folder from elsewhere")
    parser.add_argument("--limit", type=float, default=3.0, help="largest summed drop per rail, in percent")
    parser.add_argument("--top-share", type=float, default=2.5, help="the top's share of the limit, in percent")
    parser.add_argument("--partition-share", type=float, default=0.5, help="each partition's share, in percent")
    args = parser.parse_args()

    runs = {level: Path(args.root) / level for level in [TOP] + PARTITIONS}
    for item in args.run:
        level, _, folder = item.partition("=")
        if level not in runs or not folder:
            parser.error(f"{item}: give LEVEL=FOLDER with LEVEL one of {', '.join(runs)}")
        runs[level] = Path(folder)

    levels = {}
    failed = False
    for level, run in runs.items():
        try:
            levels[level] = drops(run / "report.json")
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            print(f"FAIL  {level}: {run}/report.json: {error}")
            failed = True
    if failed:
        return 2

    rails = sorted(set().union(*levels.values()))
    absent = [f"{rail} at {level}" for rail in rails for level, found in levels.items() if rail not in found]
    if absent:
        print(f"FAIL  no figure for {', '.join(absent)}")
        return 2
    try:
        placed = instances(runs[TOP])
        at = {rail: drops_at(runs[TOP], rail, placed) for rail in rails}
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL  {TOP}: {error}")
        return 2

    # the top's own worst drop counts every node, so no partition pin may lie below it
    for rail in rails:
        for name, drop in at[rail].items():
            if drop > levels[TOP][rail] + 1e-3:
                print(f"FAIL  {TOP}: {rail} drops {drop:.3f}% at {name} in its voltage file, "
                      f"over the {levels[TOP][rail]:.3f}% of its report")
                return 2

    print(f"{'rail':<5} {'instance':<8} {'level':<14} {'top %':>7} {'own %':>7} {'sum %':>7}")
    worst = {}
    for rail in rails:
        sums = {"top alone": levels[TOP][rail]}
        print(f"{rail:<5} {'-':<8} {TOP:<14} {levels[TOP][rail]:>7.3f} {'':>7} {levels[TOP][rail]:>7.3f}")
        for name, level in sorted(placed.items()):
            total = at[rail][name] + levels[level][rail]
            sums[name] = total
            print(f"{rail:<5} {name:<8} {level:<14} {at[rail][name]:>7.3f} {levels[level][rail]:>7.3f} {total:>7.3f}")
        worst[rail] = max(sums.items(), key=lambda item: item[1])
        for level in [TOP] + PARTITIONS:
            share = args.top_share if level == TOP else args.partition_share
            if levels[level][rail] > share:
                print(f"note  {level} uses {levels[level][rail]:.3f}% on {rail}, over its share of {share:g}%")
    over = [rail for rail, (_, total) in worst.items() if total > args.limit]
    figures = ", ".join(f"{rail} {total:.3f}% at {name}" for rail, (name, total) in worst.items())
    print(f"{'FAIL' if over else 'PASS'}  summed drop {figures} (limit {args.limit:g}% per rail)")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
