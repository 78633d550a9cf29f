#!/usr/bin/env python3
# ============================================================================
# gds_cells.py : macros and partitions present in a GDS
# ============================================================================
# $PYTHON_EXE flow/handoff/gds_cells.py FILE.gds TOP --instances CELL=N ...
#             [--empty CELL ...]
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="cells and instance counts of a merged GDS")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--instances", nargs="+", default=[], help="CELL=N placed in TOP")
    parser.add_argument("--empty", nargs="*", default=[], help="cells that the kit ships as abstracts only")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        return "no cell %s in %s" % (arguments.top, arguments.gds)

    failures = []
    for entry in arguments.instances:
        name, _, count = entry.partition("=")
        cell = layout.cell(name)
        if cell is None:
            failures.append("no cell %s" % name)
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        if placed != int(count):
            failures.append("%s placed %d times in %s, not %s" % (name, placed, arguments.top, count))
        if cell.bbox().empty() and name not in arguments.empty:
            failures.append("%s has no layout" % name)
        print("%-24s %d placed, box %s" % (name, placed, cell.dbbox()))

    used = set()
    for index in top.called_cells():
        used.add(index)
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).bbox().empty())
    unexpected = [name for name in empty if name not in arguments.empty]
    for name in empty:
        print("%-24s no layout%s" % (name, "" if name in unexpected else " (abstract only in the kit)"))
    if unexpected:
        failures.append("cells without layout: %s" % ", ".join(unexpected))
    if failures:
        return "; ".join(failures)
    print("GDS %s: %d cells under %s" % (arguments.gds, len(used), arguments.top))
    return None


if __name__ == "__main__":
    message = main()
    if message:
        print("gds_cells: %s" % message, file=sys.stderr)
        sys.exit(1)
