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
