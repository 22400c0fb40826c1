#!/usr/bin/env python3
# ==============================================================================
# equiv_job.py  Inputs and job file of one eqcheck run
# ==============================================================================

import argparse
import pathlib
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages")
parser.add_argument("--folder", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--hold", default="")
parser.add_argument("--remove", default="")
parser.add_argument("--wall", type=int, default=3600)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("libs", nargs="+")
args = parser.parse_args()

folder = pathlib.Path(args.folder)
inputs = folder / "in"

# Scan outputs leave the netlist copy as plain wires, as they leave the reference
netlist = pathlib.Path(args.netlist).read_text()
for port in args.remove.split():
    netlist = re.sub(rf"(module\s+{args.top}\s*\([^;]*?)\b{port}\b\s*,?", r"\1", netlist, count=1, flags=re.S)
    netlist = re.sub(rf"\boutput(\s+\[[^\]]+\])?\s+{port}\s*;", rf"wire\1 {port};", netlist)
netlist = re.sub(r",\s*\)\s*;", ");", netlist, count=1)
(inputs / "net.v").write_text(netlist)

hints = []
if args.stages and pathlib.Path(args.stages).is_dir():
    shutil.copytree(args.stages, inputs / "stages")
    hints = ["in/stages"]

# An x, an undriven net or a case pragma in the RTL leaves the golden open
# there, which only golden_x: dont_care lets the netlist fill
open_kinds = ("x", "undriven", "full_case", "parallel_case")
findings = (inputs / "ref.findings").read_text().splitlines()
open_points = [line for line in findings if line.split(" ", 1)[0] in open_kinds]
for line in open_points:
    print(f"open in the RTL: {line}")

def listed(words):
    return "[" + ", ".join(f"'{word}'" for word in words) + "]"

lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listed(args.libs)}",
    "mode: replace",
    f"golden_x: {'dont_care' if open_points else 'free'}",
    "coarse_cells: true",
    f"clock: {listed(args.clocks.split())}",
    "control_rule: off",
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: report.json",
]
if hints:
    lines.append(f"hints: {listed(hints)}")
if args.hold.split():
    pairs = ", ".join(f"{name}: 0" for name in args.hold.split())
    lines.append(f"constants: {{{pairs}}}")
(folder / "job.yaml").write_text("\n".join(lines) + "\n")
