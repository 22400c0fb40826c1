#!/usr/bin/env python3
# ============================================================================
# model_compare.py  Timing model in context against the routed block
# ============================================================================

import argparse
import re
import sys

BLOCK_ROW = re.compile(r"^row\s+(\w+)\s+(input|output)\s+(setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([01])\s+(\S+)\s+(\S+)$")
MODEL_ROW = re.compile(r"^row\s+(\w+)\s+(input|output)\s+(setup|hold)\s+(-?[\d.]+)\s+(\S+)\s+(\S+)$")

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--pessimism", type=float, default=8.0)
parser.add_argument("--optimism", type=float, default=2.0)
parser.add_argument("--result")
args = parser.parse_args()

lines = []


def finish(failed):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.result:
        with open(args.result, "w") as file:
            file.write(text)
    sys.exit(1 if failed else 0)


def read(path, pattern):
    rows = {}
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        lines.append("FAIL  model check %s: %s" % (args.corner, error))
        finish(True)
    for number, line in enumerate(text, 1):
        match = pattern.match(line.strip())
        if not match:
            lines.append("FAIL  model check %s: %s:%d: unread line: %s" % (args.corner, path, number, line))
            finish(True)
        rows[match.groups()[:3]] = match.groups()[3:]
    if not rows:
        lines.append("FAIL  model check %s: %s holds no row" % (args.corner, path))
        finish(True)
    return rows


block = read(args.block, BLOCK_ROW)
model = read(args.model, MODEL_ROW)
if set(block) != set(model):
    missing = sorted(set(block) ^ set(model))
    lines.append("FAIL  model check %s: rows in one file only: %s"
                 % (args.corner, ", ".join(" ".join(key) for key in missing)))
    finish(True)

# The model cannot take the block's credit for clock paths shared inside
# it, so the residual compares it with the block's slack without that
# credit. A model that reads more slack than the block hides a miss.
lines.append("Model check at %s, slack in ps; residual is model less block without credit" % args.corner)
lines.append("")
header = "%-5s %-6s %-5s %9s %7s %9s %7s %8s  %s" % (
    "group", "dir", "check", "block", "credit", "model", "diff", "residual", "notes")
lines.append(header)
lines.append("-" * len(header))
failures = 0
for key in block:
    slack, plain, macro, start, end = block[key]
    slack, plain = float(slack), float(plain)
    model_slack = float(model[key][0])
    credit = slack - plain
    residual = model_slack - plain
    notes = []
    if macro == "1":
        notes.append("register file")
    if residual > args.optimism or residual < -args.pessimism:
        failures += 1
        notes.append("FAIL")
    lines.append("%-5s %-6s %-5s %9.1f %7.1f %9.1f %7.1f %8.1f  %s" % (
        key[0], key[1], key[2], slack, credit, model_slack, model_slack - slack, residual, ", ".join(notes)))
lines.append("")
verdict = "FAIL" if failures else "PASS"
lines.append("%s  model check %s: %d of %d rows within +%.0f / -%.0f ps" % (
    verdict, args.corner, len(block) - failures, len(block), args.optimism, args.pessimism))
finish(failures)
