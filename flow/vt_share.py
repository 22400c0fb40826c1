#!/usr/bin/env python3
# ============================================================================
# vt_share.py  Threshold flavour shares of a netlist's cells
# ============================================================================

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|endmodule)\b")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.S)


def fail(message):
    print("FAIL  %s" % message)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cap", type=float, default=25.0)
parser.add_argument("--macro", action="append", default=[])
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    fail("netlist: %s" % error)

# Statements, with endmodule closed like the rest
text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"\bendmodule\b", "endmodule;", text)
statements = [s.strip() for s in text.split(";") if s.strip()]

counts = collections.Counter()
physical = 0
modules = 0
for statement in statements:
    declaration = DECLARATION.match(statement)
    if declaration:
        modules += declaration.group(1) == "module"
        continue
    instance = INSTANCE.match(statement)
    if not instance:
        fail("unparsed statement: %s" % statement[:80])
    cell = instance.group(1)
    kit = KIT_CELL.match(cell)
    if kit and kit.group(1).startswith(PHYSICAL):
        physical += 1
    elif kit:
        counts[FLAVOURS[kit.group(2)]] += 1
    elif cell not in args.macro:
        fail("cell %s is neither a kit cell nor a listed macro" % cell)

if modules != 1:
    fail("expected one flat module, found %d" % modules)
total = sum(counts.values())
if total == 0:
    fail("no kit cells in %s" % args.netlist)

# Report
print("netlist  %s" % args.netlist)
print("cells    %d, without %d tap and filler cells" % (total, physical))
for flavour in ("LVT", "RVT", "SLVT"):
    print("%-8s %7d %6.1f %%" % (flavour, counts[flavour], 100.0 * counts[flavour] / total))
share = 100.0 * counts["SLVT"] / total
verdict = "PASS" if share <= args.cap else "FAIL"
print("%s  SLVT share %.1f %% against at most %.0f %%" % (verdict, share, args.cap))
sys.exit(verdict != "PASS")
