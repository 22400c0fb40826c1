#!/usr/bin/env python3
# ============================================================================
# eco2_splice.py  Database edits that splice ECO logic, cells by query
# ============================================================================
"""Write the OpenROAD commands that add a synthesized piece of logic to a
routed database. The tap table names each cell by its instance name up to
the suffix that synthesis appends to a register, and the commands find it
by that stem in the database, so that no net is named. Input ports join
the nets on the tapped pins. An output port takes over the pin in its row,
whose cell becomes a placement anchor, and the net that the pin leaves is
listed for the removal of logic left without a load."""

import argparse
import csv
import re
import sys


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = direction
    cells = []
    for master, name, body in re.findall(
            r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", body))
        cells.append((master, name, pins))
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("eco2_splice: the netlist has assignments, which the splice does not take")
    return ports, cells


def read_taps(path):
    rows = [line for line in open(path) if line.strip() and not line.startswith("#")]
    return {row["port"]: (row["cell"], row["pin"]) for row in csv.DictReader(rows)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--library", required=True, help="Tcl procedures that find cells and pins")
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    taps = read_taps(args.taps)
    missing = sorted(set(ports) - set(taps))
    if missing:
        sys.exit(f"eco2_splice: no tap for {', '.join(missing)}")

    def quoted(name):
        return "{" + name + "}"

    def plain(name):
        return re.sub(r"\[(\d+)\]", r"_\1", name.lstrip("\\"))

    out = []
    out.append(f"# Written by flow/eco2_splice.py from {args.netlist} and {args.taps}")
    out.append("set block  [ord::get_db_block]")
    out.append("set db     [ord::get_db]")
    out.append("set eco_insts {}")
    out.append("set eco_nets  {}")
    out.append("set eco_anchors {}")
    out.append("set eco_released {}")
    out.append("set eco_tapped {}")
    out.append(f"set eco_prefix {quoted(args.prefix)}")

    # Cells and pins by query
    out.append(f"source {quoted(args.library)}")
    out.append("")

    # Pins taken over first: their cells are the anchors, and taps written
    # NAME@near are joined nearest the anchors' centre
    out.append("# Pins taken over")
    for port in sorted(p for p in ports if ports[p] == "output"):
        cell, pin = taps[port]
        out.append(f"set tap({port}) [eco_pin {quoted(cell)} {pin}]")
        out.append(f"lappend eco_anchors [$tap({port}) getInst]")
    out.append("set anchor_x 0")
    out.append("set anchor_y 0")
    out.append("foreach anchor $eco_anchors {")
    out.append("  set box [$anchor getBBox]")
    out.append("  incr anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]")
    out.append("  incr anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]")
    out.append("}")
    out.append("set anchor_x [expr {$anchor_x / [llength $eco_anchors]}]")
    out.append("set anchor_y [expr {$anchor_y / [llength $eco_anchors]}]")
    out.append("")

    # Taps, all read before the first change
    out.append("# Taps")
    for port in sorted(p for p in ports if ports[p] == "input"):
        cell, pin = taps[port]
        out.append(f"set tap({port}) [eco_pin {quoted(cell)} {pin} $anchor_x $anchor_y]")
        out.append(f"set net({port}) [$tap({port}) getNet]")
        out.append(f'if {{$net({port}) eq "NULL"}} {{ error "eco: {cell}/{pin} has no net" }}')
        out.append(f"lappend eco_nets $net({port})")
        out.append(f"lappend eco_tapped $net({port})")
    out.append("")

    # New nets: every internal net, and one for each output port
    out.append("# Nets")
    internal = set()
    for _, _, pins in cells:
        internal.update(net for net in pins.values() if net not in ports)
    for name in sorted(internal) + sorted(p for p in ports if ports[p] == "output"):
        full = f"{args.prefix}/{plain(name)}"
        out.append(f"set net({name}) [odb::dbNet_create $block {quoted(full)}]")
        out.append(f"lappend eco_nets $net({name})")
    out.append("")

    # Cells
    out.append("# Cells")
    for master, name, pins in cells:
        full = f"{args.prefix}/{plain(name)}"
        out.append(f"set master [$db findMaster {master}]")
        out.append(f'if {{$master eq "NULL"}} {{ error "eco: no master {master}" }}')
        out.append(f"set inst [odb::dbInst_create $block $master {quoted(full)}]")
        out.append("lappend eco_insts $inst")
        for pin, net in pins.items():
            out.append(f"[$inst findITerm {pin}] connect $net({net})")
    out.append("")

    # Outputs take over their pins
    out.append("# Pins moved to the new nets")
    for port in sorted(p for p in ports if ports[p] == "output"):
        out.append(f"lappend eco_released [$tap({port}) getNet]")
        out.append(f"$tap({port}) disconnect")
        out.append(f"$tap({port}) connect $net({port})")
    out.append("")

    open(args.tcl, "w").write("\n".join(out) + "\n")
    print(f"eco2_splice: {len(cells)} cells, {len(internal)} internal nets, "
          f"{sum(1 for p in ports.values() if p == 'output')} pins moved")


if __name__ == "__main__":
    main()
