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

*Routed design, run R7 of `runs/runs.rst`, drawn by `make image`: the
register-file array at the east edge with its rows 5.4 um apart, the
framing engines in the southern band, clock nets drawn.*

## Status

The design is **not signed off**. The RTL is complete at full size with two
framing engines (x16 and 2x8; the sizing parameter allows two to four), and
the flow runs from synthesis through the clock tree, routing, the final
database and GDS. Unless a row says otherwise, the figures below come from
the full sign-off run on layout run R7 (`runs/first_route.rst`), made from
the files of commit `1c083a6`, and from the project's own scripts on the
same layout.

Closed:

- Specification (with the floorplan derived), interface, integration notes
  and design review (`doc/`).
- Two Murphi models of the link protocol and the flit pipeline; both pass,
  and their counterexamples are in the specification (`doc/models.rst`).
- RTL of every unit of the plan. All 12 testbench runs pass; mutants (28 of
  30, control 14 of 20, at its bar of 70%) and coverage (lines 98.7%,
  branches 97.0%) pass and run in CI.
- Layout to GDS: router markers 0, DRC and LVS pass (ASAP7 has no LVS deck:
  sign-off traces metal to the cell pins), placement, macros, grid,
  routing, parasitics, corners, electrical, clocks, crossings, structure,
  rtl and equiv pass.
- Setup and hold met in func and shift at SS, TT and FF with extracted
  parasitics and 5% OCV: worst setup +44.7 ps (func, SS), worst hold
  +8.7 ps (FF).
- Project scripts: scan shift through all 16 chains on the routed netlist,
  four-state reset simulation (RTL and routed netlist), SLVT share, clock
  skew and insertion per domain and crossing at SS and FF, timed-endpoint
  counts per clock pair; each fails on its bad case in `tests/cases`.

Open (each stands in `signoff/pending`):

- A `+test=resetmin` run with seed 7, which is not among the sign-off
  runs, fails from any start state ("fab0 beat of flit 215 entry 0 that is
  not owed", around a minimum-length core or io reset). Whether the bench's
  model of dropped in-flight flits or the RTL is at fault is not yet known.
- Insertion delay of clk_lnk at SS is 397.4 ps against 380 ps (own clock
  report; the divided clocks are within 450 ps). A tree of LVT buffers was
  tried and left 115 ps of skew, so it was not taken.
- Static IR drop is 17.3% on VDD and 15.9% on VSS against 3%, fed at an
  assumed bump map of 50 um per rail. Sign-off counts 140.5 mW of
  register-file power (their Liberty plus the specification's 1.5 and
  0.8 mW each) of the 200.6 mW total, which on 0.033 mm2 is about
  6 W/mm2, and the M9 straps are thin. A trial with M8 and M9 straps at
  twice the density (run R9) lowered the drop to 11.0% and 11.4% but was
  not taken, since its placement missed setup by 14 ps; the grid is not yet
  reworked.
- The shift constraints now bound the reset inputs with a maximum delay, as
  the constrained check of R7's sign-off asked; the full sign-off has not
  been repeated since.
- The sign-off record (`runs/signoff.csv`) is written only by a full run
  with `--record`, which has not been made.

Gate-level simulation from random start states failed in R7's sign-off
because the bench raced its own queued flits against the credit check and
saw a clock edge at time zero; the clock-phase counter, which has no reset
on purpose, decided which. With the bench fixed, `signoff --only gatesim`
on R7 passes 22 of 22 runs.

## RTL freeze

The RTL is frozen at commit `08ecac9` (unchanged since), with the outline
below. An RTL change from here needs a reason from a report, a review or a
failing test.

| Item | Value |
|---|---|
| Die | 0 0 127.656 255.312 um (127.656 x 255.312 um) |
| Core | 1.080 1.080 126.576 254.070 um (125.496 x 252.990 um) |
| Die area | 32,592 um2 |

## Targets against results

The table below compares the specification's targets with the measured
results, from sign-off on R7 unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | met | +44.7 ps worst (func SS) | R7 sign-off |
| Hold, both modes, SS/TT/FF | met | +8.7 ps worst (FF) | R7 sign-off |
| Skew in each domain, SS / FF | 60 ps | 25.8 / 34.6 ps worst (clk_lnk) | R7 clock report |
| Skew on crossings, SS / FF | 60 ps | 26.4 / 23.5 ps worst (clk_io to clk_lnk) | R7 clock report |
| Insertion, clk_lnk, SS | 380 ps | **397.4 ps** (miss) | R7 clock report |
| Insertion, divided clocks, SS | 450 ps | 390.7 ps (clk_core), 379.9 ps (clk_io) | R7 clock report |
| Starting utilization | 56% | 56.3% at the floorplan | R7 floorplan check |
| SLVT share | at most 25% | 11.1% of cells | R7 netlist |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 | R7 sign-off |
| Static IR drop | 3% per rail | **17.3% VDD, 15.9% VSS** (miss) | R7 sign-off, assumed bumps |
| Cache and mem throughput | 100% | 100% (x16, 2x8) | bench workload |
| Write latency | at most 7 link clocks | 6 | bench workload |
| Fabric latency | at most 6 core clocks | 5 | bench workload |
| Cells | about 80,000 instances | 84,324 synthesized, 101,878 placed | R7 |
| Power at SS, workload | none set | 200.6 mW (140.5 mW register files) | R7 sign-off |

The die is 127.656 x 255.312 um (32,592 um2) with a core of
125.496 x 252.990 um.

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cxl_ingress.toml --only
lock,design,bench,mutants,coverage`, synthesis, the layout flow at full size
to the final database and GDS, `signoff --early` on the placed design,
sign-off of placement, macros, grid, routing and slack on the final DEF,
equivalence of the routed netlist with the RTL, and the floorplan check.
A clean checkout with an empty HOME ran it on commit `6345c00` in 15.5
minutes at 8 threads ("ci: 8 passed, 0 failed"; the routed netlist proved
equivalent to the RTL).
`make signoff` rebuilds the block to GDS and runs the whole sign-off and the
project's own scripts with their bad cases. Other targets: `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`,
`make final`, `make gds`, `make check`, `make image`, `make -C model`
(protocol models, outside CI), `tests/run_bench.sh` and the unit benches in
`tests/unit/`.

Needed tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, and rumur for the models. The synthesis, layout, simulation and
equivalence tools and their versions are described in `tools/README.rst`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
