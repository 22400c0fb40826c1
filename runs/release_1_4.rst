.. ============================================================================
.. release_1_4.rst  Record of release 1.4, five interface faults
.. ============================================================================

====================================
Release 1.4, five interface faults
====================================

1 Faults
========

Simulation of release 1.3's RTL (1.0 with both RTL patches) at FRAMERS 2, 3
and 4, and a reading of its reset paths, found five faults against the
interface document and the specification. Edges count from the master
reset's release, and k is the edge that samples a flit's last byte.

====  ==========================================================================
Id    Fault in release 1.3
====  ==========================================================================
RF-1  x16 with channel 3's ready low from edge 468: credits kept coming while
      channels 0 to 2 read (451 returned by edge 752), bank 3 filled, and the
      clean flit sampled at edge 747 was refused, then every replay of it.
RF-2  2x8, a message on subport 0 that changes only its own cm allotment:
      ``lnk_busy_o`` was 0b0101 in the clock from edge k+9.
RF-3  x16 with 256-byte flits, a clean flit G marked at its first byte at
      edge k+4 after a failed flit F: G closed the window and was delivered
      twice, the first time ahead of F.
RF-4  A subport that raised ``lnk_up_i`` against busy sampled low did not come
      up when the same edge registered busy high, and was taken up later in
      mid-stream; after a new setting, a subport came up at the edge that
      registered busy low, a clock early.
RF-5  ``rst_core_n`` and ``rst_io_n`` cleared their synchronizers
      asynchronously, and the link side's commit and drop flops read the
      result unsynchronized, so a clean flit could lose its credit.
====  ==========================================================================

2 Causes and mends
==================

RF-1. The credit count fell with the reads of any channel of the subport,
while the writer refuses a write to a full bank. Reads of running banks
free no place in a stalled one, so the rule returned credits for places
that did not exist. The count now follows the subport's oldest unread
place. The writer's unread distances per bank (unread entries times w plus
the bank's place offset, already kept for the drain) give it as the
committed place less the farthest distance, through three pipeline clocks,
and each clock's advance of it goes to the credit counter in place of the
read count. Pointer moves of a drain, a restart or a core reset are not
reads, so no advance counts until four quiet clocks have passed. Credits
now come back a few link clocks later, and the credit returns have no
latency target.

RF-2. The busy term of a pending setting raised every built subport in the
clock after the accept, before the affected set was known. The setting's
busy now follows the affected set once it is valid, and while a newer
message's set is worked out the older set stays busy.

RF-3. The window decision read a mark that the framer had carried from the
first slice, whatever the edge at which it was sampled. A register per
subport (``mark_open_q``) is set from the clock after the pulse, and the
framers take the mark only while it is set.

RF-4. The rise of the subport state read busy as registered at the same edge
that samples ``lnk_up_i``. It now reads ``lnk_busy_o`` as the link layer
sampled it, one register later, and keeps the guard of the clock after a
link down.

RF-5. The core and io synchronizers now sample ``rst_core_n`` and
``rst_io_n`` on their clock and assert on an edge, so the link side reads
both as synchronous inputs. The master reset still clears every domain at
once. The minimum lengths grow by three domain clocks to keep the time in
reset (22 and 44 link clocks), and interface section 4 gives the edges.

3 Review
========

A reviewer who had no part in the mend worked cases through it and ran a
directed bench of its own at FRAMERS 2, 3 and 4. Two findings followed
(design review section 6). RV-1: with the first form of RF-2's mend, a
setting waited only for busy as registered, so a subport that came up at
edge k+10 against busy sampled low was taken by the setting at k+11 while
up, and its framing changed under a live link. The setting now waits until
the link layer has sampled the busy, from edge k+12. RV-2 corrected
interface section 4, which put the link side's edge of an io reset one link
edge before the io domain's, where it is three.

4 Layouts
=========

The mend is an RTL change in five units and one more register of control
logic per subport, so both grades were laid out anew from the same flow
settings rather than patched by ECO. The runs are listed below. L runs are
the 1.41 GHz block and H runs the 1.6 GHz grade.

====  =============================  ==========================================
Run   Change                         Result
====  =============================  ==========================================
L1    release 1.4 RTL, first form    final timing met; sign-off routing failed
                                     on three router markers at a pin of bank
                                     0's register file (net ``_057183_``)
H1    the same at 625 ps             every layout and timing check passed
L2    marker reroute in the common   routing 6 of 6, timing as L1
      route hook
H2    as L2                          final DEF unchanged from H1
L3    RTL with RV-1's fix            see section 5
H3    RTL with RV-1's fix            see section 5
====  =============================  ==========================================

The grade's route hook has rerouted the nets at the router's last markers
since release 1.2. The 1.41 GHz flow had never needed it. L1's markers (one
end-of-line and two spacing rules on M4, at 65.5, 77.6 um beside a VDD
strap) are that case, so the reroute moved into the common hook, and the
grade's hook now only sources it. L2 and L3 each needed one or two rounds.

5 Sign-off
==========

L3 and H3 were signed off in the working checkout with ``--record``. L3's
run passed whole::

    SIGNOFF PASS cxl_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

H3's run passed every check but routing, which it left out, and a second
run of routing alone passed::

    SIGNOFF PARTIAL cxl_ingress_1600 (not signed off): 28 passed; not applicable: antenna, rebuilt, levels, faults, record; not run: routing
    PASS  routing      6 of 6 items passed, 439 s

The two were split because two routing checks at once, one from each
grade's run, had run out of memory in the checks of L3 and H3 before
(the kernel ended a checker of L3's, which reported ``openroad exited with
-9``). Their figures are listed below against release 1.3's layouts, with
the project's clock, path and SLVT reports on the same layouts.

=================================  ============  ============  ============  ============
Item                               1.3 (N4)      1.4 (L3)      1.3 (K6)      1.4 (H3)
=================================  ============  ============  ============  ============
Link clock                         709 ps        709 ps        625 ps        625 ps
Setup, worst (func SS)             +28.5 ps      +30.9 ps      +9.0 ps       +13.9 ps
Hold, worst (FF)                   +6.33 ps      +10.01 ps     +7.89 ps      +8.38 ps
Static drop, VDD / VSS             1.91/2.56%    1.82/2.53%    2.36/2.97%    2.23/2.87%
Power at SS, workload              197.96 mW     197.59 mW     226.76 mW     226.77 mW
Cells synthesized                  -             84,160        -             84,653
Cells placed                       100,208       99,476        98,774        101,811
Cell area                          14,855 um2    14,821 um2    14,946 um2    14,989 um2
Insertion, clk_lnk at SS           359.8 ps      363.8 ps      377.1 ps      369.2 ps
Skew in domains, SS / FF           30.1/23.1 ps  23.8/25.0 ps  21.0/20.1 ps  25.7/26.0 ps
Skew on crossings, SS / FF         28.9/17.1 ps  25.4/12.1 ps  21.4/16.8 ps  21.5/32.3 ps
SLVT share                         8.6%          7.0%          15.4%         18.4%
Mutants, all and control           28/30, 16/20  28/30, 16/20  28/30, 16/20  28/30, 16/20
=================================  ============  ============  ============  ============

The project's scripts passed on both layouts: scan shift through all 16
chains, the four-state runs on RTL and netlist, SLVT, the clock and path
reports at SS and FF, the floorplan check and the equivalence of the routed
netlist with the RTL (EQUIVALENT), with the bad cases failing. The path
report first failed on both with ``u_clocks/u_sync_core/stage_q[0]/D has
no timing check``, since ``rst_core_n`` and ``rst_io_n`` now reach those D
pins. They are timed by the reset ports' ``set_max_delay``, which the
timer's list of unconstrained endpoints does not count, so the report now
counts such a pin as timed where it finds that path, and says so.

The release run of commit 70bd3bb (``make -j2 -Otarget release`` in a
clean clone, empty ``build/`` and HOME) exited 0 after 72 minutes. It built
the same final DEFs as L3 and H3 and gave::

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` passing on every figure of both, and the project's scripts
passing on both layouts.

6 Bench and seeds
=================

The bench of release 1.3 failed four runs on the new RTL ("fab2_valid_o
high while the core domain is in reset"), since the core and io domains now
enter reset three of their clocks later. Its reset windows move by that
much in the third bench patch, and the minimum lengths become 22 and 44
link clocks. The patch adds one directed sequence for each fault and for
RV-1. The bench may have twelve runs, so each follows a related run after a
master reset, and runs alone under its own name. Calling each sequence
from two places of the run selection had doubled the model's largest
compiled file (27 MB against 14 MB for release 1.3) and its build time, so
each is called once.

==========================  ======================  ===============
Runs                        Release 1.3 RTL         Release 1.4 RTL
==========================  ======================  ===============
14 earlier runs             10 pass, 4 fail         14 pass
stallcredit                 fail (521 places)       pass
busyscope                   fail (busy at k+9)      pass
earlymark                   fail (beat not owed)    pass
upedge                      fail (pulse)            pass
resetassert                 fail (valid low at      pass
                            the first edge)
==========================  ======================  ===============

The four earlier runs that fail on release 1.3 are those that carry the new
sequences (replay, linkdown, config, resets). Each sequence also failed on
a mutant of its mended line. The seed regression ran at 305 seeds a run
(testplan section 5): 4,270 of 4,270 passed.

7 Not done
==========

- The seed regression ran 305 seeds a run, not the 2,005 of the defaults,
  and no run was made on a routed netlist of release 1.4.
- The bench's running credit check still counts undelivered entries,
  weaker than the new place rule, which is checked inside test=stallcredit
  only.
- The sweeps of test=resetmin over each cycle of a flit's crossing keep
  their offsets, which now fall three domain clocks later against the
  reset's effect; their coverage of the crossing was not derived again.
- The 4x4 cases of test=earlymark ran only in a build with four framing
  engines outside the repository; the block is built with two.
- The protocol models (``make -C model``) were not changed or run for the
  new credit and mark rules.
- The figures on register-file paths and their power rest on their
  typical-only view.
- ``make views`` and ``make views-check`` ran on L3 and H3 in the working
  checkout. The LEF, SDC and pin-table checks passed and each bad case
  failed, but the model check fails one of 27 rows, the hold of the
  ``lnk_`` inputs: the func model reads 5.2 ps (SS) and 4.3 ps (FF) more
  slack than L3 itself at ``lnk_replay_i[0]`` (41.5 and 19.4 ps in the
  block), and 5.8 ps more than H3 at SS at ``lnk_up_i[0]`` (92.1 ps in the
  block), against 2 ps allowed. The cause was not traced.
