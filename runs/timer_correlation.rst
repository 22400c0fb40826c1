.. ============================================================================
.. timer_correlation.rst  Final report of the flow against sign-off
.. ============================================================================

=========================================
Final report correlation with sign-off
=========================================

1 Scope
=======

The 1.6 GHz grade is closed by the layout flow's own figures, so its final
report must read what sign-off reads on the same layout. The grade's report
(``flow/grade_1600/pre_final.tcl``, ``post_final.tcl`` and ``extract.tcl``,
named in ``flow/grade_1600/config.mk``) was run on copies of two released
layouts, each with the 1.41 GHz constraints that its database carries: the
release layout R17 of 1.0 and the ECO layout E13 of 1.1. The settings of
1.0 and 1.1 are unchanged.

The runs below made the figures of this record. Sign-off figures are those
of the release runs, S1 on R17 (``build/signoff/cxl_ingress``) and S2 on
E13 (``build/signoff/cxl_ingress-eco``).

====  ========  ==================================================================
Run   Layout    What ran
====  ========  ==================================================================
C1    R17       stock final report with 1.0's settings (``do-6_report``)
C2    R17       the grade's final report (``do-6_report``, grade settings)
C3    E13       stock final report with 1.1's settings
C4    E13       the grade's final report
C5    both      trials in the flow's timer: SPEF read once or per corner, sign-off's
                SPEF in place of the flow's, extraction options
C6    both      one session a corner, the constraints sourced again on the final tree
C7    R17       the grade's grid model with sign-off's instance power
====  ========  ==================================================================

The per-corner figures of C1 and C3 come from a session that repeats the
stock report step for step and reports each corner, since the stock report
gives only the worst over both.

2 Causes
========

2.1 Wire capacitance
--------------------

The router's own extraction, with the platform's rules file and the same
cut resistances, reads 187.8 pF of wire capacitance on E13, where OpenROAD's
extraction of the same final DEF reads 172.2 pF, exactly sign-off's figure
(C5). The median net reads 12.6% more. Resistances agree within a few
percent (42.7 against 44.1 ohm on a sampled net). The router's extraction
options moved the total only between 177.6 and 187.8 pF, and none of its
engine versions came closer (C5).

The flow's timer itself agrees with sign-off. Given sign-off's own SPEF, it
read +13.35 ps at slow setup on E13, against sign-off's +13.59, and the
other three figures within 2.2 ps (C5). In the conditions of C4, the worst
paths into and out of a register file (``u_fbuf_bank0_ram3``) agree with
sign-off's within 0.8 ps at both corners, so the 10% derates on the
typical-only register files act in the flow as in sign-off.

2.2 Feed points and power of the drop analysis
----------------------------------------------

The stock analysis feeds each rail over all of its M8 and M9 straps, so the
top of the grid is ideal, and it loads the grid with the timer's default
activity. Sign-off feeds each rail only at 1.6 um points under the assumed
pads (``signoff/feed_points.py``), gives M8 and M9 M7's 0.401 ohm a square
in place of 0.336 and 0.356, takes the workload's activity at SS, and adds
1.5 mW to each 128x64 and 0.8 mW to each 64x64 register file.

2.3 Items without effect
------------------------

Reading the SPEF once or once for each corner gave the same slacks to the
hundredth of a ps (C5), as the flow's ``read_spef`` serves all corners by
default. The final report already propagates every clock, as sign-off
does. The corner of the drop analysis is slow in both.

3 Fix
=====

The grade's final report keeps the stock steps and adds its own after
them. ``post_final.tcl`` runs OpenROAD's extraction on the final DEF
(``extract.tcl``, with the cut resistances of the platform's RC script in
ohms), writes it as ``6_final.spef`` and reads it, then reports setup and
hold at each corner into ``reports/.../6_final_CORNER_CHECK.rpt``. OpenROAD
stands in for the router's extraction because of section 2.1.

The stock drop analysis is skipped (``pre_final.tcl`` empties its supply
lists). ``post_final.tcl`` then feeds each rail at the points that
``signoff/feed_points.py`` finds on the final DEF, with M8 and M9 at
1.0025e-2 kohm per um (0.401 ohm a square at 40 nm), the register files'
extra power of ``FINAL_MACRO_POWER``, at the slow corner. The grade's hooks
count for its final stamp only (``FINAL_HOOKS``).

4 Results
=========

The worst slack in ps and the worst static drop of each rail are compared
below. The flow's figures before the fix are C1 and C3, after it C2 and C4.

==========================  =========  =========  ===========  =========  =========  ===========
Figure                      R17 C1     R17 C2     R17 S1       E13 C3     E13 C4     E13 S2
==========================  =========  =========  ===========  =========  =========  ===========
Setup, slow (SS)            +28.78     +41.81     +43.79       -3.95      +13.35     +13.59
Hold, slow (SS)             +19.70     +19.76     +19.76       +19.70     +19.76     +19.76
Setup, fast (FF)            +190.83    +190.85    +189.28      +190.83    +190.83    +188.62
Hold, fast (FF)             +9.48      +9.45      +9.45        +9.48      +9.45      +9.45
Drop VDD                    3.93%      4.73%      1.90%        3.93%      4.73%      1.90%
Drop VSS                    3.59%      6.82%      2.56%        3.59%      6.82%      2.56%
Total power (mW)            180        205        198          180        205        198
==========================  =========  =========  ===========  =========  =========  ===========

Setup and hold now agree within 2.2 ps at both corners on both layouts.
The drop does not yet agree. With sign-off's instance power in place of
the timer's, the grade's grid model read 2.26% on VDD and 2.82% on VSS
(C7, with the register files' extra power), or 2.04% and 2.42% without it.
So the feed points, layer values and macro power are modelled to within
0.36 and 0.26 points, and the rest of the difference is activity.

The grade's report on E13 (C4, ``logs/.../6_report.log``)::

    IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined
    source .../flow/grade_1600/post_final.tcl
    worst slack max 13.3
    worst slack min 9.4
    final slack slow setup    13.35 ps
    final slack slow hold     19.76 ps
    final slack fast setup   190.83 ps
    final slack fast hold      9.45 ps
    Total power      : 2.05e-01 W
    Percentage drop  : 4.73 %
    Percentage drop  : 6.82 %

The stock report on E13 (C3)::

    wns max -4.0
    worst slack max -4.0
    worst slack min 9.5

OpenROAD's extraction of E13's final DEF (C4, ``6_extract.log``)::

    [INFO RCX-0045] Extract 101781 nets, 1115342 rsegs, 1115342 caps, 1689055 ccs

5 Open items
============

- Activity. The grade's drop still uses the timer's default activity,
  which puts most of the power in the CRC trees of the southern band and
  reads 4.73% and 6.82%. Sign-off annotates every pin from a gate-level run
  of the workload. The flow needs such a dump of the final netlist
  (``read_vcd``) before its drop can agree, and none was made here.
- Port paths. On R17 the worst output path (``u_config/cand_bif_q[0]`` to
  ``scan_out[8]``) reads +36.7 ps in the flow's timer and +74.1 ps in
  OpenROAD's on the same files (C6). Against a ``-reference_pin`` the
  flow's timer takes the pin's early clock arrival and credits common
  path pessimism, where OpenROAD takes the late arrival. The flow is the
  pessimistic one, by 30 to 40 ps on these paths, and it still repairs on
  them. The worst slack agrees only because other paths are worse.
- Reference pins. The written constraints keep the reference pins chosen
  after the tree, while sign-off chooses them again at each corner on the
  final layout. Sourcing ``constraints/func.sdc`` again on the final tree,
  one corner a session, moved fast hold to +8.10 ps, against sign-off's
  +9.45 (C6), so the report keeps the written constraints.
- Repairs. The routed-wire repairs of the grade still time the router's
  own extraction, 9% heavier than sign-off's, so they over-repair setup.
  Only the final report was changed.
- Not checked: TT, the shift mode, and the residual 0.3 points of the
  grid model (sources as points of the solver here, as pad pins in
  sign-off).

6 On the grade's layout
=======================

On the grade's own layout (run G2 of "Layout and closure of the 1.6 GHz
grade") the report read the figures below, against the full sign-off of
the same layout. The drop differs for the activity, as above.

==========================  =========  ===========
Figure                      G2 flow    G2 sign-off
==========================  =========  ===========
Setup, slow (SS)            +19.97     +20.86
Hold, fast (FF)             +9.24      +9.25
Drop VDD                    5.04%      2.36%
Drop VSS                    7.28%      2.97%
==========================  =========  ===========
