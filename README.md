# cxl_ingress

`cxl_ingress` is the receive side of one x16 CXL port of a memory-pooling
switch, on ASAP7. It takes one 512-bit word per 1.41 GHz link clock from the
logical PHY, frames 68-byte and 256-byte flits in each subport of the
configured bifurcation, checks their CRC, writes CXL.cache and CXL.mem
payload into a 16-macro flit buffer read on the divided core clock onto
four 256-bit fabric channels, and CXL.io payload into a 4-macro io buffer
read on the divided io clock. It is hardened once, flat, and placed 16 times
on the chip. A second grade of the same block, release 1.2, runs the link
clock at 1.6 GHz on the same outline and pins, and release 1.3 corrects
the io staging FIFO's room decision in both grades by ECOs. The datasheet
is `doc/specification.rst`.

![Routed design](doc/images/cxl_ingress_routed.png)

*Routed design, run R17 of `runs/runs.rst` (the release layout), drawn by
`make image`: the register-file array at the east edge, the row gaps over
columns 0 and 1 left free of cells, the lightly filled channels, the
framing engines in the southern band, signal wires drawn.*

## Targets against results

The table below compares the specification's targets with the sign-off
figures of each release and the project's clock, path and SLVT reports of
the same layouts: 1.0 from its release run (layout R17, commit `67dcba3`),
1.1 from its release run (ECO run E13, commit `499f553`), and the 1.6 GHz
grade from its release run (layout G2, commit `ef1497d`). Where a
target differs between the grades, the grade's is given in parentheses.

| Target | Specification | 1.0 (R17) | 1.1 (E13) | 1.2, grade 1600 (G2) |
|---|---|---|---|---|
| Link clock | 709 ps (625 ps) | 709 ps | 709 ps | 625 ps |
| Setup, both modes, SS/TT/FF | met | +43.8 ps (func SS) | +13.6 ps (func SS) | +20.9 ps (func SS) |
| Hold, both modes, SS/TT/FF | met | +7.1 ps (shift FF) | +7.2 ps (shift FF) | +9.25 ps (func and shift FF) |
| Skew in each domain, SS / FF | 60 ps | 29.0 / 22.5 ps | as 1.0 | 17.1 / 20.5 ps |
| Skew on crossings, SS / FF | 60 ps | 28.0 / 16.6 ps | as 1.0 | 17.9 / 14.3 ps |
| Insertion, clk_lnk, SS / FF | 380 ps | 358.7 / 208.6 ps | as 1.0 | 379.0 / 217.9 ps |
| Insertion, divided clocks, SS | 450 ps | 356.1, 348.5 ps | as 1.0 | 374.1, 365.7 ps |
| Die area | at most 32,600 um2 | 32,592 um2 | 32,592 um2 | 32,592 um2 |
| Die aspect, height over width | 1.995 to 2.005 | 2.000 | 2.000 | 2.000 |
| Outline, pins, pin order | (those of 1.0) | | kept | kept (frozen check) |
| Starting utilization | 56% (reported against 56.5%) | 56.5% | as 1.0 | 56.6% |
| Framing band (engine registers, placed) | at most 60% | 12.8% | as 1.0 | 13.8% |
| SLVT share | at most 25% | 8.4% | 8.5% | 15.2% |
| Routing layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop, VDD / VSS | 3% per rail | 1.90 / 2.56% | 1.90 / 2.56% | 2.36 / 2.97% |
| Cache and mem throughput | 100% | 100% | 100% | 100% |
| Write latency | at most 7 link clocks | 7 | 7 | 7 |
| Fabric latency | at most 6 core clocks | 5 | 5 | 5 |
| Cells | about 80,000 instances | 84,458 synthesized | 84,612 | 82,854 synthesized |
| Power at SS, workload | none set | 197.9 mW | 197.8 mW | 226.5 mW |

The figures of release 1.3's two layouts are in its section below. The
divided clocks' insertion is given for clk_core and clk_io in turn.
The register files have only a typical view, so every figure on their
paths, and their share of the power, is an estimate.

## Release 1.3, exact staging FIFO room

Releases 1.1 and 1.2 refused clean io flits of a partner that keeps to its
credits, beside another subport's CXL.cache, CXL.mem or NULL entries, a
discard window or a refusal (the fault below). Release 1.3 counts in the
staging FIFO's room only the entries that will take a place
(specification section 2.4, interface section 2.5), by ECOs on the routed
databases of both grades. 1.0's RTL and the first patches are unchanged,
so 1.0, 1.1 and 1.2 still build as released. The RTL change is
`eco/rtl2.patch` and the bench change `eco/bench2.patch`, applied after
the first pair by `make eco2-src`. `make eco2-gds` runs the ECO on release
1.1's final database (configuration `cxl_ingress-eco2`,
`signoff/cxl_ingress_eco2.toml`) and `make grade-eco-gds` on release 1.2's
(`cxl_ingress_1600-eco`, `signoff/cxl_ingress_1600_eco.toml`). Each has
a `[frozen]` table on its start DEF that keeps ports, pins, pin order and
outline, and goals of no cell moved and the removed cells counted. The run
record is "Release 1.3, exact staging FIFO room" in `runs/`.

Release 1.3 is commit `1989e62`. `make -j2 -Otarget release` ran in a
clean clone of that commit with an empty `build/`, an empty HOME and the
locked limits beside the checkout. It rebuilt 1.0 to GDS, applied release
1.1's ECO, built the grade from synthesis to GDS, applied release 1.3's
ECOs to the 1.1 layout and to the grade, ran all five configurations with
the release bars, two at a time at 7 cores each, with the project's scripts
after each, and exited 0 after 139 minutes:

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

`record` passed on all 19 figures of each configuration against
`runs/signoff.csv`, whose rows for the two new configurations come from the
full `--record` runs of N4 and K6 in the working checkout, and every figure
of the release run equals its recorded value to the file's rounding; the
final DEFs of both new layouts are the same files as N4's and K6's. The
project's scripts passed on all five layouts, and the bad cases that run
with them failed as they should. Two earlier release runs of the same
sources did not finish. The first, of commit `5d8918a` with three parts
side by side, ran out of memory: the kernel ended the sign-off runs of
three parts, only `cxl_ingress` passed, and a restart of the machine ended
it. The second, of commit `0464a48`, stopped after 45 minutes, with
`cxl_ingress` and `cxl_ingress_1600` passed, because release 1.3's ECO on
the 1.1 layout started before 1.1's ECO netlist was written; commit
`1989e62` adds that prerequisite. Later commits change documents, the seed
regression's script and CI only. The figures of both new layouts are listed
below against their starts.

| Item | 1.1 (E13) | 1.3 (N4) | 1.2 (G2) | 1.3 grade (K6) |
|---|---|---|---|---|
| Setup, worst (func SS) | +13.6 ps | +28.5 ps | +20.9 ps | +9.0 ps |
| Hold, worst (FF) | +7.2 ps (shift) | +6.33 ps (shift) | +9.25 ps | +7.89 ps (shift) |
| Cells added, removed, moved, resized | | 418, 159, 0, 0 | | 663, 253, 0, 4 |
| Nets rerouted | | 1,023 | | 1,968 |
| Static drop, VDD / VSS | 1.90 / 2.56% | 1.91 / 2.56% | 2.36 / 2.97% | 2.36 / 2.97% |
| Power at SS, workload | 197.80 mW | 197.96 mW | 226.5 mW | 226.76 mW |
| Insertion, clk_lnk at SS | 358.7 ps | 359.8 ps | 379.0 ps | 377.1 ps |
| Skew in domains, SS / FF | 29.0 / 22.5 ps | 30.1 / 23.1 ps | 17.1 / 20.5 ps | 21.0 / 20.1 ps |
| Skew on crossings, SS / FF | 28.0 / 16.6 ps | 28.9 / 17.1 ps | 17.9 / 14.3 ps | 21.4 / 16.8 ps |
| SLVT share | 8.5% | 8.6% | 15.2% | 15.4% |
| Mutants, all and control | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |

On both layouts the project's scripts passed: scan shift through all 16
chains (no chain changed, since no flop was added), the four-state runs on
RTL and netlist, SLVT, the clock and path reports at SS and FF, the
floorplan check, and the equivalence checker on the routed netlist against
release 1.3's RTL (EQUIVALENT). The views of both layouts (`make views`)
passed `make views-check` and failed each bad case, with the LEF's pins
and size equal to the start's.

The seed regression passes every run of release 1.3's sources at 2,005
seeds (28,070 runs, `make seeds-eco2`), where release 1.1's sources fail
`+test=backpressure` at 26 of them (`make seeds-eco`). The directed run
`+test=ioroom`, which also follows `+test=backpressure`, holds the case of
seed 20095, CR-1, CR-2 with either subport failing, and the later entries
of a refused flit. Each fails on release 1.1's RTL and passes on release
1.3's. The last one was added for a mutant of the new logic that had
survived extra draws of the mutant check, and the mutant now fails
`+test=ioroom` at every seed tried. The 22 seeds that release 1.1 refused
pass backpressure, iofull and ioroom on the routed netlists of both
layouts, each at its own link clock (66 of 66 runs on each, `make
seeds-netlist-eco2`).

Open or not met for release 1.3:

- The grade's release 1.3 layout makes four clock branches of the io
  region faster (low-threshold masters of the same size), because the
  ECO's wires slowed them past the 380 ps insertion target (381.6 ps
  before, 377.1 ps after). Paths captured there lost about 10 ps of setup.
- The grade's VSS drop stays at 2.97% against 3%, as in release 1.2; an
  ECO cannot strengthen the grid (CR-4).
- Four of six extra draws of the mutant check, beyond sign-off's own,
  miss the bar of all logic on survivors outside the new logic (testplan
  section 6.1).
- The netlist runs on the 1.41 GHz layout used the bench before the
  later-entries sequence; those on the grade used the final bench.
- `+test=mixed` at seed 40509 fails on a served count of the locked bench,
  not on the RTL, and stays a listed miss.
- The items of releases 1.1 and 1.2 that rest on estimates hold for
  release 1.3 as well.

## Release 1.2, the 1.6 GHz grade

Release 1.2 adds a second grade of the block, `cxl_ingress_1600`, whose
link clock runs at 625 ps for a faster port PLL, with clk_core at 1.25 ns
and clk_io at 2.5 ns (specification section 7). It carries the function of
release 1.1, synthesized in from 1.0's RTL with the ECO's patches, and
keeps 1.0's outline, pins, pin order, macro array, grid, scan chains and
clock structure, so either grade fits each of the 16 places. Its
constraints are in `constraints/grade_1600`, its layout settings in
`flow/grade_1600`, its sign-off configuration is
`signoff/cxl_ingress_1600.toml` (a `[frozen]` table on 1.0's final DEF
that keeps ports, pins, pin order and outline), and it builds in
`build/grade_1600`. Releases 1.0 and 1.1 build as before.

Release 1.2 is commit `ef1497d`. `make release` ran in a clean clone of
that commit with an empty `build/`, an empty HOME and the locked limits
beside the checkout. It rebuilt 1.0 to GDS, applied the ECO, built the
grade from synthesis to GDS, ran all three configurations with the release
bars and the project's scripts, and exited 0 after 131.7 minutes at 8
threads:

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

`record` passed on all 19 figures of each configuration against
`runs/signoff.csv`, whose grade rows come from the full `--record` run of
G2 in the working checkout on the same layout. On the grade's layout the
project's scripts passed: scan shift through all 16 chains, the four-state
runs on RTL and netlist, SLVT (15.2%), the clock and path reports at SS and
FF, the floorplan check with its bad case, and the equivalence of the routed
netlist with the grade's RTL. The scripts passed on 1.0 and the ECO as in
release 1.1, and their bad cases failed. The grade's column in the table
of targets above gives the release run's figures, which equal G2's. The
grade's hand-off views come from `make grade-views` in the working
checkout on the same layout, and `make grade-views-check` and `make
grade-views-check-bad` passed on them, with the LEF's pins and size equal
to 1.1's.

The grade closed without an RTL change. Release 1.1's routed block fails
setup at 534 endpoints under the grade's constraints (worst -67.9 ps, run
B1), in the classes that the plan expected. The grade's own synthesis and
layout (run G2) meet every one of them with at least 20.9 ps at SS, using
more SLVT (15.2% of cells against 8.5%) and sizing. Its first layout (G1)
left three router markers at one register-file pin, which a route hook now
clears by routing the nets at the markers again. The run records are
"Final report correlation with sign-off", "1.6 GHz grade, starting point
from release 1.1" and "Layout and closure of the 1.6 GHz grade" in `runs/`.
The flow's final report of the grade now extracts with the same engine as
sign-off and reads within 2.2 ps of it on the released layouts.

Open or not met for release 1.2:

- The static drop on VSS is 2.97% against the 3% limit at the scaled
  register-file power, with the assumed bumps. The grid was not
  strengthened, so the margin is 0.03 points.
- clk_lnk insertion at SS is 379.0 ps against 380 ps in the project's clock
  report.
- The framing band holds the engines' registers at 14.9% of its rows at
  the floorplan and 13.8% placed (1.0: 12.8%), with about a third of their
  area north of the band, from the floorplan check. The engines' logic
  keeps no name after synthesis, so its share is not measured.
- The structural fix of the io register-file write data (design review
  GR-1) was not applied, since that class met at +30.4 ps (estimate) with
  one hold buffer left on the shared segment.
- The flow's own drop analysis has no workload activity and reads 5.04% and
  7.28%, against sign-off's 2.36% and 2.97%.
- Figures on register-file paths rest on their typical-only view.

The framer's unit bench (`tests/unit/run_framer.sh`) had failed since the
link-state input register was made to reset high ("ERROR 40 engine 0
quarters 0 flit256 0: lnk_up_q"), because its model of that register still
reset low. The model now resets high as the RTL does, and the bench passes
(221,467 entries and 63,142 CRC results checked).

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
views with their checks. The 1.0 column of the table of targets above
comes from the release run.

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

## Fault found after releases 1.1 and 1.2

Releases 1.1 and 1.2 refuse clean io flits of a partner that keeps to its
credits. The staging FIFO's room decision counted the entries of the clock
before as accepted and another subport's completed entries whatever their
class, so at 2x8 with the FIFO at 16 a NULL, CXL.cache or CXL.mem flit of
one subport, a discard window or a refusal made it refuse the other
subport's clean io flit, which the link layer then sees as a CRC failure.
The bench's FIFO model shows it in `+test=backpressure` at 22 of 1,800
seeds (20001 to 20300 and 30001 to 31500) and at 26 of 2,005 in `make
seeds-eco`. Release 1.0's RTL passes these seeds. Release 1.3 corrects it.

One more failure was found in the same sweep, `+test=mixed` at seed 40509
("io channel starts a second flit of subport 2 while subport 0 waits with a
committed flit"), on 1.0's RTL too. The RTL and the check's 48-clock bound
are correct: the check keeps a served count that the bench never clears
after a link down discards the flit it was kept for. The check is in the
locked bench, so the seed stays a listed miss of `+test=mixed` (run record
"io channel turn check, mixed seed 40509", testplan section 5).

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

## Use

The test command, which CI runs, is

    make ci

It runs two lanes side by side. The first runs `signoff run
signoff/cxl_ingress.toml --only lock,design,bench,mutants,coverage`,
synthesis, the layout flow at full size to the final database and GDS,
`signoff --early` on the placed design, sign-off of placement, macros,
grid, routing and slack on the final DEF, equivalence of the routed netlist
with the RTL and the floorplan check. For release 1.1 it then runs the same
front-end checks on the patched sources under
`signoff/cxl_ingress_eco.toml`, the ECO on the routed 1.0 database,
sign-off of placement, macros, grid, routing, slack, frozen items,
equivalence and rtl on the ECO layout, the equivalence of the routed ECO
netlist with the patched RTL, and the check of the committed pin table
against the ECO layout's pins. The second lane builds the 1.6 GHz grade:
its synthesis and layout to GDS, `signoff --early` on its placement,
sign-off of placement, macros, grid, routing and slack on its final DEF,
the equivalence of its routed netlist with its RTL, the floorplan check and
the pin table. The grade shares its sources and bench with the ECO
configuration, so their front-end checks run once. Its frozen outline and
pins are compared with 1.0's in the full sign-off only. Release 1.3's ECOs
follow their starts: the first lane runs the ECO on the 1.1 layout,
sign-off of placement, macros, grid, routing, slack, frozen items,
equivalence and rtl on it, the equivalence of its routed netlist with
release 1.3's RTL and the floorplan check; the grade lane runs the
front-end checks of release 1.3's sources and the same steps for the ECO on
the grade. Each sign-off run in CI takes 7 cores, and the runs on final
layouts (`ci-final`, `ci-eco-final`, `ci-eco2-final`, `ci-grade-final` and
`ci-grade-eco-final`) take a lock in turn across the two lanes. A clean
checkout with an empty HOME ran CI at commit `e107933` in 36.2 minutes,
before release 1.3's steps: the first lane passed 13 of 13 steps and the
grade lane 6 of 6. With release 1.3's steps, a dry run of commit `343bea1`
on an otherwise idle machine passed 26 of 28 steps in 36 minutes:
`ci-eco-final` and `ci-grade-eco-final` ran at the same time, and the
kernel ended both for lack of memory. An earlier dry run of commit
`a279ac1`, beside other work, had lost `ci-eco-final` and `ci-eco2-final`
the same way and `ci-final` to its time-out. The lock came from that. With
the lock, a clean checkout of commit `e998363` with an empty HOME, on an
otherwise idle machine, passed CI in 47.9 minutes: the first lane 17 of 17
steps and the grade lane 11 of 11. Its longest steps were `ci-eco-final`
(748 s) and `ci-final` (551 s), both with a wait for the lock; `ci-final`
alone took 360 s in the run before. That leaves 12 minutes under an hour,
and the lock is the first place to look for time.

`make signoff` rebuilds 1.0 to GDS, applies the ECO, builds the grade,
applies release 1.3's ECOs to both, and runs the whole sign-off of all five
configurations and the project's own scripts (with their bad cases on 1.0, and scan shift, four-state, clock,
path and SLVT reports and equivalence on the ECO and grade layouts, and the
floorplan check and its bad case on the grade). `make release` does the
same with the sign-off's release bars. `make views` writes the hand-off
views of the ECO layout into `build/views` and those of the grade into
`build/grade_1600/views`. `make views-check` and `make views-check-bad`
check both sets, `make pin-table` writes the pin table again from a new
layout, and `VIEW_RESULTS=` points them at another layout folder. The ECO's
own targets are `make eco-src` (patched sources in `build/eco/src`), `make
eco-gds`, `make eco-checks` and `make eco-equiv`. The grade's are `make
grade-synth`, `make grade-gds` (and each stage, such as `make
grade-place`), `make grade-checks`, `make grade-equiv`, `make grade-views`,
`make grade-image`, `make grade-endpoints` (release 1.1's failing endpoints
under the grade's constraints) and `make grade-endpoints-grade` (the same
report on the grade's own layout). Release 1.3's are `make eco2-src`,
`make eco2-gds`, `make eco2-checks`, `make eco2-views`, `make
grade-eco-gds`, `make grade-eco-checks` and `make grade-eco-views`, and
`make views` writes their views into `build/eco2/views` and
`build/grade_1600_eco/views`.
The seed regression runs outside CI: `make seeds-1.0`, `make
seeds-1.0-bench`, `make seeds-eco`, `make seeds-eco-bench2`, `make
seeds-eco2`, `make seeds-netlist NETLIST=...` and `make seeds-netlist-eco2
NETLIST=...`.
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
