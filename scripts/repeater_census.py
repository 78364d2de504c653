#!/usr/bin/env python3
"""Buffers and inverters of both routed levels by net class and by the step that added them, and the
block's power at full write by level and group."""

import argparse
import collections
import re
import sys
from pathlib import Path

import spare_cells
from zone_usage import BUSES, read_cells, table, top_end

# rules that repair names its buffers after
DESIGN_RULES = [(r"load_slew", "slew"), (r"max_cap", "capacitance"), (r"fanout", "fan-out"),
                (r"max_length", "wire length"), (r"wire", "slew, capacitance or length")]
TIMING_RULES = [(r"rebuffer|remap|clone|split", "setup"), (r"hold", "hold")]


def by_name(label, steps, rules):
    return [(label, steps, rf"({pattern})\d+$", rule) for pattern, rule in rules]


# the step that added a repeater: (step, flow steps where it first appears, name pattern, rule), first
# match wins; cells that 1_synth holds are synthesis's
STEPS = [
    ("broadcast plan", {"3_3_place_gp"}, r"broadcast_column\d*$", "planned"),
    ("port buffers", {"3_3_place_gp", "4_1_cts"}, r"(port_)?(input|output)\d+$", "port"),
    ("placement repair", {"3_3_place_gp"}, r"rebuffer\d+$", "slew, capacitance, fan-out, setup"),
    *by_name("resizing repair", {"3_4_place_resized"}, DESIGN_RULES),
    ("setup after tree", {"4_1_cts"}, r"(rebuffer|remap|clone|split)\d+$", "setup"),
    ("hold after tree", {"4_1_cts"}, r"hold\d+$", "hold"),
    *by_name("global route", {"5_1_grt"}, DESIGN_RULES + TIMING_RULES),
    ("eco", {"5_4_eco"}, r"port_skew\d+$", "clock arrival"),
    *by_name("eco", {"5_4_eco"}, DESIGN_RULES + TIMING_RULES),
    ("other", {"3_3_place_gp"}, r"scan_port_buffer_", "scan chain end"),
]
STEP_ORDER = ["synthesis", "broadcast plan", "port buffers", "placement repair", "resizing repair",
              "setup after tree", "hold after tree", "global route", "eco", "other"]

# net classes of the top by bus
CLASSES = {
    "chunk data to tiles": "broadcasts to the tiles",
    "neighbor state to tiles": "broadcasts to the tiles",
    "neighbor-state read data": "neighbor-state read data",
    "neighbor-state write data and address": "neighbor-state write data and address",
    "read path, seed to band registers": "read path",
    "read path, other": "read path",
    "write input": "write input",
    "tile costs": "tile costs",
    "tile settings": "settings",
    "scan": "scan",
    "clocks and clock gates": "clocks and resets",
    "resets": "clocks and resets",
    "chunk data to chunk buffers": "other",
    "chunk-buffer read data": "other",
    "hold memory read data": "other",
    "saved state to write-back": "other",
    "state operation control": "other",
    "write-back": "other",
    "selection": "other",
    "hub control": "other",
    "chunk control": "other",
    "registers and snapshot": "other",
}
CLASS_ORDER = ["broadcasts to the tiles", "neighbor-state read data", "neighbor-state write data and address",
               "read path", "write input", "tile costs", "settings", "scan", "clocks and resets", "other"]

# net classes of the tile: (class, pattern of the upstream end, pattern of any end through repeaters
# alone), first match wins
TILE_CLASSES = [
    ("clock and reset", r"port:(clk|rst_n)$|clockgate", None),
    ("scan", r"port:scan_", r"port:scan_"),
    ("ports", None, r"port:"),
    ("data path", r".", None),
]
TILE_CLASS_ORDER = [entry[0] for entry in TILE_CLASSES]

# repair figures of a step's log
LOG_FIGURES = [
    (r"Found (\d+) slew violations", "slew {}"),
    (r"Found (\d+) capacitance violations", "capacitance {}"),
    (r"Found (\d+) fanout violations", "fan-out {}"),
    (r"Found (\d+) long wires", "wire length {}"),
    (r"Found (\d+) endpoints with setup violations", "setup ends {}"),
    (r"Found (\d+) endpoints with hold violations", "hold ends {}"),
    (r"Inserted (\d+) \S+ input buffers", "{} input buffers"),
    (r"Inserted (\d+) \S+ output buffers", "{} output buffers"),
    (r"Inserted (\d+) buffers in \d+ nets", "{} design buffers"),
    (r"Inserted (\d+) buffers\.", "{} setup buffers"),
    (r"Inserted (\d+) hold buffers", "{} hold buffers"),
    (r"Removed (\d+) buffers", "{} removed"),
    (r"Total timing-driven delta area: \S+ \(([-+0-9.]+%)\)", "repair area {}"),
    (r"FLW-0052\] (.*)", "{}"),
]

GROUPS = ["Sequential", "Combinational", "Clock", "Macro"]


def fail(message):
    sys.exit(f"repeater_census: {message}")


def key(name):
    return name.replace("\\", "")


def read_repeaters(path):
    """Buffers and inverters of one level: master, area, clock, and the ends of their cones."""
    if not path.is_file():
        fail(f"missing repeater list {path}")
    repeaters = {}
    with path.open() as lines:
        header = lines.readline().split()
        if len(header) != 6 or header[0] != "level" or header[2] != "flops":
            fail(f"{path}: no level header")
        for number, line in enumerate(lines, 2):
            fields = line.split()
            if len(fields) != 9 or fields[0] != "repeater" or fields[4] not in ("0", "1"):
                fail(f"{path}:{number}: unparsed line")
            name, master, area, clock, up, down, near_up, near_down = fields[1:]
            repeaters[key(name)] = {"master": master, "area": float(area), "clock": clock == "1",
                                    "up": up, "down": down, "near_up": near_up, "near_down": near_down}
    if len(repeaters) != int(header[5]):
        fail(f"{path}: {len(repeaters)} repeaters against {header[5]} in the header")
    return header[1], int(header[3]), repeaters


def read_power(path):
    """Power of every leaf cell of both levels, the report's groups and the sums of the cells."""
    if not path.is_file():
        fail(f"missing leaf power {path}")
    cells, groups, sums = {}, {}, {}
    with path.open() as lines:
        header = lines.readline().split()
        if len(header) != 6 or header[0] != "activity" or header[4] != "cells":
            fail(f"{path}: no activity header")
        for number, line in enumerate(lines, 2):
            fields = line.split()
            try:
                if fields[0] == "group" and len(fields) == 6:
                    groups[fields[1]] = float(fields[5])
                elif fields[0] == "sum" and len(fields) == 3:
                    sums[fields[1]] = float(fields[2])
                elif fields[0] == "cell" and len(fields) == 8 and fields[3] in GROUPS:
                    cells[key(fields[1])] = (fields[3], float(fields[7]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if len(cells) != int(header[5]):
        fail(f"{path}: {len(cells)} cells against {header[5]} in the header")
    missing = [group for group in GROUPS + ["Total"] if group not in groups]
    if missing:
        fail(f"{path}: no {', '.join(missing)} group")
    total = groups["Total"]
    cell_sum = sum(power for _, power in cells.values())
    if total <= 0 or abs(cell_sum - total) > 1e-3 * total:
        fail(f"{path}: the cells add up to {cell_sum * 1e3:.3f} mW against a Total of {total * 1e3:.3f} mW")
    for group in GROUPS:
        group_sum = sum(power for kind, power in cells.values() if kind == group)
        if abs(group_sum - sums.get(group, -1)) > 1e-3 * total:
            fail(f"{path}: the {group} cells add up to {group_sum * 1e3:.3f} mW, not to its sum line")
    return cells, groups, header[1]


def first_steps(cells_dir, steps):
    """Flow step of every routed cell's first appearance in the unbroken run of steps that ends with the
    routed one."""
    lists = [read_cells(cells_dir / f"{step}.txt") for step in steps]
    routed = lists[-1]
    first = {}
    for name in routed:
        index = len(steps) - 1
        while index > 0 and name in lists[index - 1]:
            index -= 1
        first[key(name)] = steps[index]
    return first, {key(name): values for name, values in routed.items()}


def step_of(name, first):
    if first == "1_synth":
        return "synthesis", "synthesized", first
    for label, flow_steps, pattern, rule in STEPS:
        if first in flow_steps and re.match(pattern, name):
            return label, rule, first
    return "other", f"{re.sub(r'[0-9]+', '#', name)} at {first}", first


def ends(field):
    return [] if field == "none" else [end.rsplit("=", 1)[0] for end in field.split(",")]


def top_class(entry):
    up, down = top_end(entry["up"]), top_end(entry["down"])
    for label, source, end in BUSES:
        if re.search(source, up) and re.search(end, down):
            if label not in CLASSES:
                fail(f"bus {label} has no net class")
            return CLASSES[label], label
    return None, f"{up} to {down}"


def tile_class(entry):
    up = top_end(entry["up"])
    near = ends(entry["near_up"]) + ends(entry["near_down"])
    for label, source, end in TILE_CLASSES:
        if source and re.search(source, up) or end and any(re.match(end, name) for name in near):
            return label, label
    return None, up


def read_logs(logs_dir, flow_steps):
    figures = {}
    for step in flow_steps:
        path = logs_dir / f"{step}.log"
        if not path.is_file():
            fail(f"missing log {path}")
        found = []
        text = path.read_text(errors="replace")
        for pattern, phrase in LOG_FIGURES:
            found += [phrase.format(match) for match in re.findall(pattern, text)]
        figures[step] = ", ".join(found) or "no repair figures"
    return figures


def census(args, level_name, classify, class_order, prefix):
    """Rows of one level's repeaters outside the clock trees."""
    level, flops, repeaters = read_repeaters(args.repeaters)
    if level != level_name:
        fail(f"{args.repeaters} is the list of {level}, not of {level_name}")
    first, routed = first_steps(args.cells, args.steps)
    power, groups, activity = read_power(args.power)

    rows = []
    spares = []
    unclassified = collections.Counter()
    for name, entry in sorted(repeaters.items()):
        if name not in routed:
            fail(f"{name} is not in the cell list of {args.steps[-1]}")
        group, watts = power.get(prefix + name, (None, None))
        if group is None:
            fail(f"no power for {prefix}{name}")
        if entry["clock"] != (group == "Clock"):
            fail(f"{prefix}{name} is {'on' if entry['clock'] else 'off'} a clock network in its own layout "
                 f"but in the {group} group of the power report")
        if entry["clock"]:
            continue

        # The list gives no input driver, so a spare is judged here by its open output alone.
        if spare_cells.is_spare(name):
            if entry["down"] != "none" or entry["near_down"] != "none":
                fail(f"spare cell {name} has its output connected, toward {entry['down']}")
            spares.append({"area": entry["area"], "power": watts})
            continue
        label, bus = classify(entry)
        if label is None:
            unclassified[bus] += 1
            continue
        step, rule, flow_step = step_of(name, first[name])
        rows.append({"name": name, "class": label, "bus": bus, "step": step, "rule": rule,
                     "flow_step": flow_step, "area": entry["area"], "power": watts})
    if unclassified:
        listed = "; ".join(f"{count} from {bus}" for bus, count in unclassified.most_common(8))
        fail(f"{sum(unclassified.values())} repeaters in no net class: {listed}")
    clock = [prefix + name for name, entry in repeaters.items() if entry["clock"]]
    return {"flops": flops, "repeaters": repeaters, "clock": len(clock), "rows": rows, "activity": activity,
            "clock_power": sum(power[name][1] for name in clock), "class_order": class_order, "spares": spares}


def figures(rows):
    return [len(rows), f"{sum(row['area'] for row in rows):.1f}", f"{sum(row['power'] for row in rows) * 1e3:.3f}"]


def report(args, result, title, flop_line):
    rows = result["rows"]
    spares = ""
    if result["spares"]:
        count, area, watts = figures(result["spares"])
        spares = f", {count} of them spare cells ({area} um2, {watts} mW)"
    out = [title, flop_line,
           f"buffers and inverters {len(result['repeaters'])}, {result['clock']} of them in the clock trees "
           f"({result['clock_power'] * 1e3:.3f} mW){spares}, {len(rows)} counted here",
           f"power at full write ({result['activity']}, typical corner)", ""]
    steps = [step for step in STEP_ORDER if any(row["step"] == step for row in rows)]
    classes = result["class_order"]

    # count of each class and step
    matrix = []
    for label in classes + ["all"]:
        chosen = [row for row in rows if label in ("all", row["class"])]
        matrix.append([label] + [sum(row["step"] == step for row in chosen) for step in steps] + figures(chosen))
    out.append("repeaters by net class and step (count), with the class's area and power")
    table(matrix, ["class"] + steps + ["all", "um2", "write mW"], out)

    # each class by step and rule
    detail = []
    for label in classes:
        chosen = [row for row in rows if row["class"] == label]
        if not chosen:
            continue
        for step in steps:
            for rule in sorted({row["rule"] for row in chosen if row["step"] == step}):
                group = [row for row in chosen if row["step"] == step and row["rule"] == rule]
                detail.append([label, step, rule] + figures(group))
        detail.append([label, "total", ""] + figures(chosen))
    detail.append(["all", "", ""] + figures(rows))
    out.append("each net class by step and rule")
    table(detail, ["class", "step", "rule", "count", "um2", "write mW"], out)

    # each step with its rules and the flow steps and log figures behind it
    logs = read_logs(args.logs, sorted({row["flow_step"] for row in rows if row["flow_step"] != "1_synth"}))
    by_step = []
    for step in steps:
        chosen = [row for row in rows if row["step"] == step]
        for rule in sorted({row["rule"] for row in chosen}):
            group = [row for row in chosen if row["rule"] == rule]
            flow_steps = " ".join(sorted({row["flow_step"] for row in group}))
            by_step.append([step, rule, flow_steps] + figures(group))
    by_step.append(["all", "", ""] + figures(rows))
    out.append("each step by rule")
    table(by_step, ["step", "rule", "flow step", "count", "um2", "write mW"], out)
    out.append("repairs in the logs of the flow steps")
    table([[step, text] for step, text in logs.items()], ["flow step", "log"], out)

    # the buses behind the top's classes
    if args.command == "top":
        buses = []
        for bus in [entry[0] for entry in BUSES]:
            chosen = [row for row in rows if row["bus"] == bus]
            if chosen:
                buses.append([bus, CLASSES[bus]] + figures(chosen))
        out.append("each bus")
        table(buses, ["bus", "class", "count", "um2", "write mW"], out)

    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out))


def top_report(args):
    result = census(args, "tuberose_scr", top_class, CLASS_ORDER, "")
    _, tile_flops, _ = read_repeaters(args.tile_repeaters)
    report(args, result, f"repeaters of the routed top ({args.steps[-1]}) outside the clock trees",
           f"flops: {result['flops']} in the top, {tile_flops} in one tile")


def tile_report(args):
    result = census(args, "scr_tile", tile_class, TILE_CLASS_ORDER, f"{args.tile}/")
    report(args, result, f"repeaters of the routed tile ({args.steps[-1]}, {args.tile}) outside the clock trees",
           f"flops: {result['flops']} in the tile")


def groups_report(args):
    power, groups, activity = read_power(args.power)
    _, _, top = read_repeaters(args.top_repeaters)
    _, _, tile = read_repeaters(args.tile_repeaters)
    top_repeaters = {name for name, entry in top.items() if not entry["clock"] and not spare_cells.is_spare(name)}
    tile_repeaters = {name for name, entry in tile.items() if not entry["clock"] and not spare_cells.is_spare(name)}
    top_spares = sum(spare_cells.is_spare(name) for name in top)
    tile_spares = sum(spare_cells.is_spare(name) for name in tile)
    tiles = sorted({name.split("/")[0] for name in power if "/" in name})
    if args.tile not in tiles:
        fail(f"{args.tile} is not among the tiles of the power report")

    columns = ["sequential", "combinational", "repeaters", "clock", "macro"]
    sums = {level: collections.Counter() for level in ["top cells", "memories", "all tiles", args.tile]}
    found = collections.Counter()
    for name, (group, watts) in power.items():
        owner, _, leaf = name.rpartition("/")
        if owner:
            if owner not in tiles:
                fail(f"{name} lies in no tile")
            repeater = leaf in tile_repeaters
            levels = ["all tiles"] + ([args.tile] if owner == args.tile else [])
        else:
            repeater = leaf in top_repeaters
            levels = ["memories" if group == "Macro" else "top cells"]
        column = {"Sequential": "sequential", "Clock": "clock", "Macro": "macro"}.get(group, "combinational")
        if repeater:
            if group != "Combinational":
                fail(f"repeater {name} is in the {group} group of the power report")
            column = "repeaters"
            found["top" if not owner else "tile"] += 1
        for level in levels:
            sums[level][column] += watts
    if found["top"] != len(top_repeaters) or found["tile"] != len(tiles) * len(tile_repeaters):
        fail(f"{found['top']} of {len(top_repeaters)} top repeaters and {found['tile']} of "
             f"{len(tiles) * len(tile_repeaters)} tile repeaters found in the power report")

    total = groups["Total"]
    rows = []
    for level in ["top cells", "memories", "all tiles"]:
        row = sums[level]
        rows.append([level] + [f"{row[column] * 1e3:.3f}" for column in columns]
                    + [f"{sum(row.values()) * 1e3:.3f}", f"{100 * sum(row.values()) / total:.1f}"])
    block = collections.Counter()
    for level in ["top cells", "memories", "all tiles"]:
        block.update(sums[level])
    rows.append(["block"] + [f"{block[column] * 1e3:.3f}" for column in columns]
                + [f"{sum(block.values()) * 1e3:.3f}", "100.0"])
    rows.append(["share %"] + [f"{100 * block[column] / total:.1f}" for column in columns] + ["100.0", ""])
    row = sums[args.tile]
    rows.append([f"{args.tile} (in all tiles)"] + [f"{row[column] * 1e3:.3f}" for column in columns]
                + [f"{sum(row.values()) * 1e3:.3f}", f"{100 * sum(row.values()) / total:.1f}"])

    # the groups of report_power, with the repeaters back among the combinational cells
    report_groups = {"sequential": "Sequential", "clock": "Clock", "macro": "Macro"}
    for column, group in report_groups.items():
        if abs(block[column] - groups[group]) > 1e-3 * total:
            fail(f"{column} adds up to {block[column] * 1e3:.3f} mW against {groups[group] * 1e3:.3f} mW reported")
    combinational = block["combinational"] + block["repeaters"]
    if abs(combinational - groups["Combinational"]) > 1e-3 * total:
        fail(f"combinational and repeaters add up to {combinational * 1e3:.3f} mW against "
             f"{groups['Combinational'] * 1e3:.3f} mW reported")
    if abs(sum(block.values()) - total) > 1e-3 * total:
        fail(f"the levels add up to {sum(block.values()) * 1e3:.3f} mW against a Total of {total * 1e3:.3f} mW")
    rows.append(["report_power", f"{groups['Sequential'] * 1e3:.3f}", f"{groups['Combinational'] * 1e3:.3f}",
                 "in combinational", f"{groups['Clock'] * 1e3:.3f}", f"{groups['Macro'] * 1e3:.3f}",
                 f"{total * 1e3:.3f}", ""])

    out = [f"block power at full write by level and group ({activity}, typical corner), mW",
           f"repeaters are the buffers and inverters outside the clock trees ({len(top_repeaters)} at the top, "
           f"{len(tile_repeaters)} in each of {len(tiles)} tiles), and combinational is the rest of the "
           "Combinational group"
           + (f", spare cells among it ({top_spares} at the top, {tile_spares} in each tile)"
              if top_spares or tile_spares else ""), ""]
    table(rows, ["level"] + columns + ["total", "% of total"], out)
    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", type=Path, required=True, help="leaf_power.txt")
    parser.add_argument("--out", type=Path, required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    for level in ("top", "tile"):
        command = commands.add_parser(level)
        command.add_argument("--cells", type=Path, required=True, help="folder of the steps' cell lists")
        command.add_argument("--steps", nargs="+", required=True, help="steps in flow order, synthesis first")
        command.add_argument("--repeaters", type=Path, required=True, help="the level's repeater list")
        command.add_argument("--logs", type=Path, required=True, help="folder of the level's step logs")
    commands.choices["top"].add_argument("--tile-repeaters", type=Path, required=True)
    commands.choices["tile"].add_argument("--tile", required=True, help="instance whose power is taken")
    groups = commands.add_parser("groups")
    groups.add_argument("--top-repeaters", type=Path, required=True)
    groups.add_argument("--tile-repeaters", type=Path, required=True)
    groups.add_argument("--tile", required=True, help="instance shown on its own")
    args = parser.parse_args()
    {"top": top_report, "tile": tile_report, "groups": groups_report}[args.command](args)


if __name__ == "__main__":
    main()
