#!/usr/bin/env python3
# ==============================================================================
# feed_points.py  Supply feed points under the assumed bump pads
# ==============================================================================
"""Print the power.sources table of the sign-off configuration.

The chip has no bump map yet. Bumps are assumed at a 50 um pitch per rail,
VDD and VSS staggered by 25 um in both directions, each on a 16 um square
pad. A pad meets every M9 strap of its net that it covers, so each such
strap gets feed points at four heights inside the pad.
"""

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STRAP_HALF_WIDTH = 0.8
BUMPS = {"VDD": (25.0, 25.0), "VSS": (0.0, 50.0)}


def m9_straps(def_path):
    """Centre x and y span of each M9 stripe, by supply net."""
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    units = 1000.0
    pattern = re.compile(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                head = re.match(r"\s*- (\S+)", line)
                if head:
                    net = head.group(1)
                match = pattern.search(line)
                if match and net in straps:
                    x0, y0, x1, y1 = match.group(2, 3, 4, 5)
                    if x1 != "*" and x1 != x0:
                        continue
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((int(x0) / units, int(y0) / units, int(y1) / units))
    return straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    straps = m9_straps(args.def_file)
    for net, (x_first, y_first) in BUMPS.items():
        if not straps[net]:
            sys.exit(f"no M9 straps of {net} in {args.def_file}")
        points = []
        y = y_first
        while y <= args.height:
            x = x_first
            while x <= args.width:
                for centre, low, high in sorted(set(straps[net])):
                    if abs(centre - x) > PAD / 2 - STRAP_HALF_WIDTH:
                        continue
                    for offset in (-6.0, -2.0, 2.0, 6.0):
                        point_y = y + offset
                        if low + STRAP_HALF_WIDTH <= point_y <= high - STRAP_HALF_WIDTH:
                            points.append((centre, point_y))
                x += PITCH
            y += PITCH
        if not points:
            sys.exit(f"no feed point of {net} lies on a strap")
        print(f"sources.{net} = [")
        for centre, point_y in points:
            print(f'  ["M9", {centre:.2f}, {point_y:.2f}],')
        print("]")


if __name__ == "__main__":
    main()
