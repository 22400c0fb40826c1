#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Signal pin order of the block from its final DEF
# ============================================================================

import argparse
import csv
import io
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_shapes  # noqa: E402

COLUMNS = ["edge", "order", "pin", "direction", "group", "layer", "x_um", "y_um"]
EDGES = ["west", "south", "east", "north"]

# Interface group by port name, first match wins
GROUPS = [
    (r"rx_", "rx"),
    (r"lnk_", "lnk"),
    (r"fab([0-3])_", "fab{0}"),
    (r"io_", "io"),
    (r"scan_", "scan"),
    (r"clk_", "clk"),
    (r"rst_", "rst"),
]


def fail(message):
    print("FAIL  %s" % message)
    sys.exit(1)


def group_of(name):
    for pattern, group in GROUPS:
        match = re.match(pattern, name)
        if match:
            return group.format(*match.groups())
    return None


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or -1)


def table_rows(block):
    rows = []
    for pin in block.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        group = group_of(pin.name)
        if group is None:
            fail("%s belongs to no interface group" % pin.name)
        sides = pin.sides(block.width, block.height)
        if len(sides) != 1 or sides[0] not in EDGES:
            fail("%s is not on exactly one edge: %s" % (pin.name, " ".join(sides)))
        layers = pin.layers()
        if len(layers) != 1 or len(pin.shapes) != 1:
            fail("%s has %d shapes on %s" % (pin.name, len(pin.shapes), " ".join(layers)))
        x, y = pin.centre()
        rows.append({"edge": sides[0], "pin": pin.name, "direction": pin.direction.lower(),
                     "group": group, "layer": layers[0], "x": x, "y": y})

    # Order along each edge from its south end (west and east) or its west end
    ordered = []
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row[along], bit_key(row["pin"])))
        for order, row in enumerate(on_edge, 1):
            row["order"] = order
            ordered.append(row)
    return ordered


def table_text(rows):
    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([row["edge"], row["order"], row["pin"], row["direction"], row["group"],
                         row["layer"], "%.3f" % (row["x"] / 1000.0), "%.3f" % (row["y"] / 1000.0)])
    return buffer.getvalue()


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--write", metavar="CSV")
action.add_argument("--check", metavar="CSV")
args = parser.parse_args()

try:
    block = pin_shapes.read_def(args.def_file)
except (OSError, pin_shapes.ParseError) as error:
    fail("read: %s" % error)

rows = table_rows(block)
text = table_text(rows)
counts = ", ".join("%s %d" % (edge, sum(row["edge"] == edge for row in rows))
                   for edge in EDGES if any(row["edge"] == edge for row in rows))

if args.write:
    with open(args.write, "w") as file:
        file.write(text)
    print("pin table: %d pins (%s) written to %s" % (len(rows), counts, args.write))
    sys.exit(0)

# ----------------------------------------------------------------------------
# Check against the committed table
# ----------------------------------------------------------------------------

try:
    committed = open(args.check).read()
except OSError as error:
    fail("committed table: %s" % error)

if committed == text:
    print("PASS  pin table: %d pins (%s) as placed in %s" % (len(rows), counts, args.def_file))
    sys.exit(0)

placed = {line.split(",")[2]: line for line in text.splitlines()[1:]}
listed = {}
for number, line in enumerate(committed.splitlines(), 1):
    fields = line.split(",")
    if number == 1:
        if fields != COLUMNS:
            fail("%s: header is not %s" % (args.check, ",".join(COLUMNS)))
        continue
    if len(fields) != len(COLUMNS):
        fail("%s:%d: unread line: %s" % (args.check, number, line))
    listed[fields[2]] = line

# Pins placed elsewhere first, then those only renumbered along their edge
moved = []
renumbered = []
for name in sorted(set(placed) | set(listed), key=bit_key):
    if name not in listed:
        moved.append("%s placed but not listed: %s" % (name, placed[name]))
    elif name not in placed:
        moved.append("%s listed but not placed: %s" % (name, listed[name]))
    elif placed[name] != listed[name]:
        ours, theirs = listed[name].split(","), placed[name].split(",")
        if ours[:1] + ours[2:] != theirs[:1] + theirs[2:]:
            moved.append("%s listed %s, placed %s" % (name, listed[name], placed[name]))
        else:
            renumbered.append(name)
for line in moved[:20]:
    print("      %s" % line)
if renumbered:
    print("      %d pins keep their place but not their order number" % len(renumbered))
if not moved and not renumbered:
    print("      row order differs")
fail("pin table: pins moved %d, renumbered %d, between %s and %s"
     % (len(moved), len(renumbered), args.check, args.def_file))
