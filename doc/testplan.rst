.. ============================================================================
.. testplan.rst  Testplan of the cxl_ingress top-level bench
.. ============================================================================

==================================
cxl_ingress top-level bench (plan)
==================================

1 Bench
=======

The bench ``cxl_ingress_tb`` drives the block only through its ports and
checks it against a reference model written from the datasheet of the CXL
bifurcation ingress. Beyond the ports it reads only the log that the
register-file models keep of their writes and reads. It is built by Verilator with ``--binary --timing`` and
run by ``tests/run_bench.sh``, which builds into ``build/bench`` under the
repository root (or ``$BUILD_DIR``) and runs every run with
``+period_ns=0.709``. Each run prints ``BENCH PASS`` as its last line, or
``BENCH FAIL`` with ``$error`` on the first mismatches. A watchdog ends a run
after 120 000 link clocks. Randomness comes from ``$urandom`` seeded by
``+seed``.

The files are listed below.

=========================  ===================================================
File                       Content
=========================  ===================================================
tb/igr_tb_pkg.sv           flit builder, CRC-16 and CRC-64, settings and caps
tb/cxl_ingress_tb.sv       clocks, link models, sinks, scoreboards, runs
tb/macros/                 register-file models and their write and read log
tests/run_bench.sh         build and run of every run
tests/run_seeds.sh         seed regression of a source set or a netlist
tests/seeds.mk             targets of the seed regression
eco/bench.patch            bench of release 1.1, applied to a copy
eco/bench2.patch           bench of release 1.3, applied after it
eco/bench3.patch           bench of release 1.4, applied after both
=========================  ===================================================

1.1 Stimulus
------------

clk_lnk runs at ``+period_ns``. The bench keeps one link-layer model per
present subport. It streams flits of the subport's flit mode into its slice
of ``rx_data_i``, spends one credit per new flit and class, and sends NULL
flits or idles (at a slice boundary) when it has no credit. Idle slices
inside a flit can be inserted. After ``lnk_crc_err_o`` it finishes the
current flit and resends every real flit from the failed one, with
``lnk_replay_i`` set in the slice of the first replayed byte and no new
credit. After a link down it holds ``lnk_up_i`` low until ``lnk_busy_o`` is
low. Settings arrive as configuration messages, then the affected subports
are taken down and brought up again. The block is built with two framing
engines, so a run that names x8+2x4 or 4x4 runs 2x8 instead, and only
subports 0 and 2 carry traffic. The bench fails a run that queues a flit on
an absent subport or applies a setting that the checks of the
configuration message would ignore.

Every cache, mem and io entry carries a tag in its first four bytes (subport,
entry, sequence number), and the rest of the payload is random, so that the
sinks identify each beat. Configuration flits carry the layout of the
datasheet and vendor ID 0xABCD.

The fabric sinks sample on the link clock that precedes each core edge, which
the bench finds from ``lnk_core_ph_o`` (high in a link clock that begins a
core cycle, so the next link edge is a core edge when it is low). Readies
change between core edges, each channel with its own percentage. The io sink
runs on ``io_clk_o``.

1.2 Checks
----------

The checks kept in every run are listed below.

=====================  ======================================================
Check                  Rule
=====================  ======================================================
fabric scoreboard      each owed cm flit arrives whole, with its payload,
                       sof, eof and mem, on its subport's channels, entry e
                       on channel s + (base + e) mod w, the base following
                       the last delivered flit (across a link down too) and
                       0 after a reset or a new setting, each channel in
                       order, no beat of a failed, discarded, dropped or
                       delivered flit
io scoreboard          each owed io flit arrives whole on the io channel with
                       its subport, entries of one flit not interleaved,
                       each subport in order
io turn                a subport with an owed io flit committed at least 48
                       link clocks ago sees at most one flit of each other
                       subport start before its own
io turn after write    the same from 16 link clocks after the later of the
                       flit's commit (k+4) and the write of its entry 0 to
                       the io buffer, taken from the macro write log, while
                       ``io_ready_i`` stays high
CRC error              exactly one pulse for each predicted failure, within
                       12 link clocks of its last word, and otherwise only
                       a staging FIFO refusal
staging FIFO refusal   a pulse for a clean flit comes exactly at its CRC
                       result (5 link clocks after its last word), is for
                       an io flit whose entries the upper bound of the
                       FIFO model finds no room for, and replays the flit
                       and every later one, none of them delivered before
                       the replay commits
staging FIFO room      an io flit whose entries the lower bound of the
                       FIFO model finds no room for is refused
credits                held plus owed entries never above allotment times n
                       (plus 4 entries of read-ahead a channel), never more
                       credits than the allotment, none while down or absent,
                       exactly the allotment once quiescent
resets                 no fabric or io valid from the edge at which the
                       domain enters reset (interface section 4) until
                       after release, and no unknown output after reset
clock phase            ``lnk_core_ph_o`` alternates every link clock
link-down busy         ``lnk_busy_o`` of a subport that was up is high at the
                       second edge after ``lnk_up_i`` is sampled low
started flits          after a link down, every flit of the subport up to
                       the last started one (datasheet, section 3.2, with
                       the reads and the io writes taken from the log) is
                       delivered whole when ``lnk_busy_o`` falls, and no
                       later one is read or delivered
busy time              ``lnk_busy_o`` is sampled low within the bound of the
                       datasheet, section 3.2, after a link down, or of
                       section 3.3 when a setting takes effect at its end
=====================  ======================================================

The bench models the io staging FIFO of the datasheet, section 2.4, from
the entries that its link models send: the entries that each subport's
engine completes in a clock are offered two clocks later, each subport
moves one a clock into the FIFO (two for subport 0 at x16) and holds the
rest, one entry leaves a clock, entries of rewound flits keep their places,
and the entries offered in a clock are refused when one that enters finds
none of the 16 places or more than 17 would then wait. The model cannot see
the FIFO, so it keeps a lower and an upper bound of the places taken. The
lower bound leaves out, and the upper bound takes in, the entries whose
fate the datasheet leaves to the timing, listed below.

* Entries offered in the clock after a failed or refused flit's CRC result
  (k+4), before its pulse at k+5, which may still take places.
* Entries of configuration messages and of flits whose protocol ID was
  corrupted to the io code, which may be consumed or refused for a full
  partition.
* Entries of the two clocks after a link down, and held entries for two
  clocks longer.
* Entries from 8 link clocks before an io reset to 60 after its release.
* For the refusal decision only, the later entries of a refused flit and
  held entries in the clock in which they are dropped.
* Both outcomes of a decision on which the bounds disagree, until the flit's
  pulse shows or its CRC result passes. The bounds are not brought together
  after that, so a difference lasts until the upper bound empties.

A refusal that the upper bound rules out fails the run, and so does a
missing refusal that the lower bound requires. To see a refusal at its CRC
result, the bench commits a clean flit only at the clock of its pulse.
In 1300 runs on the RTL of release 1.1 (100 seeds of each design run and of
test=iofull), with the model compared each clock with the FIFO count inside
the RTL, the count stayed within the bounds, and every refusal other than
those of a full partition in test=pidswap came in a clock in which the
upper bound found the FIFO full.

The busy-time bound is met with no margin in most runs, and each run prints
its least margin. ``+busy_tighten=N`` lowers the bound by N edges, and a run
with ``+busy_tighten=1`` fails.

The model predicts the outcome of every transmission: clean and committed,
failed (CRC error or refused), discarded (inside a discard window), dropped
(NULL, unknown protocol ID, domain in reset) or captured (configuration).
Flits close to a reset or a link down, whose fate the datasheet leaves to
the timing, are owed as optional: they may be absent, but if they arrive they
must be whole and in order. After a link down the started-flit check then
settles the fate of each of them.

1.3 Figures
-----------

The workload run prints three figures, listed below.

=======================  ====================================================
Figure                   Measurement
=======================  ====================================================
cm_rate_pct              lowest share of cache and mem flit bytes in the
                         word, in %, over every bifurcation and flit mode,
                         400 link clocks at line rate with every ready high
write_latency_lnk        largest count of link clocks from the edge of the
                         word with an entry's last byte to the macro write
                         of that entry, for lone cm and io flits of every
                         subport, taken from the macro write log
fabric_latency_core      largest count of core clocks, rounded up, from the
                         edge of a lone flit's last word to its first beat
=======================  ====================================================

The bench fails a run when a write latency exceeds 7 link clocks or a fabric
latency exceeds 6 core clocks.

2 Runs
======

The runs are listed below, one a line, as the run script starts them.

======================  ============================  ==========================  ==========
Run                     Drives                        Checks                      Sections
======================  ============================  ==========================  ==========
test=workload           every bifurcation in both     throughput, latencies,      1.1, 1.2,
                        flit modes at line rate,      scoreboards, credits;       2.1, 2.4,
                        mixed cm and io, lone flits   the three figures           5
                        of each subport
test=crc                CRC failures at every         one pulse a failure,        1.2, 3.4
                        position of both formats      no failed or discarded
                        (FEC bytes stay clean),       flit delivered, io flits
                        inside a window, on the       never reach the io
                        replayed flit, on io and      channel, replay mark
                        configuration flits, a        outside a window ignored,
                        replay mark outside a window  failed configuration not
                                                      captured
test=replay +seed=2     random traffic with 8%        scoreboards and credits     1.3, 3.1,
                        failures and random readies   through repeated replays    3.4
                        in 2x8, x8+2x4, 4x4, x16
test=linkdown           x16 with 68-byte flits down   turn kept across the link
                        after an odd count of flits,  down, partial flit
                        with and without discarded    dropped, started flits
                        flits, an io burst ended by   delivered, staged io
                        a failed io flit, link down   entries of committed
                        mid-flit on each subport      flits kept at a rewind,
                        while others stream, inside   busy high while the drain
                        a discard window, with the    and the setting wait,
                        bank full, ready low and a    input ignored while down,
                        setting pending, junk words   clean traffic after, busy
                        while down, the io channel    high while a started io
                        stalled in a started flit     flit waits on its ready
                        with io entries staged
test=config             every bifurcation, uneven     busy for affected           3.1, 3.3
                        partitions and allotments,    subports only, illegal
                        illegal settings, a           settings ignored,
                        replaced setting, more        allotments in effect,
                        messages than the io          messages never stall,
                        allotment without a link      the lower subport wins
                        down, two messages captured   in one clock
                        in one clock
test=backpressure       unequal readies on ganged     scoreboards and credits     2.3, 2.4,
+seed=3                 channels, io ready low,       under back-pressure,        3.1
                        tiny allotments with NULL     partitions served in turn
                        fill and idles, io bursts
                        with failures on both
                        subports of 2x8
test=pidswap            io flit corrupted to mem      failure and replay, no      1.2, 2.2,
                        (and cache) with the flit     write into the full         3.4
                        buffer full, mem and cache    buffer, credits unchanged
                        corrupted to io with the
                        io partition full
test=resets             each reset alone mid-traffic  no valid in reset, no       4.2
                        in 2x8 and 4x4, CRC failures  double credit, traffic
                        inside the core and io        resumes at the first
                        resets, traffic and readies   cycle, the whole io
                        in the first cycle after, io  allotment returned by
                        reset with an io allotment    the io reset
                        of 16 flits all committed
test=resetmin +seed=7   minimum-length resets alone   recovery from a random      4.2
                        and together from a random    state, each cycle of the
                        state, and a sweep of the     link to core and link to
                        assertion over each cycle of  io crossing
                        a flit's crossing
test=masterup           master reset with every       no credit and no input      3.2, 4.2
                        ``lnk_up_i`` high in 4x4,     until ``lnk_up_i`` has
                        then retrain                  been low, default setting
test=mixed +seed=5      random settings, traffic,     all checks                  all
test=mixed +seed=6      readies, resets and link
                        downs
test=drain              link down in each of 16       started flits finished,     3.2, 3.3
                        clocks after the last of a    later ones discarded,
                        few cm or io flits starts,    busy time, at each stop
                        x16 and 2x8, readies high     edge
                        and low, 256-byte io flits
                        in each io phase and behind
                        io entries of the other
                        subport, fabric channels
                        stalled and released in each
                        clock around the stop
test=crc, iofull        x16 with 256-byte flits, the  no entry lost, a refusal    2.4, 3.1,
                        whole io allotment of four    only where the FIFO model   3.4
                        io flits at line rate, with   allows it and the refused
                        the first, second, third and  flit replayed, committed
                        last flit failing its CRC in  flits delivered whole; in
                        turn, so that the replay      2x8, at least four
                        meets the rewound entries;    refusals of the replayed
                        then 2x8 with 256-byte        flits
                        flits and two io flits a
                        subport, the first failing
                        on both subports in the
                        same clock
test=ioroom,            2x8 with 68-byte flits,       no clean io flit refused    2.4, 3.1,
backpressure            partitions of 32 entries and  where the FIFO model has    3.4
                        io allotments of 8 flits on   room; each sequence checks
                        subports 0 and 2, bursts      that it reached its case,
                        aligned to the io clock: a    and the last one checks
                        NULL flit of subport 2        subport 2's flit against
                        beside subport 0's io         its own count
                        entries with the FIFO at 16,
                        and a CRC failure of
                        subport 2 whose next flit's
                        entries are dropped while
                        subport 0 offers io entries
                        with the FIFO at 15; then
                        256-byte flits on subport 0
                        with one io credit, its flit
                        failing twice beside subport
                        2's burst and the clean
                        third transmission refused
                        at entries 6 and 7 (CR-1),
                        or at entry 5 with subport
                        2's next flit offered alone
                        two clocks later and 15
                        places taken
test=masterup, staging  2x8 io bursts with subport 2  partitions served in turn   2.4, 3.4
                        ahead of subport 0 after      while the staging FIFO is
                        each retrain of subport 0,    backed up, staged entries
                        both subports bursting io     of committed flits kept at
                        with a failure on either      a rewind, scoreboards
                        subport while committed
                        entries wait in the staging
                        FIFO
test=stallcredit,       a ganged channel stalled      no refusal; places held or  3.1
linkdown                while cache flits go back to  owed from the oldest
                        back on credits: x16 68-byte  undelivered entry never
                        with channel 3 (the default   above allotment times n
                        setting) and 256-byte with    plus two entries a bank;
                        channel 1, 2x8 with either    the link layer runs out of
                        subport's channel stalled     credits
test=busyscope,         2x8, one message changing a   the other subport's busy    3.3
config                  single field of subport 0 or  stays low; the affected
                        2 (cm or io allotment,        busy is registered high at
                        partition) sent on either     k+10
                        subport
test=upedge, config     lnk_up_i raised in the clock  up at the sampled edge,     3.2, 3.3
                        before busy is registered     credits returned, busy
                        high for a setting, with the  held until that link goes
                        setting changing both or      down, setting applied only
                        only subport 2; absent        then; after a setting, the
                        subport 2 holding lnk_up_i    stream from the slice of
                        high while a setting makes    X+1 framed clean
                        it present
test=earlymark,         a failed flit F and the next  G dropped with the window,  3.4
replay                  flit G marked at its first    F and G delivered once
                        byte at k+4 or k+5 (x16,      each, in order
                        256-byte, mem and io) or at
                        k+3 to k+5 (2x8, 256-byte,
                        both subports)
test=heldmark,          F fails and so does its       G dropped with the window   3.4
replay                  replay F'; G follows F' and   of F' without a pulse, F
                        is marked when replayed, in   and G delivered once each,
                        the last slice of F' or the   in order
                        next, then pauses 2 or 3
                        slices (x16 and 2x8, both
                        flit modes, cm and io, G
                        clean or corrupted)
test=resetassert,       core and io resets asserted   valid high at sampling      4.2
resets                  at a random time inside a     edges c to c+2 and low
                        link clock, one subport       from c+3, first reset
                        streaming and the other       credit two link edges
                        holding its allotment behind  after c+2, no transfer in
                        a stalled channel             reset, every credit back
======================  ============================  ==========================  ==========

The bench may have twelve runs, so each sequence of releases 1.4 and 1.5
follows the run named beside it, from a master reset once that run's
traffic has drained, and runs alone under its own name. ``+case=N`` runs one
case of a sequence alone. Each sequence of release 1.4 fails on the RTL of
release 1.3 (the four runs that carry them fail there too) and passes on
release 1.4's. test=heldmark fails on the RTL of release 1.4 in its six
68-byte cases (test=replay fails there too) and passes on release 1.5's.

3 Design-review findings
========================

Each finding of the design review is covered by the run listed below.

=======  ====================================================  =================
Finding  Subject                                               Run
=======  ====================================================  =================
DR-1     io flit CRC failure never reaches the io channel       test=crc
DR-2     lone 256-byte io flit at x16 written in 7 clocks       test=workload
DR-3     io sink clocked by ``io_clk_o``                        every run
DR-4     link down and up with the bank full, ready low         test=linkdown
         and a setting pending
DR-5     link down in a discard window and mid-flit, clean      test=linkdown
         traffic after retraining
DR-6     master reset mid-traffic, no valid in reset, no X      test=resets
DR-7     master reset with ``lnk_up_i`` high in 4x4, retrain    test=masterup
DR-8     core reset with CRC failures inside it                 test=resets
RF-1     credits with a stalled channel of a ganged subport     test=stallcredit
RF-2     busy only on the subports that a setting affects       test=busyscope
RF-3     replay mark sampled before the pulse                   test=earlymark
RF-4     link up against busy as the link layer sampled it      test=upedge
RF-5     reset asserted at any time inside a link clock         test=resetassert
RV-1     setting applied to a subport that came up at k+10      test=upedge
RV-2     link side's edge of an io reset                        test=resetassert
RF-6     replay mark held in an engine across a failure         test=heldmark
=======  ====================================================  =================

4 Limits
========

The bench is 2-state in Verilator, so the check for unknown outputs acts
only in a 4-state simulator. The read-ahead of a fabric channel is not given
by the datasheet, so the running credit check allows 4 entries a channel and
the exact check waits for quiescence. The write latency is matched by the
data of macros 0 and 1 of each entry, so a write with a partial mask is not
matched.

5 Seed regression
=================

The seed regression runs outside continuous integration. ``tests/run_seeds.sh``
builds the bench once for a set of RTL and bench sources, or for a
gate-level netlist with the kit's cell models and the register-file models,
and runs 2,000 seeds of every run from seed 30001, with the five seeds below
30001 at which release 1.1 refused a clean io flit added to each (20095,
20133, 20145, 20218 and 20260), 8 at a time (``SEEDS_JOBS``). It prints a
pass and fail count for each run with its failing seeds, the first failure
of each kind, and fails when any run fails. The 28,070 runs of release
1.3's sources take about 24 minutes at 4 jobs after a build of about 4
minutes. Until release 1.3 the runs took 1,000 seeds of test=crc and 200 of
every other run from seed 1, and the tables of the earlier releases below
give those counts. In
the netlist the kit's flop models switch their outputs in the time step of
the clock edge, so the script delays them by 2 ps, so that a flop behind a
deeper clock buffer still takes the old value.

The targets of ``tests/seeds.mk`` are listed below. The targets of the
earlier releases, named in the tables of results below, run at the commit
that builds those releases.

==================  ==========================================================
Target              Sources
==================  ==========================================================
seeds               the RTL and the bench with its four patches
                    (``make source``), every run but those that run alone
                    inside others
seeds-netlist       ``NETLIST=``, a routed netlist with the same bench,
                    test=backpressure, iofull and ioroom at the 22 seeds
                    that release 1.1 refused
==================  ==========================================================

The results at seeds 1 to 1,000 (crc) and 1 to 200 are listed below. Every
run not listed passed all its seeds.

================================  ======  ========  ======================================
Sources                           Run     Passed    Failing seeds
================================  ======  ========  ======================================
release 1.0                       crc     991       116, 147, 254, 479, 494, 525, 679,
                                                    735, 937
RTL 1.0, bench 1.1                crc     0         all, in test=iofull (io channel
                                                    interleaves flit 618 entry 6 into
                                                    flit 626), and 10 of them before it
                                                    (116, 147, 160, 254, 275, 446, 477,
                                                    479, 494, 590)
release 1.1                       all     3,200     none
final netlist of 1.0, bench 1.1   crc     0 of 9    all nine, in test=iofull
final netlist of 1.0, bench 1.1   iofull  0 of 9    all nine
================================  ======  ========  ======================================

The seeds that fail before test=iofull under the bench of release 1.1 differ
from those of release 1.0, because the bench commits a clean flit a few
clocks later and its waits end later, so a seed draws other traffic. A seed
also draws other traffic on the netlist, whose runs do not follow those of
the RTL clock for clock (test=iofull fails 3 link clocks earlier there). test=iofull fails alone on the RTL of release 1.0 with
``io channel interleaves flit 5 entry 6 into flit 13``, at every seed. The
row of release 1.1 was repeated after the 2x8 sequence was added to
test=iofull, with the same result, and test=iofull alone passed at seeds 1
to 200.

The results of release 1.3's defaults (2,005 seeds a run, from 30001 with
the five refused seeds below it) are listed below.

=================================  ======================  ==========================================
Sources                            Runs                    Result
=================================  ======================  ==========================================
release 1.1                        13 runs                 backpressure fails at 26 seeds (the 22
                                                           of the fault and 31566, 31738, 31767,
                                                           31846), every other run passes
release 1.3, bench before the      14 runs                 28,070 of 28,070 pass
second CR-2 sequence
release 1.3, final bench           backpressure, ioroom    4,010 of 4,010 pass
RTL 1.1, final bench of 1.3        backpressure, ioroom    0 of 4,010 pass, each failing on a
                                                           refusal that the model leaves room for
routed netlist of release 1.3 at   backpressure, iofull,   66 of 66 pass (bench before the
709 ps (N4), at the 22 seeds       ioroom                  later-entries sequence)
routed netlist of the grade's      backpressure, iofull,   66 of 66 pass (final bench, model
release 1.3 at 625 ps (K6), at     ioroom                  built with SEEDS_OPT_FAST=-O0)
the 22 seeds
=================================  ======================  ==========================================

Release 1.4's sources were run at 305 seeds a run (``SEEDS_CRC=300
SEEDS_OTHER=300``, from 30001 with the five refused seeds), not the 2,005 of
the defaults, to fit the release's time: 4,270 of 4,270 runs of the 14 runs
passed, in 38 minutes at 4 jobs with the model built at ``-O0``. The
directed sequences of release 1.4 ran inside test=replay, linkdown, config
and resets at every seed. No netlist run was made for release 1.4; the
sign-off's own runs of the bench on the synthesized and final netlists
passed on both grades.

``+test=mixed`` at seed 40509, outside these ranges, fails under the benches
of releases 1.1 and 1.3 with ``io channel starts a second flit of subport 2
while subport 0 waits with a committed flit``. The RTL and the check's
48-clock bound hold: the check keeps a served count that the bench never
clears after a link down discards the flit it was kept for. The check is
in the locked bench, so the seed stays a listed miss (run record "io
channel turn check, mixed seed 40509").

6 Mutants
=========

The mutant check of the sign-off draws 30 mutants over all modules and 20 in
control logic, with the seed and settings of the sign-off configuration, and
runs every design run on each. The bench may have twelve runs, so the
staging sequence runs after the master-reset sequence in test=masterup
(+test=staging runs it alone), and the directed staging FIFO sequence after
the CRC sequence in test=crc (+test=iofull runs it alone). The counts of
caught mutants before and after the staging sequence and the io turn check
after write are listed below.

=======  ===========  =============  =============
Draw     Bar          Before         After
=======  ===========  =============  =============
all      26 of 30     28 (93.3 %)    28 (93.3 %)
control  14 of 20     14 (70.0 %)    16 (80.0 %)
=======  ===========  =============  =============

With the RTL and bench patches of release 1.1 the release run of the
sign-off configuration of the ECO caught 27 of 30 mutants (90.0 %) and 16 of
20 in control logic (80.0 %), with line coverage at 98.7 % and branch
coverage at 97.1 %. Its seven survivors are mutant 10 and the changes of
mutants 19, 32, 95, 99, 100 and 103 below, the first two of these drawn as
20 and 33. Mutant 10 is the one drawn in the room logic of the staging
FIFO. The 2x8 sequence of test=iofull, added after the release, catches it
(table below), and with it the mutant check of the same configuration, run
alone, catches 28 of 30 (93.3 %), mutant 10 by test=crc, and 16 of 20 in
control logic (80.0 %). The full sign-off of the 1.6 GHz grade, whose RTL
and bench are the same and whose draw was the same, gave the same counts
(run G2), with survivors 20, 33, 95, 99, 100 and 103.

The full sign-off runs of release 1.4 on both grades (runs L3 and H3) caught
28 of 30 mutants (93.3 %) and 16 of 20 in control logic (80.0 %), with line
coverage at 98.8 % and branch coverage at 97.3 %. Their survivors 20, 34,
95, 99, 100 and 103 make the changes of mutants 19, 32, 95, 99, 100 and 103
below, at lines that the mend moved (315, 128, 134, 115, 176 and 321).
Those of release 1.5 (runs L4 and H6) gave the same counts and coverage,
with survivors 20, 34, 95, 100, 101 and 104, the same six changes, two of
them one line further down (``igr_framer.sv`` line 116 and ``igr_steer.sv``
line 177).

The eight survivors of the earlier draw are listed below with their outcome.
Each was applied to a copy of the RTL and every run was repeated on it. For
a mutant called equivalent or unreachable, the condition under which it
would differ was watched in a copy of the RTL over the design runs and 400
further seeded runs, and it never occurred.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Place and change
     - Outcome
   * - 19 (all)
     - ``igr_fbuf_write.sv`` line 321, the flit-buffer drain loads its
       7-clock wait in ST_ZERO instead of ST_SET
     - Not caught. A drain with no new setting since the previous drain or
       the master reset skips the wait, so ``lnk_busy_o`` falls up to 7 link
       clocks earlier after a drain that has already finished (high for 13
       instead of 20 link clocks after the fall, with the io domain in
       reset). Outside an io reset the longer drain of the io buffer hides
       it. The datasheet bounds the busy time only by the drain itself, so
       no check can require the later fall.
   * - 32 (all)
     - ``igr_fbuf_write.sv`` line 121, bit 1 of the owner of bank 3 stuck at
       0 in the owner-0 test of the bank's write data
     - Equivalent. The test then also passes for owner 2, but the owner-2
       arm follows it and takes precedence, so the write data of bank 3 is
       the same for every owner.
   * - 95 (control)
     - ``igr_fbuf_write.sv`` line 127, slot 3 of bank 1 no longer masked
       from the third entry of subport 0
     - Unreachable. Three entries arrive in one clock only as entries 5 to 7
       of a 256-byte flit at x16. A flit starts at a place that is a
       multiple of 8, so the rotation is then 1 and slot 3 is bank 0. A
       refused flit stops the rotation elsewhere, but its failure masks the
       next flit from its third word on, before that flit's three-entry
       clock.
   * - 96 (control)
     - ``igr_iobuf_write.sv`` line 372, the write pointer of the partition
       of subport 0 ignores the writes
     - Caught by the staging sequence of test=masterup (io turn after write). While committed entries
       of subport 0 wait in the staging FIFO, the io side sees the old
       pointer, so written flits of subport 0 stay hidden and the channel
       starts two flits of subport 2 in the meantime.
   * - 97 (control)
     - ``igr_iobuf_write.sv`` line 378, the committed tag of subport 2 does
       not step at a commit
     - Caught by the staging sequence of test=masterup. Staged entries of later committed flits stay
       tentative and are dropped by the next rewind, so the channel delivers
       stale entries in their place.
   * - 99 (control)
     - ``igr_framer.sv`` line 115, copy 4 of the boundary offset of engine 0
       uses the 16-byte completion test at 32 bytes
     - Equivalent. Copy 4 selects only carry dwords 8 and 9. A slice that
       completes a flit at offset 9 to 12 leaves an offset of 0 to 3, so the
       next slice rewrites those two dwords before any slice reads them.
   * - 100 (control)
     - ``igr_steer.sv`` line 167, a start of flit on subport 0 taken while
       the subport is not up
     - Equivalent. The engine shows a start with the subport not up only in
       the clock in which its link falls. No entry is valid in that clock,
       the queue of pending results is emptied, and the first-entry flags
       and captured bytes that the start sets are cleared by the link down
       or replaced at the next flit before they are used.
   * - 103 (control)
     - ``igr_fbuf_write.sv`` line 327, bank 2 always set in the drain of
       subport 2
     - Equivalent. Subport 2 drains only in 2x8, where bank 2 belongs to it,
       and a new bifurcation takes effect only once the drain is over.

The survivor of the ECO draw is listed below with its outcome. The mutant
was applied to a copy of the patched RTL, and the runs were repeated on it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Place and change
     - Outcome
   * - 10 (all)
     - ``igr_iobuf_room.sv`` line 83, the second term of the refusal rule,
       ``waiting_all > 7'd18``, stuck at 0 in ``room_low``
     - Caught by the 2x8 sequence of test=iofull, which also runs at the
       end of test=crc. The term refuses alone only when at least two
       entries stay held after the clock while every entry that enters
       still finds a place. At x16 subport 0 has two lanes and at most one
       entry stays held, so the first term fires whenever the second does.
       At 2x8 the FIFO must hold 15 with no entry held when both subports
       offer two entries in the same clock. The FIFO then holds 16 and two
       entries are held, 18 waiting against 17. A line-rate burst of the
       whole io allotment holds only 14 when the last entries of both
       subports arrive together, so the sequence adds the places that
       refused entries keep. A copy of the RTL that reports every clock in
       which the second term alone refuses an entry reports it for both
       subports in the sequence (test=iofull, seed 1, FIFO at 15, entries 6
       and 7 offered), and in none of the twelve design runs of the release
       bench at seed 1. With the mutant, test=crc and test=iofull fail at
       each of seeds 1 to 200 (``io channel interleaves flit 628 entry 7
       into flit 635`` and ``flit 15 entry 7 into flit 22``). The mutant
       accepts the entries, and one of the two held entries finds no place
       in the next clock. Without the mutant both runs pass at the same
       seeds. With the bench of the release the mutant passes every design
       run at seed 1.

6.1 Release 1.3
---------------

The full sign-off runs of both release 1.3 configurations caught 28 of 30
mutants (93.3 %) and 16 of 20 in control logic (80.0 %). Their default
draw put two mutants into the new room logic, and the mutant check proved
both equivalent. To reach the new logic more often, the check of
``cxl_ingress-eco2`` was run alone with six more seeds (``--seed 2`` to
``--seed 7``), before the mirrored CR-2 sequence was added. Twelve of their
mutants fell in the new logic: eight were proved equivalent, two were
caught (by test=crc and test=masterup), and two survived the bench of that
time. Both are now caught by sequences added to test=ioroom for them, as
listed below. Over those six draws the check of all logic met its bar of 26
in two draws and missed it in four (23 to 25 of 30), on survivors outside
the new logic, and the control bar was met in all six. The default draw,
which sign-off uses, meets both bars.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Place and change
     - Outcome
   * - seed 5, 25 (all)
     - ``igr_iobuf_room.sv`` line 113, ``offered_fail[0]`` stuck at 0 in
       the number of subport 0's offered entries
     - Caught by the CR-2 sequence with subport 0 failing, added to
       test=ioroom for it: subport 0's flit F fails, the entries of F+1
       are dropped at k+5, and subport 2's ninth io flit is offered there
       with 15 places taken. With the mutant, test=ioroom fails at seeds 1
       and 2 (``lnk_crc_err_o[2] refuses clean KIND_IO flit 51``); without
       it, it passes. The first CR-2 sequence fails subport 2 only, which
       exercises ``offered_fail[2]``.
   * - seed 5, 22 (all)
     - ``igr_iobuf_write.sv`` line 500, ``~(refused_q & ~io_first)`` stuck
       at 1 in ``room_live``, so the later entries of a refused 256-byte
       flit count as entering
     - Caught by the later-entries sequence, added to test=ioroom for it.
       Subport 0's clean 256-byte flit is surely refused at entry 5 in
       clock c with 16 places taken, entries 6 and 7 follow at c+1, and
       subport 2's next flit is offered alone at c+2 with 15 places taken
       and nothing held. The sequence's own count accepts it at 16 lanes
       and 17 waiting. The mutant takes entries 6 and 7 as entering, with
       entry 7 held, and refuses it at 18 lanes. With the term removed in a
       copy of the RTL, test=ioroom and test=backpressure fail at each of
       seeds 1 to 20, and test=ioroom at each of its 2,005 default seeds
       (``lnk_crc_err_o[2] refuses clean io flit 104 offered alone at link
       clock 2139 with 15 places taken``). Without it, test=backpressure
       and test=ioroom pass at their 2,005 default seeds and test=iofull at
       seeds 30001 to 30200. The sequence run alone also fails on release
       1.1. The model's check calls this refusal wrong too, because its
       upper bound takes the later entries only in the clock that offers
       them and keeps none of them held. Where a later entry is offered in
       the same clock as the other subport's flit, the upper bound still
       leaves the refusal open.
