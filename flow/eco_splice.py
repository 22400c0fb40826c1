#!/usr/bin/env python3
# ============================================================================
# eco_splice.py  Database edits that splice ECO logic into a block
# ============================================================================
"""Write the OpenROAD commands that add a synthesized piece of logic to a
routed database. Its input ports join the nets found on the pins that the
tap table names. An output port takes over the pin that its table row
names, and an input of the same row keeps the net that the pin had. The
registers whose D pins are tapped are listed as anchors for placement,
since their next values arrive late and their flags are due early."""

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
        sys.exit("eco_splice: the netlist has assignments, which the splice does not take")
    return ports, cells


def read_taps(path):
    rows = [line for line in open(path) if line.strip() and not line.startswith("#")]
    return {row["port"]: (row["instance"], row["pin"]) for row in csv.DictReader(rows)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    ports, cells = read_netlist(args.netlist)
    taps = read_taps(args.taps)
    missing = sorted(set(ports) - set(taps))
    if missing:
        sys.exit(f"eco_splice: no tap for {', '.join(missing)}")

    def quoted(name):
        return "{" + name + "}"

    def plain(name):
        return re.sub(r"\[(\d+)\]", r"_\1", name.lstrip("\\"))

    out = []
    out.append(f"# Written by flow/eco_splice.py from {args.netlist} and {args.taps}")
    out.append("set block  [ord::get_db_block]")
    out.append("set db     [ord::get_db]")
    out.append("set eco_insts {}")
    out.append("set eco_nets  {}")
    out.append("set eco_anchors {}")
    out.append("")

    # Pins and their nets, all read before the first change
    out.append("# Taps")
    for port in sorted(ports):
        instance, pin = taps[port]
        out.append(f"set inst [$block findInst {quoted(instance)}]")
        out.append(f'if {{$inst eq "NULL"}} {{ error "eco: no instance {instance}" }}')
        out.append(f"set tap({port}) [$inst findITerm {pin}]")
        if pin == "D":
            out.append("lappend eco_anchors $inst")
        if ports[port] == "input":
            out.append(f"set net({port}) [$tap({port}) getNet]")
            out.append(f'if {{$net({port}) eq "NULL"}} {{ error "eco: {instance}/{pin} has no net" }}')
            out.append(f"lappend eco_nets $net({port})")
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
        out.append(f"$tap({port}) disconnect")
        out.append(f"$tap({port}) connect $net({port})")
    out.append("")

    open(args.tcl, "w").write("\n".join(out) + "\n")
    print(f"eco_splice: {len(cells)} cells, {len(internal)} internal nets, "
          f"{sum(1 for p in ports.values() if p == 'output')} pins moved")


if __name__ == "__main__":
    main()
