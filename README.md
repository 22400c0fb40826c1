# cxl_ingress

`cxl_ingress` is the receive side of one x16 CXL port of a memory-pooling
switch, on ASAP7. It takes one 512-bit word per 1.41 GHz link clock from the
logical PHY, frames 68-byte and 256-byte flits in each subport of the
configured bifurcation, checks their CRC, writes CXL.cache and CXL.mem
payload into a 16-macro flit buffer read on the divided core clock onto
four 256-bit fabric channels, and CXL.io payload into a 4-macro io buffer
read on the divided io clock. It is hardened once, flat, and placed 16 times
on the chip. The datasheet is `doc/specification.rst`.

![Routed design](doc/images/cxl_ingress_routed.png)

*Routed design, run R17 of `runs/runs.rst` (the release layout), drawn by
`make image`: the register-file array at the east edge, the row gaps over
columns 0 and 1 left free of cells, the lightly filled channels, the
framing engines in the southern band, signal wires drawn.*

## Release 1.0

Version 1.0 is commit `67dcba3`. `make release` (the sign-off with
`signoff run --release`, under which nothing may be open) ran in a clean
clone of that commit with an empty `build/`, an empty HOME and the locked
limits beside the checkout. It rebuilt synthesis and the layout to GDS
(run R17), and gave

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock compared and `record` passing on all 19 figures. The
project's scripts passed on the same layout and each failed on its bad case
(run record "Closure on the frozen outline", section 3). The run took
50.7 minutes at 8 threads.

The hand-off views come from `make views` on R17 (after `make gds`) in the
working checkout at commit `744b67c`, whose layout inputs are those of the
release commit; the rebuilt DEF is the same file as the release run's.
`make views-check` and `make views-check-bad` passed on them (run record
"Hand-off views", section 8). They are written into `build/views`:

| View | File |
|---|---|
| GDS (register files as empty cells, which the kit has no layout for) | `cxl_ingress.gds` |
| LEF abstract, pins on M4 and M6, obstructions on M1 to M7, supply pins on M8 and M9 | `cxl_ingress.lef` |
| Liberty models, func and shift at SS and FF | `cxl_ingress_<mode>_<corner>.lib` |
| Stand-alone SDC, func and shift at SS and FF | `cxl_ingress_<mode>_<corner>.sdc` |
| Netlist after routing, scan chains in | `cxl_ingress.v` |
| SPEF | `cxl_ingress.spef` |
| Pin order (also committed as `doc/pin_order.csv`) | `pin_order.csv` |
| Clock skew, insertion and crossing skew, timed-path counts, at SS and FF | `reports/` |

`make views-check` compares the LEF's pins with the final DEF, reads each
SDC back alone, times the func models in a one-copy context against the
block, and compares the committed pin table with the placed pins; `make
views-check-bad` shows each check failing on its bad case. The integration
notes are `doc/integration.rst`.

Closed: the specification, interface, integration notes and design review
(`doc/`); two Murphi models of the link protocol and the flit pipeline; the
RTL of every unit; 12 bench runs on RTL and 24 gate-level runs, coverage
(lines 98.7%, branches 97.1%) and mutants (93.3%, control 80.0%); equivalence
of the routed netlist; layout to GDS with no router violation, DRC and LVS;
timing in both modes at SS, TT and FF; the static drop; the project's scan
shift, four-state, SLVT, clock, path and floorplan scripts; the hand-off
views with their checks. The RTL bench figures and sign-off figures below
all come from the release run.

What stays open or rests on estimates:

- The register files have only a typical view (0.7 V, 25 C). Paths through
  them are derated by 10% and are estimates, and so is their share of the
  power (140.5 of 197.9 mW).
- The static drop rests on an assumed bump map (50 um per rail, 16 um pads),
  since the chip has none yet.
- The global route still overflows by 103 tracks (one track on each of 103
  gcell edges, against 1,498 in R13), which the detailed router clears. The
  best figure with the committed grid was 88 (R15). The run record
  "Routing headroom over the register files", section 3, gives what limits
  it.
- Six mutants survive (2 of 30 in all logic, 4 of 20 in control logic).
  Five change no output that a legal partner can reach, and one only makes
  `lnk_busy_o` fall earlier after a finished drain. Each is given with its
  reason in the testplan, section 5.
- Hold has 7.1 ps of margin (shift, FF, from `io_ready_i`) and 9.5 ps in
  func; a flat top with its own parasitics may read a few ps less.

## Fault found after release 1.0

Release 1.0 can lose an io buffer entry and still commit its flit. When
entries of flits rewound after a CRC failure fill the io staging FIFO, an
entry that finds no place is dropped, and the io channel then delivers a
stale entry inside a later flit. The RTL bench shows it in `+test=crc` on
9 of 1,216 seeds (116, 147, 254, 479, 494, 525, 679, 735, 937), and `make
seeds-1.0` gives the same 9 failures in 1,000 crc seeds. The interface
required a refusal when the FIFO is full, and 1.0 did not build it.
Specification section 2.4 now gives the rule.

## Release 1.1 (ECO, signed off)

Release 1.1 fixes the fault as an ECO on the routed database of 1.0. The
RTL and scripts of 1.0 are unchanged, so `make` still rebuilds 1.0. The
RTL fix (`eco/rtl.patch`, a new unit `igr_iobuf_room` and no new flop) and
the bench change (`eco/bench.patch`, a model of the FIFO and the directed
run `+test=iofull`) are applied to a copy by `make eco-src`. `make eco-gds`
runs the ECO on 1.0's final database. It synthesizes the new logic alone
against budgets taken from that database, splices it in, places it with
every 1.0 cell locked, repairs only the new cells and nets, and routes
incrementally. The sign-off configuration is `signoff/cxl_ingress_eco.toml`
(`cxl_ingress-eco`, the same locked limits, a `[frozen]` table on 1.0's
final DEF, and goals of no 1.0 cell moved or removed). The run record is
"Release 1.1, functional ECO on the 1.0 block" in `runs/`.

Release 1.1 is commit `499f553`. `make release` ran in a clean clone of
that commit with an empty `build/`, an empty HOME and the locked limits
beside the checkout. It rebuilt 1.0 to GDS, applied the ECO, ran both
configurations with the release bars and the project's scripts, and
exited 0 after 89.3 minutes at 8 threads:

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

`record` passed on all 19 figures of each configuration against
`runs/signoff.csv`, whose ECO rows come from a full `--record` run at commit
`ff63e90` on the same ECO layout. The project's scripts passed on 1.0 and
failed on each bad case, and on the ECO layout the scan shift simulation (16
chains), the four-state runs on RTL and netlist, the SLVT, clock and path
reports and the equivalence of the routed ECO netlist with the patched RTL
passed. The figures of the release run are listed below against 1.0's.

| Item | 1.0 (R17) | 1.1 (E13) |
|---|---|---|
| Setup, worst (func SS) | +43.8 ps | +13.6 ps |
| Hold, worst (shift FF) | +7.1 ps | +7.2 ps |
| Cells added, removed, moved, resized | | 199, 0, 0, 0 |
| Nets rerouted | | 250 |
| Router and sign-off DRC, LVS | clean | clean |
| Cell area | 14,814 um2 | 14,833 um2 |
| Static drop, VDD / VSS | 1.90 / 2.56% | 1.90 / 2.56% |
| Power at SS, workload | 197.85 mW | 197.80 mW |

No 1.0 cell or clock tree cell moved, and the project's clock report on
the ECO layout gives the same skew and insertion as 1.0's in the table
below. The SLVT share is 8.5% (8.4% in 1.0). The seed regression (`make
seeds-eco`, 1,000 crc seeds and 200 of every other run) passes 3,200 of
3,200 on the fix, and `+test=iofull` fails on 1.0 at every seed. On the
routed ECO netlist, `make seeds-netlist` passes crc and iofull at the nine
seeds of the fault (18 of 18). The views of release 1.1 come from the ECO
layout; `make views-check` passed on them in the working checkout, with the
LEF and pin table equal to 1.0's.

Open or not run for release 1.1: the flow's own final timing of the ECO
reads -4.0 ps where sign-off reads +13.6 ps, and the difference was not
traced. Sign-off's bench holds at most twelve runs, so the directed
`+test=iofull` sequence runs at the end of `+test=crc`. The unit harness
that checked the refusal rule over 144 million link clocks is not part of
the repository. The items of release 1.0 below that rest on estimates hold
for 1.1 as well.

## RTL freeze

The RTL was frozen at commit `08ecac9` and changed once since, at commit
`dae5a64`, for the failing `+test=resetmin` run with seed 7: a flit whose
first byte came during a core or io reset was delivered, against section
4.2 of the specification. The outline is unchanged. An RTL change from here
needs a reason from a report, a review or a failing test.

| Item | Value |
|---|---|
| Die | 0 0 127.656 255.312 um (127.656 x 255.312 um) |
| Core | 1.080 1.080 126.576 254.070 um (125.496 x 252.990 um) |
| Die area | 32,592 um2 |

## Targets against results

The table below compares the specification's targets with the results of
the release run (R17, commit `67dcba3`): the sign-off command's figures and
the project's clock, path and SLVT reports from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | met | +43.8 ps worst (func SS) | R17 sign-off |
| Hold, both modes, SS/TT/FF | met | +7.1 ps worst (shift FF), +9.5 ps (func FF) | R17 sign-off |
| Skew in each domain, SS / FF | 60 ps | 29.0 / 22.5 ps worst (clk_lnk) | R17 clock report |
| Skew on crossings, SS / FF | 60 ps | 28.0 / 16.6 ps worst (clk_io to clk_lnk) | R17 clock report |
| Insertion, clk_lnk, SS / FF | 380 ps | 358.7 / 208.6 ps | R17 clock report |
| Insertion, divided clocks, SS | 450 ps | 356.1 ps (clk_core), 348.5 ps (clk_io) | R17 clock report |
| Die area | at most 32,600 um2 | 32,592 um2 | R17 sign-off |
| Die aspect, height over width | 1.995 to 2.005 | 2.000 (255.312 / 127.656 um) | R17 sign-off |
| Starting utilization | 56% | 56.5% at the floorplan | R17 floorplan check |
| SLVT share | at most 25% | 8.4% of cells | R17 netlist |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 | R17 sign-off |
| Static IR drop | 3% per rail | 1.90% VDD, 2.56% VSS (assumed bumps) | R17 sign-off |
| Cache and mem throughput | 100% | 100% (x16, 2x8) | bench workload |
| Write latency | at most 7 link clocks | 7 | bench workload |
| Fabric latency | at most 6 core clocks | 5 | bench workload |
| Cells | about 80,000 instances | 84,458 synthesized, 99,750 placed | R17 sign-off |
| Power at SS, workload | none set | 197.9 mW (140.5 mW register files) | R17 sign-off |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cxl_ingress.toml --only
lock,design,bench,mutants,coverage`, synthesis, the layout flow at full size
to the final database and GDS, `signoff --early` on the placed design,
sign-off of placement, macros, grid, routing and slack on the final DEF,
equivalence of the routed netlist with the RTL and the floorplan check.
For release 1.1 it then runs the same front-end checks on the patched
sources under `signoff/cxl_ingress_eco.toml`, the ECO on the routed 1.0
database, sign-off of placement, macros, grid, routing, slack, frozen
items, equivalence and rtl on the ECO layout, the equivalence of the routed
ECO netlist with the patched RTL, and last the check of the committed pin
table against the ECO layout's pins.
A clean checkout with an empty HOME ran it on commit `4b6d54f` in 36.4
minutes at 8 threads ("ci: 13 passed, 0 failed"; the routed 1.0 and ECO
netlists proved equivalent to their RTL).
`make signoff` rebuilds 1.0 to GDS, applies the ECO, and runs the whole
sign-off of both configurations and the project's own scripts (with their
bad cases on 1.0, and scan shift, four-state, clock, path and SLVT reports
and equivalence on the ECO layout). `make release` does the same with the
sign-off's release bars. `make views` writes the hand-off views of the ECO
layout into `build/views` (after `make eco-gds`). `make views-check` and
`make views-check-bad` check them, `make pin-table` writes the pin table
again from a new layout, and `VIEW_RESULTS=` points them at another layout
folder. The ECO's own targets are `make eco-src` (patched sources in
`build/eco/src`), `make eco-gds`, `make eco-checks` and `make eco-equiv`.
The seed regression runs outside CI: `make seeds-1.0`, `make
seeds-1.0-bench`, `make seeds-eco` and `make seeds-netlist NETLIST=...`.
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make check`, `make
image`, `make -C model` (protocol models, outside CI), `tests/run_bench.sh`
and the unit benches in `tests/unit/`.

Needed tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, and rumur for the models. The synthesis, layout, simulation and
equivalence tools and their versions are described in `tools/README.rst`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
