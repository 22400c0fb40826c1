.. ============================================================================
.. ir_flow_vs_signoff.rst  Static drop of the flow report against sign-off
.. ============================================================================

=========================================
Static IR drop, flow report and sign-off
=========================================

1 Figures
=========

The flow's final report on the release layout R17 gives a static drop of
3.93% on VDD and 3.59% on VSS, while sign-off gives 1.90% and 2.56%, within
its limit of 3% per rail. Both solve the same grid from the M1 rails to the
M8 and M9 straps at 0.63 V, but they feed it at different places and load
it with different power. Sign-off's figure is the one that the
specification's limit applies to. The flow's figure comes from the stock
final report (``final_report.tcl`` of the flow scripts), which calls
``analyze_power_grid`` for each net after ``flow/pre_final.tcl`` has given
M8 and M9 a resistance.

The sign-off files read here are those of the full run on R16
(``build/signoff/cxl_ingress``), which failed electrical only. R17 is R16
with the slew repair after routing (run record "Closure on the frozen
outline", section 2.3), and its final DEF differs from R16's only around
four cells swapped to SLVT, so the grid and the feed points are the same
and the figures equal the release run's. The partial run on R17
(``build/so_r17``) did not run the drop analysis, and its power table
gives the power by place in section 3.

2 Settings
==========

The settings and results of the two analyses are compared below.

============================  ==================================  ==================================
Item                          Flow final report (R17)             Sign-off (R16, as the release)
============================  ==================================  ==================================
Feed                          the net's block pins, which are     140 VDD and 133 VSS points of
                              every M8 and M9 strap               1.6 um on M9, under assumed 16 um
                                                                  pads at 50 um per rail, with the
                                                                  pins made plain wires
Power source                  timer at the slow corner, 6_final   workload run (``test=workload``,
                              SPEF, no activity set, so the       func, SS) with the SS SPEF, per
                              default input activity              instance
Total power                   180 mW                              197.9 mW
Register files                61.7 mW (Liberty)                   140.5 mW (113.3 Liberty, 27.2
                                                                  from the 1.5 and 0.8 mW per macro
                                                                  of the locked limits)
Other cells                   117.8 mW (91.8 combinational)       57.4 mW (27.3 combinational)
Corner, supply                slow, 0.63 V                        SS (reported as default), 0.63 V
M1 to M7, vias                platform RC values                  the same, per square and per cut
M8, M9 (ohm per square)       0.336, 0.356                        0.401, 0.401
Worst drop, VDD               24.8 mV, 3.93%, at (74.5, 7.8) um   12.0 mV, 1.90%, at (37.7, 111.5) um
Worst drop, VSS               22.6 mV, 3.59%, at (75.2, 7.6) um   16.1 mV, 2.56%, at (8.5, 17.8) um
Average drop, VDD / VSS       4.8 / 4.5 mV                        5.3 / 6.4 mV
============================  ==================================  ==================================

The flow's M8 and M9 values are those of ``pre_final.tcl`` (8.4e-3 and
8.9e-3 kohm per um) at the 40 nm width of the technology LEF, as read back
from the final database. Sign-off gives M8 and M9 the 0.401 ohm per square
of M7.

3 Cause
=======

The flow's analysis repeated on R17's final database, with the same
libraries, SPEF and hooks, gave 3.93% and 3.59% again. It gave the same
figures with every top-layer node as a source (``-source_type FULL``), and
M8 and M9 at about a hundred times their resistance moved VDD only to
3.96%. So the flow's analysis feeds each net over its pins, every M8 and
M9 strap, the top of the grid is ideal, and the M8 and M9 resistances
hardly matter. Sign-off feeds only under the pads, so it adds the
spreading through M9 and M8 that the flow leaves out, and its average drop
is the higher one.

The flow's worst drop is nevertheless the higher one on both rails, twice
sign-off's on VDD, because of where its power lies. With no activity set,
the timer gives every input its default toggle rate and propagates it
through the logic, so the CRC trees of the framing engines in the southern
band come out far busier than in the workload. The instance powers of
both, summed by place, are listed below.

==================================  ==========  =============
Area                                Flow (mW)   Sign-off (mW)
==================================  ==========  =============
Southern band, y below 40 um        49.3        15.2
x 65 to 85 um, y 0 to 15 um         5.71        0.54
Whole block, Liberty power only     179.5       170.7
==================================  ==========  =============

Around the flow's worst node the flow puts ten times sign-off's power, and
its worst VDD and VSS nodes both lie there. Sign-off's worst VDD node lies
beside the south-west corner of the column-0 register file of bank 1,
which draws 7.3 mW, and its worst VSS node in the south-west corner of the
die, about 32 um south of the first row of VSS pads, centred at
y = 50 um. The flow's figure therefore reflects an activity that the
workload never reaches, on a grid fed over its whole top. No change to the
flow scripts follows from it.

4 Log lines
===========

The flow's final report
(``build/layout/logs/asap7/cxl_ingress/base/6_report.log``)::

    source /work/main/flow/pre_final.tcl
    Net              : VDD
    Corner           : slow
    Total power      : 1.80e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 2.48e-02 V
    Percentage drop  : 3.93 %
    Net              : VSS
    Worstcase IR drop: 2.26e-02 V
    Percentage drop  : 3.59 %

Sign-off (``ir/VDD.log`` and ``ir/VSS.log`` of the run, and its log
``build/signoff_r16.log``)::

    Net              : VDD
    Corner           : default
    Total power      : 1.98e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 1.20e-02 V
    Percentage drop  : 1.90 %
    Net              : VSS
    Worstcase IR drop: 1.61e-02 V
    Percentage drop  : 2.56 %
    PASS  ir           2 of 2 items passed, 1106 s
            note: static, with ideal supplies: VDD at the 140 points of power.sources; VSS at the 133 points of power.sources

The release run's ``ir`` line reads the same, at 1041 s (run record
"Closure on the frozen outline", section 3).

5 Not checked
=============

- The release run's drop files, which stay in its clean clone. The R16
  files stand in for them.
- The flow's analysis with the workload's activity or under the pads, so
  the shares of power and feed in the difference are inferred from the
  power by place and the trials above, not taken one at a time.
- That ``pre_final.tcl``'s M8 and M9 values match the extraction rules, as
  its comment says.
- The via arrays of each model. Sign-off reports 927,270 resistors on VDD,
  and the flow's report gives no count.
- Dynamic drop, which neither analysis computes. The register files' power
  is an estimate in both, from a typical view only.
