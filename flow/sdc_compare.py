#!/usr/bin/env python3
# ============================================================================
# sdc_compare.py  Timing figures of two constraint sets, side by side
# ============================================================================

import argparse
import re
import sys

FIGURES = ["setup_wns", "hold_wns", "setup_endpoints", "hold_endpoints",
           "input_setup", "input_hold", "output_setup", "output_hold"]
LINE = re.compile(r"^figure\s+(\w+)\s+(-?\d+(?:\.\d+)?)$")

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("source")
parser.add_argument("handoff")
args = parser.parse_args()


def read(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print("FAIL  %s: %s" % (args.label, error))
        sys.exit(1)
    for number, line in enumerate(lines, 1):
        match = LINE.match(line.strip())
        if not match:
            print("FAIL  %s: %s:%d: unread line: %s" % (args.label, path, number, line))
            sys.exit(1)
        figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print("FAIL  %s: %s lacks %s" % (args.label, path, " ".join(missing)))
        sys.exit(1)
    return figures


source = read(args.source)
handoff = read(args.handoff)

# Both sessions time the same database with the same timer, so any
# difference at the printed precision comes from the constraints.
different = 0
print("%-16s %12s %12s" % (args.label, "source", "hand-off"))
for name in FIGURES:
    same = abs(source[name] - handoff[name]) < 0.0005
    different += not same
    print("%-16s %12g %12g%s" % (name, source[name], handoff[name], "" if same else "   differs"))
if different:
    print("FAIL  %s: %d figures differ" % (args.label, different))
    sys.exit(1)
print("PASS  %s: hand-off constraints give the source figures" % args.label)
