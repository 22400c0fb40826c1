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
