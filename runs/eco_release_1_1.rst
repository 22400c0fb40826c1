.. ============================================================================
.. eco_release_1_1.rst  Record of the release 1.1 ECO, runs E1 to E13
.. ============================================================================

============================================
Release 1.1, functional ECO on the 1.0 block
============================================

1 Fault
=======

After release 1.0, ``+test=crc`` of the RTL bench failed on 9 of 1,216
seeds (11 to 1226): 116, 147, 254, 479, 494, 525, 679, 735 and 937. Every
other run passed over the same seeds or over 11 to 226. Seed 116 stops with

::

    BENCH FAIL t=1185094 cycle=1671 io channel interleaves flit 137 entry 6 into flit 169

Flit 169 was written at io addresses 8 to 13 and 15 in link clocks 1559 to
1565. Address 14 was never written, so the io channel read entry 6 of flit
137, left there at link clock 1378, and delivered it inside flit 169. Seed
479 delivers an all-zero beat instead.

The trace of seed 116 gives the cause. A CRC failure at about link clock
1088 rewound flits whose entries were still in the 16-entry io staging
FIFO. Those entries are dropped at the head of the FIFO but keep their
places until they reach it, so the count of the FIFO did not fall. The
replay burst that followed filled it to 16. In a clock with one place
free, three entries were offered, and the push of the second lane found no
place and was dropped without a signal, while the partition's tentative
pointer counted all three entries. The entry for address 14 was lost, and
flit 169 was still committed.

The interface requires a write that finds no place to be refused, with its
flit treated as failed, as for a full partition. Release 1.0 built that
refusal for the partitions but not for the staging FIFO. The rule is now in
the specification, section 2.4. The entries offered in a clock are accepted
only when each entry entering the FIFO finds one of its 16 places (one entry
leaving in the same clock) and at most 17 wait, held entries included.
Otherwise every flit that offers io entries in that clock is refused.

2 Fix and tests
===============

The RTL change is ``eco/rtl.patch``. It adds the unit ``igr_iobuf_room``,
which decides the refusal one clock ahead from registered state: the FIFO
count, the held entries, the io entries that the steer stage passes in the
clock (all taken as accepted) and the entries that the framing engines will
offer next (of any class). Its flags are ORed into the partitions' refusal
flags ``free_low_q``. The structure of the other units is unchanged and no
flop is added. The decision is conservative, so a flit can be refused
where an exact count would have found room, but never while the FIFO held
11 entries or fewer in the clock before. The change was reviewed before the ECO, as section 3 of
the design review records.

The bench change is ``eco/bench.patch``. It adds a model of the staging
FIFO to the scoreboard, which checks every refusal against the rule, and the
directed run ``+test=iofull``. At x16 with 256-byte flits it spends the
whole io allotment of four flits at line rate, four times, with a different
flit of each burst failing its CRC, so that the replay meets the entries of
the rewound flits in the FIFO. ``make eco-src`` applies both
patches to a copy of the sources in ``build/eco/src``, so that 1.0's RTL
and scripts stay as they were.

The seed regression, ``tests/seeds.mk``, runs 1,000 seeds of ``crc`` and
200 of every other run. Its results on the patches as committed at
0788604 (unchanged since) are listed below.

=============================  ======================  ===========  ===========================================
Target                         RTL and bench           Runs         Result
=============================  ======================  ===========  ===========================================
``make seeds-1.0``             1.0, 1.0                3,200        3,191 pass, crc fails at the 9 seeds above
``make seeds-1.0-bench``       1.0, patched            3,200        2,200 pass, crc fails at all 1,000 seeds
``make seeds-eco``             patched, patched        3,200        3,200 pass
``make seeds-netlist``         ECO netlist, patched    18           18 pass: crc and iofull at the 9 seeds
=============================  ======================  ===========  ===========================================

``make seeds-netlist`` ran on the routed ECO netlist of E13 (commit
499f553) with the kit's cell models, in about 50 minutes of build and 209 s
of runs at 4 jobs. On 1.0's RTL, the patched bench fails every crc seed, because the crc run
ends with the directed sequence of ``+test=iofull``, which loses an entry on
1.0 at every seed with::

    BENCH FAIL ... io channel interleaves flit 5 entry 6 into flit 13

3 ECO stage
===========

``make eco-gds`` runs the ECO as a scripted stage on the routed 1.0
database. It redoes every step when the content of 1.0's final database or
of any ECO script changes, and takes about one minute at 8 threads.

1. ``flow/eco_budget.tcl`` reads 1.0's final database and SPEF and writes
   the arrival and required times at the taps as the constraints of the new
   logic. An input from a register elsewhere also pays for the wire to the
   refusal registers, at 1.2 ps a micron.
2. Synthesis of the room logic alone (``eco/room_eco.sv`` around the
   patched ``igr_iobuf_room``) against those budgets, with the six last OR
   gates fixed as kit cells.
3. ``flow/eco_splice.py`` turns that netlist and ``eco/room_taps.csv`` into
   database edits, and ``flow/eco.tcl`` applies them: new cells and nets,
   19 taps on register outputs, and 6 refusal registers whose D pins move
   from the old next value to the OR gates.
4. The new cells are placed with every 1.0 cell locked, the last OR gates
   beside their registers and the rest at the centroid of their cells and
   anchors, then legalized. Repair runs on the new cells and nets only, with
   every 1.0 cell and net marked ``dont_touch``, and without cell moves. The
   script stops if any 1.0 cell has moved or changed.
5. Incremental global and detailed routing, fill, then the flow's final
   report and GDS merge.

``flow/eco_netlist.tcl`` applies the same splice to 1.0's synthesized
netlist, which is the reference of sign-off's equivalence check. A
resynthesis of the patched RTL was tried first as that reference. Its CRC
trees came out in another structure than 1.0's, and the check left two CRC
registers undecided (``gen_engine[0]...u_crc64.partial_q[132]`` and
``gen_engine[1]...u_crc64.partial_q[4]``).

The netlist change of the final run E13 is listed below, from the netlists
of 1.0 and of the ECO.

============================================  ========
Item                                          Count
============================================  ========
Cells spliced (148 room logic, 6 OR gates)    154
Cells added by repair (buffers, inverters)    45
1.0 cells removed, moved or resized           0
Nets touched by the splice                    179
Taps on 1.0 registers                         25
============================================  ========

4 Trials
========

The runs below led to the final ECO. WNS is the flow's own final figure at
SS; sign-off figures are marked.

====  ==================================================  ===================  ==============================================
Run   Change                                              WNS (ps)             Result and cause
====  ==================================================  ===================  ==============================================
E1    exact rule, taps on D pins, cells at the centroid   -153.5               weak 1.0 drivers loaded by the new fanout
E2    E1 with anchors in the placement seeds              -94.0                the same drivers
E3    rule from registered state                          -243.3               long unbuffered taps from the framers
E4    repair of the new logic                             +1.1                 1.0 cell moved 54 nm, rejected
E5    kit cells outside the flow's list barred            -18.9                slow paths through the room logic
E6    budgets with wire distance, margin 20 ps            -15.6                slow paths into the refusal flags
E7    last gates beside their registers                   +0.3                 no 1.0 cell moved
E8    60 ps wire allowance on every input                 -46.5                274 cells, RCX-0577 in extraction
E9    60 ps except on D-pin taps                          -18.6                5 1.0 cells changed, rejected
E10   E9 with the change check                            -                    stopped on a handle error in the check
E11   close_reachable repair                              +12.5, sign-off      rtl failed: tap of ``io_valid_q[8]``
                                                          +30.2 / +7.5 hold    missing
E12   E11 with that tap                                   -5.0, sign-off +2.8  old path through NOR2 and OAI21 far from
                                                                               the register
E13   kit OR2 as last gates, repair margin 50 ps          -4.0, sign-off       final
                                                          +13.6 / +7.2 hold
====  ==================================================  ===================  ==============================================

A trial with a 220 ps wire allowance changed a 1.0 hold buffer and was
rejected. The RTL itself was tried in two earlier forms before the one
above: an exact rule with the steer stage's current io flags (-57 ps on the
path into the refusal flags) and a rule that counted offered entries of
every class (-17.8 ps).

5 Before and after
==================

The table below compares the release run of 1.0 (R17) with the full
sign-off run of the ECO configuration at commit ff63e90
(``build/signoff/cxl_ingress-eco``).

=============================  ===================  ===================
Figure                         1.0 (R17)            1.1 (E13)
=============================  ===================  ===================
Setup slack, worst             +43.8 ps (func SS)   +13.6 ps (func SS)
Hold slack, worst              +7.1 ps (shift FF)   +7.2 ps (shift FF)
Placed cells                   99,750               99,949
Cell area                      14,814 um2           14,833 um2
Wire length                    965,433 um           967,024 um
Power at SS, workload          197.85 mW            197.80 mW
Cells added, removed, moved    -                    199, 0, 0
Nets rerouted                  -                    250
Static drop, VDD / VSS         1.90 / 2.56%         1.90 / 2.56%
Router DRC markers             0                    0
Sign-off DRC and LVS           pass                 pass
=============================  ===================  ===================

The run gave ``SIGNOFF PASS cxl_ingress-eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, with the lock compared, in 34
minutes. It wrote the configuration's 17 figures into ``runs/signoff.csv``
with ``--record``. Its frozen and goal items read::

    frozen | placement  | pass | 0 changes
    frozen | clock_tree | pass | 0 changes
    goals  | cells_moved   | pass | 0 (at most 0)
    goals  | cells_removed | pass | 0 (at most 0)

The worst setup path is now the room logic's, from the FIFO count into a
refusal flag, through 14 cells with the last OR gate beside its register::

    Startpoint: u_iobuf_write/count_q[4]$_SDFF_PP0_
    Endpoint: u_iobuf_write/free_low_q[6]$_SDFF_PP1_
      0.9697 v u_iobuf_write/u_room/g_final_3.u_final/Y (OR2x2_ASAP7_75t_SL)
      0.9833   data required time
      0.0136   slack (MET)

Hold at FF and every other target of the specification keep 1.0's margins:
the worst hold is still the shift path from ``fab1_ready_i`` (+7.2 ps),
func hold at FF is +9.5 ps, sign-off's clock skew figure is 26.6 ps and
its latest mean clock arrival 361.5 ps (clk_scan, shift, SS). Sign-off's DRC, LVS, static
drop, crossings and equivalence passed as in 1.0. The bench, coverage
(lines 98.7%, branches 97.1%) and mutants (90.0%, control 80.0%) ran on the
patched RTL and bench. Sign-off's bench has at most twelve runs, so
``+test=crc`` runs the directed sequence of ``+test=iofull`` after its own.

``make release`` at commit 499f553, in a clean clone with an empty build
folder and the lock beside it, rebuilt 1.0 and the ECO and gave the same
figures for both configurations (``record`` passed on 19 of 19 each)::

    SIGNOFF PASS cxl_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cxl_ingress-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO step in that run reported, as in E13::

    eco: 154 cells added, 179 nets touched
    eco: after routing, 0 cells of 1.0 changed

6 Not run or unchecked
======================

The items below were not run, or rest on less than a proof.

- The flow's own final report reads -4.0 ps of setup on E13, where sign-off
  reads +13.6 ps at the same corner. The difference was not traced.
- Sign-off's rtl check leaves 817 CRC compare points to random runs, as in
  1.0. The project's equivalence run (``make eco-equiv``) proved the routed
  ECO netlist equal to the patched RTL with ``scan_en`` held at 0.
- Sign-off's DRC deck ran on 68 of the die's 338 windows, as it does for
  1.0.
- The unit harness of section 3 of the design review is not part of the
  repository.
