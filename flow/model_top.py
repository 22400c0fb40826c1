#!/usr/bin/env python3
# ============================================================================
# model_top.py  Top netlist holding one instance of the block
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--module", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--instance", default="u_block")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

try:
    text = open(args.netlist).read()
except OSError as error:
    sys.exit("model_top: %s" % error)

# Port declarations of the block's module, in their order
module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.module), text, re.M | re.S)
if not module:
    sys.exit("model_top: no module %s in %s" % (args.module, args.netlist))
listed = [name.strip() for name in module.group(1).split(",")]
declared = {}
for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                         module.group(2), re.M):
    declared[name] = (direction, (width or "").strip())
missing = [name for name in listed if name not in declared]
if missing or not listed:
    sys.exit("model_top: ports without a declaration: %s" % " ".join(missing[:5]))

lines = ["module %s (%s);" % (args.top, ", ".join(listed))]
for name in listed:
    direction, width = declared[name]
    lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
lines.append("  %s %s (" % (args.module, args.instance))
lines.append(",\n".join("    .%s(%s)" % (name, name) for name in listed))
lines.append("  );")
lines.append("endmodule")

with open(args.output, "w") as file:
    file.write("\n".join(lines) + "\n")
print("model top: %s with %d ports around %s" % (args.top, len(listed), args.instance))
