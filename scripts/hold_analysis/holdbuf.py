import re
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
FOLDER = PROJECT / "build" / "hold_analysis"
VIEWS = PROJECT / "build" / "pnr"
PARTITIONS = {"u_eq0": "luteq_eq_tall", "u_eq1": "luteq_eq_wide", "u_eq2": "luteq_eq_tall",
              "u_eq3": "luteq_eq_wide", "u_upd": "luteq_upd"}
RUNS = ["fast_func", "slow_func", "fast_flow", "slow_flow"]


def number(text):
    return float(text) if text not in ("", "none") else None


def clock_tree_tables(block, corner):
    text = (VIEWS / block / f"{block}_{corner}.lib").read_text()
    templates = {name: [float(v) for v in index.split(",")] for name, index in
                 re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
    pin = text[text.index('pin("clk")'):]
    pin = pin[:pin.index("\n    pin(", 1)] if "\n    pin(" in pin[1:] else pin
    tables = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)" % kind, pin)
        if not match:
            raise ValueError(f"{block} {corner}: no {kind}_clock_tree_path on clk")
        tables[kind] = (templates[match.group(1)], [float(v) for v in match.group(2).split(",")])
    return tables


def lookup(table, slew):
    index, values = table
    for low, high, a, b in zip(index, index[1:], values, values[1:]):
        if slew <= high or high == index[-1]:
            return a + (b - a) * (slew - low) / (high - low)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def module_of(pin):
    instance = instance_of(pin)
    if not instance:
        return "ports"
    if instance in PARTITIONS:
        return instance + " pins"
    return instance.split(".")[0]


def stage_of(pin):
    instance = instance_of(pin)
    if not instance:
        return re.sub(r"\[\d+\]$", "", pin)
    if instance in PARTITIONS:
        return instance + "/" + re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    instance = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]", "", instance)


def load_run(run):
    path = FOLDER / f"{run}.tsv"
    data = {"buffer": {}, "reach": {}, "hold": {}, "setup": {}, "clock": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        tag = fields[0]
        if tag == "buffer":
            data["buffer"][fields[1]] = {"cell": fields[2], "driver": fields[3], "loads": fields[4].split()}
        elif tag == "reach":
            data["reach"][fields[1]] = fields[2].split() if len(fields) > 2 else []
        elif tag == "hold":
            if fields[2] == "none":
                raise ValueError(f"{run}: no hold path to {fields[1]}")
            (end, launch, launch_early, launch_late, capture, capture_early, capture_late,
             arrival, required, slack, buffers, buffer_delay) = fields[1:13]
            data["hold"][end] = {
                "launch": launch, "launch_early": float(launch_early), "launch_late": float(launch_late),
                "capture": capture, "capture_early": number(capture_early), "capture_late": number(capture_late),
                "arrival": float(arrival), "required": float(required), "slack": float(slack),
                "buffers": int(buffers), "buffer_delay": float(buffer_delay)}
        elif tag == "setup":
            data["setup"][fields[1]] = number(fields[2])
        elif tag == "clock":
            pin, cell, early, late, slew, hold_in, setup_in, hold_out, setup_out = (fields[1:] + [""] * 9)[:9]
            data["clock"][pin] = {"cell": cell, "early": float(early), "late": float(late), "slew": float(slew),
                                  "hold_in": number(hold_in), "setup_in": number(setup_in),
                                  "hold_out": number(hold_out), "setup_out": number(setup_out)}
        else:
            raise ValueError(f"{run}: unparsed line {line[:80]!r}")
    return data


def chains(buffers):
    # each buffer's downstream hold buffers, and the head of its chain
    children = defaultdict(list)
    for name, buffer in buffers.items():
        for load in buffer["loads"]:
            cell = load.split("/")[0]
            if cell in buffers:
                children[name].append(cell)
    head = {}
    for name, buffer in buffers.items():
        driver = buffer["driver"].split("/")[0]
        if driver not in buffers:
            stack = [name]
            while stack:
                cell = stack.pop()
                head[cell] = name
                stack.extend(children[cell])
    if len(head) != len(buffers):
        raise ValueError(f"{len(buffers) - len(head)} hold buffers are on no chain from a non-hold driver")
    return children, head


def served(buffers, children, reach):
    ends = {}

    def walk(name):
        if name in ends:
            return ends[name]
        found = set(reach.get(name, []))
        for child in children[name]:
            found |= walk(child)
        ends[name] = found
        return found

    for name in buffers:
        walk(name)
        if not ends[name]:
            raise ValueError(f"{name} reaches no endpoint")
    return ends
