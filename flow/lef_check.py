#!/usr/bin/env python3
# ============================================================================
# lef_check.py  Abstract LEF pins and obstructions against the final DEF
# ============================================================================

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--macro", default="cxl_ingress")
parser.add_argument("--obstruction-layers", nargs="+", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
parser.add_argument("--result")
args = parser.parse_args()

lines = []
failures = 0


def verdict(passed, text):
    global failures
    if not passed:
        failures += 1
    lines.append("%s  %s" % ("PASS" if passed else "FAIL", text))


def finish():
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.result:
        with open(args.result, "w") as file:
            file.write(text)
    sys.exit(1 if failures else 0)


try:
    lef = pin_shapes.read_lef(args.lef, args.macro)
    placed = pin_shapes.read_def(args.def_file)
except (OSError, pin_shapes.ParseError) as error:
    verdict(False, "read: %s" % error)
    finish()

um = 1000.0

# ----------------------------------------------------------------------------
# Outline and pin names
# ----------------------------------------------------------------------------

verdict((lef.width, lef.height) == (placed.width, placed.height),
        "size: LEF %.3f x %.3f um, DEF die %.3f x %.3f um"
        % (lef.width / um, lef.height / um, placed.width / um, placed.height / um))

only_lef = sorted(set(lef.pins) - set(placed.pins))
only_def = sorted(set(placed.pins) - set(lef.pins))
verdict(not only_lef and not only_def,
        "pins: %d in the LEF, %d in the DEF%s%s"
        % (len(lef.pins), len(placed.pins),
           ", only in the LEF: %s" % " ".join(only_lef[:5]) if only_lef else "",
           ", only in the DEF: %s" % " ".join(only_def[:5]) if only_def else ""))

# ----------------------------------------------------------------------------
# Side, layer and position of every pin
# ----------------------------------------------------------------------------

# Every shape of a pin must match, so side, layer and position all follow.
supply = []
signal_sides = collections.Counter()
signal_layers = collections.Counter()
mismatched = []
for name in sorted(set(lef.pins) & set(placed.pins)):
    ours, theirs = lef.pins[name], placed.pins[name]
    if sorted(ours.shapes) != sorted(theirs.shapes) or ours.direction != theirs.direction:
        mismatched.append(name)
        continue
    if ours.use in ("POWER", "GROUND"):
        supply.append(name)
        continue
    for side in ours.sides(lef.width, lef.height):
        signal_sides[side] += 1
    for layer in ours.layers():
        signal_layers[layer] += 1

for name in mismatched[:5]:
    ours, theirs = lef.pins[name], placed.pins[name]
    first = lambda pin: ("%s %s (%.3f, %.3f) um" % (" ".join(pin.layers()), " ".join(pin.sides(lef.width, lef.height)),
                                                   pin.centre()[0] / um, pin.centre()[1] / um)
                         if pin.shapes else "no shape")
    lines.append("      %s: LEF %s %s, DEF %s %s" % (name, ours.direction, first(ours), theirs.direction, first(theirs)))
verdict(not mismatched,
        "signal and supply pins equal in direction, side, layer and position: %d of %d"
        % (len(set(lef.pins) & set(placed.pins)) - len(mismatched), len(set(lef.pins) & set(placed.pins))))
lines.append("      signal pins by side: %s" % ", ".join("%s %d" % item for item in sorted(signal_sides.items())))
lines.append("      signal pins by layer: %s" % ", ".join("%s %d" % item for item in sorted(signal_layers.items())))

# ----------------------------------------------------------------------------
# Supply pins and obstructions
# ----------------------------------------------------------------------------

on_supply = sorted(layer for layer in signal_layers if layer in args.supply_layers)
verdict(not on_supply, "no signal pin on %s" % " ".join(args.supply_layers))

for name in supply:
    layers = lef.pins[name].layers()
    verdict(layers == sorted(args.supply_layers),
            "supply pin %s: %d shapes on %s" % (name, len(lef.pins[name].shapes), " ".join(layers)))
verdict(len(supply) > 0, "supply pins: %s" % (" ".join(supply) or "none"))

blocked = sorted({layer for layer, _ in lef.obstructions})
verdict(blocked == sorted(args.obstruction_layers),
        "obstructions on %s" % (" ".join(blocked) or "no layer"))
whole = (0, 0, lef.width, lef.height)
partial = sorted({layer for layer, rect in lef.obstructions if rect != whole})
lines.append("      %s" % ("each over the whole block" if not partial else
                           "not over the whole block on %s" % " ".join(partial)))

finish()
