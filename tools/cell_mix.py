#!/usr/bin/env python3
# ==============================================================================
# cell_mix.py  Cell counts and threshold mix of a netlist
# ==============================================================================

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# The specification allows SLVT on at most a quarter of the cells
SLVT_CAP_PCT = 25.0

text = open(sys.argv[1]).read()
cells = collections.Counter(name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS)

kit = {name: count for name, count in cells.items() if "_ASAP7_75t_" in name}
macros = {name: count for name, count in cells.items() if name not in kit}
by_flavour = collections.Counter()
for name, count in kit.items():
    by_flavour[FLAVOURS[name.rsplit("_", 1)[1]]] += count

total = sum(kit.values())
buffers = sum(count for name, count in kit.items() if name.startswith(("BUF", "HB", "TIE")))
flops = sum(count for name, count in kit.items() if name.startswith(("DFF", "SDF", "ASYNC")))

print(f"{'kit cells':<24}{total:>9}")
print(f"{'logic cells':<24}{total - buffers:>9}")
print(f"{'buffers and ties':<24}{buffers:>9}")
print(f"{'flip-flops':<24}{flops:>9}")
for name, count in sorted(macros.items()):
    print(f"{name:<24}{count:>9}")
for flavour in ("LVT", "RVT", "SLVT"):
    share = 100.0 * by_flavour[flavour] / total if total else 0.0
    print(f"{flavour + ' cells':<24}{by_flavour[flavour]:>9}{share:>8.1f} %")

slvt = 100.0 * by_flavour["SLVT"] / total if total else 0.0
if slvt > SLVT_CAP_PCT:
    print(f"SLVT share {slvt:.1f} % is over the cap of {SLVT_CAP_PCT:.0f} %")
    sys.exit(1)
