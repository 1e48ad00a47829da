#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# repair names every hold buffer that it inserts hold<N>
HOLD_NAME = re.compile(r"hold\d+")
INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers\.")


def count_def(path):
    declared = None
    components = 0
    holds = 0
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields[:1] == ["-"] and len(fields) >= 3:
                components += 1
                if HOLD_NAME.fullmatch(fields[1]):
                    holds += 1
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    if components != declared:
        raise ValueError(f"{path}: {components} components read, the section declares {declared}")
    return holds


def count_logs(folder):
    logs = sorted(folder.glob("[0-9]*.log"))
    if not logs:
        raise ValueError(f"{folder}: no stage logs")
    stages = {}
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if "hold buffers" in line and "RSZ-0032" in line:
                match = INSERTED.search(line)
                if not match:
                    raise ValueError(f"{log}: unparsed line {line!r}")
                stages[log.stem] = stages.get(log.stem, 0) + int(match.group(1))
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layouts", type=Path, required=True)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    failed = False
    for level in args.levels:
        folder = args.layouts / level
        try:
            placed = count_def(folder / "final.def")
            stages = count_logs(folder / "logs" / "asap7" / level / "base")
        except (OSError, ValueError) as error:
            print(f"{level}: {error}")
            failed = True
            continue
        inserted = sum(stages.values())
        by_stage = ", ".join(f"{stage} {count}" for stage, count in stages.items()) or "none"
        print(f"{level}: {placed} hold buffers in the routed layout, {inserted} inserted ({by_stage})")
        # a later setup pass may remove a hold buffer, but never add one
        if placed > inserted:
            print(f"{level}: more instances named hold<N> than the logs' repair inserted")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
