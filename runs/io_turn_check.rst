.. ============================================================================
.. io_turn_check.rst  Record of the io turn failure of mixed seed 40509
.. ============================================================================

===========================================
io channel turn check, ``mixed`` seed 40509
===========================================

1 Fault
=======

Under release 1.1's bench, ``+test=mixed`` fails at seed 40509 with

::

    BENCH FAIL t=1553774 cycle=2191 io channel starts a second flit of subport 2 while subport 0 waits with a committed flit

Release 1.0's RTL under the same bench fails in the same way. Release 1.0's
own bench passes the seed, because its stimulus differs after the bench
patch. The check takes a committed io flit as waiting once 48 link clocks
(``IO_VISIBLE``) have passed since its last word. It then counts, for each
other subport, the flits that start, and fails at the second. The rule
behind it is in the interface's section 2.3 (io channel): the partitions
are served in turn, so a subport with a committed flit waits for at most one
flit of each other subport. The specification's section 2.4 (io buffer) adds
that the channel takes whole flits from the partitions round robin by flit.

Neither the RTL nor the 48-clock bound is at fault. The count that fails
was left over from an earlier setting. The bench never cleared it after a
link down discarded the flit that it belonged to.

2 Trace
=======

The run was repeated with trace lines in the bench (``TR``, at bench
events) and on the io writer and reader (``TW``, every link clock). Link
clock numbers are the bench's ``cyc``. The lines below are taken from that
trace. In the ``TW`` lines the pairs are subports 0 and 2.

::

    TR 1276 commit io flit 62 sub 0 n 2 last_edge 1271 optional 0
    TR 1327 io sof flit 59 sub 0 (waiting 1010) served[0][*] before 0 0 0 0
    TR 1339 io sof flit 88 sub 2 (waiting 1010) served[2][*] before 0 0 0 0
    TR 1341 mixed round: link down of subport 0
    TR 1395 io sof flit 91 sub 2 (waiting 0010) served[2][*] before 1 0 0 0
    TR 1827 io sof flit 119 sub 2 (waiting 0000) served[2][*] before 1 0 0 0
    TR 2123 mixed round 2 bif 1 applied
    TR 2147 io sof flit 174 sub 2 (waiting 0000) served[2][*] before 1 0 0 0
    TR 2147 commit io flit 122 sub 0 n 8 last_edge 2142 optional 0
    TR 2191 io sof flit 175 sub 2 (waiting 1010) served[2][*] before 1 0 0 0

    TW 2143 vis 00 04 ... rd 00 02 io v1 r1 s1 e0 sp2 lock 0/2 last 2 held 1 ren 1 sel 2
    TW 2147 vis 00 04 ... cio 0001 ... rd 00 03 io v1 r0 s0 e1 sp2 lock 1/2 last 2 held 1 ren 0 sel 2
    TW 2149 vis 08 04 ... rd 00 03 io v1 r0 s0 e1 sp2 lock 1/2 last 2 held 1 ren 0 sel 2
    TW 2167 vis 08 06 ... rd 00 04 io v1 r0 s1 e0 sp2 lock 0/2 last 2 held 1 ren 0 sel 0
    TW 2187 vis 10 0a ... rd 00 04 io v1 r1 s1 e0 sp2 lock 0/2 last 2 held 1 ren 1 sel 0

At link clock 1339, flit 88 of subport 2 started while flit 62 of subport 0
waited (committed at 1276, last word at 1271). That was the first such
flit, which is legal, and it set ``io_served[2][0]`` to 1. The link down of
subport 0 at 1341 discarded flit 62 and the flits behind it unstarted, as
the specification's section 3.2 (link down and up) allows for committed
flits after the last started one. Subport 0 therefore never started another
flit, and the count is cleared only when the waiting subport starts a flit
(``io_turn``) or at an io or master reset. Subport 2 then started 12 flits
while subport 0 did not wait, and the count stayed at 1 through the new
setting at 2123.

In the new setting, the reader issued entry 2 of subport 2 (the ``sof`` of
flit 175) by io edge 2147, when ``vis`` of subport 0 was still 00. Flit 122
of subport 0 was committed in link clock 2147 and was visible from 2149,
7 link clocks after its last word. The io ready was low from 2147 to 2186
apart from 2163 to 2166, when the ``eof`` of flit 174 transferred, so the
``sof`` of flit 175 stood in the channel's output register from 2167 and
transferred at 2191. That is 49 link clocks after flit 122's last word,
so the bench counted flit 175 as started while subport 0 waited. It was the
first flit of subport 2 in that wait, and the count reached 2 only because
of the count left from 1339. From 2167 the reader's choice is subport 0
(``sel 0``, ``last 2``), and with the count cleared the trace continues
with the flits alternating between subport 2 and subport 0.

::

    TR 2191 io sof flit 175 sub 2 (waiting 1010) served[2][*] before 0 0 0 0
    TR 2215 io sof flit 122 sub 0 (waiting 1010) served[0][*] before 0 0 0 0
    TR 2259 io sof flit 182 sub 2 (waiting 1010) served[2][*] before 0 0 0 0
    TR 2267 io sof flit 125 sub 0 (waiting 1010) served[0][*] before 0 0 0 0

3 The 48-clock bound
====================

The delay from the last word of each started io flit to the later of its
commit at k+4 and the write of its entry 0 was measured over the same seeds
with release 1.1's RTL. The largest values are listed below.

==============  =====  ==================  ============
Run             Seeds  Largest delay       Bound
==============  =====  ==================  ============
mixed           2,000  13 link clocks      48
backpressure    2,000  18 link clocks      48
==============  =====  ==================  ============

``vis`` follows a commit or a write two link clocks later, and the reader
samples it at the next io edge, up to 4 link clocks more, so the bound holds
with a margin of more than 20 link clocks in both runs. A flit of another subport that was
chosen before the waiting flit became visible can still show its ``sof``
much later while the io ready is low. That flit is the one that the check
allows, so the bound needs no change.

4 Change of the check, not applied
==================================

The RTL is left unchanged. The check sits in the bench, which is locked for
this release, so it is not changed, and ``mixed`` at seed 40509 stays a
listed miss with the cause above (testplan and README). The change below
was made in a private copy of release 1.1's bench to confirm the cause. It
keeps the served counts for one waiting flit: before the counts are updated
at the ``sof`` of a subport's flit, the oldest owed flit of every other
subport is looked up, and the counts of a pair start again from zero when
that flit differs from the one they were kept for. The counts of
``io_turn_written`` share the same flaw and take the same change.

.. code-block:: diff

    --- a/tb/cxl_ingress_tb.sv
    +++ b/tb/cxl_ingress_tb.sv
    @@ -235,6 +235,7 @@
       int     io_key_seq [longint];
       longint io_written [int];
       int     io_served_written [4][4];
    +  int     io_served_flit [4][4];
       longint io_ready_low_last;
       int     io_cur_seq;
       int     io_cur_entry;
    @@ -721,6 +722,31 @@
         return 0;
       endfunction

    +  function automatic int io_first_owed(input int s);
    +    foreach (io_order[s][i]) begin
    +      flit_c f;
    +      if (!io_exp.exists(io_order[s][i])) continue;
    +      f = io_exp[io_order[s][i]];
    +      if (f.got != 0) return -1;
    +      if (f.optional) continue;
    +      return f.seq;
    +    end
    +    return -1;
    +  endfunction
    +
    +  // The served counts are kept for one waiting flit. A link down can
    +  // discard that flit unstarted, so the counts restart when it changes.
    +  function automatic void io_served_renew(input int s);
    +    for (int other = 0; other < 4; other++) begin
    +      int seq;
    +      seq = io_first_owed(other);
    +      if (other == s || io_served_flit[s][other] == seq) continue;
    +      io_served_flit[s][other]    = seq;
    +      io_served[s][other]         = 0;
    +      io_served_written[s][other] = 0;
    +    end
    +  endfunction
    +
       // Partitions in turn: a subport that waits with a visible flit sees at
       // most one flit of each other subport start
       function automatic void io_turn(input int s);
    @@ -807,6 +833,7 @@
         if (e == 0) begin
           if (seq <= io_last_seq[f.sub]) fail($sformatf("io flit %0d of subport %0d out of order", seq, f.sub));
           io_last_seq[f.sub] = seq;
    +      io_served_renew(f.sub);
           io_turn(f.sub);
           io_turn_written(f.sub);
         end

A directed run, also in the private copy only, reproduces the fault in two rounds at 2x8, with 256-byte
flits on subport 2. In each round the io ready is held low, one io flit of
subport 2 is sent and waited for at the channel, and one io flit of
subport 0 is sent, then 80 link clocks pass and the io ready is raised. In
the first round subport 0 is taken down as soon as the ``sof`` of subport
2's flit transfers, and is then taken up again. That link down discards
subport 0's flit unstarted, because the reader is still inside subport 2's
eight entries. In the second round the bench without the change fails at
the first flit of subport 2, and with the change it passes.

::

    without the change
    TR 639 io sof flit 2 sub 2 (waiting 1010) served[2][0] before 0
    TR 959 io sof flit 4 sub 2 (waiting 1010) served[2][0] before 1
    BENCH FAIL t=680286 cycle=959 io channel starts a second flit of subport 2 while subport 0 waits with a committed flit
    with the change
    TR 959 io sof flit 4 sub 2 (waiting 1010) served[2][0] before 0
    TR 991 io sof flit 5 sub 0 (waiting 1000) served[0][0] before 0
    BENCH PASS

5 Runs
======

The seed runs below used ``tests/run_seeds.sh`` with 4 jobs, seeds 40001 to
42000 for each run.

=================  ===========  ============  ===============  ================
RTL                Bench        Run           Passed           Failed
=================  ===========  ============  ===============  ================
release 1.1        release 1.1  mixed         1,999            1 (40509)
release 1.1        changed      mixed         2,000            0
release 1.1        release 1.1  backpressure  1,979            21
release 1.1        changed      backpressure  1,979            21
release 1.0        release 1.1  mixed         1,997            3
release 1.0        changed      mixed         1,998            2 (40429, 40986)
=================  ===========  ============  ===============  ================

Seed 40509 is the only run whose result the change alters. The 21
``backpressure`` failures are the same seeds with the same message, with and
without the change, for example

::

    BENCH FAIL lnk_crc_err_o[2] refuses clean KIND_IO flit 769, though the staging FIFO model leaves room for its entries (13 to 13 places taken)

They are the staging FIFO refusals beside another subport's entries that
release 1.3 corrects ("Release 1.3, exact staging FIFO room"). The two failures of release 1.0's RTL (seeds
40429 and 40986, an interleaved flit and an untagged beat) are the lost
staging FIFO entry that release 1.1 corrects.

6 Not checked
=============

The change of the check and the directed run are not part of the bench,
and the other runs of the bench were not repeated with the change. The
seed stays a miss of ``mixed`` until the bench may change.

