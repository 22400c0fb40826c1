.. ============================================================================
.. models.rst  Protocol models of the ingress and their results
.. ============================================================================

==========================================
Protocol models of ``cxl_ingress``
==========================================

1 Design
========

Two Murphi models check the protocol of the datasheet, CXL bifurcation
ingress, before the RTL exists. The first model works at the level of the
messages that pass between the link layer and one subport. The second works
cycle by cycle on the pointers of the flit buffer, with two link clocks to a
core clock. Both are checked exhaustively with rumur, and ``make -C model``
builds and runs them into ``$(BUILD)/model``. The target fails when either
model reports an error or when a run cannot start.

A message or an event that the current state does not expect is an error in
both models. Idle fields are undefined so that equal states compare equal.
Resets and link drops are drawn from small budgets. The budgets keep the
state space finite and also make the no-deadlock check meaningful, because a
state whose budget is spent cannot leave a deadlock by dropping the link.

The results below come from one run on the project machine (15 cores) with
rumur 2025.02.02 and 8 threads.

==================  ============  ===========  =========  ===========
Model               States        Rules fired  Run time   Result
==================  ============  ===========  =========  ===========
``link_messages``   80 929        282 949      0.3 s      no error
``flit_pipeline``   5 009 335     15 736 433   246 s      no error
==================  ============  ===========  =========  ===========

2 Message model (``link_messages.m``)
=====================================

2.1 What it models
------------------

One subport has a cm allotment of 2 flits of 2 entries. Flits carry a tag
modulo 4, so that loss, duplication and reordering show. The link layer
sends new flits against its credits and replays from a failed flit with the
first replayed flit marked. Up to three flits are in flight between the link
layer and the CRC result. The ingress resolves a flit as a whole: it drops
it inside a discard window, pulses the CRC error for a failed or refused
flit, returns the credit of a clean flit that meets a core reset, or commits
it. The reader takes one entry at a time. Link down and up go through the
registered ``lnk_up_i``, the armed flag and ``lnk_busy_o``. The link down
drain delivers a started head flit and discards the rest. Master reset and
core reset act as in Section 4.2 of the datasheet.

The budgets are 2 link drops, 2 core resets and 1 master reset.

2.2 What it checks
------------------

The properties are listed below.

==============================================  ===================================
Property                                         Form
==============================================  ===================================
Partner holds at most the allotment less the    invariant, while ``lnk_up_i`` high
flits held or spent
Partner and ingress agree on the credit count   invariant, while both sides are up
No clean flit lost, duplicated or reordered     assertion at every delivery
Flits discarded only in order, by reset         assertion at every discard
No flit reaches a subport that is down          assertion
At most one CRC error before the replay         assertion
Back to rest with every credit returned         liveness (reachable from every state)
==============================================  ===================================

2.3 What it leaves out
----------------------

Timing inside the block is abstracted to the order of events. The io class,
configuration messages, NULL flits, several subports and the framing are not
modelled. The refused write is modelled but cannot occur while the link
layer keeps to its credits, and the model confirms that.

2.4 Decisions left open by the datasheet
----------------------------------------

The model takes the following choices, each listed with its reason.

* The CRC error pulse names its flit. The link layer is assumed to match the
  pulse to a flit by a fixed latency, which the datasheet does not give.
* The link layer zeroes its credit count when it raises ``lnk_up_i`` and
  ignores returns while ``lnk_up_i`` is low. The other choice fails
  (Section 4.1).
* A master reset also takes the link layer down. The other choice deadlocks
  (Section 4.2).
* After a master reset the link layer holds ``lnk_up_i`` low until the block
  has sampled it low. The other choice deadlocks (Section 4.3).
* ``lnk_busy_o`` stays high until the started flits have left the buffer,
  so no entry is held at link up.
* The link layer drops its retry state at link down. Flits in flight at link
  down are lost by design, and the checker restarts at link up.
* The armed flag is set only by a sample of ``lnk_up_i`` taken after
  master reset. If the reset value of the registered ``lnk_up_i`` arms the
  subport, the armed rule does nothing.

A link layer that raises ``lnk_up_i`` while ``lnk_busy_o`` is still high
breaks no property, because the block itself waits for ``lnk_busy_o`` low.

3 Pipeline model (``flit_pipeline.m``)
======================================

3.1 What it models
------------------

One subport of two banks holds 4 places (two addresses a bank) with one lap
bit, in 68-byte mode (2 entries a flit) with an allotment of 2 flits. Every
link clock the link layer may present one flit. The flit passes the writer
register (k+2), the macro write (k+3) and the CRC result (k+4), and the
committed pointer C moves at k+5. A failed flit rewinds T to C, opens the
window and flushes every younger flit in the pipeline. The refusal check
compares T with the oldest unread place. The read side runs on every second
link edge and sees C at core edges only. Each bank is read in address
order into the macro output, then into a channel register. The receiver
takes one entry from each channel in turn and may stall. A link down
follows the drain rule, and a core reset empties the buffer, resets the read
side and drops the flits in flight.

Tags are taken modulo 4. The budgets are 1 link drop and 1 core reset.

3.2 What it checks
------------------

The properties are listed below.

==============================================  ===================================
Property                                         Form
==============================================  ===================================
A read returns only a committed entry of the    assertion at every macro read
current lap
Entries of a flit leave together, in order      assertion at the receiver
No clean flit lost, duplicated or reordered,    assertion at the receiver and at
first flit after link up included                every commit
Partner holds at most the allotment less the    invariant
flits held or spent
Partner and ingress agree on the credit count   invariant
C never passes T                                invariant
No clean flit lost at rest                      invariant
Back to rest with every credit returned         liveness (reachable from every state)
==============================================  ===================================

3.3 What it leaves out
----------------------

The framer and the CRC are abstracted to one flit a link clock with a
chosen CRC result. 256-byte flits, the x4 second-entry delay, the io path
and several subports are not modelled. The minimum reset lengths are not
enforced, so a core reset may be as short as one core clock. A master reset
is covered by the message model only. Four banks are checked with core
reset left out and an allotment of 2 (Section 4.4).

3.4 Decisions left open by the datasheet
----------------------------------------

The model takes the following choices.

* A clean flit moves C to its own end, not to the current T. Section 2.2
  says "moves C to T at the end of that flit", and at k+5 T has already
  taken the places of younger flits. Read literally the model fails
  (Section 4.5).
* A flit is in the discard window when it is younger than the failed flit,
  whether or not it entered before the result was known.
* A flit is started once any bank has read one of its entries from the
  macro. The drain limit is the end of the last started flit.
* A flit that is in the pipeline at any edge of a core reset is dropped
  whole, and its credit is returned if it is clean and outside a window.
* The link side sets T and C to zero while the core domain is in reset. The
  fabric receiver is reset with the core domain.
* The base model restarts the pointers at zero after the drain, as an
  earlier wording of Section 2.3 implied. With two banks every flit starts
  on bank 0, so this choice passes. The specification and the RTL now keep
  the turn instead (Section 4.4), which the base model does not exercise
  with two banks.

4 Counterexamples
=================

``make -C model counterexamples`` rebuilds each variant below from the
model source and fails unless every variant finds its error.

4.1 Link layer counts credits while down
----------------------------------------

The variant ``clear_at_drop`` zeroes the link layer's count when it drops
``lnk_up_i``. The block sees the drop one clock late and returns a credit in
that clock, which the link layer counts. After the next link up it holds
that credit on top of the full allotment and sends a flit before the
subport is up (assertion "flit to a subport that is down"). The datasheet
should state that the link layer ignores credit returns while
``lnk_up_i`` is low and starts from zero when it raises it. The testbench
case drops ``lnk_up_i`` in a clock in which a credit return is due.

4.2 Master reset not seen by the link layer
-------------------------------------------

The variant ``reset_silent`` resets the block alone. The link layer keeps
``lnk_up_i`` high and the subport is never armed. The link layer sends
against the credits it still holds to a subport that is down, and once
they are spent it waits for ever (deadlock). Either error is reported
first, depending on the thread schedule. Section 4.2 should
require that ``rst_lnk_n`` also takes every subport of the link layer down.
The testbench case asserts ``rst_lnk_n`` with traffic running and
``lnk_up_i`` held high, and expects no credit and no accepted flit.

4.3 Link up raised too soon after master reset
----------------------------------------------

The variant ``raise_early`` lets the link layer raise ``lnk_up_i`` as soon
as ``rst_lnk_n`` is released. The synchronized reset of the block releases
some clocks later, so the block never samples ``lnk_up_i`` low and the
subport never comes up (deadlock). Section 4.2 should give a minimum time
for which ``lnk_up_i`` is held low after ``rst_lnk_n`` rises, covering the
three-stage synchronizer and the input register (5 link clocks). The
testbench case raises ``lnk_up_i`` at 1, 4 and 5 link clocks after the
release.

4.4 Link down at x16 with 68-byte flits
---------------------------------------

With four banks and 2-entry flits a flit covers half of the banks. The
variant ``four_banks_restart`` finds the trace below.

#. Flit 0 is committed in places 0 and 1 (channels 0 and 1) and is read.
#. The link goes down. The drain delivers flit 0, and the pointers restart
   at zero.
#. After link up, flit 1 takes places 0 and 1, and flit 2 places 2 and 3.
#. The receiver has taken channels 0 and 1 last, so it takes channel 2
   next and receives flit 2 before flit 1.

The variant ``four_banks_skip`` keeps C after the drain and skips the
discarded places, and fails the same way, because the discarded flits shift
the bank rotation. Continuing from the end of the last delivered flit
(T and C set back to that place, the discarded places reused) passes with
four banks (1 883 505 states, 113 s with 4 threads). Section 3.2 should
state that after the drain T and C move back to the end of the last
delivered flit, and Section 2.3 should say that the channels continue in
turn across a link down and restart at the lowest channel only after a
master reset, a core reset or a new setting. The default setting (x16,
68-byte flits) is the one affected. The testbench case takes the link down
after an odd number of flits have left, at x16 with 68-byte flits, and
checks the flit order after link up with a receiver that takes the channels
in turn.

4.5 Commit to the current T
---------------------------

The variant ``commit_to_t`` moves C to T when a clean flit's result
arrives. Two flits are in the pipeline, and the commit of the first also
commits the places of the second before its CRC result. The credit
invariant fails first. With that invariant removed, the model reports a
read of an entry that was never committed (1 272 states). The
wording of Section 2.2 should read "moves C to the end of that flit". The
testbench case sends two flits back to back with the second corrupted and
checks that none of its entries is read.
