#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

# threshold flavours by the kit's cell name suffix
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

# taps, fillers and decaps carry no logic and are not counted as cells
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def masters_of(path):
    """Master name of every instance in a DEF or a gate-level netlist."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: COMPONENTS section has no end")
        return [master for _, master in DEF_COMPONENT.findall(section.group(1))]
    if re.search(r"^\s*module\s", text, re.M):
        return [master for master, _ in VERILOG_INSTANCE.findall(text) if master not in VERILOG_WORDS]
    raise ValueError(f"{path}: neither a DEF with COMPONENTS nor a Verilog netlist")


def count_level(path, levels):
    counts = Counter()
    for master in masters_of(path):
        match = CELL_NAME.search(master)
        if master in levels:
            counts["partition:" + master] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        elif match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            counts["macro"] += 1
    return counts


def cells(counts):
    return sum(counts[name] for name in FLAVOURS.values())


def share(counts):
    return 100.0 * counts["SLVT"] / cells(counts)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level and of the hierarchy.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FILE", help="a level's placed or final DEF, or its netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of the cells, in percent")
    args = parser.parse_args()

    files = {}
    for item in args.levels:
        name, _, path = item.partition("=")
        if not name or not path:
            parser.error(f"{item}: give LEVEL=FILE")
        files[name] = path

    counts = {}
    for name, path in files.items():
        try:
            counts[name] = count_level(path, set(files))
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            return 2
        if not cells(counts[name]):
            print(f"FAIL  {name}: no standard cells found in {path}")
            return 2

    # a level that holds others is the top, and each copy of a partition counts
    tops = [name for name in files if any(key.startswith("partition:") for key in counts[name])]
    if len(tops) > 1:
        print(f"FAIL  more than one level holds partitions: {', '.join(tops)}")
        return 2
    copies = Counter({name: 1 for name in files})
    if tops:
        for name in files:
            if name != tops[0]:
                copies[name] = counts[tops[0]]["partition:" + name]
                if not copies[name]:
                    print(f"FAIL  {tops[0]} holds no instance of {name}")
                    return 2

    print(f"{'level':<16} {'copies':>6} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    total = Counter()
    for name, level in counts.items():
        print(f"{name:<16} {copies[name]:>6} {cells(level):>8} {level['LVT']:>8} {level['RVT']:>8} "
              f"{level['SLVT']:>8} {share(level):>7.2f}")
        for flavour in FLAVOURS.values():
            total[flavour] += copies[name] * level[flavour]
    scope = "hierarchy" if tops else "sum"
    print(f"{scope:<16} {'':>6} {cells(total):>8} {total['LVT']:>8} {total['RVT']:>8} "
          f"{total['SLVT']:>8} {share(total):>7.2f}")
    print("taps, fillers, decaps, macros and partitions are not counted as cells")

    verdict = "PASS" if share(total) <= args.limit else "FAIL"
    print(f"{verdict}  SLVT share {share(total):.2f}% of {cells(total)} cells (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
