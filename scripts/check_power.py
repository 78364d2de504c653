#!/usr/bin/env python3
import argparse

from check_report import run, verdict
from power_figures import workload

# targets against the full write, and the share of pins whose activity the simulation must give
IDLE_MAX_PCT = 15.0
READ_MAX_PCT = 25.0
MIN_ANNOTATED_PCT = 95.0


def main():
    parser = argparse.ArgumentParser(description="Idle and read power against the full write.")
    for name in ("idle", "read", "write"):
        parser.add_argument(f"--{name}", help=f"power report of the {name} workload")
    parser.add_argument("--memories", type=int, help="the number of memories that the netlist holds")
    parser.add_argument("--tiles", type=int, help="the number of tile instances that the netlist holds")
    options = parser.parse_args()

    results = {}
    print(f"{'workload':9} {'top cells':>10} {'tiles':>8} {'memories':>9} {'total mW':>9} {'annotated':>10}")
    for name in ("idle", "read", "write"):
        path = getattr(options, name)
        if path is None:
            continue
        result = workload(path)
        results[name] = result
        top_mw = sum(result["top_cells"].values())
        print(f"{name:9} {top_mw:10.3f} {result['tiles_mw']:8.3f} {result['memories_mw']:9.3f} "
              f"{result['total_mw']:9.3f} {result['annotated_pct']:9.1f}%")
        groups = result["groups_mw"]
        print(f"  sequential {groups['Sequential']:.3f}, combinational {groups['Combinational']:.3f}, "
              f"clock {groups['Clock']:.3f}; {len(result['memories'])} memories {groups['Macro']:.3f} by Liberty, "
              f"{result['memories_mw']:.3f} by the rule")

    failures = []
    for name, result in results.items():
        if options.memories is not None and len(result["memories"]) != options.memories:
            failures.append(f"{name}: {len(result['memories'])} memories found, {options.memories} expected")
        if options.tiles is not None and len(result["tiles"]) != options.tiles:
            failures.append(f"{name}: {len(result['tiles'])} tiles found, {options.tiles} expected")
    for name in ("idle", "read", "write"):
        if name not in results:
            failures.append(f"no {name} workload")
        elif results[name]["annotated_pct"] < MIN_ANNOTATED_PCT:
            failures.append(f"{name}: only {results[name]['annotated_pct']:.1f}% of pins have simulated activity")
    for name in results:
        passed = results[name]["annotated_pct"] >= MIN_ANNOTATED_PCT
        print(f"{'PASS' if passed else 'FAIL'} {name} activity: {results[name]['annotated_pct']:.1f}% of pins "
              f"from the simulation, at least {MIN_ANNOTATED_PCT:g}%")

    # The reference is the full write of this same graph: standard cells of both levels and the memories
    # by the rule. Liberty's memory power never enters it.
    write = results.get("write")
    if write is not None:
        print(f"full write: {write['total_mw']:.3f} mW, standard cells {write['cells_mw']:.3f} mW "
              f"and memories {write['memories_mw']:.3f} mW by the rule")
    ratios = [("idle", "cells_mw", IDLE_MAX_PCT, "standard-cell power"), ("read", "total_mw", READ_MAX_PCT, "power")]
    for name, key, limit, what in ratios:
        if write is None or name not in results:
            continue
        if write[key] <= 0:
            failures.append(f"the write workload has no {what}")
            continue
        ratio = 100.0 * results[name][key] / write[key]
        passed = ratio <= limit
        print(f"{'PASS' if passed else 'FAIL'} {name} {what}: {ratio:.1f}% of the write's, at most {limit:g}%")
        if not passed:
            failures.append(f"{name} {what} is {ratio:.1f}% of the write's")
        if name == "idle" and write["total_mw"] > 0:
            print(f"  idle standard-cell power is {100.0 * results[name]['cells_mw'] / write['total_mw']:.1f}% "
                  "of the write's total")
    return verdict("POWER RATIOS", failures)


if __name__ == "__main__":
    run("POWER RATIOS", main)
