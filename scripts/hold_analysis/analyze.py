import math
import statistics
import sys
from collections import Counter, defaultdict
from holdbuf import *

MARGIN = 10.0
UNCERTAINTY = 8.0

runs = {run: load_run(run) for run in RUNS}
base = runs["fast_func"]
for run, data in runs.items():
    if set(data["buffer"]) != set(base["buffer"]) or set(data["hold"]) != set(base["hold"]):
        sys.exit(f"{run}: other buffers or endpoints than fast_func")

children, head = chains(base["buffer"])
ends = served(base["buffer"], children, base["reach"])

views = {(part, corner): clock_tree_tables(block, corner)
         for part, block in PARTITIONS.items() for corner in ("fast", "slow")}


def corner_of(run):
    return run.split("_")[0]


def view_middle(run, part):
    clock = runs[run]["clock"][part + "/clk"]
    tables = views[(part, corner_of(run))]
    inside = (lookup(tables["min"], clock["slew"]) + lookup(tables["max"], clock["slew"])) / 2
    return (clock["early"] + clock["late"]) / 2 + inside


def launch_middle(run, hold):
    name = hold["launch"]
    if instance_of(name) in PARTITIONS:
        return view_middle(run, instance_of(name))
    return (hold["launch_early"] + hold["launch_late"]) / 2


def capture_middle(run, end, hold):
    if instance_of(end) in PARTITIONS:
        return view_middle(run, instance_of(end))
    if hold["capture"] == "-":
        # output port: the required time less the uncertainty is the budget's own edge
        return hold["required"] - UNCERTAINTY
    return (hold["capture_early"] + hold["capture_late"]) / 2


def without(run, end):
    hold = runs[run]["hold"][end]
    return hold["slack"] - hold["buffer_delay"]


# each buffer belongs to the endpoint below it that needs the most delay
owner = {name: min(found, key=lambda end: without("fast_func", end)) for name, found in ends.items()}
owned = defaultdict(list)
for name, end in owner.items():
    owned[end].append(name)

rows = {}
for end, names in owned.items():
    row = {"buffers": len(names), "launch": base["hold"][end]["launch"]}
    for run in RUNS:
        hold = runs[run]["hold"][end]
        row[run] = {
            "launch": launch_middle(run, hold), "capture": capture_middle(run, end, hold),
            "path": hold["arrival"] - hold["launch_early"] - hold["buffer_delay"],
            "slack": hold["slack"], "without": without(run, end),
            "step": hold["buffer_delay"] / hold["buffers"] if hold["buffers"] else None}
        row[run]["offset"] = row[run]["capture"] - row[run]["launch"]
    rows[end] = row


def group_of(end, row):
    return (module_of(row["launch"]), module_of(end))


def kept(row, mode, shift_fast, ratio):
    # buffers an endpoint still needs when its hold gains shift_fast at FF and ratio times that at SS
    need = 0
    for corner, gain in (("fast", shift_fast), ("slow", shift_fast * ratio)):
        values = row[f"{corner}_{mode}"]
        step = values["step"] or row[f"fast_{mode}"]["step"] or 12.0
        short = MARGIN - values["without"] - gain
        need = max(need, math.ceil(short / step) if short > 0 else 0)
    return need


def fmt(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    out.append(rule)
    return "\n".join(out)


print(f"hold buffers {len(base['buffer'])}, chains {len(set(head.values()))}, endpoints below them "
      f"{len({e for found in ends.values() for e in found})}, endpoints owning buffers {len(owned)}, "
      f"buffers serving more than one endpoint {sum(1 for found in ends.values() if len(found) > 1)}")
print("cells", ", ".join(f"{cell} {count}" for cell, count in Counter(b['cell'] for b in base['buffer'].values()).most_common()))

# clock arrivals of the top's registers and the partitions' middles
print()
lines = []
for run in ("fast_func", "slow_func"):
    mids = [(c["early"] + c["late"]) / 2 for pin, c in runs[run]["clock"].items()
            if instance_of(pin) not in PARTITIONS and c["cell"].startswith(("DFF", "SDF"))]
    lines.append([run.split("_")[0].upper(), "top registers", len(mids),
                  fmt(min(mids)), fmt(statistics.mean(mids)), fmt(max(mids))])
    for part, block in PARTITIONS.items():
        clock = runs[run]["clock"][part + "/clk"]
        tables = views[(part, corner_of(run))]
        pin = (clock["early"] + clock["late"]) / 2
        lines.append(["", f"{part} ({block})", "pin " + fmt(pin),
                      fmt(pin + lookup(tables["min"], clock["slew"])), fmt(view_middle(run, part)),
                      fmt(pin + lookup(tables["max"], clock["slew"]))])
print(table(["Corner", "Sinks", "Count", "Min", "Mean", "Max"], lines))

# groups
print()
groups = defaultdict(list)
for end, row in rows.items():
    groups[group_of(end, row)].append(end)
ordered = sorted(groups.items(), key=lambda item: -sum(rows[e]["buffers"] for e in item[1]))
lines = []
other = []
for key, members in ordered:
    count = sum(rows[e]["buffers"] for e in members)
    if count < 20:
        other += members
        continue
    mean = lambda run, field: statistics.mean(rows[e][run][field] for e in members)
    median = lambda run, field: statistics.median(rows[e][run][field] for e in members)
    lines.append([f"{key[0]} to {key[1]}", count, len(members),
                  f"{mean('fast_func', 'launch'):.0f}/{mean('slow_func', 'launch'):.0f}",
                  f"{mean('fast_func', 'capture'):.0f}/{mean('slow_func', 'capture'):.0f}",
                  f"{mean('fast_func', 'offset'):.0f}/{mean('slow_func', 'offset'):.0f}",
                  f"{mean('fast_func', 'path'):.0f}/{mean('slow_func', 'path'):.0f}",
                  f"{median('fast_func', 'without'):.0f}/{median('slow_func', 'without'):.0f}",
                  f"{median('fast_flow', 'without'):.0f}/{median('slow_flow', 'without'):.0f}"])
count = sum(rows[e]["buffers"] for e in other)
lines.append([f"{len(other)} endpoints in smaller groups", count, len(other), "", "", "", "", "", ""])
print(table(["Launch to capture", "Buffers", "Endpoints", "Launch FF/SS", "Capture FF/SS", "Offset FF/SS",
             "Path FF/SS", "Func FF/SS", "Flow FF/SS"], lines))

# stages within the largest groups
print()
stages = defaultdict(list)
for end, row in rows.items():
    pin = end.rsplit("/", 1)[1] if "/" in end and instance_of(end) not in PARTITIONS else ""
    stages[(stage_of(row["launch"]), stage_of(end) + (f" {pin}" if pin else ""))].append(end)
lines = []
for key, members in sorted(stages.items(), key=lambda item: -sum(rows[e]["buffers"] for e in item[1]))[:16]:
    median = lambda run, field: statistics.median(rows[e][run][field] for e in members)
    lines.append([key[0], key[1], sum(rows[e]["buffers"] for e in members), len(members),
                  f"{median('fast_func', 'offset'):.0f}", f"{median('fast_func', 'path'):.0f}",
                  f"{min(rows[e]['fast_func']['without'] for e in members):.0f}/{median('fast_func', 'without'):.0f}",
                  f"{min(rows[e]['fast_flow']['without'] for e in members):.0f}/{median('fast_flow', 'without'):.0f}"])
print(table(["Launch", "Capture", "Buffers", "Endpoints", "Offset FF", "Path FF", "Func FF min/med",
             "Flow FF min/med"], lines))

# offset distribution
print()
bins = list(range(-60, 121, 20))
def histogram(run, selection):
    counts = Counter()
    for end, row in rows.items():
        if not selection(end, row):
            continue
        offset = row[run]["offset"]
        label = next((f"{low} to {low + 20}" for low in bins if low <= offset < low + 20),
                     "below -60" if offset < bins[0] else "140 and above")
        counts[label] += row["buffers"]
    return counts
port = lambda end, row: module_of(row["launch"]) == "ports" or module_of(end) == "ports"
register = lambda end, row: not port(end, row)
columns = [histogram(run, sel) for run in ("fast_func", "slow_func") for sel in (register, port)]
endpoint_columns = []
labels = ["below -60"] + [f"{low} to {low + 20}" for low in bins] + ["140 and above"]
lines = [[label] + [column.get(label, 0) for column in columns] for label in labels
         if any(column.get(label, 0) for column in columns)]
print(table(["Offset (ps)", "Registers FF", "Ports FF", "Registers SS", "Ports SS"], lines))
for run in ("fast_func", "slow_func"):
    for name, sel in (("registers", register), ("ports", port)):
        values = [rows[e][run]["offset"] for e in rows if sel(e, rows[e])]
        weights = sum(rows[e]["buffers"] for e in rows if sel(e, rows[e]))
        print(f"{run} {name}: {len(values)} endpoints, {weights} buffers, offset median {statistics.median(values):.1f}, "
              f"min {min(values):.1f}, max {max(values):.1f}")

# buffers still needed, with no clock change
print()
lines = []
ratio = statistics.mean(rows[e]["slow_func"]["capture"] for e in rows) / statistics.mean(rows[e]["fast_func"]["capture"] for e in rows)
print(f"clock insertion SS/FF ratio {ratio:.2f}")
for mode in ("flow", "func"):
    totals = Counter()
    for end, row in rows.items():
        key = "ports" if port(end, row) else "registers"
        totals[key, "have"] += row["buffers"]
        totals[key, "need"] += min(kept(row, mode, 0, ratio), row["buffers"])
        totals[key, "more"] += max(kept(row, mode, 0, ratio) - row["buffers"], 0)
        totals[key, "endpoints"] += kept(row, mode, 0, ratio) > 0
    for key in ("registers", "ports"):
        lines.append([mode, key, totals[key, "have"], totals[key, "need"], totals[key, "more"], totals[key, "endpoints"]])
print(table(["Constraints", "Launch or capture", "Buffers", "Still needed", "Short", "Endpoints short of hold"], lines))


# a tree with no offset: every capture clocked at its launch's middle
print()
lines = []
for mode in ("flow", "func"):
    for key, sel in (("registers", register), ("ports", port)):
        have = removed = added = 0
        for end, row in rows.items():
            if not sel(end, row):
                continue
            now = min(kept(row, mode, 0, ratio), row["buffers"])
            gain_fast = row["fast_func"]["offset"]
            # the slow corner's offset, in the fast corner's terms
            after = 0
            for corner, gain in (("fast", row["fast_func"]["offset"]), ("slow", row["slow_func"]["offset"])):
                values = row[f"{corner}_{mode}"]
                step = values["step"] or 12.0
                short = MARGIN - values["without"] - gain
                after = max(after, math.ceil(short / step) if short > 0 else 0)
            have += row["buffers"]
            removed += max(now - min(after, row["buffers"]), 0)
            added += max(after - max(now, row["buffers"]), 0)
        lines.append([mode, key, have, removed, added])
print(table(["Constraints", "Launch or capture", "Buffers", "Removed", "Added"], lines))

# hold budget of the largest groups at FF, func
print()
lines = []
for key, members in ordered[:8]:
    def med(expression):
        return statistics.median(expression(e) for e in members)
    hold = lambda e: runs["fast_func"]["hold"][e]
    lines.append([f"{key[0]} to {key[1]}",
                  f"{med(lambda e: (hold(e)['capture_late'] if hold(e)['capture_late'] is not None else hold(e)['required'] - UNCERTAINTY) - hold(e)['launch_early']):.0f}",
                  f"{med(lambda e: hold(e)['required'] - (hold(e)['capture_late'] if hold(e)['capture_late'] is not None else hold(e)['required'] - UNCERTAINTY)):.0f}",
                  f"{med(lambda e: rows[e]['fast_func']['path']):.0f}",
                  f"{med(lambda e: rows[e]['fast_func']['without']):.0f}",
                  f"{med(lambda e: runs['fast_func']['hold'][e]['buffer_delay']):.0f}"])
print(table(["Launch to capture", "Late capture less early launch", "Required less late capture",
             "Path without buffers", "Slack without buffers", "Buffer delay"], lines))

# the port registers clocked earlier than the rest
print()
frame = {pin: clock for pin, clock in runs["slow_func"]["clock"].items() if pin.startswith("u_framing.input_frame")}
print(f"input_frame registers {len(frame)}")
lines = []
for shift in (5, 10, 15, 20, 30):
    removed = {}
    for mode in ("flow", "func"):
        count = 0
        for end, row in rows.items():
            if module_of(row["launch"]) == "ports" and stage_of(end).startswith("u_framing.input_frame"):
                count += max(min(kept(row, mode, 0, ratio), row["buffers"]) - min(kept(row, mode, shift, ratio), row["buffers"]), 0)
        removed[mode] = count
    setup = {mode: sum(1 for pin, clock in runs[f"slow_{mode}"]["clock"].items() if pin.startswith("u_framing.input_frame")
                       and clock["setup_in"] is not None and clock["setup_in"] - shift * ratio < 0) for mode in ("flow", "func")}
    hold_loss = sum(1 for pin, clock in runs["fast_flow"]["clock"].items() if pin.startswith("u_framing.input_frame")
                    and clock["hold_out"] is not None and clock["hold_out"] - shift < MARGIN)
    lines.append([shift, f"{shift * ratio:.0f}", removed["flow"], removed["func"], setup["flow"], setup["func"], hold_loss])
print(table(["Advance FF (ps)", "Advance SS (ps)", "Removed, flow", "Removed, func", "Setup misses SS, flow",
             "Setup misses SS, func", "Launches below hold margin FF"], lines))
for mode in ("flow", "func"):
    values = [c["setup_in"] for p, c in runs[f"slow_{mode}"]["clock"].items() if p.startswith("u_framing.input_frame") and c["setup_in"] is not None]
    print(f"input_frame setup slack at SS, {mode}: min {min(values):.1f}, median {statistics.median(values):.1f}")
values = [c["hold_out"] for p, c in runs["fast_func"]["clock"].items() if p.startswith("u_framing.input_frame") and c["hold_out"] is not None]
print(f"input_frame hold slack of its own launches at FF: min {min(values):.1f}, median {statistics.median(values):.1f}")

# the top's registers moved against the partitions
print()
touching = [e for e, row in rows.items() if "pins" in module_of(row["launch"]) or "pins" in module_of(e)]
print(f"endpoints at partition pins: {len(touching)}, buffers {sum(rows[e]['buffers'] for e in touching)}")
lines = []
for shift in (-30, -20, -10, 10, 20, 30):
    for mode in ("flow", "func"):
        removed = added = 0
        for end, row in rows.items():
            launch_part = "pins" in module_of(row["launch"])
            capture_part = "pins" in module_of(end)
            if launch_part == capture_part:
                continue
            # later top registers help paths from the top into a partition and hurt those out of it
            gain = shift if capture_part else -shift
            now = min(kept(row, mode, 0, ratio), row["buffers"])
            after = kept(row, mode, gain, ratio)
            removed += max(now - min(after, row["buffers"]), 0)
            added += max(after - max(now, row["buffers"]), 0)
        lines.append([shift, mode, removed, added])
print(table(["Top registers later FF (ps)", "Constraints", "Removed", "Added"], lines))
