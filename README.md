# cxl_ingress

`cxl_ingress` is the receive side of one x16 CXL port of a memory-pooling
switch, on ASAP7. It takes one 512-bit word per link clock from the logical
PHY, frames 68-byte and 256-byte flits in each subport of the configured
bifurcation, checks their CRC, writes CXL.cache and CXL.mem payload into a
16-macro flit buffer read on the divided core clock onto four 256-bit
fabric channels, and CXL.io payload into a 4-macro io buffer read on the
divided io clock. It is hardened once, flat, and placed 16 times on the
chip. It comes in two grades on the same outline and pins: the link clock
at 1.41 GHz (709 ps, configuration `cxl_ingress`) and at 1.6 GHz (625 ps,
`cxl_ingress_1600`). The datasheet is `doc/specification.rst`, the ports
are specified in `doc/interface.rst` and the integration notes are
`doc/integration.rst`.

![Routed design](doc/images/cxl_ingress_routed.png)

*Routed 1.41 GHz layout of release 1.4, run L3 of `runs/runs.rst`, drawn by
`make image`: the register-file array at the east edge, the framing
engines in the southern band, signal wires drawn. The grade's picture is
`doc/images/cxl_ingress_1600_routed.png` (run H3, `make grade-image`).*

## Targets against results

The table below compares the specification's targets with release 1.4's
two layouts, L3 at 1.41 GHz and H3 at 1.6 GHz. The figures come from the release run of commit `70bd3bb`, which equal
those of the full sign-off runs of both layouts with `--record` in the
working checkout (run record "Release 1.4, five interface faults", section
5), and from the project's clock, path and SLVT reports on the same
layouts. Where a target
differs between the grades, the grade's is given in parentheses.

| Target | Specification | 1.41 GHz (L3) | 1.6 GHz (H3) |
|---|---|---|---|
| Link clock | 709 ps (625 ps) | 709 ps | 625 ps |
| Setup, both modes, SS/TT/FF | met | +30.9 ps (func SS) | +13.9 ps (func SS) |
| Hold, both modes, SS/TT/FF | met | +10.0 ps (func and shift FF) | +8.38 ps (func and shift FF) |
| Skew in each domain, SS / FF | 60 ps | 23.8 / 25.0 ps | 25.7 / 26.0 ps |
| Skew on crossings, SS / FF | 60 ps | 25.4 / 12.1 ps | 21.5 / 32.3 ps |
| Insertion, clk_lnk, SS / FF | 380 ps | 363.8 / 208.7 ps | 369.2 / 219.2 ps |
| Insertion, clk_core and clk_io, SS | 450 ps | 360.5, 350.7 ps | 370.6, 360.1 ps |
| Die area | at most 32,600 um2 | 32,592 um2 | 32,592 um2 |
| Die aspect, height over width | 1.995 to 2.005 | 2.000 | 2.000 |
| Outline, pins, pin order | the grades alike | | those of L3 (frozen check) |
| Starting utilization | 56% | 56.5% | 56.6% |
| Framing band (engine registers, placed) | at most 60% | 13.0% | 14.3% |
| SLVT share | at most 25% | 7.0% | 18.4% |
| Routing layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 |
| Static IR drop, VDD / VSS | 3% per rail | 1.82 / 2.53% | 2.23 / 2.87% |
| Cache and mem throughput | 100% | 100% | 100% |
| Write latency | at most 7 link clocks | 7 | 7 |
| Fabric latency | at most 6 core clocks | 5 | 5 |
| Cells | about 80,000 instances | 84,160 synthesized | 84,653 synthesized |
| Power at SS, workload | none set | 197.6 mW | 226.8 mW |

The register files have only a typical view, so every figure on their
paths, and their share of the power, is an estimate.

## Release 1.4

Release 1.4 mends five faults of release 1.3 against the interface
document and the specification, and corrects ten gaps in the documents:

- cm credits follow the subport's oldest unread place, so a stalled
  channel of a ganged subport holds credits back instead of refusing clean
  flits (specification section 3.1, interface section 2.4);
- a configuration message raises `lnk_busy_o` only on the subports that it
  affects, from edge k+10, and takes effect from k+12 (interface 3.3);
- a replay mark counts only when sampled from edge k+6, where the link
  layer samples the pulse (specification 3.4, interface 2.5);
- a subport comes up against `lnk_busy_o` as the link layer sampled it at
  the same edge (interface 2.6);
- `rst_core_n` and `rst_io_n` are sampled by their synchronizers and
  assert on a clock edge, so the link side reads them as synchronous
  inputs; the minimum lengths are 22 and 44 link clocks (specification
  4.2, interface 4).

The RTL in `rtl/` is release 1.3's (1.0 with both earlier RTL patches,
folded in) with these mends. A review of the mend found one more race
(a setting could take a subport that came up at edge k+10) and a wrong
edge in interface section 4; both are mended (design review section 6).
The bench gains five directed sequences (`eco/bench3.patch`, after the two
earlier bench patches, since the bench and the first patch are locked),
each failing on release 1.3 and passing now (testplan sections 2 and 3).
Both grades are laid out anew from `rtl/`, so the ECO stages of releases
1.1 and 1.3 are no longer part of the build. They stay in the tree
(`eco/`, `flow/eco*.tcl`, `flow/eco*_splice.py`,
`signoff/cxl_ingress_eco.toml`, `signoff/cxl_ingress_eco2.toml`,
`signoff/cxl_ingress_1600_eco.toml`) and run at commit `d31e8cb`, which
builds releases 1.0 to 1.3 with `make release`. The run record is
"Release 1.4, five interface faults" in `runs/`.

Release 1.4 is commit `70bd3bb`. `make -j2 -Otarget release` ran in a
clean clone of that commit with an empty `build/`, an empty HOME and the
locked limits beside the checkout. It built both grades from synthesis to
GDS side by side, ran both configurations with the release bars one after
the other, with the project's scripts after each, and exited 0 after 72
minutes:

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

`record` passed on every figure of both configurations against
`runs/signoff.csv`, whose rows come from the full `--record` runs of L3 and
H3 in the working checkout, and the final DEFs of both grades are the same
files as L3's and H3's. The project's scripts passed on both layouts and
their bad cases failed as they should. Later commits change documents
only.

Closed for release 1.4: the five faults and RV-1, each with a directed
bench sequence that fails on release 1.3 and passes now; the ten document
corrections; both grades laid out from the mended RTL and signed off with
SIGNOFF PASS in the release run; the project's scripts on both layouts (scan shift through
all 16 chains, four-state runs on RTL and netlist, SLVT, clock and path
reports at SS and FF, floorplan check, equivalence of the routed netlist
with the RTL); the seed regression of the sources at 305 seeds a run
(4,270 of 4,270 passed); the hand-off views of both layouts, whose LEF, SDC and pin-table checks
pass.

Open, not run or resting on estimates:

- The seed regression ran 305 seeds a run, not the 2,005 of its defaults,
  and no seed runs were made on a routed netlist of release 1.4 (the
  sign-off's own runs of the bench on both netlists passed).
- The bench's running credit check still counts undelivered entries, which
  is weaker than the new place rule; the rule itself is checked only in
  `+test=stallcredit`. The sweeps of `+test=resetmin` over a flit's
  crossing keep offsets that now fall three domain clocks later against the
  reset's effect. The 4x4 cases of `+test=earlymark` ran only in a build
  with four framing engines outside the repository.
- The protocol models (`make -C model`) were not changed or run for the
  new credit and replay-mark rules.
- Sign-off's mutant draw leaves six survivors (2 of 30, 4 of 20), the same
  changes as in release 1.3, each given with its reason in the testplan,
  section 6.
- `+test=mixed` at seed 40509 fails on a served count of the locked bench,
  not on the RTL, and stays a listed miss.
- The grade's static drop on VSS is 2.87% against 3%, with the assumed
  bump map (50 um a rail, 16 um pads), since the chip has none yet.
- The register files have only a typical view (0.7 V, 25 C), so figures on
  their paths and their share of the power are estimates.
- The model check of the hand-off views fails one row of 27: the func
  model reads the hold of the `lnk_` inputs 4 to 6 ps above the block's
  own figure (L3 at SS and FF, H3 at SS), against 2 ps allowed, where the
  block has 19 ps or more. The cause was not traced (run record section 7).

## Earlier releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | `67dcba3` | the block at 1.41 GHz |
| 1.1 | `499f553` | refusal of io writes that find no place, as an ECO on 1.0 |
| 1.2 | `ef1497d` | the 1.6 GHz grade, laid out from 1.1's function |
| 1.3 | `1989e62` | exact room rule of the io staging FIFO, as ECOs on 1.1 and 1.2 |

Each was signed off by a clean-checkout `make release` of its commit, with
SIGNOFF PASS on every configuration; the records are in `runs/`. Release
1.3's README, at its commit, gives the figures of those layouts.

## Use

The test command, which CI runs, is

    make ci

It runs two lanes side by side. The first runs `signoff run
signoff/cxl_ingress.toml --only lock,design,bench,mutants,coverage` on the
sources and patched bench (`make source`, in `build/source`), synthesis,
the layout flow at full size to the final database and GDS, `signoff
--early` on the placed design, sign-off of placement, macros, grid,
routing and slack on the final DEF, equivalence of the routed netlist with
the RTL, the floorplan check and the check of the committed pin table. The
second lane does the same for the 1.6 GHz grade, whose front-end checks
are those of the first lane. The sign-off runs on final layouts take a
lock in turn, since two at once ran out of memory. A clean checkout of
commit `255de5c` with an empty HOME passed CI in 22.3 minutes: the first
lane 9 of 9 steps (the front step in 321 seconds, `ci-final` in 511) and
the grade lane 6 of 6.

`make signoff` rebuilds both grades from the sources to GDS and runs the
whole sign-off of both configurations and the project's own scripts: scan
shift through every chain, the four-state runs on RTL and netlist, the
SLVT, clock and path reports at SS and FF, the floorplan check and the
equivalence of each routed netlist with the RTL, with the bad cases that
must fail. `make release` does the same with the sign-off's release bars.
`make -j2 release` builds the two layouts side by side; the two sign-off
runs take a lock in turn. `make views` writes the hand-off views (GDS,
LEF, Liberty and SDC for func and shift at SS and FF, netlist, SPEF, pin
order, clock and path reports) into `build/views` and
`build/grade_1600/views`, and `make views-check` and `make
views-check-bad` check them. The seed regression runs outside CI: `make
seeds` (every run of the bench at 2,005 seeds) and `make seeds-netlist
NETLIST=...` (a routed netlist at the seeds that release 1.1 refused).
Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make check`, `make
image`, the grade's `make grade-gds`, `make grade-checks` and `make
grade-views`, `make -C model` (protocol models, outside CI),
`tests/run_bench.sh` and the unit benches in `tests/unit/`.

Needed tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, and rumur for the models. The synthesis, layout, simulation and
equivalence tools and their versions are described in `tools/README.rst`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Outline

The outline is shared by both grades and frozen since release 1.0.

| Item | Value |
|---|---|
| Die | 0 0 127.656 255.312 um (127.656 x 255.312 um) |
| Core | 1.080 1.080 126.576 254.070 um (125.496 x 252.990 um) |
| Die area | 32,592 um2 |
