#!/usr/bin/env python3
# ============================================================================
# lef_obstructions.py  Abstract LEF with obstructions on chosen layers
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--keep", nargs="+", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

try:
    lines = open(args.lef).read().splitlines()
except OSError as error:
    sys.exit("lef_obstructions: %s" % error)

# Layer groups inside OBS, each kept or dropped whole
kept_layers = []
dropped_layers = []
output = []
in_obstruction = False
keep = True
for line in lines:
    words = line.replace(";", " ;").split()
    if not in_obstruction:
        output.append(line)
        if words[:1] == ["OBS"]:
            in_obstruction = True
        continue
    if words[:1] == ["END"]:
        in_obstruction = False
        output.append(line)
    elif words[:1] == ["LAYER"]:
        keep = words[1] in args.keep
        (kept_layers if keep else dropped_layers).append(words[1])
        if keep:
            output.append(line)
    elif words[:1] == ["RECT"]:
        if keep:
            output.append(line)
    elif words:
        sys.exit("lef_obstructions: unread line in OBS: %s" % line.strip())

missing = [layer for layer in args.keep if layer not in kept_layers]
if missing:
    sys.exit("lef_obstructions: no obstruction on %s" % " ".join(missing))

with open(args.output, "w") as file:
    file.write("\n".join(output) + "\n")
print("obstructions kept on %s, dropped on %s" % (" ".join(kept_layers), " ".join(dropped_layers) or "none"))
