.. ============================================================================
.. first_route.rst  Record of the first routed runs R1 to R9
.. ============================================================================

===========================
First routed runs, R1 to R9
===========================

1 Runs
======

The layout flow was extended from detailed placement through the clock
tree, global and detailed routing, the final database and GDS. Each run
below was made with ``make ... LAYOUT=build/layoutN`` at 8 threads, from the
netlist of the RTL as committed at the time. Timing in the table is the
flow's own (SS and FF loaded together, extracted parasitics after the final
stage). Sign-off figures come from ``signoff run`` on the run's final DEF
and GDS.

====  ========================================  ==========  ========  ==========  =====
Run   Change                                    Tree (ps)   Overflow  Router      Final
                                                                      markers     setup / hold (ps)
====  ========================================  ==========  ========  ==========  =====
R1    tree, routing; rows abutting; register    359-372     3,890     3           -
      files off the tree and hung on leaves
R2    rows 5.4 um apart                         370-384     2,094     0           +21.1 / +9.5
R3    register files on the tree; clk_lnk at    327-337     1,433     5           -
      the top of the band
R4    as R3, RTL of commit c5a5a05              340-355     1,474     0           +16.9 / +9.2
R5    a kept buffer on every switching port     319-337     1,485     0           +27.6 / +10.1
R6    constant ports skipped; slew margin 30%   326-338     1,544     3           -
R7    as R6, RTL of commit 1c083a6              355-366     1,366     0           +38.2 / +8.8
R8    R7 with a list of LVT tree buffers        218-336     -         -           -
====  ========================================  ==========  ========  ==========  =====

2 M6 wall at column 0
=====================

In R1 the global router left 3,890 tracks of overflow, 3,728 of them on M6,
all over and just west of the first register-file column (x 40 to 50 um,
y 80 to 255 um). Over a register file only M6 runs east to west, and the
five macros of a column abutted, so column 0 was a wall 162 um tall. The
192 read-data bits of each bank's other three columns, the io buffer's
write data and the steering logic that the placer spread on both sides all
cross it. A count on the placed DEF gave about 1,950 nets crossing
x = 39 to 47.5 um in the array rows, against about 2,900 M6 tracks there
before straps and detours.

The rows now stand 5.4 um apart (``MACRO_ROW_GAP``), which lets M2 and M4
cross in four gaps and lowers the array's base from 91.6 to 69.9 um. R2's
overflow fell to 2,094 and detailed routing ended with no marker. The
remaining overflow sits over columns 0 and 1 at the heights of banks 0 and
1, and the router clears it.

3 Clock tree
============

With the register files taken off the tree and hung on the nearest leaf of
their clock (R1, R2), some read clocks landed on leaves up to 64 um away,
and the final report showed a clock leaf at 375 ps of slew against a limit
of 320. R3 left the register files on the tree as ordinary sinks, and the
builder balanced them with the flops. R3 also moved ``clk_lnk`` from the
south-east corner to the top of the framing band, which took the latest
sink from 384 to 337 ps. R4 gives 340 to 355 ps of latency and 15 ps of skew
by the builder's report. R3 left five router markers on M4 at the pins of
one register file. R4, on the next RTL, routed clean, so they are taken to
be a pin-access draw of that run rather than a fault of the change.

4 Sign-off on R2 and R4
=======================

Sign-off on R2 passed setup and hold in func at SS, TT and FF, and the
routing, DRC, LVS, equivalence and coverage checks. It failed:

- slack in shift: io_clk_o was timed as a data output (-340 ps) and the
  removal of ``rst_lnk_n`` at its synchronizer missed by 61 ps. The shift
  constraints now put a generated clock on io_clk_o and give the resets no
  hold bound.
- electrical: 12 repair buffers at 0.329 ns of slew against 0.32 ns, and
  two fabric ready inputs with no port buffer. Slew repair with 15% margin
  now follows global routing, and port buffers are kept.
- rtl and mutants: a false loop through the framer's offset step, fixed in
  the RTL; gate-level runs from an all-ones start, fixed in the bench.

Sign-off on R4 passed slack in both modes at every corner, with the rest
as listed in the README. Its electrical check still found ``fab0_ready_i``
and ``scan_out[1]`` without a port buffer: placement had left the first on
its gate, and the scan stitch ends chain 1 on a net that also feeds logic.
R5 adds a buffer to each such port after the stitch.

5 Router markers at column 1
============================

R3 and R6 ended detailed routing with three to five markers on M4 at the
west pins of a column-1 register file (``u_fbuf_bank2_ram1`` and
``u_fbuf_bank1_ram1``), where a signal wire reaching a pin runs too close to
the macro's own M4 supply bar. The router's mend step on R6's database gave
up on the same windows. R4, R5 and R7 routed clean. The markers follow the
draw of each netlist rather than a setting, and the pin area of column 1
lies in the hottest remaining global-routing spot; relieving it is open.

6 Sign-off on R7
================

Sign-off on R7 (commit 1c083a6) passed 25 checks: placement, structure,
grid, design, crossings, lvs, parasitics, electrical, slack (both modes at
SS, TT and FF: worst setup +44.7 ps, worst hold +8.7 ps), corners,
coverage, macros, bench, equiv, rtl, power (200.6 mW), mutants, routing,
drc, exceptions, clocks, sdc and goals. It failed:

- constrained: the reset inputs had no bound in shift after the hold cut;
  the shift constraints now give them the functional 709 ps bound.
- ir: no feed point lay on the M9 straps. With an assumed bump map of
  50 um per rail the drop is 17.3% on VDD and 15.9% on VSS, at the
  register files of column 3. Of the 200.6 mW, 140.5 mW are register-file
  power (their Liberty plus 1.5 and 0.8 mW each), about 6 W/mm2 overall.
- gatesim: the synthesized netlist from random start seed 3 holds 29 of 32
  cm credits of subport 0 600 clocks after link up in ``+test=mixed``. R5's
  routed netlist had failed ``+test=backpressure`` and ``+test=mixed`` from
  seeds 1 and 2. The RTL bench passes from its own start.
- record: no full run with ``--record`` yet.

The project's clock report on R7 puts the latest clk_lnk sink at 397.4 ps
at SS, against 380 ps. R8 built the tree from a list of LVT buffers, which
the builder then balanced to only 115 ps of skew, so R8 was not continued.

7 Grid trials for IR drop
=========================

Two trials on R7's netlist changed only the grid. The first also halved
the M7 pitch and added M5 straps over the register files, and the router
then left 22 markers on M4 and M5 beside the macros, with shorts that
stopped extraction. The second, R9, only doubled the M8 and M9 straps
(pitch 5.4 um, 1.6 um wide, 1.1 um apart) and routed clean. Sign-off's drop
with the same assumed bumps fell from 17.3% to 11.0% on VDD and from 15.9%
to 11.4% on VSS, still at the register files of column 3. R9's placement
drew differently, and the flow's final setup was -14.4 ps, so R9 was not
taken. The drop is therefore still open: the vertical path from M9 down to
the register files' M4 supply bars, and the register-file power that
sign-off counts, are the next things to examine.

7.1 Placed timing of R7
-----------------------

Timed at SS on R7's placed database with ideal clocks and placement
parasitics (the timer on ``3_place.odb`` and ``3_place.sdc``), the worst setup
slack is -119.8 ps (TNS -7,079 ps). The worst path runs from the io staging
FIFO's count register through a wide select to the write data of io
register file 2 (757.5 ps of arrival against 637.7 ps required, with the
macro's 50 ps setup). The repair after the tree closes it, and sign-off on
the routed R7 meets setup with +44.7 ps, so placed timing alone is not
within 5% of the period while the routed layout meets it.

8 Report excerpt
================

The verdict lines of the full sign-off run on R7 (``signoff run
signoff/cxl_ingress.toml``, commit 1c083a6), as printed, are listed below.
The constrained miss is mended in the shift constraints since.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  crossings    3 of 3 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 396 s
    PASS  electrical   13 of 13 items passed, 396 s
    PASS  slack        42 of 42 items passed, 399 s
    PASS  corners      11 of 11 items passed, 400 s
    PASS  coverage     3 of 3 items passed, 510 s
    PASS  macros       11 of 11 items passed, 510 s
    PASS  bench        15 of 15 items passed, 546 s
    PASS  equiv        6 of 6 items passed, 589 s
    PASS  rtl          7 of 7 items passed, 688 s
    PASS  power        3 of 3 items passed, 751 s
    ERROR ir           0 of 2 items passed, 752 s
    PASS  routing      6 of 6 items passed, 1019 s
    FAIL  gatesim      21 of 22 items passed, 1092 s
            fail synth/test=mixed: fails from seed3: BENCH FAIL t=1021669 cycle=1440 subport 0 holds 29/32 cm and 1/2 io credits 600 clocks after link up,
    PASS  drc          3 of 3 items passed, 1196 s
    PASS  mutants      2 of 2 items passed, 1411 s
    PASS  exceptions   3 of 3 items passed, 2142 s
    PASS  clocks       16 of 16 items passed, 2142 s
    FAIL  constrained  18 of 19 items passed, 2142 s
            fail port_hold: 3 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): rst_core_n, rst_io_n, r
    PASS  sdc          21 of 21 items passed, 2144 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cxl_ingress (not signed off): 25 passed; failed: gatesim, ir, constrained, record; not applicable: frozen, antenna, rebuilt, levels, faul
