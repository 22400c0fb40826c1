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

*Routed design, run R13 of `runs/runs.rst`, drawn by `make image`: the
register-file array at the east edge with its rows 5.4 um apart, the
framing engines in the southern band, signal wires drawn.*

## Status

The design is **signed off**. `make signoff` from a clean checkout of
commit `947779a` rebuilt the block from synthesis to GDS and gave SIGNOFF
PASS (28 checks passed; lock, frozen, antenna, rebuilt, levels and faults
not applicable), and every project script passed and failed on its bad
case. That checkout had no locked limits beside it, so its lock check was
not applicable; the same files' run in the working checkout (layout run
R13, `runs/closure.rst`) compared the lock and passed it, and the record
check of the clean run passed on all 18 figures that run wrote. Later
commits change documents and records only. Unless a row says otherwise, the
figures below come from the sign-off run on R13 and from the project's own
scripts on the same layout.

Closed:

- Specification (with the floorplan and grid derived), interface,
  integration notes and design review (`doc/`).
- Two Murphi models of the link protocol and the flit pipeline; both pass,
  and their counterexamples are in the specification (`doc/models.rst`).
- RTL of every unit of the plan. All 12 testbench runs pass, and
  `+test=resetmin` passes with seeds 1 to 40. Mutants (93.3%, control
  70.0% at its bar) and coverage (lines 98.7%, branches 97.1%) pass and run
  in CI. Gate-level simulation on the routed netlist passes 22 of 22 runs.
- Layout to GDS at full size: router markers 0, DRC and LVS pass (ASAP7 has
  no LVS deck: sign-off traces metal to the cell pins), and placement,
  macros, grid, routing, parasitics, corners, electrical, clocks, crossings,
  structure, rtl, equiv, power, IR, exceptions, constrained and sdc pass.
- Setup and hold met in func and shift at SS, TT and FF with extracted
  parasitics and 5% OCV: worst setup +34.9 ps (func, SS), worst hold
  +9.4 ps (FF).
- Static IR drop 1.76% on VDD and 2.23% on VSS against 3%, with an assumed
  bump map (50 um per rail, 16 um pads).
- Insertion delay and skew within their limits in every domain and on every
  crossing at SS and FF (own clock report).
- Project scripts: scan shift through all 16 chains on the routed netlist,
  four-state reset simulation (RTL and routed netlist), SLVT share, clock
  skew and insertion per domain and crossing at SS and FF, timed-path
  counts per clock pair, floorplan check; each fails on its bad case in
  `tests/cases`.
- Hand-off views of R13: `make views` writes the GDS (register files as
  empty cells, since the kit has no layout for them), LEF, Liberty and a
  stand-alone SDC for each mode at SS and FF, netlist, SPEF, pin table and
  the clock and path reports. `make views-check` compares the LEF's pins
  with the final DEF, reads each SDC back alone (same worst slack and
  endpoint count), times the func models in a one-copy context (within
  +2 / -8 ps of the block after its clock reconvergence credit) and
  compares `doc/pin_order.csv` with the placed pins. Each check fails on its
  bad case (`make views-check-bad`). Record: `runs/views.rst`.

Open:

- The drop rests on an assumed bump map, since the chip has none yet. The
  register files' power is their typical-only Liberty (1.345 pJ on each
  clock edge) plus the specification's 1.5 and 0.8 mW each, which makes
  them 140.5 of the 198.6 mW. Power and drop are therefore estimates.
- Six mutants survive (2 of 30 in all logic, 4 of 20 in control logic).
  Five of them change no output that a legal partner can reach, and one
  only makes `lnk_busy_o` fall earlier after a finished drain. Each is
  given with its reason in the testplan of the top-level bench, section 5.
- Hold at FF has 9.4 ps of margin, and a flat top with its own parasitics
  may read a few ps less.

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

The table below compares the specification's targets with the measured
results, from sign-off on R13 (commit `5d8029f`) unless the run column says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS/TT/FF | met | +34.9 ps worst (func SS) | R13 sign-off |
| Hold, both modes, SS/TT/FF | met | +9.4 ps worst (FF) | R13 sign-off |
| Skew in each domain, SS / FF | 60 ps | 17.7 / 27.8 ps worst (clk_lnk) | R13 clock report |
| Skew on crossings, SS / FF | 60 ps | 20.9 / 16.5 ps worst (clk_lnk to clk_io) | R13 clock report |
| Insertion, clk_lnk, SS / FF | 380 ps | 365.3 / 208.8 ps | R13 clock report |
| Insertion, divided clocks, SS | 450 ps | 364.5 ps (clk_core), 345.6 ps (clk_io) | R13 clock report |
| Die area | at most 32,600 um2 | 32,592 um2 | R13 sign-off |
| Die aspect, height over width | 1.995 to 2.005 | 2.000 (255.312 / 127.656 um) | R13 sign-off |
| Starting utilization | 56% | 56.5% at the floorplan | R13 floorplan check |
| SLVT share | at most 25% | 8.4% of cells | R13 netlist |
| Routing layers | M1 to M7, M8 and M9 power | signals on M2 to M7 | R13 sign-off |
| Static IR drop | 3% per rail | 1.76% VDD, 2.23% VSS (assumed bumps) | R13 sign-off |
| Cache and mem throughput | 100% | 100% (x16, 2x8) | bench workload |
| Write latency | at most 7 link clocks | 6 | bench workload |
| Fabric latency | at most 6 core clocks | 5 | bench workload |
| Cells | about 80,000 instances | 84,458 synthesized, 99,736 placed | R13 |
| Power at SS, workload | none set | 198.6 mW (140.5 mW register files) | R13 sign-off |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cxl_ingress.toml --only
lock,design,bench,mutants,coverage`, synthesis, the layout flow at full size
to the final database and GDS, `signoff --early` on the placed design,
sign-off of placement, macros, grid, routing and slack on the final DEF,
equivalence of the routed netlist with the RTL, the floorplan check and
the check of the committed pin table against the placed pins.
A clean checkout with an empty HOME ran it on commit `699d919` in 18.8
minutes at 8 threads ("ci: 8 passed, 0 failed"; the routed netlist proved
equivalent to the RTL).
`make signoff` rebuilds the block to GDS and runs the whole sign-off and the
project's own scripts with their bad cases, and `make views` writes the
hand-off views into `build/views` (after `make gds`). `make views-check`
and `make views-check-bad` check them, `make pin-table` writes the pin
table again from a new layout, and `LAYOUT=` points every one of them at
another layout folder. Other targets: `make synth`,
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
