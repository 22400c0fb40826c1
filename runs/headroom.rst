.. ============================================================================
.. headroom.rst  Routing headroom over the register-file array
.. ============================================================================

==========================================
Routing headroom over the register files
==========================================

1 Starting point
================

Every routed run from R1 to R13 began detailed routing on a global route
with overflow, and the detailed router cleared it. R13 left 1,498 tracks of
overflow, 1,017 of them on M6. All of it lay between x = 38 and 47 um, that
is over column 0 of the array and its west keep-out, and most of it in the
gaps between bank rows 0 and 1 and between rows 1 and 2 and over the
register files of those banks::

  M2   614242  170626  27.78%   2 / 0 /  197
  M4   700193  321922  45.98%   2 / 0 /  278
  M6   548206  283256  51.67%   2 / 0 / 1017
  Total                         6 / 2 / 1498
  Tightest area (42.2, 163.0) (44.5, 165.3) um: 112% of what detailed
  routing can fill

Over a register file only M6 runs east to west (the macro blocks M1 to
M4), so every net between the west strip and the channels crosses column 0
on M6 over a macro or on M2, M4 and M6 in a row gap. Counted from the
placed DEF of R13 by the pins' bounding boxes, 585 to 752 nets crossed
column 0 at each of banks 0 and 1. About 190 of them in each bank are the
read data of columns 1 to 3 on their way to the fabric output registers,
which cannot be avoided. The rest belonged to units that the placer had
spread over the whole core: at a target density of 0.60, just above the
utilization, each channel was filled to 50 to 55% with framer, steering,
io-staging and configuration logic, whose nets ran back to the rest of
their unit in the west strip. Labelling each cell by its nearest named
register showed steering split over the west strip and all three channels
at the height of bank 1, and engine 1 over channels 0 to 2 at bank 0.

2 Attempts
==========

Each attempt was judged at global route, after the tree and the timing
repair, with the synthesized netlist of R13. The flow repeats exactly at a
fixed thread count, and 4 and 8 threads gave the same route here.

==========================================  ======  =====  =====  =====  ========
Change                                      Total   M2     M4     M6     WNS (ps)
==========================================  ======  =====  =====  =====  ========
R13 as routed                               1,498   197    278    1,017  +15.7
Placement density 0.70                      1,023   109    198    709    +21.4
Placement density 0.76                      975     186    195    575    +16.0
0.76, channel 0 at most 30% full            780     86     155    512    -
0.76, every channel at most 40% full        533     81     128    318    +18.0
and no rows in the gaps over columns 0, 1   236     47     61     126    +18.3
same, over columns 0, 1 and 2               302     55     69     177    +18.1
gaps free over 0, 1; channels 30, 40, 40    228     51     59     115    +16.8
same, steering held west of column 0        2,155   179    487    916    -10.4
channels 15, 40, 40                         430     73     88     262    +16.2
channels 30, 40, 40 at density 0.82         499     94     110    287    +18.0
30, 40, 40; gaps 8.1, 8.1, 5.4, 2.7 um      101     1      48     49     +11.1
30, 40, 40; gaps 8.1, 8.1, 5.4, 5.4 um      112     3      50     54     +15.4
same gaps, channels 30, 50, 50              88      3      23     51     +13.5
and the macro grid's own M6 straps (R14)    77      5      34     32     +20.4
R14 set, rows 2.16 um back of column 0      90      3      51     32     +22.3
R14 set at placement density 0.70           63      6      29     28     +14.3
==========================================  ======  =====  =====  =====  ========

Four changes took effect, each against its own cause.

* Placement density 0.76. With room to spare the units no longer spread
  evenly, and the framers kept to the band and the west strip. The
  wirelength fell from 1.23 to 1.14 m.
* A density cap on each channel, given to global placement as a partial
  blockage and removed before detailed placement, which would read it as a
  hard blockage over the row-end taps. The channels then held 25 to 30% of
  cells, mostly the columns' own registers, and the west strip and the band
  rose to about 71%.
* No rows in the gaps over columns 0 and 1. The gaps carry M2 and M4 as
  well as M6, and the cells in them had taken those tracks just where the
  crossings run. The cut rows are 15.8 um long or more, so every piece keeps
  its taps.
* Wider gaps where the crossings are. After the first three changes the
  overflow sat in the gaps between banks 0 and 1 and between banks 1 and 2,
  while the gaps above bank 2 had none. The gaps are now 8.1, 8.1, 5.4 and
  2.7 um from the south, which takes 2.7 um from the framing band (now
  66.2 um tall) and 2.7 um from the gap under the io row.

The core's M6 straps cross each register file three or four times. In one
trial the macro grid laid its own two short pairs over each macro, which
joined the M5 straps to the M7 straps, and the core's straps stopped at the
macro. M6 gained 1.7% of capacity and the overflow fell from 88 to 77
tracks, but sign-off of that layout (R14) read 2.70% of drop against 3%.
The same layout with the core's straps over the macros (R15) read 2.52%, so
the macro grid's straps cost 0.18 points of drop for 11 tracks, and the
core's straps were kept. The rest of the rise from the 2.23% of R13 comes
with the denser band and west strip.

An inclusive region that held steering's registers west of column 0 made
matters worse, because steering also feeds both write sides to the north
and east, and the south-west corner then overflowed by 2,155 tracks.
Lowering a channel's cap below 30% or raising the density to 0.82 pushed
cells into the band and the strip and raised the overflow there.

3 What limits it
================

The final layout, R16, is the committed set of R15 with the clock tree's
leaf clusters held to 50 um across (run record "Closure on the frozen
outline", which gives the reason). Its tree differs, and so does the route.
It leaves 103 tracks of overflow on 103 gcell edges, never more than one
track on an edge::

  M2   613943  169789  27.66%   1 / 0 /  6
  M4   700797  331854  47.35%   1 / 0 / 33
  M6   549768  287377  52.27%   1 / 0 / 52
  Total                         3 / 3 / 103
  Tightest area (35.3, 125.4) (37.6, 127.7) um: 109% of what detailed
  routing can fill; 1.8% of the die is above 100%.

About 60 of the tracks lie in the column of gcells from x = 38.76 to
39.33 um at the height of bank 1, which straddles the pin edge of column 0
(x = 39.04 um). The register file blocks M2 and M4 over part of that
column, so only M6 is counted there, and it carries every crossing of
column 0 at that height together with the nets that turn down to the
column's own M4 pins. Setting the rows back 2.16 um from the pin edge did
not change this, so the cells beside the column are not the cause. About
40 tracks lie in the framing band, which is about 73% full since the
channels are capped and the band is 2.7 um shorter. The crossing demand at
banks 0 and 1 is close to the M6 capacity over one register file plus the
M2, M4 and M6 of one gap, and the read and write data of columns 1 to 3
alone take about half of it. The detailed router of R16 ended with no
violation. The overflow is not zero, and the best figure reached with the
committed grid is 88 tracks (R15), against 1,498 in R13.
