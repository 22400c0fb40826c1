#!/usr/bin/env python3
# ============================================================================
# gds_cells.py  Cells of the merged GDS and those left empty
# ============================================================================

import argparse
import collections
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[])
parser.add_argument("--result")
args = parser.parse_args()

lines = []
failures = 0


def verdict(passed, text):
    global failures
    failures += not passed
    lines.append("%s  %s" % ("PASS" if passed else "FAIL", text))


layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    verdict(False, "read: %s" % error)
else:
    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [args.top], "top cell: %s" % " ".join(tops))

    # A cell that the merge found no layout for stays an empty reference
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
    verdict(not unexpected, "cells: %d, empty: %s%s" % (
        layout.cells(), " ".join(empty) or "none",
        ", not allowed: %s" % " ".join(unexpected) if unexpected else ""))

    if args.top in tops:
        placed = collections.Counter()
        for instance in layout.cell(args.top).each_inst():
            name = instance.cell.name
            if name in empty:
                placed[name] += 1
        for name in empty:
            lines.append("      %s placed %d times, with no layout" % (name, placed[name]))

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if args.result:
    with open(args.result, "w") as file:
        file.write(text)
sys.exit(1 if failures else 0)
