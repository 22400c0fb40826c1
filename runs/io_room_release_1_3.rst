.. ============================================================================
.. io_room_release_1_3.rst  Record of release 1.3, exact staging FIFO room
.. ============================================================================

====================================
Release 1.3, exact staging FIFO room
====================================

1 Fault
=======

A seed sweep of release 1.1's sources (1.0's RTL and bench with the first
RTL and bench patches) found ``+test=backpressure`` failing on 22 of 1,800
seeds (20001 to 20300 and 30001 to 31500), on subport 0 or 2::

    BENCH FAIL ... lnk_crc_err_o[0] refuses clean KIND_IO flit 681, though the staging FIFO model leaves room for its entries (13 to 13 places taken)

The failing seeds are 20095, 20133, 20145, 20218, 20260, 30029, 30123,
30436, 30479, 30666, 30667, 30687, 30709, 30733, 30751, 30789, 30958,
31151, 31213, 31280, 31451 and 31459. Release 1.0's RTL passes the first
five under the same bench.

Seed 20095 was traced on the io writer and the steer stage, one line a
link clock (``cnt`` the FIFO count, ``iov`` the io entries entering,
``fl`` the refusal flags, ``fr`` the entries that the engines complete,
``iovd`` those that the steer stage passes as io)::

    cyc=6024 cnt=15 carry=0101 iov0=000 iov2=000 fl0=110 room0=100 | fr0=000 fr2=000 pid0=ffff pid2=9999
    cyc=6025 cnt=16 carry=0000 iov0=000 iov2=000 fl0=100 room0=110 | fr0=011 fr2=011 sof=0101 pid0=ffff pid2=9999 iovd0=011 iovd2=000
    cyc=6026 cnt=15 carry=0000 iov0=011 iov2=000 first=0001 ref=0001 fl0=110 room0=100

At 2x8 with partitions of 32 entries and io allotments of 8 flits of 68
bytes, the io burst brings the FIFO to 16 at link clock 6025. In that clock
both engines complete two entries: subport 0 of an io flit, subport 2 of a
NULL flit (protocol ID 0x9999), which the steer stage drops. Release 1.1's
room logic counted subport 2's entries whatever their class, found
15 + 2 + 2 = 19 waiting against the bound of 18 and set the flags for two
and three entries, so subport 0's clean flit was refused at 6026. The exact
count is 17, which has room. The refusal broke two promises: a line-rate
burst of every outstanding io credit fits (specification section 3.1), and
a partner that keeps to its credits sees a clean flit refused only after a
CRC failure (interface section 2.5).

2 Rule and review
=================

The rule is written in specification section 2.4 and interface section
2.5. The FIFO count and the held entries of the next clock leave out the
entries refused, later entries of a refused flit and entries killed by a
rewind or a link down. Another subport's entries count only if its flit is
io and outside a discard window, it has not been refused, and its subport
reports no CRC failure or refusal result in the clock. The count stays
conservative in exactly three cases: configuration messages, an io reset,
and a link that falls on another subport.

The rule and the RTL plan were reviewed before the RTL was written, with
findings CR-5 to CR-8 (design review section 5). The reviewer wrote the
rule as a private RTL copy and ran 7,300 bench runs on it, all passing,
including the 1,800 backpressure seeds above. CR-5 showed that the first
budget did not close, which the structure of section 3 answers. CR-6 and
CR-7 corrected the text, CR-8 the list of removed cells.

3 RTL and timing budget
=======================

The RTL change is ``eco/rtl2.patch``, applied after ``eco/rtl.patch``. The
steer stage gives the class of the entries that the engines complete, from
registers only (the protocol ID register, the current class and keep
registers, the window and replay mark), and its CRC failure or refusal
result. The io writer gives the room unit the live entries of the clock. No
register is added, and the io write path is unchanged (write latency 7 of
7).

The room flags are the io writer's worst cone (1.1: +13.6 ps at 709 ps, the
grade: +30.2 ps at 625 ps at sign-off). The cone was synthesized alone
against budgets taken from each start database (``flow/eco2_budget.tcl``:
each tap's arrival, 1.2 ps a micron to the flags and 160 ps for wires
inside the new logic). Its forms are listed below. The first two failed
their budgets on two inputs: the io reset, which arrives from its
synchronizer at the east edge, and the protocol ID, from the framing band.
The io reset was then left out of the room, since it empties the FIFO
(a listed conservative case).

=====================================================  =========  ==========
Form of the room logic (synthesis alone)               709 ps     625 ps
=====================================================  =========  ==========
adders and compares, io reset in the kill              -93.2      -
adders and compares, io reset left out                 -40.2      -
count decoded, sum selects the threshold               +4.5       -58.7
thresholds shifted by own entries, other selects       -22.3      -54.8
=====================================================  =========  ==========

The last form, in the patch, reads the count only through a decode into
thresholds. Each subport's own entries shift the thresholds and the other
subport's entries select one, so no adder stands between the count and a
flag, and a late class or CRC term only changes which threshold is read. It
was proved equal to the third form by a SAT miter of the two modules. Its
budget misses are those of the budgets' wire allowance; the routed layouts
of section 5 meet timing with it.

4 Bench and seeds
=================

The second bench patch, ``eco/bench2.patch``, adds ``+test=ioroom``, which
also runs after ``+test=backpressure``. Its sequences check that they
reached their case, and print the link clock where it happens:

- the case of seed 20095, a NULL flit of subport 2 beside subport 0's io
  entries with the FIFO at 16 after clock 628, at link clock 630;
- CR-2, a CRC failure of subport 2's flit F (last word at 945) whose next
  flit's entries are dropped at 950, where subport 0 offers two io entries
  with the FIFO at 15.

- CR-1, at 2x8 with subport 0 on 256-byte flits and an io allotment of
  one, whose io flit fails twice so that the rewound entries hold places:
  the FIFO holds 16 after clock c-1, subport 0's clean replay is surely
  refused at c, and subport 2's clean flit offers two entries at c+1, at
  link clock 1789;
- CR-2 again with subport 0 failing, added for a surviving mutant of the
  room (testplan section 6.1);
- the later entries of a refused flit, in CR-1's setting: subport 0's
  clean 256-byte flit is surely refused at entry 5 in clock c with 16
  places taken, its entries 6 and 7 take no place at c+1, and subport 2's
  flit offered alone at c+2 with 15 places taken must be accepted. The
  sequence computes that room itself and fails a refusal of the flit. It
  was added for the second surviving mutant of section 6.1 of the
  testplan, which now fails test=ioroom and test=backpressure at every seed
  from 1 to 20.

Each fails on release 1.1's RTL with the model's refusal message and passes
on release 1.3's. The seed regression, ``tests/seeds.mk``, now runs 2,000
seeds of every run from 30001 with the five refused seeds below 30001
added. Its results are listed below.

=================================  ======================  =======  ==========================================
Sources                            Runs                    Seeds    Result
=================================  ======================  =======  ==========================================
release 1.1 (``make seeds-eco``)   13 runs                 2,005    backpressure 1,979 pass, 26 fail: the 22
                                                                    seeds above and 31566, 31738, 31767,
                                                                    31846; every other run passes
release 1.3 (``make seeds-eco2``)  14 runs with ioroom     2,005    28,070 of 28,070 pass
release 1.3, final bench           backpressure, ioroom    2,005    4,010 of 4,010 pass
RTL 1.1, final bench of 1.3        backpressure, ioroom    2,005    0 of 4,010 pass, each on a refusal that the model leaves room for (the 26 seeds first in their own sequence, the rest in the room sequences)
=================================  ======================  =======  ==========================================

The run of ``make seeds-eco2`` used the bench before the CR-2 sequence with
subport 0 failing was added, and the two rows below it repeat the runs that
hold the room sequences with the bench of that sequence. With the
later-entries sequence added, release 1.3's sources pass backpressure and
ioroom at the same 2,005 seeds (4,010 of 4,010) and iofull at 200 seeds
from 30001.

The 22 seeds that release 1.1 refused were run on the routed netlist of N4
with the kit's cell models (``make seeds-netlist-eco2
NETLIST=build/eco2/reports/6_final.v``, bench before the later-entries
sequence): backpressure, iofull and ioroom passed at all of them, 66 of 66
runs. The netlist bench took 75 minutes to build with one compile job,
since one of its files needs 14 GB.

The same 66 runs passed on the routed netlist of K6 at the grade's link
clock, with the later-entries sequence (``PERIOD_NS=0.625 make
seeds-netlist-eco2 NETLIST=build/grade_1600_eco/reports/6_final.v
SEEDS_NETLIST_NAME=grade_eco``). Its build at -Os was killed twice for
memory beside the release run's sign-off runs, so it was built with
``SEEDS_OPT_FAST=-O0`` (22 minutes with one compile job). That call ran the
22 backpressure runs at 4 jobs and was then stopped, and a second call of
``tests/run_seeds.sh`` on a copy of the built bench ran iofull and ioroom
(44 runs with 7 jobs in 1,037 s). All 66 passed.

5 ECO stages
============

Each ECO is a scripted stage on its start database (``eco/eco2.mk``,
``flow/eco2.tcl``). The taps are register pins named in a table and found
by query, and the io reset and master reset are joined at the branch of
their buffer trees nearest the flags. Every tapped net gets a buffer beside
its driver, which alone drives the new pins: without it, a weak register
with a long tap lost 40 ps on its own paths (``rd_shadow_q`` into the io
credit counter, +0.25 ps). The pins taken over leave cones without a load,
whose cells are removed by query up to registers and cells still loaded.
New cells are placed with every cell of the start locked, repaired with the
start's cells held, routed incrementally, then repaired twice more on
extracted wires and routed again. Changes that repair made to cells of the
start are taken back before legalization, and the stage stops if any cell
of the start has moved or changed after routing.

On release 1.1 (``cxl_ingress-eco2``) the new room logic takes over the
room inputs of 1.1's six last OR gates. On the grade
(``cxl_ingress_1600-eco``) the room logic was merged into the partitions'
flag logic by synthesis, so the whole next value of the six flags is
rebuilt (``eco/flags2_eco.sv``) and takes over their D pins.

The runs are listed below. WNS is the flow's final report at SS (router
extraction for 1.41 GHz, OpenROAD extraction for the grade).

====  ==================================================  ========  ==============================================
Run   Change                                              WNS (ps)  Result and cause
====  ==================================================  ========  ==============================================
N1    room logic, count decoded, margin 50                -33.2     one round of repair on estimates
N2    tap buffers, repair on extracted wires              +8.3      start cells held; 366 added, 159 removed
N3    wires cut at 40 um, second repair round             +11.1     -
N4    thresholds shifted by own entries (the patch)       +14.4     254 added, 159 removed, 95 tap buffers
K1    flag logic rebuilt, margin 20                       -51.4     start paths slowed by taps (+0.25 ps)
K2    K1 with tap buffers                                 -53.8     start paths restored, new logic spread out
K3    one repair round on extracted wires                 -24.3     x1 cells on long new wires
K4    two rounds, 40 um wires, margin 50                  -21.5     depth of the adders (16 cells)
K5    thresholds shifted by own entries (the patch)       +18.3     420 added, 253 removed, 169 tap buffers;
                                                                    clk_lnk insertion 381.6 ps in the clock report
K6    K5, late clock branches to low threshold            +8.7      4 branch buffers swapped, insertion 377.1 ps
====  ==================================================  ========  ==============================================

The grade's clk_lnk insertion was 379.0 ps at SS before the ECO. K5 left
it at 381.6 ps in the project's clock report, at the io register files'
write clocks and the io writer's registers: the new wires beside those
clock branches slowed them by up to 2.6 ps. A first remedy swapped the
four io write-clock leaf buffers to the low threshold; it moved the latest
sink to an io writer register at 381.2 ps and cost the write data 12 ps of
setup, and was dropped. K6 swaps the branch buffer two levels above every
clk_lnk sink that the stage's own extraction finds later than 376 ps (that
extraction reads these sinks 2.4 to 3.3 ps earlier than the clock report),
which moves whole branches and keeps the skew among their sinks. Four
branch buffers were swapped, and setup lost 9.6 ps on paths captured in
those branches.

6 Sign-off
==========

Both configurations ran a full sign-off with ``--record`` in the working
checkout, with the lock compared. Their figures are listed below against
their starts' release runs. The release run of commit 1989e62 (section 7
of this record) gave the same figures for both.

=====================================  ==============  ==============  ==============  ==============
Figure                                 1.1 (E13)       1.3 (N4)        1.2 (G2)        1.3 grade (K6)
=====================================  ==============  ==============  ==============  ==============
Setup, worst (func SS)                 +13.6 ps        +28.5 ps        +20.9 ps        +9.0 ps
Hold, worst (FF)                       +7.2 ps         +6.33 ps        +9.25 ps        +7.89 ps
Cells added, removed, moved, resized   199, 0, 0, 0    418, 159, 0, 0  -               663, 253, 0, 4
Nets rerouted                          250             1,023           -               1,968
Static drop, VDD / VSS                 1.90 / 2.56%    1.91 / 2.56%    2.36 / 2.97%    2.36 / 2.97%
Power at SS, workload                  197.80 mW       197.96 mW       226.5 mW        226.76 mW
Cell area                              14,833 um2      14,855 um2      14,908 um2      14,946 um2
Wire length                            967,024 um      974,918 um      982,711 um      994,968 um
Mutants, all and control               28, 16          28, 16          28, 16          28, 16
Coverage, lines and branches           98.7, 97.1%     98.8, 97.2%     98.7, 97.1%     98.8, 97.2%
=====================================  ==============  ==============  ==============  ==============

The worst setup path of N4 is release 1.1's path from the io read pointer
into a refusal flag through the partitions' flag logic (+28.5 ps), and the
new room logic's paths have more margin. Hold in N4 is the shift path from
``fab1_ready_i`` that sets 1.1's hold, at +6.33 ps against 1.1's +7.2 ps.
The grade's drop stays under 3% (CR-4).

The project's scripts ran on both layouts: scan shift through all 16
chains (the ECOs add no flop, so no chain changed), the four-state runs
on RTL and netlist, SLVT, the clock and path reports at SS and FF, the
floorplan check, and the equivalence checker on the routed netlist against
release 1.3's RTL (EQUIVALENT for both). The floorplan check first failed
its scan-enable fanout bound on every final DEF, 1.0's included, because
its DEF reader took the routing points of a net for pins; it now reads
only the connections, and reports the same tree as on the placed DEF. The
views of both layouts passed ``make views-check``, and each bad case
failed.

7 Release run
=============

``make -j2 -Otarget release`` ran in a clean clone of commit 1989e62, with
an empty build folder, an empty HOME and the lock beside the checkout, and
exited 0 after 139 minutes. The five configurations passed with the
release bars:

==========================  ==========  ==========================================
Configuration               Verdict     Items
==========================  ==========  ==========================================
cxl_ingress                 PASS        29 passed
cxl_ingress-eco             PASS        30 passed
cxl_ingress_1600            PASS        30 passed
cxl_ingress-eco2            PASS        30 passed
cxl_ingress_1600-eco        PASS        30 passed
==========================  ==========  ==========================================

``record`` passed on 19 of 19 figures of each, and every figure equals its
row in ``runs/signoff.csv`` up to the rounding of the file. The final DEFs
of cxl_ingress-eco2 and cxl_ingress_1600-eco are the same files (equal MD5
sums) as those of N4 and K6 in the working checkout. The project's scripts
passed after each part, and the bad cases that run with them failed as they
should. Two release runs before it did not finish: one of commit 5d8918a
with three parts side by side ran out of memory (the kernel ended the
sign-off runs of three parts; cxl_ingress passed) and was ended by a
restart of the machine, and one of commit 0464a48 stopped after 45 minutes
with cxl_ingress and cxl_ingress_1600 passed, since release 1.3's ECO on
the 1.1 layout started before release 1.1's ECO netlist was written. Commit
1989e62 adds that prerequisite.

The command's check lines of the two new configurations in that run's log,
in the order in which their checks ended, cxl_ingress-eco2 first::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  frozen       4 of 4 items passed, 230 s
    PASS  crossings    3 of 3 items passed, 306 s
    PASS  lvs          7 of 7 items passed, 316 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  electrical   13 of 13 items passed, 664 s
    PASS  parasitics   3 of 3 items passed, 667 s
    PASS  slack        42 of 42 items passed, 673 s
    PASS  macros       11 of 11 items passed, 673 s
    PASS  corners      11 of 11 items passed, 675 s
    PASS  coverage     3 of 3 items passed, 862 s
    PASS  rtl          7 of 7 items passed, 1191 s
    PASS  power        3 of 3 items passed, 1371 s
    PASS  routing      6 of 6 items passed, 1411 s
    PASS  gatesim      24 of 24 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1529 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  exceptions   3 of 3 items passed, 2181 s
    PASS  clocks       16 of 16 items passed, 2182 s
    PASS  constrained  19 of 19 items passed, 2182 s
    PASS  sdc          21 of 21 items passed, 2183 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cxl_ingress-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and cxl_ingress_1600-eco::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  frozen       4 of 4 items passed, 284 s
    PASS  electrical   13 of 13 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 396 s
    PASS  slack        42 of 42 items passed, 402 s
    PASS  corners      11 of 11 items passed, 404 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  equiv        6 of 6 items passed, 594 s
    PASS  crossings    3 of 3 items passed, 716 s
    PASS  bench        16 of 16 items passed, 935 s
    PASS  coverage     3 of 3 items passed, 1095 s
    PASS  macros       11 of 11 items passed, 1302 s
    PASS  power        3 of 3 items passed, 1328 s
    PASS  routing      6 of 6 items passed, 1535 s
    PASS  rtl          7 of 7 items passed, 1590 s
    PASS  ir           2 of 2 items passed, 1618 s
    PASS  gatesim      24 of 24 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1703 s
    PASS  mutants      2 of 2 items passed, 1935 s
    PASS  exceptions   3 of 3 items passed, 2178 s
    PASS  clocks       16 of 16 items passed, 2178 s
    PASS  constrained  19 of 19 items passed, 2178 s
    PASS  sdc          21 of 21 items passed, 2179 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cxl_ingress_1600-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

8 Open or unchecked
===================

- Four of six extra draws of the mutant check miss the bar of all logic on
  survivors outside the new logic (testplan section 6.1). The mutant check
  of sign-off was run again on N4 with the later-entries sequence (bench,
  coverage, gate-level runs and mutants only): 28 of 30 and 16 of 20, as
  before.
- ``+test=mixed`` at seed 40509 fails on a served count of the locked
  bench, not on the RTL (run record "io channel turn check, mixed seed
  40509"), and stays a listed miss.
- The grade's setup margin fell from +18.5 ps (K5) to +9.0 ps (K6) when four
  clock branches were made faster for the insertion target; paths captured
  in those branches pay for it.
- The stage's repair on extracted wires uses the router's extraction, which
  reads differently from the final report's, and the clock branch
  threshold of 376 ps rests on the 2.4 to 3.3 ps measured between them on
  this layout.
- The register files' figures rest on their typical-only view and are
  estimates, as in the earlier releases.
