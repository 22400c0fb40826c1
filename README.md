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

*Routed 1.41 GHz layout of release 1.5, run L4 of `runs/runs.rst`, drawn by
`make image`: the register-file array at the east edge, the framing
engines in the southern band, signal wires drawn. The grade's picture is
`doc/images/cxl_ingress_1600_routed.png` (run H6, `make grade-image`).*

## Targets against results

The table below compares the specification's targets with release 1.5's
two layouts, L4 at 1.41 GHz and H6 at 1.6 GHz. The figures come from the
release run of commit `1ec9888`, which equal those of the full sign-off
runs of both layouts with `--record` in the working checkout
(run record "Release 1.5, replay mark held across a failure", section 5),
and from the project's clock, path and SLVT reports on the same layouts.
Where a target differs between the grades, the grade's is given in
parentheses.

| Target | Specification | 1.41 GHz (L4) | 1.6 GHz (H6) |
|---|---|---|---|
| Link clock | 709 ps (625 ps) | 709 ps | 625 ps |
| Setup, both modes, SS/TT/FF | met | +23.3 ps (func SS) | +27.6 ps (func SS) |
| Hold, both modes, SS/TT/FF | met | +9.48 ps (func and shift FF) | +9.27 ps (func and shift FF) |
| Skew in each domain, SS / FF | 60 ps | 26.6 / 30.1 ps | 22.1 / 27.8 ps |
| Skew on crossings, SS / FF | 60 ps | 16.1 / 23.8 ps | 19.4 / 20.6 ps |
| Insertion, clk_lnk, SS / FF | 380 ps | 359.5 / 208.3 ps | 365.2 / 211.4 ps |
| Insertion, clk_core and clk_io, SS | 450 ps | 365.0, 344.7 ps | 360.3, 359.8 ps |
| Die area | at most 32,600 um2 | 32,592 um2 | 32,592 um2 |
| Die aspect, height over width | 1.995 to 2.005 | 2.000 | 2.000 |
| Outline, pins, pin order | the grades alike | | those of L4 (frozen check) |
| Starting utilization | 56% | 56.5% | 56.6% |
| Framing band (engine registers, placed) | at most 60% | 13.1% | 13.2% |
| SLVT share | at most 25% | 7.2% | 14.3% |
| Routing layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 |
| Static IR drop, VDD / VSS | 3% per rail | 1.93 / 2.51% | 1.79 / 2.46% |
| Cache and mem throughput | 100% | 100% | 100% |
| Write latency | at most 7 link clocks | 7 | 7 |
| Fabric latency | at most 6 core clocks | 5 | 5 |
| Cells | about 80,000 instances | 84,851 synthesized | 84,746 synthesized |
| Power at SS, workload | none set | 196.5 mW | 225.3 mW |

The register files have only a typical view, so every figure on their
paths, and their share of the power, is an estimate.

## Release 1.5

Release 1.5 mends one fault of release 1.4. A replay mark sampled before
the link layer samples a failure's pulse could pass the mark gate while an
older discard window was still open in the steer stage, be held in the
framing engine across the failure, and close the new window, so that a
flit was delivered twice or pulsed inside a window (specification 3.4,
interface 2.5). The steer stage's failure or refusal of a flit now drops
every mark that the subport's engine holds in that clock. The bench gains
`+test=heldmark` (`eco/bench4.patch`, after the three earlier bench
patches, since the bench and the first patch are locked), which fails on
release 1.4 in its six 68-byte cases and passes now (testplan sections 2
and 3). A review of the mend found no fault (design review section 7).
Interface section 2.3 now counts the io channel's turn from two io clocks
after a flit is committed and its first entry written.

Both grades are laid out anew from `rtl/`. At 1.6 GHz the first layout
(H4) came to 3.05% on VSS in the south-west corner of the framing band,
farthest from the assumed VSS bumps, so the grade's core M5 straps now
stand at 2.7 um (specification section 7). The route hook also reroutes
the nets at the router's last markers before it extracts the wires, since
a short among them made extraction refuse the layout. Neither change
altered the 1.41 GHz block's databases. The run record is "Release 1.5,
replay mark held across a failure" in `runs/`.

The ECO stages of releases 1.1 and 1.3 are not part of the build. They
stay in the tree (`eco/`, `flow/eco*.tcl`, `flow/eco*_splice.py`,
`signoff/cxl_ingress_eco.toml`, `signoff/cxl_ingress_eco2.toml`,
`signoff/cxl_ingress_1600_eco.toml`) and run at commit `d31e8cb`, which
builds releases 1.0 to 1.3 with `make release`.

L4 was signed off in the working checkout at commit `3f7165b` and H6 at
`269efc6`, both with `--record`. The two flow changes between them left
L4's databases as they were. The runs gave:

    SIGNOFF PASS cxl_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cxl_ingress_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures are in `runs/signoff.csv`. Release 1.5 is commit `1ec9888`.
`make -j2 -Otarget release` ran in a clean clone of that commit with an
empty `build/`, an empty HOME and the locked limits beside the checkout. It
built both grades from synthesis to GDS side by side, ran both
configurations with the release bars one after the other, with the
project's scripts after each, and exited 0 after 70 minutes:

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

`record` passed on every figure of both configurations against
`runs/signoff.csv`, and the final DEFs of both grades are the same files
as L4's and H6's. The project's scripts passed on both layouts and their
bad cases failed as they should. Later commits change documents only.

Closed for release 1.5: the held-mark fault, with a directed bench
sequence that fails on release 1.4 and passes now; the interface 2.3
correction; both grades laid out from the mended RTL and signed off with
SIGNOFF PASS in the release run; the project's scripts on both layouts (scan shift through
all 16 chains, four-state runs on RTL and netlist, SLVT, clock and path
reports at SS and FF, floorplan check, equivalence of the routed netlist
with the RTL); the seed regression of the sources at its default 2,005
seeds a run (28,070 of 28,070 passed); the hand-off views of both layouts,
whose LEF, SDC and pin-table checks pass.

Open, not run or resting on estimates:

- No seed runs were made on a routed netlist of release 1.5 (the
  sign-off's own runs of the bench on both netlists passed).
- The bench's running credit check still counts undelivered entries, which
  is weaker than the place rule; the rule itself is checked only in
  `+test=stallcredit`. The sweeps of `+test=resetmin` over a flit's
  crossing keep offsets that fall three domain clocks later against the
  reset's effect since release 1.4. The 4x4 and x8+2x4 cases of
  `+test=earlymark` and `+test=heldmark` ran only in builds with four
  framing engines outside the repository; in such a build `+test=config`
  and `+test=resets` fail the same way on releases 1.4 and 1.5, which was
  not traced.
- The protocol models (`make -C model`) were not changed or run for the
  credit and replay-mark rules of releases 1.4 and 1.5.
- Sign-off's mutant draw leaves six survivors (2 of 30, 4 of 20), the same
  changes as in release 1.4, each given with its reason in the testplan,
  section 6. In 256-byte mode the new clear never acts, since no mark that
  passes the gate is still held at a failure there.
- `+test=mixed` at seed 40509 fails on a served count of the locked bench,
  not on the RTL, and stays a listed miss.
- The static drop rests on an assumed bump map (50 um a rail, 16 um
  pads), since the chip has none yet.
- The register files have only a typical view (0.7 V, 25 C), so figures on
  their paths and their share of the power are estimates.
- The model check of the hand-off views fails one row of 27 on both
  layouts: the func model reads the hold of the `lnk_` inputs above the
  block's own figure, by 3.2 ps on L4 at SS and FF and by 5.4 and 4.1 ps on
  H6 at SS and FF, against 2 ps allowed, where the block has 29 ps or
  more. The LEF, SDC and pin-table checks pass and their bad cases fail.
  The cause was not traced.

## Earlier releases

| Release | Commit | Content |
|---|---|---|
| 1.0 | `67dcba3` | the block at 1.41 GHz |
| 1.1 | `499f553` | refusal of io writes that find no place, as an ECO on 1.0 |
| 1.2 | `ef1497d` | the 1.6 GHz grade, laid out from 1.1's function |
| 1.3 | `1989e62` | exact room rule of the io staging FIFO, as ECOs on 1.1 and 1.2 |
| 1.4 | `70bd3bb` | five interface faults mended, both grades laid out from the RTL |

Each was signed off by a clean-checkout `make release` of its commit, with
SIGNOFF PASS on every configuration; the records are in `runs/`. Each
release's README, at its commit, gives the figures of its layouts.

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
commit `6b57d8b` with an empty HOME passed CI in 25.8 minutes: the first
lane 9 of 9 steps (the front step in 333 seconds, `ci-final` in 396) and
the grade lane 6 of 6 (its layout in 677 seconds, `ci-grade-final` in
645).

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
