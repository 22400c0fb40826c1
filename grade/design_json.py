#!/usr/bin/env python3
# ============================================================================
# design_json.py  Design description of the 1.6 GHz grade
# ============================================================================
"""Print the grade's design.json: the patched copy's description with the
grade's link clock, layout settings and constraints."""

import json
import sys


def main():
    source, period_ns, config, sdc = sys.argv[1], float(sys.argv[2]), sys.argv[3], sys.argv[4]
    design = json.load(open(source))

    for clock in design["clocks"]:
        if clock["port"] == "clk_lnk":
            clock["period_ns"] = period_ns
            clock["target_ns"] = period_ns

    design["flow"]["config"] = config
    design["flow"]["sdc"] = [sdc]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
