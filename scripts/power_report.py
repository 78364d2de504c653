#!/usr/bin/env python3
import argparse
from pathlib import Path

from check_report import Unreadable, run, verdict
from power_figures import CELL_GROUPS, workload

WORKLOADS = ("idle", "read", "write")
ESTIMATE = "estimate: the memories' figures rest on the typical-only SRAM views and the specification's rule"


def window(summary):
    text = Path(summary).read_text().strip() if Path(summary).is_file() else ""
    if not text:
        raise Unreadable(f"{summary}: no summary of the activity run")
    return text.splitlines()[0]


def group_rows(groups, reference):
    rows = []
    for group in CELL_GROUPS:
        rows.append((group.lower(), groups[group], reference.get(group)))
    return rows


def table(rows, total, reference_total):
    lines = [f"{'group':24} {'mW':>9} {'share':>7} {'of write':>9}"]
    for name, value, reference in rows:
        against = f"{100.0 * value / reference:8.1f}%" if reference else f"{'-':>9}"
        lines.append(f"{name:24} {value:9.3f} {100.0 * value / total if total else 0.0:6.1f}% {against}")
    lines.append(f"{'total':24} {total:9.3f} {100.0:6.1f}% {100.0 * total / reference_total:8.1f}%")
    return lines


def top_report(result, write, source):
    reference = {group: result_group(write, group) for group in CELL_GROUPS}
    groups = {group: result_group(result, group) for group in CELL_GROUPS}
    rows = group_rows(groups, reference)
    rows.append(("memories by the rule", result["memories_mw"], write["memories_mw"]))
    lines = [f"level {result['top']}, workload {result['name']}",
             f"activity {source}",
             f"pins with simulated activity {result['annotated_pct']:.1f}%",
             "corner typical (TT, 0.70 V, 25 C), one timing graph of both routed levels",
             f"drivers without parasitics {result['unannotated'][0]}, in part {result['unannotated'][1]}", ""]
    lines += table(rows, result["total_mw"], write["total_mw"])
    lines += ["", f"{'part':24} {'mW':>9}",
              f"{'top standard cells':24} {sum(result['top_cells'].values()):9.3f}",
              f"{'tiles, all copies':24} {result['tiles_mw']:9.3f}",
              f"{'memories by the rule':24} {result['memories_mw']:9.3f}",
              f"{'memories by Liberty':24} {result['memories_liberty_mw']:9.3f}  (not counted)", ""]
    lines += [f"{'memory':40} {'cell':20} {'mW':>7}"]
    for instance, (cell, mw) in sorted(result["memories"].items()):
        lines.append(f"{instance:40} {cell:20} {mw:7.3f}")
    lines += ["", ESTIMATE]
    return lines


def result_group(result, group):
    return result["top_cells"][group] + sum(tile[group] for tile in result["tiles"].values())


def tile_report(result, write, source):
    count = len(result["tiles"])
    mean = {group: sum(tile[group] for tile in result["tiles"].values()) / count for group in CELL_GROUPS}
    write_mean = {group: sum(tile[group] for tile in write["tiles"].values()) / len(write["tiles"])
                  for group in CELL_GROUPS}
    lines = [f"level {result['tile']}, workload {result['name']}, mean of {count} copies in the top",
             f"activity {source}",
             f"pins with simulated activity {result['annotated_pct']:.1f}% (whole block)",
             "corner typical (TT, 0.70 V, 25 C), the tile's parasitics under each copy", ""]
    lines += table(group_rows(mean, write_mean), sum(mean.values()), sum(write_mean.values()))
    lines += ["", f"{'copy':10} " + " ".join(f"{group.lower():>13}" for group in CELL_GROUPS) + f" {'total mW':>9}"]
    for instance, tile in sorted(result["tiles"].items()):
        lines.append(f"{instance:10} " + " ".join(f"{tile[group]:13.3f}" for group in CELL_GROUPS)
                     + f" {sum(tile.values()):9.3f}")
    lines += ["", "the tile holds no memory"]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power reports of each workload at both levels.")
    for name in WORKLOADS:
        parser.add_argument(f"--{name}", nargs=2, metavar=("REPORT", "SUMMARY"), required=True,
                            help=f"power report and activity summary of the {name} workload")
    parser.add_argument("--out", required=True, help="folder of the reports")
    options = parser.parse_args()

    results = {name: workload(getattr(options, name)[0]) for name in WORKLOADS}
    sources = {name: window(getattr(options, name)[1]) for name in WORKLOADS}
    write = results["write"]
    failures = [f"{name}: no tile instance" for name, result in results.items() if not result["tiles"]]
    if failures:
        return verdict("POWER REPORTS", failures)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = [f"{'level':14} {'workload':9} {'mW':>9} {'of write':>9}"]
    for name in WORKLOADS:
        result = results[name]
        top_lines = top_report(result, write, sources[name])
        tile_lines = tile_report(result, write, sources[name])
        (out / f"{result['top']}_{name}.txt").write_text("\n".join(top_lines) + "\n")
        (out / f"{result['tile']}_{name}.txt").write_text("\n".join(tile_lines) + "\n")
        tile_mean = result["tiles_mw"] / len(result["tiles"])
        write_tile_mean = write["tiles_mw"] / len(write["tiles"])
        summary.append(f"{result['top']:14} {name:9} {result['total_mw']:9.3f} "
                       f"{100.0 * result['total_mw'] / write['total_mw']:8.1f}%")
        summary.append(f"{result['tile']:14} {name:9} {tile_mean:9.3f} {100.0 * tile_mean / write_tile_mean:8.1f}%")
    summary += ["", "tile figures are the mean of the copies in the top", ESTIMATE]
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return verdict("POWER REPORTS", [])


if __name__ == "__main__":
    run("POWER REPORTS", main)
