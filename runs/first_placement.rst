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

=============================  ==========================================
Figure                         P1
=============================  ==========================================
Die                            127.656 x 255.312 um
Utilization at the floorplan   56.3% (cells and macros, before taps)
Instances placed               101,633 (taps, port and repair buffers in)
Scan chains                    16, 13,959 flops (14 clk_lnk, 1 clk_core,
                               1 clk_io), largest scan_en fanout 45
Channels between columns       18.00 to 18.05 um, 38 um west of the array
WNS / TNS after global place   -111.1 ps / -13,485 ps
WNS / TNS after detailed place -76.7 ps / -509 ps
=============================  ==========================================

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

4 Not checked
=============

Congestion and global routing were not run on P1, and no hold figure
exists before the clock tree.
