.. ============================================================================
.. closure.rst  Record of the closure runs R10 to R13
.. ============================================================================

=====================
Closure runs R10-R13
=====================

1 Starting point
================

The routed run R7 met setup and hold in sign-off, but three targets were
missed. Sign-off's static drop was 17.3% on VDD and 15.9% on VSS against
3%, the latest clk_lnk sink came 397.4 ps after the pin at SS against
380 ps, and the placed layout missed setup by 120 ps with ideal clocks. The
bench run ``+test=resetmin`` failed with seed 7. Each run below changed the
layout flow or the RTL for one of these causes. The flow runs to GDS in
about four minutes on 8 threads, so each run was taken to the end.

2 Runs
======

R10: grid, placement repair and tree
------------------------------------

The voltage file of R7's drop analysis showed that the median standard
cell already saw 39 mV, 6.3% of the supply, and the register files up to
109 mV. Two causes were read off the grid. Each assumed bump fed one point
of a 1.6 um M9 strap, and M8 and M9 have 0.401 ohm per square, so the
spreading from each point at a 10.8 um strap pitch took about 30 mV. Each
register file draws about 11 mA, which the core's 0.12 um M5 straps
carried to its M4 supply bars. R10 set M8 and M9 at a 5.4 um pitch and M7
at 10.8 um, put three pairs of 0.504 um M5 straps over each register file
(stopping 1.5 um short of the pin edge), and fed each assumed bump at every
M9 strap of its net under a 16 um pad.

The placed layout of R7 missed setup on the io staging FIFO's select into
the io register files::

    u_iobuf_write/count_q[1]$_SDFF_PP0_/QN ... AND3x4 ... BUFx4 (fanout 29)
    ... OR5x2 ... u_iobuf_ram2/u_macro/wdata_in[46]
    data arrival 757.8, required 637.7, slack -120.1 (VIOLATED)
    endpoints below -35 ps: 74

R10 repairs setup after the stock resize at placement. Tree trials on R7's
placed database, about a minute each, gave these latencies at the tree
step.

==========================================  ==================  =========
Tree builder setting                        Latency (ps)        Skew (ps)
==========================================  ==================  =========
stock                                       355.1 - 366.4       11.3
large buffers only                          277.7 - 399.0       121.2
leaf slew aim 56 ps (load ratio 0.9)        343.5 - 359.4       15.9
leaf slew aim 75 ps                         360.4 - 371.2       10.7
slew aim 56 ps, skew bound 12 ps            397.1 - 403.6       6.5
slew aim 56 ps, tree without timing         361.8 - 370.9       9.1
==========================================  ==================  =========

R10 took the slew aim of 56 ps. Sign-off's drop fell to 2.97% on VDD and
2.74% on VSS, the placed layout met setup with +35.2 ps, and the clock
report gave 383.0 ps for the latest clk_lnk sink (``u_rx/rx_data_q[395]``).

R11: clock pin between bank rows 0 and 1
----------------------------------------

The tree is balanced to its farthest sink, an io output register 303.6 um
from the pin at the top of the framing band, which R7's tree reached in
378.9 ps. R11 moved ``clk_lnk`` and the clock root into the 5.4 um gap
between bank rows 0 and 1, which brings the farthest register to about
276 um. The tree step gave 315.0 to 325.2 ps in 6 levels in place of 9, and
the clock report 356.1 ps.

R12: RTL of commit dae5a64
--------------------------

Seed 7 of ``+test=resetmin`` showed a 68-byte flit whose first byte came
while ``rst_core_n`` was low reaching fab0. Steering judged the reset at
the flit's first entry, one clock after its last byte, when the core reset
had ended. The framer now carries the core and io reset seen since the
first byte to that entry. R12 is R11's flow on that RTL. Sign-off on slack
and electrical gave +29.2 ps of setup and +2.2 ps of hold, and the drop was
2.96% on VDD at ``u_fbuf_bank3_ram2``.

R13: M7 straps over the register files
--------------------------------------

The register files of column 2 had no M7 strap above them at a 10.8 um
pitch, so their current ran up to 5 um along M6 straps of 0.288 um. R13
adds two pairs of M7 straps over each register file, which meet M6 below
and M8 above. The drop fell to 1.76% on VDD and 2.23% on VSS.

3 Figures
=========

The figures below are the flow's final report (setup at SS, hold at FF),
the global router's overflow, the detailed router's markers, sign-off's
drop (``signoff run --only ir``) and the project's clock report at SS.

=====  ========  ======  ========  ====  =============  ==============  ===========
Run    Setup     Hold    Overflow  DRC   Drop VDD/VSS   clk_lnk latest  Placed WNS
=====  ========  ======  ========  ====  =============  ==============  ===========
R7     +38.2     +8.8    1,366     0     17.3% / 15.9%  397.4 ps        -120.1 ps
R10    +17.9     +10.2   1,419     0     2.97% / 2.74%  383.0 ps        +35.2 ps
R11    +19.1     +10.3   2,141     0     2.97% / 2.74%  356.1 ps        met
R12    +22.1     +2.5    2,295     0     2.96% / 2.73%  348.9 ps        met
R13    +26.9     +9.5    1,498     0     1.76% / 2.23%  365.3 ps        +28.1 ps
=====  ========  ======  ========  ====  =============  ==============  ===========

Placed WNS is timed at SS with ideal clocks on the placed DEF, with scan
flops, clock gates, OCV and uncertainty in. For R11 and R12 the placement
step's own report gave no negative slack, and their placed DEFs were not
timed again.

4 Sign-off of R13
=================

The full sign-off, ``signoff run signoff/cxl_ingress.toml -D
layout=build/layout13 --record`` on the files of commit 5d8029f, passed 28
checks and failed only ``record``, whose pending row was no longer needed.
The row was then removed. Its last lines were::

    PASS  slack        42 of 42 items passed, 375 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  routing      6 of 6 items passed, 896 s
    PASS  constrained  19 of 19 items passed, 1889 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cxl_ingress:record: remove the row
    figures: ... power_mw=198.64 period_ns=0.709 setup_slack_ns=0.034923 hold_slack_ns=0.009391 ...
    SIGNOFF FAIL cxl_ingress (not signed off): 28 passed; failed: record; ...

The project's own scripts on R13 all passed, and each failed on its bad
case: scan shift through 16 chains on the routed netlist, the four-state
reset simulation on the RTL and the routed netlist, the SLVT share (8.4%),
the clock report at SS and FF (clk_lnk latest 365.3 ps at SS, skew within
27.8 ps in each domain, crossing skew within 20.9 ps) and the timed-path
counts per clock pair.

R10 to R12 had only the checks named in section 3.

5 Clean-checkout sign-off
=========================

``make signoff`` was then run in a clean clone of commit 947779a with an
empty HOME. It rebuilt synthesis and the layout (the same figures as R13,
since the flow repeats exactly at 8 threads), ran the whole sign-off and the
project's scripts with their bad cases, and exited 0::

    PASS  slack        42 of 42 items passed, 395 s
    PASS  ir           2 of 2 items passed, 923 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cxl_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable there, because the clone had no locked
limits beside it. The lock was compared in the R13 run of section 4, where
it passed.

6 Report excerpts of R13
========================

The project's path report counts timed endpoints for each pair of launch
and capture clock, for setup and for hold. The counts are equal at SS and
FF, and the constraints hold no multicycle path. Pairs with no path are left
out below.

::

    launch -> capture         setup     hold
    clk_lnk -> clk_lnk        26471    26471
    clk_lnk -> clk_core          73       73
    clk_lnk -> clk_io            59       59
    clk_core -> clk_lnk         935      935
    clk_core -> clk_core       3361     3361
    clk_io -> clk_lnk          5600     5600
    clk_io -> clk_io            872      872
    clk_io -> io_clk_fwd        261      261
    io_clk_fwd -> clk_io        289      289
    multicycle exceptions: 0 in the constraints, 0 loaded

The clock report's crossing skew at SS and FF is listed below, in ps.

======================  ==============  ==============
Crossing                Skew at SS      Skew at FF
======================  ==============  ==============
clk_lnk to clk_core     9.8             9.4
clk_lnk to clk_io       20.9            16.5
clk_core to clk_lnk     7.3             16.1
clk_io to clk_lnk       20.8            15.3
======================  ==============  ==============
