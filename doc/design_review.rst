.. ============================================================================
.. design_review.rst  Findings of the design review and their fixes
.. ============================================================================

============================================
Design review of the CXL bifurcation ingress
============================================

1 Findings
==========

The plan was reviewed before any design work, with only the requirements and
the plan as input. Concrete cases were worked through it step by step, its
budgets were recomputed, and only faults that could be shown with a failing
case were kept. The plan was then fixed, and the fixes stand in the
specification, whose sections the table names. The corrected plan was
reviewed a second time, and the six cases that held are entered as SR-1 to
SR-6. A finding is serious when its case loses, duplicates or corrupts data,
breaks a target or leaves an interface untimed, and minor when it costs
margin only.

The covering runs are testbench runs, named by their ``+test`` argument, and
layout checks. Each entry gives its result in the release run of version 1.0
(commit 67dcba3), which ran the testbench on the RTL, unchanged since commit
dae5a64, built layout R17 of "Implementation runs" and signed it off with the
locked limits. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The io buffer had no tentative pointer. A 256-byte io flit at x4
       gets its CRC result about 13 link clocks after its first entries are
       written, so a failed flit and its replay both reached the io channel.
     - serious
     - Each io partition has a tentative and a committed pointer. A failed
       flit rewinds the tentative pointer, and the subport discards until
       the replay (sections 2.4 and 3.4).
     - ``+test=crc`` and ``+test=replay`` (run on the RTL: both pass)
   * - DR-2
     - A lone 256-byte io flit at x16 brings 8 entries at 32 bytes a link
       clock. With one register per unit, the last entry reached the io
       buffer 8 link clocks after its word was sampled, one more than the
       write latency allows.
     - serious
     - A staging FIFO in front of the io buffer is bypassed when empty, and
       the first io entry is written within 3 link clocks of its word
       (section 2.4).
     - ``+test=workload`` (run on the RTL: workload passes)
   * - DR-3
     - The management complex received neither clk_io nor its phase, so it
       could neither sample the io channel nor launch ``io_ready_i`` on the
       io clock.
     - serious
     - clk_io is forwarded on ``io_clk_o`` beside the io pins, and
       ``lnk_core_ph_o`` sits beside the fabric pins (section 4.1).
     - ``+test=workload`` with the io sink on ``io_clk_o`` (run on the RTL: workload passes)
   * - DR-4
     - A link that went down and up while its bank was full and fabric
       ready was low got its whole allotment back. The partner then
       overwrote flits not yet read, and a pending setting never took
       effect.
     - serious
     - A link down discards the committed flits that no channel has
       started and finishes a started one. A setting takes effect once no
       started flit remains. Link up returns the allotment less the entries
       still held (sections 3.1 and 3.2).
     - ``+test=linkdown`` and ``+test=config`` (run on the RTL: both pass)
   * - DR-5
     - A link down kept the discard window, the boundary offset, the CRC
       state and the tentative pointer. After retraining, every flit was
       discarded for a replay that never came, or was framed as the rest of
       an old flit.
     - serious
     - A falling ``lnk_up_i`` clears the window, the offset and the CRC
       state and moves the tentative pointer back to the committed one
       (section 3.2).
     - ``+test=linkdown`` and ``+test=replay`` (run on the RTL: both pass)
   * - DR-6
     - The master reset stopped the divided clocks, so the core and io
       registers, which have synchronous resets, were never reset.
     - serious
     - The plan opened both clock gates during the reset. That fix was
       replaced by the one of SR-2, with which the divided clocks keep
       their rates through every reset.
     - ``+test=resets`` and ``+test=resetmin`` (run on the RTL: both pass)
   * - DR-7
     - A master reset with ``lnk_up_i`` held high restored the default
       bifurcation under links that were still up.
     - serious
     - The master reset counts as a link down on every subport, and a
       subport comes up only after ``lnk_up_i`` has been low and then high
       (section 4.2).
     - ``+test=masterup`` (run on the RTL: masterup passes)
   * - DR-8
     - A CRC failure during a core reset returned the credits of the failed
       flit and of the flits discarded after it, and their replays returned
       the same credits again.
     - serious
     - CRC checks, discard windows and replay run on through a core reset,
       and only clean flits outside a window return their credit at once
       (section 4.2).
     - ``+test=resets`` (run on the RTL: resets passes)
   * - DR-9
     - The channels between macro columns were 14 um wide. The 2 um halos
       left rows of 10 um, which get no taps, so the flops placed there
       failed the tap rule.
     - serious
     - The channels are at least 18 um wide edge to edge, and the macro
       array is about 87 um wide.
     - Sign-off placement in the release run: passes. The floorplan check
       script (channels of at least 18 um, no cell beyond 30 um of a tap) is
       not part of the release run and passed in CI on commit 4081199,
       whose layout inputs are those of the release
   * - DR-10
     - The four engines may fill the southern band to 70% at synthesis and
       to more than 80% after scan insertion and repair, which costs timing
       in legalization.
     - minor
     - The engine area is checked against the band after trial synthesis,
       and the engines may grow north along the west edge.
     - Trial-synthesis record and the release run (R17), whose setup and
       hold are met in sign-off at every corner (+43.8 ps and +7.1 ps
       worst)
   * - SR-1
     - In a full bank, a failed flit whose protocol ID was corrupted from
       CXL.io to CXL.mem holds no cm credit. Its entries were written behind
       a tentative pointer that had wrapped onto committed entries not yet
       read. An io partition had the same fault.
     - serious
     - A write is refused when the subport's sequence has no free place,
       and the flit is treated as failed. io partitions refuse in the same
       way (sections 2.2 and 2.4).
     - ``+test=pidswap`` (run on the RTL: pidswap passes)
   * - SR-2
     - With both gates open, the master reset drove ``io_clk_o`` at
       1.41 GHz. The core and io synchronizers then released on clocks that
       changed their rate at the same edge, so the release of those domains
       was not safe.
     - serious
     - The phase counter has no reset and divides through every reset, and
       the minimum reset lengths cover the synchronizers on the divided
       clocks (sections 4.1 and 4.2).
     - ``+test=resets`` and ``+test=resetmin`` (run on the RTL: both pass)
   * - SR-3
     - No constraint timed the io channel against ``io_clk_o``, so a
       failure of the io pins against the forwarded clock at either corner
       would have gone unseen.
     - serious
     - The functional constraints create a generated clock on
       ``io_clk_o``, and the io pins are checked against it at SS and FF.
     - Sign-off slack in the release run, which times the io pins against
       ``io_clk_fwd`` at SS, TT and FF: passes
   * - SR-4
     - A link could come back up in its new bifurcation before the block
       had applied the pending setting, so its flits were framed and stored
       under the old one.
     - serious
     - ``lnk_busy_o`` keeps the subport down until the setting has taken
       effect (section 3.2).
     - ``+test=config`` and ``+test=linkdown`` (run on the RTL: both pass)
   * - SR-5
     - The plan ganged the fabric channels without a handshake rule or an
       order, so a receiver could not rebuild a subport's entries when the
       readies differed.
     - serious
     - Each channel transfers on its own valid and ready, and the entries
       follow bank order (section 2.3).
     - ``+test=backpressure``, and ``+test=linkdown`` for the turn kept
       across a link down (run on the RTL: both pass)
   * - SR-6
     - A configuration message took an io credit that was never returned,
       so each message lowered the partner's io credits by one.
     - serious
     - A clean configuration flit is consumed and returns its io credit
       (section 3.3).
     - ``+test=config`` (run on the RTL: config passes)

2 Changes to the plan after layout
==================================

Two changes to the plan came from layout runs rather than a review. They
are entered below in the same form as the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PC-1
     - With ``clk_lnk`` at the top of the framing band, the tree, balanced
       to its farthest sink 314 um from the pin, put the latest clk_lnk
       sink 383 ps after the pin at SS, against 380 ps (run R10).
     - serious
     - ``clk_lnk`` enters in the gap between bank rows 0 and 1, with the
       clock root beside it (section 6.3).
     - Clock report at SS and FF in the release run: passes, clk_lnk latest
       at 358.7 ps at SS and 208.6 ps at FF. The floorplan check passed in CI
       on commit 4081199
   * - PC-2
     - Every global route began with overflow over column 0 (1,498 tracks in
       R13), because the placer spread every unit evenly into the channels
       and about 700 nets a bank crossed column 0, where only M6 runs east
       to west over a register file. The detailed router cleared it, which
       left no room for a later metal change.
     - minor
     - Placement density 0.76, the channels capped at 30, 50 and 50% for
       global placement, no rows in the gaps over columns 0 and 1, gaps of
       8.1, 8.1, 5.4 and 2.7 um from the south (the band 2.7 um shorter)
       (section 6.2).
     - Run record "Routing headroom over the register files", and runs R14
       to R17 in "Closure on the frozen outline". In the release run the
       global route overflows by 103 tracks, against 1,498 in R13, and the
       detailed router leaves none

3 Change after release 1.0
==========================

The io staging FIFO refusal of release 1.1 adds a unit, so the change was
reviewed before the ECO with the specification, the 1.0 RTL and the patch
as input, in the same way as the plan. The review worked on the first form
of the change, which decided from the steer stage's io flags of the same
clock. Its findings, and the fault that led to the change, are listed
below. The results are those of the seed regression and the ECO sign-off
recorded in "Release 1.1, functional ECO on the 1.0 block".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - A CRC failure rewound flits whose entries were still in the io
       staging FIFO, where they keep their places until they reach its
       head. The replay burst then filled the FIFO, an entry that found no
       place was dropped, and its flit was still committed, so the io
       channel delivered a stale entry (``+test=crc``, 9 of 1,216 seeds
       on 1.0).
     - serious
     - Entries offered in a clock are accepted only when each finds a
       place, else their flits are refused as for a full partition,
       decided a clock ahead from registered state (section 2.4).
     - ``+test=iofull``: fails on 1.0 at every seed, passes on the fix.
       ``make seeds-eco``: 3,200 of 3,200 pass. The nine seeds on the ECO
       netlist: see the run record
   * - FR-2
     - The first form of the change put the steer stage's io flags, the
       FIFO count and the held entries through the room logic into the
       refusal flags in one link clock. In a trial ECO on the 1.0
       database that path missed setup by 57 ps in the flow's timing.
     - serious
     - The decision uses registered state one clock ahead and counts the
       entries that the engines will offer, of any class, so the refusal
       flags see only one OR gate after the old next value.
     - ECO sign-off of release 1.1: setup +13.6 ps at SS, hold +7.2 ps at
       FF (run E13)
   * - FR-3
     - At 2x8 the rule counts the held entry and every entry offered by
       the other subport, so a flit can be refused where an exact count
       would have found room.
     - minor
     - Kept, and stated in section 2.4. No flit is refused while the FIFO
       holds 11 entries or fewer.
     - The staging FIFO model of the bench, in every design run. Its upper
       bound takes in held entries, the entries of the clock after a
       refusal or rewind and the later entries of a refused flit, so such a
       refusal is allowed and any other fails the run (``make seeds-eco``:
       3,200 of 3,200 pass). The bound counts only the other subport's io
       entries, so a refusal caused by its CXL.cache or CXL.mem entries
       would fail a run, and none has. The unit harness of the io write
       path cited here before is not in the repository, so its figures are
       withdrawn
   * - FR-4
     - The unit bench of the back end did not list the new unit's file, so
       it failed to build on the patched sources.
     - minor
     - ``eco/rtl.patch`` adds the file to the unit bench's list.
     - The unit bench on the patched sources

4 Review of the 1.6 GHz grade
=============================

The plan of the 1.6 GHz grade (specification section 7) was reviewed in
the same way as the plan, from the requirements and the plan alone, with
1.0's sign-off figures as input. Its findings are listed below with the
runs that cover them, recorded in "1.6 GHz grade, starting point from
release 1.1" and "Layout and closure of the 1.6 GHz grade".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - 1.0's worst path (steer register, two hold buffers, io register
       file write data, +43.8 ps at 709 ps) fails by about 38 ps at
       625 ps. The hold buffers sit on a segment that a short path to
       the same pin shares, so SLVT there or skew on the io write clocks
       spends the same hold margin, and the planned levers did not reach
       this class of 122 endpoints.
     - serious
     - A delay on the short branch ahead of the merge, the io copy of the
       steer register placed toward the io row, and no write-clock skew
       on the io register files.
     - Release 1.1 under the grade: 112 endpoints fail, -37.6 ps (est.).
       Grade run G2: +30.4 ps (est.) with one hold buffer left after the
       merge. The structural fix was not applied, since the class met
       without it. Hold met at FF in both modes
   * - GR-2
     - The count of failing endpoints used the 81.5 ps loss of clk_lnk
       captures for every path. Crossings into the divided clocks, paths
       within them and the fabric and io ports lose other amounts, so
       their failures were not counted.
     - serious
     - Losses stated per clock pair and port group. The full list comes
       from timing release 1.1's routed block under the grade's
       constraints at SS and FF.
     - ``make grade-endpoints``: 534 failing endpoints at SS in func, all
       captured on clk_lnk or launched on it into clk_io, none at FF or
       in shift. 552 endpoints of 1.0 lie below 81.5 ps under 1.0's
       constraints
   * - GR-3
     - The plan forbade any stage on the write path and gave the spare
       cycle to the read side, where no endpoint fails. The CRC result
       moves the committed pointer, so it counts toward the fabric
       latency, and a read-side stage with a CRC stage would make 7 core
       clocks.
     - serious
     - No register on the shared front end or io writer. One link-clock
       stage may go on the CRC data terms, if the CRC failure report's
       timing allows, and never with a read-side stage. Credit returns
       have no latency target.
     - No RTL change was needed. The bench's goals in the grade's
       sign-off: write latency 7, fabric latency 5
   * - GR-4
     - On the kept outline the starting utilization is a result, and "not
       by area" contradicted sizing.
     - minor
     - Utilization reported against 1.0's 56.5%, with the framing band's
       60% bound kept.
     - Floorplan check of G2: 56.6%. The engines' registers fill 13.8%
       of the band's rows placed (1.0: 12.8%); their logic is not
       measured (run record, section 5)
   * - GR-5
     - Useful skew has less room than the shortfall: about 21 ps of
       insertion and 31 ps of skew, nothing on the CRC state and offset
       self-loops, and 7.1 ps of shift hold.
     - minor
     - Bounds stated, and hold repaired in both modes after any skew.
     - No skew was applied by hand. Clock report of G2: insertion 379.0 ps
       (clk_lnk) at SS, skew at most 20.5 ps. Sign-off hold +9.25 ps in
       both modes
   * - GR-6
     - The plan held the phase counter at zero with both gates open during
       the master reset, which would send 625 ps pulses out on
       ``io_clk_o``.
     - none in the design
     - 1.0's phase counter has no reset, as the interface states. The plan
       was corrected.
     - The bench's reset runs

5 Review of the io refusal fix
==============================

Release 1.1 refused clean io flits of a partner that keeps to its credits,
beside another subport's CXL.cache, CXL.mem or NULL entries (backpressure
seed 20095, "Release 1.3, exact staging FIFO room"). The plan of the fix
was reviewed twice. The first review, from the requirements and the plan,
gave CR-1 to CR-4. The second, by a reviewer who had no part in the change,
took the room rule as written in specification section 2.4 and interface
section 2.5, the RTL plan with its timing budget and the ECO plan, before
the RTL was written, and worked cases against the bench's staging FIFO
model. It gave CR-5 to CR-8. The findings are listed below with the tests
and runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - At 2x8 with rewound entries holding places, the FIFO holds 16 after
       clock c-1, subport 0's flit is refused at c and subport 2 offers two
       entries at c+1. The model finds 17 lanes and 18 waiting, a rule that
       takes c's entries as accepted counts 19 and refuses.
     - serious
     - Entries refused in the clock, later entries of a refused flit and
       entries and a held entry killed by a rewind or a link down leave
       the count.
     - Directed sequence CR-1 of ``+test=ioroom``: fails on 1.1, passes
       on 1.3. Seed regression, 2,005 seeds of every run
   * - CR-2
     - A class taken from the protocol ID alone counts another subport's
       discard window: subport 2's flit fails at k+4, its next flit's
       entries are dropped at k+5, while subport 0 offers two io entries
       at k+5 with the FIFO at 15.
     - serious
     - Another subport's entries count only if its flit is io, outside a
       discard window, not refused, and its subport reports no CRC failure
       or refusal result in the clock.
     - Directed sequences CR-2 of ``+test=ioroom``, with either subport
       failing: fail on 1.1, pass on 1.3
   * - CR-3
     - The room cone is 1.1's worst path, and class, refusal and failure
       terms added to its adders missed by 57 ps in 1.1's first trial.
     - serious
     - The count is decoded against thresholds and the small sums select
       among them. The class and failure of the other subport select
       among flags computed for each outcome. No register is added.
     - Sign-off of cxl_ingress-eco2 (+28.5 ps, worst path outside the new
       logic) and cxl_ingress_1600-eco. No flop added, so no chain changed
   * - CR-4
     - An ECO cannot strengthen the grid, since M8 and M9 are the supply
       pins and M5 to M7 are routed, while the grade's VSS drop stands at
       2.97% against 3%.
     - minor
     - The grade's drop is run again, and a miss is listed.
     - Static drop of cxl_ingress_1600-eco
   * - CR-5
     - The budget did not close on its own figures: gating the entering
       entries by refusal and kill adds two levels to the io entry and
       held entry paths (+50 and +30 ps at 625 ps), and free_low_q and the
       io read pointer were missing as start points.
     - serious
     - Count decoded against thresholds, late terms only in small sums
       and selects, the io reset left out of the room (the reset empties
       the FIFO), each tap isolated by a buffer at its driver, and trial
       synthesis of the cone alone against budgets at 709 and 625 ps.
     - Trial syntheses and ECO runs N1 to N4 and K1 to K6 in the run
       record. Sign-off of both ECO configurations
   * - CR-6
     - "Exact for every credit-keeping flit other than configuration
       messages" was false: a link fall or an io reset on another subport
       leaves its held entry counted, so a clean flit can be refused at 18
       lanes where the exact count has room.
     - minor
     - Specification section 2.4 states "exact except in the cases
       below" and lists them.
     - Documentation. The model counts the case as a possible refusal
   * - CR-7
     - The text named the entry's own flit in the CRC term, which never
       reports its result in the clock of its entries, so a checker from
       the text would count entries that the RTL drops.
     - minor
     - The term now reads "its subport reports no CRC failure and no
       refusal result in the clock".
     - Directed sequences CR-2
   * - CR-8
     - Removing only 1.1's 148 room cells would leave 11 repair cells that
       drove them alone, placed without a load.
     - minor
     - Cells left without a load are removed by query, repeated until none
       is left: 159 cells on release 1.1.
     - The ECO log and the cells_removed goal of cxl_ingress-eco2

6 Review of release 1.4
=======================

Five faults of release 1.3 were found in simulation at FRAMERS 2, 3 and 4
and by reading its reset paths (RF-1 to RF-5). Each breaks a rule of the
interface document or the specification, and each was mended in the RTL
and laid out anew in both grades. The mended RTL was then reviewed by a
reviewer who had no part in it, working cases clock by clock and in a
directed bench of its own at FRAMERS 2, 3 and 4. It gave RV-1 and RV-2. The
findings are listed below with the tests and runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - x16, 68-byte flits, channel 3's ready held low from edge 468 while
       channels 0 to 2 read on. Credits kept coming (451 returned by edge
       752), bank 3 filled and the clean flit sampled at edge 747 was
       refused, then every replay of it.
     - serious
     - Credits follow the subport's oldest unread place, the committed
       place less the farthest unread distance of its banks, so reads of
       running channels free no credit (specification section 3.1).
     - test=stallcredit, in test=linkdown
   * - RF-2
     - 2x8, a message on subport 0 that changes only its cm allotment.
       lnk_busy_o was 0b0101 in the clock from edge k+9.
     - serious
     - A pending setting raises busy only on the subports that it
       affects, once they are known (interface section 3.3).
     - test=busyscope, in test=config
   * - RF-3
     - x16, 256-byte flits, a clean flit G marked at its first byte at
       edge k+4 after a failed flit F. G closed the window and was
       delivered twice, the first time ahead of F.
     - serious
     - A mark counts only when sampled from edge k+6, where the link
       layer samples the pulse (specification section 3.4).
     - test=earlymark, in test=replay
   * - RF-4
     - 2x8, subport 2 raised lnk_up_i while busy was low and was sampled
       at the edge that registered busy high: it did not come up, and was
       taken up later in mid-stream. With a new setting, a subport came up
       at the edge that registered busy low.
     - serious
     - The rise reads lnk_busy_o as the link layer sampled it at the same
       edge (interface section 2.6).
     - test=upedge, in test=config
   * - RF-5
     - rst_core_n or rst_io_n asserted alone in traffic: the asynchronous
       clear of the synchronizer reached the link side's commit and drop
       flops unsynchronized, so a clean flit could lose its credit.
     - serious
     - rst_core_n and rst_io_n are sampled by their synchronizers and
       assert on a clock edge, so the link side reads them as synchronous
       inputs; the minimum lengths grow by three domain clocks
       (specification section 4.2, interface section 4).
     - test=resetassert, in test=resets
   * - RV-1
     - With RF-2 and RF-4 mended as first written, a setting that affects
       only subport 2 could take effect at edge k+11 although subport 2
       came up at k+10, against busy that it sampled low at k+10. Its
       framing then changed under a live link.
     - serious
     - A setting takes effect only once the link layer has sampled the
       affected subports' busy, from edge k+12.
     - test=upedge, third case
   * - RV-2
     - Interface section 4 put the link side's edge of an io reset one
       link edge before the io domain's, where it is three.
     - minor
     - The text gives the first link edge after the second edge of the
       domain's clock.
     - Documentation. test=resetassert (io cases)

Checked and found to hold: the oldest unread place at widths 4, 2 and 1,
unchanged by commits and advancing at most w places a core clock; the four
quiet clocks over every pointer jump of a drain, a restart, a core reset
and a bank changing owner; no refusal and no lost credit under random
readies with a nearly stalled channel, core resets of 22 to 41 link clocks
and link downs at every bifurcation; busy of unaffected subports unchanged;
marks sampled at k+0 to k+5 ignored and from k+6 counted at x16 and 2x8;
case (b) of RF-4 up at X+1; the core reset's edges and the minimum lengths.

7 Review of release 1.5
=======================

One case of RF-3's cause was left in release 1.4 and was found in
simulation at FRAMERS 2, 3 and 4 (RF-6). It was mended in the framing
engine and laid out anew in both grades. The mended RTL was then reviewed
by a reviewer who had no part in it, working cases clock by clock, in a
directed sweep and random runs of its own at FRAMERS 4 (marks at every lag
around single and repeated failures, in every bifurcation and flit mode)
and in the bench's runs at FRAMERS 2. It found no fault. Refusals, the
other cause of a pulse, came up in only a few of those runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-6
     - x16, 68-byte flits: F fails, its replay F' (marked at edge 569)
       fails again with its last byte at k' = 570, and G starts in that
       slice with a mark sampled at 570, then pauses three slices. The
       mark passed the gate while F's window was still open in the steer
       stage, was held in the engine until G's first entry left it after
       F''s result at k'+4, and closed F''s window: G was delivered twice,
       the first time ahead of F. The same at 2x8, 4x4 and x8+2x4.
     - serious
     - The steer stage's failure or refusal of a flit drops every mark
       that the subport's engine holds in that clock, since such a mark
       was sampled by edge k+4, before the link layer samples the pulse
       (specification section 3.4).
     - test=heldmark, in test=replay

Checked and found to hold: no mark that counts is held in an engine at a
failure, since the window and the mark gate stay closed from the failing
flit's first entry to its result; marks sampled at k+4 are cleared, at k+5
gated and from k+6 passed; the clear reaches the engine of the failing
subport at every bifurcation. In 256-byte mode no mark that passes the gate
is still held at a failure, so the clear never acts there.
