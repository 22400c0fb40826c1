#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed layout and settings against the floorplan plan
# ============================================================================

import argparse
import bisect
import fnmatch
import os
import re
import sys
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(REPO, "build/layout/results/asap7/cxl_ingress/base")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# Targets
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 2.0
CHANNEL_UM = 18.0
SHORT_ROW_UM = 14.0
TAP_REACH_UM = 30.0
CHAINS = 16
SCAN_EN_FANOUT = 64
PIN_LAYERS = {"M4", "M6"}
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
EDGE_UM = 1.0
BAND_UTILIZATION_PCT = 60.0
ENGINE_PREFIX = "gen_engine"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(paths, overrides):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, value = item.split("=", 1)
        settings[name] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orient = (float(place.group(1)) / units, float(place.group(2)) / units, place.group(3)) \
            if place else (None, None, None)
        components[match.group(1).replace("\\", "")] = (match.group(2), x, y, orient)

    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        layers = set(re.findall(r"LAYER (\S+)", entry))
        use = re.search(r"USE (\w+)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (float(place.group(1)) / units, float(place.group(2)) / units) if place else None
        pins[match.group(1).replace("\\", "")] = {
            "layers": layers, "use": use.group(1) if use else "SIGNAL", "at": location}

    nets = {}
    for entry in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            # Connections come before the first '+'; the routing points after
            # it have the same form and are not pins
            connections = entry.split("+")[0]
            terms = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in
                     re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            nets[match.group(1)] = terms
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d)", section("SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "special_layers": special_layers}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

failures = []


def check(name, passed, detail):
    print("%s  %-26s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def note(name, detail, over=False):
    print("%s  %-26s %s" % ("OVER" if over else "NOTE", name, detail))


def area_of(master, masters):
    width, height = masters[master]["size"]
    return width * height


def main():
    # Without arguments: the newest placed DEF of either make, and the kit
    placed_defs = [p for p in (os.path.join(RESULTS, "3_place.def"),
                               os.path.join(REPO, "build/layout/placed.def")) if os.path.exists(p)]
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", default=max(placed_defs, key=os.path.getmtime) if placed_defs else None)
    parser.add_argument("--floorplan", default=os.path.join(RESULTS, "2_1_floorplan.def"))
    parser.add_argument("--settings", action="append")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--set", action="append", default=[])
    args = parser.parse_args()
    args.settings = args.settings or [os.path.join(REPO, "flow/config.mk")]
    args.lef = args.lef or [os.path.join(KIT_LEF, name) for name in LEFS]
    for path in [args.placed, args.floorplan] + args.settings + args.lef:
        if not path or not os.path.exists(path):
            print("FAIL  inputs                     %s is missing" % (path or "placed DEF"))
            return 2
    print("placed %s" % args.placed)

    settings = read_settings(args.settings, args.set)
    masters = read_lefs(args.lef)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)

    # ------------------------------------------------------------------------
    # Settings
    # ------------------------------------------------------------------------

    check("routing layers", settings.get("MIN_ROUTING_LAYER") == "M2"
          and settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          "signal %s to %s" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    check("planned utilization", float(settings.get("PLAN_UTILIZATION", 0)) == UTILIZATION_PCT,
          "setting %s %%" % settings.get("PLAN_UTILIZATION"))
    check("channel setting", float(settings.get("MACRO_CHANNEL", 0)) >= CHANNEL_UM,
          "MACRO_CHANNEL %s um" % settings.get("MACRO_CHANNEL"))

    # ------------------------------------------------------------------------
    # Outline and utilization at the floorplan
    # ------------------------------------------------------------------------

    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    die_setting = [float(v) for v in settings.get("DIE_AREA", "0 0 0 0").split()]
    check("die outline", abs(height / width - ASPECT) < 0.005 and
          max(abs(a - b) for a, b in zip(die, die_setting)) < 0.002,
          "%.3f x %.3f um, setting %s" % (width, height, settings.get("DIE_AREA")))

    rows = floorplan["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(area_of(c[0], masters) for c in floorplan["components"].values()
                    if masters[c[0]]["class"] != "CORE WELLTAP")
    utilization = 100.0 * cell_area / core_area
    check("utilization at floorplan", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          "%.1f %% of %.0f um2 (cells and macros, before taps and scan)" % (utilization, core_area))

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    unplaced = [n for n, c in placed["components"].items() if c[1] is None]
    check("instances placed", not unplaced, "%d instances" % len(placed["components"]) if not unplaced
          else "%d unplaced, such as %s" % (len(unplaced), unplaced[0]))

    macros = {name: c for name, c in placed["components"].items()
              if c[1] is not None and masters[c[0]]["class"].startswith("BLOCK")}
    boxes = {}
    for name, (master, x, y, orient) in macros.items():
        w, h = masters[master]["size"]
        boxes[name] = (x, y, x + w, y + h)
    check("macro count", len(macros) == 20, "%d register files" % len(macros))
    wrong = [n for n, c in macros.items() if c[3] != "N"]
    check("macro orientation", not wrong, "all R0, pins west" if not wrong else "not R0: %s" % wrong[:3])
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-3 or b[1] < core[1] - 1e-3
               or b[2] > core[2] + 1e-3 or b[3] > core[3] + 1e-3]
    check("macros inside core", not outside, "%d outside" % len(outside))
    overlaps = [(a, b) for a in boxes for b in boxes if a < b and
                boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and
                boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check("macro overlaps", not overlaps, "%d pairs" % len(overlaps))

    columns = sorted(set(round(b[0], 3) for b in boxes.values()))
    macro_width = max(b[2] - b[0] for b in boxes.values()) if boxes else 0.0
    gaps = [columns[i + 1] - columns[i] - macro_width for i in range(len(columns) - 1)]
    check("array columns", len(columns) == 4 and abs(columns[-1] + macro_width - core[2]) < 0.01,
          "x %s, east edge flush" % columns if len(columns) == 4 else "x %s" % columns)
    check("channel widths", len(gaps) == 3 and min(gaps) >= CHANNEL_UM and
          min(gaps) >= float(settings.get("MACRO_CHANNEL", 0)),
          "%s um between columns, %.1f um west of the array" %
          (["%.2f" % g for g in gaps], (columns[0] - core[0]) if columns else 0.0))

    bank_regexp = settings.get("MACRO_BANK_REGEXP", "").replace("\\\\", "\\")
    io_regexp = settings.get("MACRO_IO_REGEXP", "").replace("\\\\", "\\")
    misplaced = []
    row_y = {}
    for name, box in boxes.items():
        bank = re.search(bank_regexp, name)
        io = re.search(io_regexp, name)
        row, slice_ = (int(bank.group(1)), int(bank.group(2))) if bank else \
            ((4, int(io.group(1))) if io else (None, None))
        if row is None or slice_ >= len(columns) or round(box[0], 3) != columns[slice_]:
            misplaced.append(name)
            continue
        row_y.setdefault(row, set()).add(round(box[1], 3))
    ordered = [row_y.get(r, {None}) for r in range(5)]
    rows_ok = all(len(s) == 1 and None not in s for s in ordered) and \
        all(min(ordered[r]) < min(ordered[r + 1]) for r in range(4))
    top_flush = rows_ok and core[3] - max(b[3] for b in boxes.values()) < 0.1
    check("bank rows", not misplaced and rows_ok and top_flush,
          "banks 0 to 3 south to north, io row flush with the north edge" if rows_ok and top_flush
          else "misplaced %s, rows %s" % (misplaced[:3], ordered))
    band_top = min(b[1] for b in boxes.values()) if boxes else 0.0

    # ------------------------------------------------------------------------
    # Keep-outs, rows and taps
    # ------------------------------------------------------------------------

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    cells = {n: c for n, c in placed["components"].items()
             if c[1] is not None and not masters[c[0]]["class"].startswith("BLOCK")}
    intruders = 0
    for name, (master, x, y, orient) in cells.items():
        w, h = masters[master]["size"]
        for box in boxes.values():
            if x < box[2] + halo_x - 1e-3 and x + w > box[0] - halo_x + 1e-3 and \
               y < box[3] + halo_y - 1e-3 and y + h > box[1] - halo_y + 1e-3:
                intruders += 1
                break
    check("macro keep-outs", intruders == 0, "%d cells within %.2f x %.2f um of a macro" %
          (intruders, halo_x, halo_y))

    short = [r for r in placed["rows"] if r[2] < SHORT_ROW_UM]
    check("row lengths", not short, "shortest row %.2f um" % min(r[2] for r in placed["rows"]))

    taps = defaultdict(list)
    for master, x, y, orient in cells.values():
        if masters[master]["class"] == "CORE WELLTAP":
            taps[round(y, 3)].append(x + masters[master]["size"][0] / 2)
    for xs in taps.values():
        xs.sort()
    far = 0
    for master, x, y, orient in cells.values():
        xs = taps.get(round(y, 3), [])
        centre = x + masters[master]["size"][0] / 2
        index = bisect.bisect_left(xs, centre)
        nearest = min([abs(xs[i] - centre) for i in (index - 1, index) if 0 <= i < len(xs)] or [1e9])
        if nearest > TAP_REACH_UM:
            far += 1
    check("tap reach", far == 0, "%d cells beyond %.0f um of a tap in their row" % (far, TAP_REACH_UM))

    # ------------------------------------------------------------------------
    # Framing band
    # ------------------------------------------------------------------------

    # The band is every placed row from the south edge of the core up to the
    # south edge of the macro array, across the whole core width. The top two
    # rows are cut by the macro halo and count only where they remain. The
    # figures are reported and never fail the check, because above the bound
    # the engines are allowed to grow north along the west edge.
    band_rows = [r for r in placed["rows"] if r[1] + 0.27 <= band_top + 1e-3]
    band_area = sum(r[2] * 0.27 for r in band_rows)
    if not band_area:
        check("framing band", False, "no rows below the macro array")
        band_area = float("inf")

    def bound(percent):
        return "%s the %.0f %% bound" % ("over" if percent > BAND_UTILIZATION_PCT else "within",
                                         BAND_UTILIZATION_PCT)

    # Synthesis flattens the block and keeps the hierarchical name on
    # registers only, so the prefix finds the engines' registers and not the
    # CRC trees and boundary logic between them.
    synthesized = [c[0] for n, c in floorplan["components"].items() if n.startswith(ENGINE_PREFIX)]
    synthesized_area = sum(area_of(m, masters) for m in synthesized)
    share = 100.0 * synthesized_area / band_area
    note("band engines at floorplan", "%.1f %% of %.0f um2 in %d rows below y = %.3f um, %s (%d cells, %.0f um2)"
         % (share, band_area, len(band_rows), band_top, bound(share), len(synthesized), synthesized_area),
         share > BAND_UTILIZATION_PCT)

    inside_area = outside_area = 0.0
    outside = []
    for name, (master, x, y, orient) in cells.items():
        if not name.startswith(ENGINE_PREFIX):
            continue
        area = area_of(master, masters)
        if y + masters[master]["size"][1] <= band_top + 1e-3:
            inside_area += area
        else:
            outside_area += area
            outside.append(y)
    share = 100.0 * inside_area / band_area
    note("band engines placed", "%.1f %% of the band rows, %s (%.0f um2 placed in the band)"
         % (share, bound(share), inside_area), share > BAND_UTILIZATION_PCT)
    engine_area = inside_area + outside_area
    note("engines north of band", "%.1f %% of %.0f um2 of engine cells (%d cells%s)"
         % (100.0 * outside_area / engine_area if engine_area else 0.0, engine_area, len(outside),
            ", up to y = %.1f um" % max(outside) if outside else ""))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    signal_pins = {n: p for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    supply_pins = {n: p for n, p in placed["pins"].items() if p["use"] in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["at"] is None]
    check("pins placed", not unplaced, "%d signal pins" % len(signal_pins))
    bad_layer = [n for n, p in signal_pins.items() if not p["layers"] <= PIN_LAYERS]
    check("pin layers", not bad_layer, "M4 and M6 only" if not bad_layer else "off M4/M6: %s" % bad_layer[:3])

    def bits(base):
        found = [n for n in signal_pins if n == base or re.fullmatch(re.escape(base) + r"\[\d+\]", n)]
        return sorted(found, key=lambda n: int(re.search(r"\[(\d+)\]$", n).group(1)) if "[" in n else 0)

    rx = bits("rx_data_i")
    groups = []
    for quarter in range(4):
        names = ["rx_valid_i[%d]" % quarter] + rx[128 * quarter:128 * quarter + 128]
        names += ["%s[%d]" % (link, quarter) for link in
                  ("lnk_up_i", "lnk_replay_i", "lnk_crc_err_o", "lnk_crd_cm_o", "lnk_crd_io_o", "lnk_busy_o")]
        groups.append(("ingress %d" % quarter, names, (core[1], band_top)))
    for channel in range(4):
        names = ["lnk_core_ph_o"] if channel == 0 else []
        for suffix in ("valid_o", "ready_i", "data_o", "sof_o", "eof_o", "mem_o"):
            names += bits("fab%d_%s" % (channel, suffix))
        low = min(row_y.get(channel, {0.0}))
        groups.append(("fabric %d" % channel, names, (low, low + 33.6)))
    names = []
    for suffix in ("clk_o", "valid_o", "ready_i", "data_o", "sof_o", "eof_o", "subport_o"):
        names += bits("io_" + suffix)
    groups.append(("io", names, (min(row_y.get(4, {0.0})), core[3])))
    east = []
    for base in ("scan_in", "scan_out", "scan_en", "scan_mode", "rst_io_n", "rst_core_n", "rst_lnk_n",
                 "clk_scan"):
        east += bits(base)
    clock_gap = (min(row_y.get(0, {0.0})) + 33.6, min(row_y.get(1, {0.0})))
    east.append("clk_lnk")

    west_expected = [n for _, names, _ in groups for n in names]
    west_actual = sorted((n for n, p in signal_pins.items() if p["at"] and p["at"][0] < die[0] + EDGE_UM),
                         key=lambda n: signal_pins[n]["at"][1])
    east_actual = sorted((n for n, p in signal_pins.items() if p["at"] and p["at"][0] > die[2] - EDGE_UM),
                         key=lambda n: signal_pins[n]["at"][1])
    others = len(signal_pins) - len(west_actual) - len(east_actual)
    check("pin sides", others == 0 and set(west_actual) == set(west_expected) and set(east_actual) == set(east),
          "%d west, %d east, %d elsewhere" % (len(west_actual), len(east_actual), others))
    first = next((i for i, (a, b) in enumerate(zip(west_actual, west_expected)) if a != b), None)
    check("west pin order", west_actual == west_expected,
          "south to north by group" if first is None else "differs at %s" % west_actual[first])
    clock_at = signal_pins.get("clk_lnk", {}).get("at")
    check("east pin order", east_actual == east and
          all(signal_pins[n]["at"][1] < band_top for n in east[:-1]) and
          clock_at is not None and clock_gap[0] < clock_at[1] < clock_gap[1],
          "scan_in[0] to clk_scan below the array, clk_lnk between bank rows 0 and 1")
    outside = []
    alternation = 0
    for label, names, (low, high) in groups:
        for index, name in enumerate(names):
            y = signal_pins[name]["at"][1] if name in signal_pins and signal_pins[name]["at"] else -1
            if not low - 0.5 <= y <= high + 0.5:
                outside.append(name)
            if index and signal_pins.get(name, {}).get("layers") == \
                    signal_pins.get(names[index - 1], {}).get("layers"):
                alternation += 1
    check("pin spans", not outside, "each group beside its logic" if not outside else
          "outside their span: %s" % outside[:3])
    check("pin layer alternation", alternation == 0, "%d neighbours on one layer" % alternation)

    # ------------------------------------------------------------------------
    # Supply and routing layers
    # ------------------------------------------------------------------------

    supply_layers = set().union(*[p["layers"] for p in supply_pins.values()]) if supply_pins else set()
    check("supply pins", supply_layers == SUPPLY_LAYERS and {"VDD", "VSS"} <= set(supply_pins),
          "VDD and VSS on %s" % sorted(supply_layers))
    check("grid layers", {"M1", "M2", "M5", "M6", "M8", "M9"} <= placed["special_layers"],
          "straps on %s" % sorted(placed["special_layers"]))
    high_signal = [n for n, p in signal_pins.items()
                   if any(int(l[1:]) > int(TOP_SIGNAL_LAYER[1:]) for l in p["layers"] if l[1:].isdigit())]
    check("no signal above M7", not high_signal, "%d pins" % len(high_signal))

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    pin_net = {}
    for net, terms in placed["nets"].items():
        for term in terms:
            pin_net[term] = net
    components = placed["components"]

    def is_buffer(inst):
        return inst in components and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", components[inst][0])

    def sinks(net, seen=None):
        found = []
        for inst, pin in placed["nets"].get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif is_buffer(inst) and pin == "A":
                found += sinks(pin_net.get((inst, "Y")))
        return found

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = next(((i, p) for i, p in placed["nets"].get(net, [])
                           if i != "PIN" and p in masters[components[i][0]]["outputs"]), None)
            if driver is None:
                return net
            if is_buffer(driver[0]):
                net = pin_net.get((driver[0], "A"))
            else:
                return driver[0]
        return net

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    chains = []
    broken = []
    for index in range(CHAINS):
        net = pin_net.get(("PIN", "scan_in[%d]" % index))
        members = []
        while net is not None and len(members) <= len(scan_flops):
            found = sinks(net)
            if found == [("PIN", "scan_out[%d]" % index)]:
                break
            flops = [i for i, p in found if p == "SI"]
            if len(flops) != 1:
                broken.append(index)
                break
            members.append(flops[0])
            net = pin_net.get((flops[0], "QN"))
        else:
            broken.append(index)
        chains.append(members)
    stitched = [m for chain in chains for m in chain]
    check("chain count", not broken and all(chains), "%d chains, %s flops" %
          (len(chains), "/".join(str(len(c)) for c in chains)) if not broken else "broken chains %s" % broken)
    check("chain coverage", set(stitched) == scan_flops and len(stitched) == len(scan_flops),
          "%d of %d scan flops, each once" % (len(set(stitched)), len(scan_flops)))

    mixed = []
    domains = []
    for index, chain in enumerate(chains):
        roots = {clock_root(inst) for inst in chain}
        domains.append(",".join(sorted(str(r) for r in roots)))
        if len(roots) != 1:
            mixed.append(index)
    check("chain domains", not mixed, "one clock root per chain: %s" %
          ", ".join("%s x%d" % (d, domains.count(d)) for d in sorted(set(domains))) if not mixed
          else "chains %s mix clock roots" % mixed)
    forbidden = [m for m in stitched if any(fnmatch.fnmatch(m, p) for p in excluded)]
    check("excluded flops", not forbidden, "no divider or synchronizer flop in a chain" if not forbidden
          else "%s" % forbidden[:3])

    tree_nets = []
    reached = set()
    pending = [pin_net.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        terms = placed["nets"].get(net, [])
        tree_nets.append(len(terms) - 1)
        for inst, pin in terms:
            if pin == "SE":
                reached.add(inst)
            elif is_buffer(inst) and pin == "A":
                pending.append(pin_net.get((inst, "Y")))
    check("scan_en tree", reached >= scan_flops and max(tree_nets) <= SCAN_EN_FANOUT,
          "%d nets, largest fanout %d, %d of %d enables" %
          (len(tree_nets), max(tree_nets), len(reached & scan_flops), len(scan_flops)))

    print("%d checks failed" % len(failures) if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
