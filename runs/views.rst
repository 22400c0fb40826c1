.. ============================================================================
.. views.rst  Record of the hand-off views, runs R13 and R17
.. ============================================================================

==============
Hand-off views
==============

1 Run
=====

The views were written from the routed run R13 (``build/layout13``, read
only) with ``make views``, then checked with ``make views-check`` and
``make views-check-bad``, at 4 threads, in a clean clone of the branch with
an empty HOME and ``LAYOUT=build/layout13``. All three exited 0, in 15.8,
11.5 and 1.7 minutes, and gave the same views and check results as the
working checkout. The final layout will be a later run with small changes,
and its views and every figure below will replace these. The files written
into ``build/views`` are listed below.

=============================  ================================================================
File                           Content
=============================  ================================================================
``cxl_ingress.gds``            Merged layout, register files as empty cells
``cxl_ingress.lef``            Abstract: pins, obstructions on M1 to M7, supply pins on M8, M9
``cxl_ingress_MODE_CORNER``    Liberty model and stand-alone SDC for func and shift at SS, FF
``cxl_ingress.v``              Netlist after routing, 13,967 scan flops in 16 chains
``cxl_ingress.spef``           Parasitics of the routed block
``pin_order.csv``              Signal pins in order along each edge
``reports/``                   Check results, clock report and path report at SS and FF
=============================  ================================================================

2 Layout views
==============

The GDS is the flow's merge. The kit has no layout for the register files,
so ``fakeregfile_128x64`` and ``fakeregfile_64x64`` stay empty cells, which
the chip must fill or treat as black boxes::

    PASS  top cell: cxl_ingress
    PASS  cells: 300, empty: fakeregfile_128x64 fakeregfile_64x64
          fakeregfile_128x64 placed 16 times, with no layout
          fakeregfile_64x64 placed 4 times, with no layout

The timer's abstract obstructs every layer that holds a shape, M8, M9 and
the threshold implants included, over the whole block. Over M8 and M9 that
hides the supply straps, so the obstructions are cut to M1 to M7 after the
abstract is written. The LEF check compares every pin shape of the LEF
with the final DEF::

    PASS  size: LEF 127.656 x 255.312 um, DEF die 127.656 x 255.312 um
    PASS  pins: 1889 in the LEF, 1889 in the DEF
    PASS  signal and supply pins equal in direction, side, layer and position: 1889 of 1889
          signal pins by side: east 39, west 1848
          signal pins by layer: M4 948, M6 939
    PASS  no signal pin on M8 M9
    PASS  supply pin VDD: 69 shapes on M8 M9
    PASS  supply pin VSS: 70 shapes on M8 M9
    PASS  obstructions on M1 M2 M3 M4 M5 M6 M7

Its bad case moves ``clk_lnk`` to M6, and the check fails on it::

          clk_lnk: LEF INPUT M6 east (127.556, 106.236) um, DEF INPUT M4 east (127.556, 106.236) um
    FAIL  signal and supply pins equal in direction, side, layer and position: 1888 of 1889

3 Stand-alone constraints
=========================

A port budget counts from the clock arrival of one register near the mean,
which the source constraints look up in the routed design. At SS the
fabric budgets count from ``u_fbuf_read/out_data_q[722]`` and at FF from
``u_fbuf_read/rd_q[4]``, and the link and io budgets move too. Each mode
therefore has one SDC for each corner, written by the timer (OpenROAD, on
the final DEF and SPEF, as sign-off reads them) with those registers
resolved. Each was read back alone in a fresh session and timed again. The
figures below are those of the source constraints, and the read-back gave
every one to the printed digit. Slack is in ps.

======================  ========  ========  ========  ========
Figure                  func SS   func FF   shift SS  shift FF
======================  ========  ========  ========  ========
Worst setup             30.6      194.1     244.8     464.0
Worst hold              21.0      9.5       21.0      9.5
Setup endpoints         30,731    30,731    26,480    26,480
Hold endpoints          30,722    30,722    26,471    26,471
Worst input setup       47.0      194.1     244.8     464.0
Worst input hold        51.3      17.2      46.7      15.9
Worst output setup      81.4      200.9     4,377.7   4,497.2
Worst output hold       73.8      33.3      132.9     52.9
======================  ========  ========  ========  ========

::

    PASS  func SS: hand-off constraints give the source figures
    PASS  func FF: hand-off constraints give the source figures
    PASS  shift SS: hand-off constraints give the source figures
    PASS  shift FF: hand-off constraints give the source figures

These are OpenROAD's figures on the flow's SPEF. Sign-off extracts its own
parasitics and gave +34.9 ps of setup and +9.4 ps of hold. The input
figures leave out the clock inputs and the mode pins, since in shift a path
search from ``clk_lnk`` or ``scan_mode``, which reach the clock mux, did not
end within 20 minutes. The bad case drops the reference register from the
fabric ready budgets of func at SS, and the check fails::

    hold_wns                21.02     -145.793   differs
    input_hold             51.326     -145.793   differs
    FAIL  func SS, bad: 2 figures differ

4 Timing models
===============

4.1 Context
-----------

Each func model was timed in a top netlist that holds the block once, with
the specification's budgets, loads and ``BUFx4_ASAP7_75t_R`` drivers on
every port (``constraints/model_context.sdc``). The routed block was timed
with the source constraints and the SPEF, and the worst slack of each
interface was compared. Three matters of the model set the context:

* Every arc of the model is related to ``clk_lnk``. The fabric and io
  transfers therefore get their own clock period through multicycle paths
  of 2 and 4 link periods, as the block's constraints give them.
* The neighbours' clocks arrive where the block's constraints put them: at
  the reference register's late arrival on setup and its early arrival on
  hold. These arrivals are the only figures that the context takes from
  the routed block.
* The model holds a reset bound as a setup arc that already subtracts the
  synchronizer's clock arrival, while the block bounds the reset with the
  clock latency ignored. Each reset is launched at that arrival.

The delay arcs of the model are nominal and take the context's 5% derate,
which brings them to the block's figures. Removing the derate from the
model cell moved ``fab0_data_o[248]`` from 715.0 to 681.0 ps.

4.2 Differences
---------------

The model cannot share a clock path with a neighbour, so it takes none of
the block's clock reconvergence credit. The table below lists the worst
slack of each interface for the block and the model, their difference and
the block's credit, in ps. RF marks a row whose worst block path starts or
ends at a register file.

=====  ======  =====  ========  ========  =====  ======  ========  ========  =====  ======  ==================
Group  Dir     Check  Block SS  Model SS  Diff   Credit  Block FF  Model FF  Diff   Credit  Notes
=====  ======  =====  ========  ========  =====  ======  ========  ========  =====  ======  ==================
rx     input   setup  140.8     140.7     -0.1   0.0     272.4     272.4     +0.0   0.0
rx     input   hold   55.8      56.5      +0.7   0.0     17.2      17.4      +0.2   0.0
lnk    input   setup  47.0      43.6      -3.4   0.0     223.9     219.9     -3.9   0.0
lnk    input   hold   69.7      70.4      +0.7   0.0     24.6      24.7      +0.1   0.0
lnk    output  setup  112.8     113.1     +0.3   0.0     250.4     250.6     +0.2   0.0
lnk    output  hold   132.9     132.9     +0.1   0.0     52.9      53.0      +0.1   0.0
fab0   input   setup  123.1     105.8     -17.3  17.6    335.8     326.8     -9.0   9.0     RF at FF
fab0   input   hold   114.2     90.6      -23.6  17.6    45.7      34.0      -11.7  9.0
fab0   output  setup  293.1     275.4     -17.7  17.6    490.6     481.5     -9.1   9.0
fab0   output  hold   131.2     113.7     -17.5  17.6    62.1      53.1      -9.0   9.0
fab1   input   setup  154.4     136.0     -18.4  17.6    381.8     372.9     -8.9   9.0     RF at FF
fab1   input   hold   90.8      67.5      -23.2  17.6    37.3      28.4      -8.9   9.0
fab1   output  setup  259.6     241.8     -17.8  17.6    468.0     459.0     -9.0   9.0
fab1   output  hold   132.6     115.3     -17.3  17.6    60.8      51.9      -9.0   9.0
fab2   input   setup  110.0     92.3      -17.7  17.6    349.3     340.2     -9.1   9.0
fab2   input   hold   109.0     91.6      -17.4  17.6    38.2      29.2      -8.9   9.0
fab2   output  setup  357.8     340.1     -17.8  17.6    528.0     518.7     -9.3   9.0
fab2   output  hold   124.5     107.2     -17.4  17.6    54.6      45.7      -9.0   9.0
fab3   input   setup  162.7     144.9     -17.8  17.6    379.5     370.6     -9.0   9.0     RF at FF
fab3   input   hold   66.4      49.1      -17.3  17.6    28.1      19.2      -8.9   9.0
fab3   output  setup  344.2     326.4     -17.8  17.6    522.4     513.1     -9.3   9.0
fab3   output  hold   122.8     105.4     -17.4  17.6    53.3      44.3      -9.0   9.0
io     input   setup  642.9     614.7     -28.2  29.8    887.5     872.0     -15.4  16.1    RF at SS, RF at FF
io     input   hold   64.1      47.5      -16.7  16.7    24.0      15.5      -8.5   8.6
io     output  setup  920.2     902.3     -17.9  19.0    1069.5    1059.6    -9.9   10.3
io     output  hold   73.8      33.5      -40.3  41.5    33.3      10.1      -23.2  23.8
rst    input   setup  639.7     640.0     +0.3   0.0     676.2     670.5     -5.7   0.0
=====  ======  =====  ========  ========  =====  ======  ========  ========  =====  ======  ==================

4.3 Causes
----------

Every difference beyond 5 ps has one of three causes.

The fabric and io rows lose the credit for the clock gates' own latency,
17.6 ps at SS and 9.0 ps at FF for clk_core (16.7 and 8.6 ps for clk_io).
The block counts those budgets from a register below the same gate as the
port registers, so its early and late arrivals share the gate. Against
io_clk_o the io registers and the forwarded clock share the tree down to
the io row as well, which makes the credit 29.8 to 41.5 ps at SS. A
neighbour on the chip's own tree shares neither, so the model's figure is
the one that the chip will see. It leaves 10.1 ps of hold on the io
outputs against io_clk_o at FF.

The hold rows of fab0 and fab1 at SS read 6.0 and 5.6 ps less than the
block after the credit. The model was written with the clock pin undriven,
and its hold tables for these two pins rise too steeply with the clock's
slew. At the context's 27.7 ps on clk_lnk, the hold table of
``fab0_ready_i`` gives 199.6 ps, 5.1 ps above its zero-slew entry, while
the routed block needs 193.5 ps at that slew. The other hold rows match
to 0.3 ps, and the cause inside the writer was not traced further.

The model keeps one arc for each reset, from the synchronizer that is
tightest counted from clk_lnk. At FF that is ``u_sync_core`` for
``rst_lnk_n``, whose clock arrives 7.6 ps before that of ``u_sync_io``,
where the block's latency-free bound is tightest, so the model reads
5.7 ps less.

``lnk_up_i[0]`` drives 24.8 fF, and its 96.7 ps slew falls between the
table's 80 and 160 ps entries, which costs 3.4 to 3.9 ps.

4.4 Verdict
-----------

The residual is the model's slack less the block's without the credit. A
model that reads more slack than the block could hide a miss at the chip,
so only 2 ps of table rounding is allowed that way. Less slack costs
margin only, and 8 ps covers the table interpolation (6.0 ps seen) and
the spread of the synchronizers' clock arrivals (7.6 ps at FF)::

    PASS  model check SS: 27 of 27 rows within +2 / -8 ps
    PASS  model check FF: 27 of 27 rows within +2 / -8 ps

The bad case times the FF model in the SS context, and 26 of 27 rows fail::

    FAIL  model check SS with the FF model: 1 of 27 rows within +2 / -8 ps

The register files have a typical view only, derated by 10%. The RF rows
of the table, and the models' arcs at those ports, rest on that view. No
other figure of this record does.

5 Pin order
===========

``doc/pin_order.csv`` was written from R13's final DEF by
``make pin-table``, and ``make pin-check`` compares it with the placed pins
in CI::

    PASS  pin table: 1887 pins (west 1848, east 39) as placed in .../6_final.def

The bad case moves ``rx_data_i[0]`` to y = 200 um, and the check fails::

          rx_data_i[0] listed west,2,rx_data_i[0],input,rx,M6,0.100,1.296, placed west,1425,rx_data_i[0],input,rx,M6,0.100,200.000
          1423 pins keep their place but not their order number
    FAIL  pin table: pins moved 1, renumbered 1423, between doc/pin_order.csv and .../6_final.def

6 Clocks and paths
==================

The clock and path reports run on the final DEF with the source
constraints beside the views, and both pass at SS and FF. The crossing
skew is listed below in ps.

======================  ==========  ==========
Crossing                Skew at SS  Skew at FF
======================  ==========  ==========
clk_lnk to clk_core     9.8         9.4
clk_lnk to clk_io       20.9        16.5
clk_core to clk_lnk     7.3         16.1
clk_io to clk_lnk       20.8        15.3
======================  ==========  ==========

The timed endpoints for each pair of clocks are equal at SS and FF, for
setup and hold alike. Pairs with no path in either direction are left out::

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
      clock port io_clk_o carries io_clk_fwd and has no data check
    unconstrained endpoints: 0

The count of endpoints without a timing check is new in the path report.
Its bad case drops ``lnk_busy_o`` from the link outputs, and the report
fails on it as well as on the multicycle path without an enable::

    unconstrained endpoints: 4
      FAIL  lnk_busy_o[0] has no timing check
      FAIL  no recorded enable: set_multicycle_path 2 -setup -from [get_clocks clk_lnk] -to [get_clocks clk_io]
    path report SS: FAIL, 2 failed

7 Not run
=========

The shift models were written but not timed in a context, since the chip
times its neighbours against the block in func only. Neither the LEF nor the GDS was read into a chip
flow, and the LEF's pins were not routed to. The hand-off SDCs were read
back in OpenROAD only. Sign-off was not run on these views.

8 Views of R17
==============

Sections 1 to 7 record the views of R13, which developed the checks. The
views handed off with release 1.0 come from the release layout R17 (the
DEF of the release run of commit 67dcba3 is the same file). ``make views``,
``make views-check`` and ``make views-check-bad`` ran on it in the working
checkout at commit 744b67c and exited 0. Their results::

    PASS  top cell: cxl_ingress
    PASS  cells: 302, empty: fakeregfile_128x64 fakeregfile_64x64
    PASS  pins: 1889 in the LEF, 1889 in the DEF
    PASS  signal and supply pins equal in direction, side, layer and position: 1889 of 1889
    PASS  no signal pin on M8 M9
    PASS  obstructions on M1 M2 M3 M4 M5 M6 M7
    PASS  func SS: hand-off constraints give the source figures
    PASS  func FF: hand-off constraints give the source figures
    PASS  shift SS: hand-off constraints give the source figures
    PASS  shift FF: hand-off constraints give the source figures
    PASS  model check SS: 27 of 27 rows within +2 / -8 ps
    PASS  model check FF: 27 of 27 rows within +2 / -8 ps
    PASS  pin table: 1887 pins (west 1848, east 39) as placed in .../6_final.def

and every bad case failed as it must (LEF pin, SDC reference register, FF
model at SS, moved pin). The read-back of the func SDC at SS gave 29.2 ps of
setup and 19.7 ps of hold on OpenROAD's own parasitics, and 9.5 ps of hold
at FF, equal to the source constraints.

The model check of R17 is listed below in ps, at SS and then at FF. The
residual is the model's slack less the block's after the block's clock
reconvergence credit is taken off. Every residual lies within 1.7 ps, so
no difference beyond 5 ps is left once the credit, which section 4.3
explains, is accounted for. The rows marked "register file" rest on the
register files' typical-only view.

::

    Model check at SS, slack in ps; residual is model less block without credit

    group dir    check     block  credit     model    diff residual  notes
    ----------------------------------------------------------------------
    rx    input  setup     126.7     0.0     126.7    -0.0     -0.0  
    rx    input  hold       72.6     0.0      73.0     0.4      0.4  
    lnk   input  setup      86.7     0.0      86.5    -0.1     -0.1  
    lnk   input  hold       92.4     0.0      92.9     0.4      0.4  
    lnk   output setup     166.5     0.0     166.6     0.1      0.1  
    lnk   output hold      132.4     0.0     132.4    -0.0     -0.0  
    fab0  input  setup     143.5    17.6     125.9   -17.6      0.0  
    fab0  input  hold       67.7    17.6      50.2   -17.5      0.1  
    fab0  output setup     300.6    17.6     282.9   -17.6     -0.0  
    fab0  output hold      126.8    17.6     109.3   -17.5      0.1  
    fab1  input  setup     154.5    17.6     136.6   -17.8     -0.2  
    fab1  input  hold       45.4    17.6      27.9   -17.5      0.1  
    fab1  output setup     324.4    17.6     306.9   -17.6      0.1  
    fab1  output hold      126.8    17.6     109.3   -17.5      0.1  
    fab2  input  setup     164.2    17.6     146.3   -17.9     -0.2  
    fab2  input  hold       65.6    17.6      48.1   -17.5      0.1  
    fab2  output setup     415.6    17.6     397.9   -17.7     -0.1  
    fab2  output hold      128.8    17.6     111.2   -17.5      0.1  
    fab3  input  setup     219.1    17.6     199.8   -19.3     -1.7  
    fab3  input  hold       62.4    17.6      45.0   -17.4      0.2  
    fab3  output setup     421.5    17.6     403.9   -17.7     -0.0  
    fab3  output hold      123.6    17.6     106.0   -17.6      0.1  
    io    input  setup     698.5    29.5     670.3   -28.1      1.3  register file
    io    input  hold       62.1    16.6      45.4   -16.7     -0.1  
    io    output setup     905.4    18.6     887.7   -17.7      0.9  
    io    output hold       81.0    40.1      41.8   -39.1      1.0  
    rst   input  setup     638.1     0.0     638.2     0.1      0.1  

    PASS  model check SS: 27 of 27 rows within +2 / -8 ps

::

    Model check at FF, slack in ps; residual is model less block without credit

    group dir    check     block  credit     model    diff residual  notes
    ----------------------------------------------------------------------
    rx    input  setup     266.6     0.0     266.6    -0.1     -0.1  
    rx    input  hold       22.8     0.0      22.9     0.1      0.1  
    lnk   input  setup     237.9     0.0     237.3    -0.6     -0.6  
    lnk   input  hold       33.8     0.0      33.9     0.1      0.1  
    lnk   output setup     275.5     0.0     275.3    -0.2     -0.2  
    lnk   output hold       54.6     0.0      54.6     0.0      0.0  
    fab0  input  setup     362.1     9.1     352.9    -9.1     -0.1  register file
    fab0  input  hold       20.1     9.1      11.1    -8.9      0.1  
    fab0  output setup     505.0     9.1     495.9    -9.1      0.0  
    fab0  output hold       59.0     9.1      49.8    -9.2     -0.1  
    fab1  input  setup     375.4     9.1     366.2    -9.2     -0.1  
    fab1  input  hold       18.4     9.1       9.4    -9.0      0.1  
    fab1  output setup     512.8     9.1     503.8    -9.0      0.1  
    fab1  output hold       56.2     9.1      47.1    -9.2     -0.1  
    fab2  input  setup     361.4     9.1     352.3    -9.0      0.0  register file
    fab2  input  hold       30.3     9.1      21.3    -9.0      0.1  
    fab2  output setup     559.3     9.1     550.1    -9.2     -0.1  
    fab2  output hold       55.4     9.1      46.2    -9.2     -0.1  
    fab3  input  setup     414.8     9.1     405.6    -9.2     -0.1  
    fab3  input  hold       23.5     9.1      14.5    -9.0      0.1  
    fab3  output setup     559.3     9.1     550.1    -9.2     -0.1  
    fab3  output hold       57.9     9.1      48.7    -9.2     -0.1  
    io    input  setup     915.7    15.9     900.6   -15.2      0.7  register file
    io    input  hold       23.4     8.6      14.8    -8.6      0.1  
    io    output setup    1063.7    10.3    1053.9    -9.8      0.5  
    io    output hold       36.6    22.6      14.5   -22.1      0.5  
    rst   input  setup     675.7     0.0     675.7    -0.0     -0.0  

    PASS  model check FF: 27 of 27 rows within +2 / -8 ps
