#!/usr/bin/env python3
"""A GDS holds the layout of each hardened block under every instance, and only the named cells lack one."""
import argparse
import fnmatch

import klayout.db as db

from check_report import Unreadable, run, verdict


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def instances(layout, top, cell):
    count = 0
    iterator = db.RecursiveInstanceIterator(layout, top)
    iterator.targets = [cell.cell_index()]
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


def differing_layers(layout, cell, reference, reference_top):
    # every layer of either layout, flattened, compared shape by shape
    found = []
    layers = {str(layout.get_info(index)) for index in layout.layer_indexes()}
    layers |= {str(reference.get_info(index)) for index in reference.layer_indexes()}
    for name in sorted(layers):
        info = db.LayerInfo.from_string(name)
        ours = layout.find_layer(info)
        theirs = reference.find_layer(info)
        mine = db.Region(cell.begin_shapes_rec(ours)) if ours is not None else db.Region()
        other = db.Region(reference_top.begin_shapes_rec(theirs)) if theirs is not None else db.Region()
        mine.merge()
        other.merge()
        if not (mine ^ other).is_empty():
            found.append(name)
    return found, len(layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--macro", nargs=3, action="append", default=[], metavar=("CELL", "GDS", "COUNT"))
    parser.add_argument("--empty", action="append", default=[], metavar="PATTERN",
                        help="cells that may have no layout")
    arguments = parser.parse_args()

    layout, top = read(arguments.gds)
    print(f"{arguments.gds}: top cell {top.name}")
    failures = []
    for name, path, count in arguments.macro:
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"{name}: no such cell")
            continue
        placed = instances(layout, top, cell)
        if placed != int(count):
            failures.append(f"{name}: {placed} instances, {count} expected")
        if cell.is_ghost_cell() or cell.is_empty():
            failures.append(f"{name}: referenced by name only, with no layout")
            continue
        reference, reference_top = read(path)
        if reference_top.name != name:
            failures.append(f"{path}: top cell {reference_top.name}, not {name}")
        differing, layers = differing_layers(layout, cell, reference, reference_top)
        if differing:
            failures.append(f"{name}: differs from {path} on {', '.join(differing)}")
        print(f"{name}: {placed} instances, {layers - len(differing)} of {layers} layers equal to {path}")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty())
    for name in empty:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.empty):
            print(f"{name}: no layout, as expected")
        else:
            failures.append(f"{name}: no layout")
    return verdict("GDS", failures)


if __name__ == "__main__":
    run("GDS", main)
