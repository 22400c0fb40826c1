.. ============================================================================
.. release_1_5.rst  Record of release 1.5, replay mark held across a failure
.. ============================================================================

================================================
Release 1.5, replay mark held across a failure
================================================

1 Fault
=======

Simulation of release 1.4's RTL at FRAMERS 2, 3 and 4 found one case of
RF-3's cause left (RF-6). Edges count from the master reset's release, and
k is the edge that samples a flit's last byte. At x16 with 68-byte flits,
a CXL.cache flit F failed, and its replay F', marked on its first slice at
edge 569, failed again with its last byte at k' = 570. G, the next
replayed flit, started in that slice with ``lnk_replay_i[0]`` high, then
paused for three slices. ``lnk_crc_err_o[0]`` pulsed for F' from k'+5 as
it should, but G was committed and delivered, and so was its replay: G
came out twice, the first time ahead of F. A corrupted G pulsed at its own
k+5 inside the window of F'. The same happened at 2x8 and x8+2x4 with a
pause, and at 4x4 without one.

2 Cause and mend
================

Release 1.4 gates ``lnk_replay_q`` with ``mark_open_q`` at the engines'
input, against the window as the steer stage sees it at the edge that
samples the mark. At k' the window of F was still open in the steer stage,
because the first entry of F' leaves the engine only once the 68-byte flit
is complete, so G's mark passed the gate. The engine held it in
``replay_hold_q`` until G's first entry left, and with the pause that was
after the result of F' at k'+4 had opened a new window. The held mark
closed it.

Every mark that an engine holds when its subport's steer stage fails or
refuses a flit was sampled by edge k+4 of that flit, before the link layer
samples the pulse at k+6, so none of them may count. The steer stage's
``fail`` of the subport, which the io room already receives as
``offer_fail``, now clears ``replay_hold_q`` and the next ``flit_replay``
of the subport's engine in the same clock. A mark that counts is never
held at a failure: from a failing flit's first entry to its result the
window and the gate stay closed, since every flit in flight while a window
is open lies in it and cannot fail. The mend adds one input to the engine
and two gates a built engine.

A reviewer who had no part in the mend found no fault (design review
section 7). Its directed sweep at FRAMERS 4 (marks at every lag from k,
after single and repeated failures, pauses of 0 to 4 slices, every
bifurcation and flit mode, 7,200 cases) passes on the mended RTL and fails
on release 1.4's. In 256-byte mode no mark that passes the gate is still
held at a failure, so the clear never acts there.

3 Bench
=======

``eco/bench4.patch`` adds test=heldmark, which follows test=replay after a
master reset and runs alone under its own name. F fails twice, G follows
it in both passes and is marked when replayed, in the last slice of F' or
the next, and then pauses two or three slices. The link model gains
idle slices inside a flit (``pause_left``). The results are listed below.

==========================  ========================  ===============
Runs                        Release 1.4 RTL           Release 1.5 RTL
==========================  ========================  ===============
19 earlier runs             18 pass, replay fails     19 pass
heldmark, 68-byte cases     6 of 6 fail               pass
heldmark, 256-byte cases    2 of 2 pass               pass
==========================  ========================  ===============

On release 1.4 the six cases fail on a beat not owed (G before F, or G
twice), a pulse with no failed flit, or an io credit above the allotment.
Removing only the clear of ``replay_hold_q`` fails the two 2x8 cases of G
clean, and removing only the clear of ``flit_replay`` fails the three x16
68-byte cases and the corrupted 2x8 case. A build outside the repository
with four framing engines ran eight more cases at 4x4 and x8+2x4: the
seven 68-byte ones fail on release 1.4 and all pass on release 1.5. In that
build test=config and test=resets fail the same way on both releases,
since the bench was written for two engines; this was not traced.

The seed regression (``make seeds``) ran every run at 2,005 seeds, 28,070
runs in 1,791 s at 4 jobs, and all passed.

4 Layouts
=========

The mend is a few gates, but it is an RTL change, so both grades were laid
out anew from ``rtl/`` rather than patched. The runs are listed below. L
runs are the 1.41 GHz block and H runs the 1.6 GHz grade. Each layout took
about four minutes from synthesis to GDS at 7 threads.

====  ================================  =========================================
Run   Change                            Result
====  ================================  =========================================
L4    release 1.5 RTL, 1.4's settings   sign-off passed (section 5)
H4    the same at 625 ps                sign-off failed on the drop: VSS 3.05%
H5    grade's core M5 at 2.7 um         route stage failed: extraction refused
                                        a short left by the router
H6    H5 with markers rerouted before   see section 5
      extraction
====  ================================  =========================================

H4 passed every check but ``ir``::

    FAIL  ir           1 of 2 items passed, 1344 s
            fail drop/VSS: 3.0548 % (at most 3), 19.2 mV at clkbuf_leaf_54__015365_ (4.374, 17.82)

H3 had 2.87% with the same settings, so the grade lay at the limit. The
drop map of H4's sign-off rises toward the south-west corner of the
framing band, the part of the die farthest from the assumed VSS bumps: 17
to 19 mV in the 10 um bins below y = 30 um at the west edge, against 10 to
12 mV under the nearest bump. Along the row of the worst cell the drop
ripples by 2.7 mV between M5 straps (16.5 mV at a strap, 19.2 mV between
two), which is the drop on the M1 and M2 rails. The corner below x = 25 um
and y = 35 um draws 5.3 mW, spread over the CRC trees of engine 0, the
ingress registers and 1,024 hold buffers, so no single group could be cut.
The grade's core M5 straps were set at half the pitch, so that the rails
carry current half as far.

H5 ended detailed routing with six markers at M4 pins of two register
files on the west edge of array column 1 (x = 65.5 um), among them a short
between VDD and ``net8519``. The route hook extracted the wires before it
rerouted the nets at the markers, and extraction refuses a layout with a
short::

    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The hook now reroutes them before the extraction as well as after the slew
repair. In H6, H5 routed again with the new hook, the first pass left one
net of two after three rounds and the second cleared it. The 1.41 GHz
block's floorplan and route stages reran on both changed scripts and gave
the same databases, so L4's final DEF and GDS did not change.

5 Sign-off
==========

L4 and H6 were signed off in the working checkout with ``--record``, L4
with H4 in ``make -j2 signoff`` and H6 alone in ``make signoff-grade``.
L4's run gave::

    SIGNOFF PASS cxl_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and H6's::

    SIGNOFF PASS cxl_ingress_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures are listed below against release 1.4's layouts, with the
project's clock, path and SLVT reports on the same layouts.

=================================  ============  ============  ============  ============
Item                               1.4 (L3)      1.5 (L4)      1.4 (H3)      1.5 (H6)
=================================  ============  ============  ============  ============
Link clock                         709 ps        709 ps        625 ps        625 ps
Setup, worst (func SS)             +30.9 ps      +23.3 ps      +13.9 ps      +27.6 ps
Hold, worst (FF)                   +10.01 ps     +9.48 ps      +8.38 ps      +9.27 ps
Static drop, VDD / VSS             1.82/2.53%    1.93/2.51%    2.23/2.87%    1.79/2.46%
Power at SS, workload              197.59 mW     196.51 mW     226.77 mW     225.28 mW
Cells synthesized                  84,160        84,851        84,653        84,746
Cells placed                       99,476        100,667       101,811       101,218
Cell area                          14,821 um2    14,835 um2    14,989 um2    14,947 um2
Insertion, clk_lnk at SS           363.8 ps      359.5 ps      369.2 ps      365.2 ps
Skew in domains, SS / FF           23.8/25.0 ps  26.6/30.1 ps  25.7/26.0 ps  22.1/27.8 ps
Skew on crossings, SS / FF         25.4/12.1 ps  16.1/23.8 ps  21.5/32.3 ps  19.4/20.6 ps
SLVT share                         7.0%          7.2%          18.4%         14.3%
Global-route overflow (tracks)     134           82            120           114
Mutants, all and control           28/30, 16/20  28/30, 16/20  28/30, 16/20  28/30, 16/20
=================================  ============  ============  ============  ============

H6's worst drop is no longer in the corner but at register files (VSS at
``u_iobuf_ram3`` at the north-east, VDD at ``u_fbuf_bank3_ram0``). Line
and branch coverage are 98.8% and 97.3% on both, as in release 1.4. The
six mutant survivors make the same changes as release 1.4's (testplan
section 6).

The project's scripts passed on both layouts, with the bad cases failing:
scan shift through all 16 chains, the four-state runs on RTL and netlist,
SLVT, the clock and path reports at SS and FF, the floorplan check and the
equivalence of the routed netlist with the RTL.

The release run of commit 1ec9888 (``make -j2 -Otarget release`` in a
clean clone, empty ``build/`` and HOME) exited 0 after 70 minutes. It built
the same final DEFs as L4 and H6 and gave::

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` passing on every figure of both (19 of 19 items), and the
project's scripts passing on both layouts.

6 Not done
==========

- No seed runs were made on a routed netlist of release 1.5; sign-off's own
  runs of the bench on both netlists passed.
- ``make views``, ``views-check`` and ``views-check-bad`` ran on L4 and H6
  in the working checkout. The LEF, SDC and pin-table checks passed and
  each bad case failed, but the model check fails one row of 27 on both,
  the hold of the ``lnk_`` inputs: the func model reads 3.2 ps more slack
  than L4 at SS and FF (29.3 ps in the block at FF), and 5.4 and 4.1 ps
  more than H6 at SS and FF (97.0 and 39.1 ps in the block), against 2 ps
  allowed. The cause was not traced.
- The protocol models (``make -C model``) were not changed or run for the
  held-mark rule.
- The 4x4 and x8+2x4 cases of test=heldmark ran only in a build with four
  framing engines outside the repository, where test=config and
  test=resets fail the same way on releases 1.4 and 1.5; that was not
  traced.
