#!/usr/bin/env python3
# ============================================================================
# design_json.py  Design description of the patched copy
# ============================================================================
"""Print the patched copy's design.json with its RTL and bench files named
from the repository root, so that a sign-off configuration reads the copy
with the patched bench."""

import json
import sys


def main():
    source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))

    def moved(paths):
        return [f"{prefix}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
