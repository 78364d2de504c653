"""Power of one workload from a report of flow/checks/power.tcl, by level and group, in mW."""
from check_report import Unreadable, read_records

# The kit's memory views charge clock energy on every edge, so each memory takes the specification's
# figures instead, scaled by the share of cycles in which its enables are high.
ACCESSED_MW = 3.0
DISABLED_MW = 0.1
TWO_PORT_MW = 1.5
MEMORIES = {
    "fakeram7_64x256": ("single", ["ce_in"]),
    "fakeram_256x128": ("single", ["ce_in"]),
    "fakeregfile_128x64": ("two-port", ["ren_in", "wen_in"]),
}

FROM_FILE = {"vcd", "saif"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
# the parts must add up to the whole report to this share, which covers its six digits
PART_TOLERANCE = 1e-4

FORMS = {
    "workload": [str, None],
    "pins": [str, int],
    "parasitics": [int, int],
    "enable": [str, str, str, float, str],
    "power": [str, float, float, float, float],
    "part": [str, str, str, float, float, float, float],
}


def memory_mw(enables):
    """Power of each memory instance by the specification's rule, from its enables' duty."""
    duties = {}
    for instance, cell, pin, duty, origin in enables:
        if cell not in MEMORIES:
            raise Unreadable(f"memory {instance} is a {cell}, which has no power rule")
        duties.setdefault((instance, cell), {})[pin] = (duty, origin)
    result = {}
    for (instance, cell), pins in duties.items():
        kind, needed = MEMORIES[cell]
        rates = []
        for pin in needed:
            if pin not in pins:
                raise Unreadable(f"no duty for {instance}/{pin}")
            duty, origin = pins[pin]
            if origin not in FROM_FILE:
                raise Unreadable(f"{instance}/{pin} has no activity from the simulation ({origin})")
            rates.append(duty)
        if kind == "single":
            result[instance] = (cell, rates[0] * ACCESSED_MW + (1 - rates[0]) * DISABLED_MW)
        else:
            result[instance] = (cell, TWO_PORT_MW * sum(rates) / len(rates))
    return result


def workload(path):
    records = read_records(path, FORMS, required=("workload", "pins", "parasitics", "power", "part"))
    groups = {group: total * 1e3 for group, internal, switching, leakage, total in records["power"]}
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unreadable(f"{path}: no power of {', '.join(missing)}")

    parts = {}
    for level, instance, group, internal, switching, leakage, total in records["part"]:
        if group not in GROUPS[:-1]:
            raise Unreadable(f"{path}: part {instance} has an unknown group {group}")
        parts.setdefault((level, instance), dict.fromkeys(GROUPS[:-1], 0.0))[group] += total * 1e3
    for group in GROUPS[:-1]:
        summed = sum(part[group] for part in parts.values())
        if abs(summed - groups[group]) > PART_TOLERANCE * max(groups["Total"], 1e-9):
            raise Unreadable(f"{path}: the parts give {summed:.4f} mW of {group}, the report {groups[group]:.4f}")

    tops = [key for key in parts if key[1] == "-"]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} parts of the top's own cells, one expected")
    top_key = tops[0]
    top = parts[top_key]
    if top["Macro"] > 0 and not records["enable"]:
        raise Unreadable(f"{path}: Liberty gives memory power, but no memory enable is reported")
    tiles = {instance: {group: part[group] for group in CELL_GROUPS}
             for (level, instance), part in parts.items() if instance != "-"}
    for instance, part in parts.items():
        if instance != top_key and (part["Macro"] > 0 or part["Pad"] > 0):
            raise Unreadable(f"{path}: tile {instance[1]} holds a memory or a pad")

    pins = dict(records["pins"])
    annotated = sum(count for origin, count in pins.items() if origin in FROM_FILE | {"clock"})
    memories = memory_mw(records["enable"])
    top_cells = {group: top[group] for group in CELL_GROUPS}
    memories_mw = sum(mw for cell, mw in memories.values())
    tiles_mw = sum(sum(tile.values()) for tile in tiles.values())
    cells_mw = sum(top_cells.values()) + tiles_mw
    return {
        "name": records["workload"][0][0],
        "top": top_key[0],
        "tile": next((level for level, instance in parts if instance != "-"), None),
        "annotated_pct": 100.0 * annotated / max(sum(pins.values()), 1),
        "unannotated": records["parasitics"][0],
        "top_cells": top_cells,
        "tiles": tiles,
        "tiles_mw": tiles_mw,
        "memories": memories,
        "memories_mw": memories_mw,
        "memories_liberty_mw": top["Macro"],
        "cells_mw": cells_mw,
        "total_mw": cells_mw + memories_mw,
        "groups_mw": groups,
    }
