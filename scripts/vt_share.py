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

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
DEF_COUNT = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;", re.M)

# tokens of a gate-level netlist: escaped names, names, sized numbers, strings and punctuation
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|[()\[\]{},;:.=#~&|^+\-*/<>!?@]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def def_masters(path, text):
    count = DEF_COUNT.search(text)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not count or not section:
        raise ValueError(f"{path}: COMPONENTS section has no count or no end")
    masters = []
    for statement in section.group(1).split(";"):
        if not statement.strip():
            continue
        match = DEF_COMPONENT.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed component {statement.strip()[:80]!r}")
        masters.append(match.group(2))
    if len(masters) != int(count.group(1)):
        raise ValueError(f"{path}: COMPONENTS counts {count.group(1)} and lists {len(masters)}")
    return masters


def verilog_masters(path, text):
    """Master of every instance in a netlist of one flat module; any other statement is an error."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = []
    modules = 0
    statement = []
    start = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not statement:
            start = match.start()
        if token == "endmodule" and not statement:
            continue
        if token != ";":
            statement.append(token)
            continue
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
        elif head in DECLARATIONS or head == "assign":
            pass
        elif (len(statement) >= 4 and re.match(r"[A-Za-z_]", head) and statement[2] == "("
              and statement[-1] == ")" and (statement[1].startswith("\\") or re.match(r"[A-Za-z_]", statement[1]))):
            masters.append(head)
        else:
            line = text.count("\n", 0, start) + 1
            raise ValueError(f"{path}: unparsed statement at line {line}: {' '.join(statement)[:80]!r}")
        statement = []
    if statement:
        raise ValueError(f"{path}: the netlist ends inside a statement: {' '.join(statement)[:80]!r}")
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, where one flat module is read")
    return masters


def masters_of(path):
    """Master name of every instance in a DEF or a gate-level netlist."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    if DEF_COUNT.search(text):
        return def_masters(path, text)
    if re.search(r"^\s*module\s", text, re.M):
        return verilog_masters(path, text)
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
            counts["macro:" + master] += 1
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
    macros = sorted({key.split(":", 1)[1] for level in counts.values() for key in level if key.startswith("macro:")})
    print(f"taps, fillers, decaps, partitions and macros ({', '.join(macros) or 'none'}) are not counted as cells")

    over = [name for name, level in counts.items() if share(level) > args.limit]
    if share(total) > args.limit:
        over.append(scope)
    levels = ", ".join(f"{name} {share(level):.1f}%" for name, level in counts.items())
    verdict = "FAIL" if over else "PASS"
    print(f"{verdict}  SLVT share {share(total):.2f}% of {cells(total)} cells over the {scope} "
          f"({levels}; limit {args.limit:g}%{', over at ' + ', '.join(over) if over else ''})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
