.. ============================================================================
.. first_route.rst  Record of the first routed runs R1 to R5
.. ============================================================================

======================
First routed runs, R1 to R5
======================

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
R5    a kept buffer on every switching port     see README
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
