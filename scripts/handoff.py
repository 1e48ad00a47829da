#!/usr/bin/env python3
"""Collect the hand-off views of each level from where the flow and sign-off made them."""

import argparse
import re
import shutil
import sys
import tomllib
from pathlib import Path

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def sdc_files(first):
    """An SDC and the project's SDCs that it sources, in reading order."""
    found, queue = [], [Path(first)]
    while queue:
        sdc = queue.pop(0)
        if sdc in found:
            continue
        found.append(sdc)
        if sdc.exists():
            queue += [Path(name) for name in re.findall(r"^\s*source\s+(constraints/\S+)", sdc.read_text(), re.M)]
    return found


def views(level, partition, signoff_dir):
    """(source, name in the hand-off folder) of every view of a level."""
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    files = config.get("files", {})
    wanted = []
    for key in ["gds", "def"]:
        if key not in files:
            wanted.append((Path(f"signoff/{level}.toml [files] {key}"), None))
    layout = Path(files.get("def", f"build/pnr/{level}/final.def"))
    wanted.append((Path(files.get("gds", f"build/pnr/{level}/final.gds")), f"{level}.gds"))

    # the netlist written with the database that the layout's DEF was copied from
    wanted.append((layout.parent / "results/asap7" / level / "base/6_final.v", f"{level}.v"))

    if partition:
        wanted.append((Path(f"build/pnr/{level}/{level}.lef"), f"{level}.lef"))
        for corner in CORNERS.values():
            wanted.append((Path(f"build/pnr/{level}/{level}_{corner}.lib"), f"{level}_{corner}.lib"))
    for corner, name in CORNERS.items():
        wanted.append((signoff_dir / level / "parasitics" / f"{corner}.spef", f"{level}_{name}.spef"))
    for mode in config.get("mode", []):
        for sdc in mode.get("sdc", []):
            for source in sdc_files(sdc):
                wanted.append((source, str(source)))
    return layout, wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    problems = []
    for level in args.levels:
        layout, wanted = views(level, level in args.partition, Path(args.signoff))
        target = Path(args.out) / level
        shutil.rmtree(target, ignore_errors=True)
        target.mkdir(parents=True)
        for source, name in wanted:
            if name is None or not source.is_file():
                problems.append(f"{level}: missing {source}")
                continue
            # parasitics from a sign-off run older than the layout belong to another layout
            if source.suffix == ".spef" and layout.exists() and source.stat().st_mtime < layout.stat().st_mtime:
                problems.append(f"{level}: {source} is older than {layout}")
                continue
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target / name)
            print(f"{level}: {source} -> {target / name}")

    for problem in problems:
        print(problem)
    print(f"hand-off views: {len(args.levels)} levels, {len(problems)} missing or stale")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
