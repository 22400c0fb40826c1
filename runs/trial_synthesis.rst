.. ============================================================================
.. trial_synthesis.rst  Record of the trial synthesis runs S1 to S4
.. ============================================================================

=======================
Trial synthesis, S1-S4
=======================

1 Size and the engine count
===========================

The first complete RTL was synthesized at full size with four framing
engines (run S1, commit 9c6c7ff's predecessor in the working tree). The
synthesizer reported the following.

::

    [FLOW-040] 120501 cells, 18807 of them registers, area 23253.2; the clock
    of 709 ps is missed by 107 ps

The plan expected about 68,000 cells at synthesis and about 80,000
instances in the final layout, and the sign-off machine fits about 110,000
synthesized cells in one level. Taps, the clock tree, hold buffers on the
register-file inputs and repair add roughly 10% and 6,000 cells from
synthesis to the final layout, so four engines would end near 140,000
instances. The same RTL with two engines (S2) gave 92,007 cells. Two
engines, which keep x16 and 2x8 and drop x8+2x4 and 4x4, are therefore the
count nearest the planned size, and ``FRAMERS`` was set to 2.

S2 showed that the back end kept logic for subports 1 and 3 even with two
engines, because their configuration registers are kept. The back end was
rewritten so that logic for a subport that cannot exist is not generated.

2 Long paths
============

S1 and S2 missed clk_lnk by about 90 to 107 ps. The worst paths were the
following.

==============================================================  ===========  ==========================================
Path                                                            Slack (ps)   Cause
==============================================================  ===========  ==========================================
u_config/active_q to u_fbuf_write/tent_q (S1)                   -107         mode decode in series with the writer
engine 3 ent_data to u_iobuf_write/free_q (S1)                  -106         steering in series with the staging FIFO
u_rx/rx_data_q to u_crc64/term_q (S2)                           -91          width alignment ahead of the XOR tree
u_config/active_q to u_iobuf_write/slot_q (S2)                  -89          mode decode into the FIFO write ports
==============================================================  ===========  ==========================================

The fixes were made in the RTL. The active setting is decoded once, at
apply time, into dedicated registers; a registered steer stage separates
the steering decisions from the writers, whose macro inputs are driven
from it through a shallow mux; the io staging FIFO has one write port per
engine. In the framer the CRC-64 data term is masked rather than aligned,
split into registered partial sums per 128-bit group, and the boundary
offset copies are held one-hot. S3 and S4 meet the estimate.

3 Figures after the rework
==========================

The table below gives run S4, the RTL that the placement run P1 used.

=======================  ==========
Figure                   S4
=======================  ==========
Cells                    84,182
Registers                13,971
Cell area                17,683 um2
LVT cells                19.0%
RVT cells                78.6%
SLVT cells               2.4%
Worst slack estimate     +2 ps
=======================  ==========

The estimate sizes each path to just meet, so +2 ps shows no structural
margin. A front end synthesized alone at 560 ps also met, which indicates
margin in the framer. The back end's slowest paths (credit counters fed by
the read pointers, the flit-buffer writer and reader) have 15 to 17 cells.
