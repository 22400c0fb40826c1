.. ============================================================================
.. first_placement.rst  Record of the first placement run P1
.. ============================================================================

=====================
First placement, P1
=====================

1 Run
=====

The netlist of run S4 (84,182 cells) was taken through the floorplan,
global placement, scan stitching and detailed placement with
``make place`` at 8 threads. Timing is that of the flow's placement
reports at SS, with ideal clocks and placement parasitics.

2 Results
=========

The floorplan check (``make check``) passed every item on this run, and
rejected the bad case of ``tests/cases`` on six items, as it must. The
early sign-off run on the placed DEF passed lock and the tap rule. The
figures are listed below.

==============================  ==========================================
Figure                          P1
==============================  ==========================================
Die                             127.656 x 255.312 um
Utilization at the floorplan    56.3% (cells and macros, before taps)
Instances placed                101,633 (taps, port and repair buffers in)
Scan chains                     16, 13,959 flops (14 clk_lnk, 1 clk_core,
                                1 clk_io), largest scan_en fanout 45
Channels between columns        18.00 to 18.05 um, 38 um west of the array
WNS / TNS after global place    -111.1 ps / -13,485 ps
WNS / TNS after detailed place  -76.7 ps / -509 ps
==============================  ==========================================

3 Worst path and what follows
=============================

The worst path after detailed placement starts at the input ``rst_lnk_n``
and ends at the asynchronous reset of the io reset synchronizer (its
bound is one link period). The reset pins sit on the east edge below the
array while the synchronizer was placed far from them, and the repair
chained seven buffers on the way (386 ps of arrival). Register-to-register
paths on clk_lnk, clk_core and clk_io are within about 2 ps of the period
or better in the same report. The next step is to place the three reset
synchronizers beside the reset pins and to run the clock tree, after
which the bound is judged with real clock arrival. Placed timing is
therefore not yet within 5% of the period on every path.

4 Trial global route
====================

A trial global route of the P1 placement (``flow/congestion.tcl``, not part
of the flow) left 4,764 tracks of overflow, 4,504 of them on M6, with 3.8%
of the die above full. The worst spot is 122% at (42, 185) um, over and just
west of the first register-file column: M6 is the only horizontal signal
layer that crosses the array, and the read-side registers of every column
gather in the channel west of it. Halving the M6 straps had taken an
earlier run from 6,222 to 5,354 tracks. The next fix is to keep each
column's read-side registers in its own channel with soft blockages or
fences; detailed routing should not start before that.

5 Not checked
=============

No hold figure exists before the clock tree, and the IR-drop estimate was
made only on an earlier, larger outline.
