.. ============================================================================
.. outline_closure.rst  Closure on the frozen outline, runs R14 to R17
.. ============================================================================

==============================
Closure on the frozen outline
==============================

1 Starting point
================

R13 passed sign-off, with the overflow of its global route cleared only by
the detailed router. The runs below took the routing headroom work of the
run record "Routing headroom over the register files" to a routed block and
through sign-off, with the outline frozen (127.656 x 255.312 um) and the
RTL unchanged since commit dae5a64. The bench was changed on the way: its
event times are now taken to the ps, which made the workload's write latency
read 7 link clocks instead of 6 (the limit is 7).

2 Runs
======

2.1 R14: headroom floorplan with the macro grid's M6 straps
-----------------------------------------------------------

Placement density 0.76, capped channels, no rows in the gaps over columns 0
and 1, gaps of 8.1, 8.1, 5.4 and 2.7 um, and the macro grid's own M6 straps
in place of the core's over the register files. The global route left 77
tracks of overflow and the detailed router none. A partial sign-off
(``--only slack,electrical,ir,clocks,placement,routing,grid,macros``)
passed, with setup +29.0 ps at SS, hold +5.0 ps at FF (shift mode, from
``io_ready_i`` to the io channel's valid register), a static drop of 2.70%
and the latest clk_lnk sink at 353.8 ps. The drop was the closest figure to
its limit, so the macro grid's straps were taken out again.

2.2 R15: the core's M6 straps over the macros
---------------------------------------------

The same set with the core's M6 straps back over the macros. The global
route left 88 tracks, the drop fell to 2.52%, and setup and hold passed
(+25.7 ps, +9.0 ps). The tree builder made eight levels where R14 had seven,
and the project's clock report failed::

    FAIL  insertion 381.4 ps against 380 ps, at u_steer/cfg_bytes_q[1]$_DFFE_PP_/CLK

The latest path ran through the root mux and seven buffers of 37 to 61 ps
each. Trials of the tree step alone on R15's placement gave a latest sink of
346.1 ps as built, 338.0 ps with leaf clusters at most 40 um across (eight
levels), and 332.4 ps at 50 um (seven levels); clusters by count or a larger
root buffer made it worse (378 to 387 ps). Routing the clock on M5 and up
left two shorts. Clusters of at most 50 um were kept.

2.3 R16: leaf clusters of 50 um
-------------------------------

The latest clk_lnk sink came at 358.7 ps at SS, the global route left 103
tracks and the detailed router none. The full sign-off with the locked
limits beside the checkout failed one check::

    FAIL  electrical   11 of 13 items passed, 420 s
            fail slew/func/SS: 13 pins over; worst rebuffer3842/A 0.3481 ns (at most 0.32), ...
            fail slew/shift/SS: 13 pins over; worst rebuffer3842/A 0.3481 ns (at most 0.32), ...

The 13 pins are one net of the scan_en tree, an INVx1 with 12 loads behind
a chain of small inverters. The constraints hold scan_en at 0 in func and
at 1 in shift, so the flow's timer took the tree for a constant and no
repair looked at its slews, while sign-off checks the slew of every pin.
In R13 the tree happened to stay within the limit. Lifting the case
analysis for the repair after global routing moved the whole route and
left six router violations at a pin of a register file. The fix is a
repair on the extracted routed wires after detailed routing, with the case
analysis lifted, followed by routing of the changed nets: on R16's block it
found 24 slew violations, left none, and the router ended clean.

2.4 R17: repair on the routed wires
-----------------------------------

R17 is R16 with that repair, built from the committed files. Its figures
are those of the release run below.

3 Release run
=============

``make release`` ran in a clean clone of commit 67dcba3, with an empty
``build/``, an empty HOME and the locked limits beside the checkout. It
synthesized the RTL (84,458 cells), built R17 to GDS, and ran
``signoff run signoff/cxl_ingress.toml --release`` and the project's
scripts. The rebuilt DEF is the same file as R17's in the working checkout.
The last lines of the sign-off were::

    PASS  ir           2 of 2 items passed, 1041 s
    PASS  exceptions   3 of 3 items passed, 2073 s
    PASS  clocks       16 of 16 items passed, 2074 s
    PASS  constrained  19 of 19 items passed, 2074 s
    PASS  sdc          21 of 21 items passed, 2076 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=197.85 period_ns=0.709 setup_slack_ns=0.043785 hold_slack_ns=0.007077 ...
    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was compared and passed, and with it the outline goals (die area
32,592 um2 against at most 32,600, aspect 2.000 within 1.995 to 2.005).
The worst hold is in shift at FF (+7.1 ps, from ``io_ready_i``), and in func
at FF it is +9.5 ps. The static drop is 1.90% on VDD and 2.56% on VSS. The
checks frozen, antenna, rebuilt, levels and faults had nothing to judge:
the configuration freezes nothing (no ECO is configured), the kit has no
antenna rules, no committed view is listed for rebuilding, the block has no
hardened sub-blocks, and the project lists no fault of its own.

The project's scripts on the same layout:

================================  =========================================
Script                            Result
================================  =========================================
Scan shift, 16 chains             pass, 96 of 96 bits in each chain
Scan shift, bad case              fails as it must (chain 2)
Four-state reset, RTL             8 passed
Four-state reset, bad case        fails as it must
Four-state reset, routed netlist  8 passed (four random starts)
SLVT share                        8.4% against at most 25%
Clock report, SS                  pass (clk_lnk latest 358.7 ps, skew 29.0 ps)
Clock report, FF                  pass (clk_lnk latest 208.6 ps, skew 22.5 ps)
Path report, SS and FF            pass, no multicycle path
Bad cases of the reports          each fails as it must
================================  =========================================

The clock report's crossing skew (in ps, the lowest and highest over the
paths of each pair) is listed below, at SS and then at FF.

::

    crossing              paths  low skew high skew
    clk_lnk -> clk_core      72     -10.8      12.9
    clk_lnk -> clk_io        58      -7.9       3.0
    clk_core -> clk_lnk     934     -18.2       7.7
    clk_io -> clk_lnk      5599      -0.7      28.0

    clk_lnk -> clk_core      72     -15.3       2.7
    clk_lnk -> clk_io        58     -11.9      -4.9
    clk_core -> clk_lnk     934      -8.9      14.7
    clk_io -> clk_lnk      5599      -3.5      16.6

The path report's timed endpoints are equal at SS and FF, for setup and
hold alike (pairs with no path left out)::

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

The run took 50.7 minutes at 8 threads, from synthesis to the
last bad case.
