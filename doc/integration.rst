.. ============================================================================
.. integration.rst  Integration notes for the chip team
.. ============================================================================

==========================================
Integration of the CXL bifurcation ingress
==========================================

1 Block
=======

``cxl_ingress`` is the receive side of one x16 CXL port. It is hardened once
on ASAP7 as one flat level and placed 16 times in the switch. Each copy
contains 16 ``fakeregfile_128x64`` macros for the flit buffer and four
``fakeregfile_64x64`` macros for the io buffer. The outline is a 2:1
rectangle with the long edges west and east. Its ports and transfers are
described in Interface of the CXL bifurcation ingress, and its behaviour in
the specification.

The main figures are listed below, from the release run of version 1.0
(layout run R17, commit 67dcba3): the sign-off command and the project's
clock report of the same run.

============================  =============================  ==========================================
Figure                        Target                         Value
============================  =============================  ==========================================
Outline (width by height)     2:1, long edge west            127.656 x 255.312 um
Synthesized cells             at most 160,000                84,458
Insertion delay, clk_lnk      at most 380 ps                 358.7 ps at SS, 208.6 ps at FF
Insertion delay, divided      at most 450 ps                 356.1 ps (clk_core), 348.5 ps (clk_io) at SS
Static IR drop                at most 3% per rail            1.90% VDD, 2.56% VSS with assumed bumps
Power per copy                                               197.9 mW at SS in the workload run
============================  =============================  ==========================================

Release 1.1 is a functional ECO on that layout (run record "Release 1.1,
functional ECO on the 1.0 block"). It adds 199 cells and moves, removes or
resizes no cell of 1.0, so the outline, pins, pin order, clock tree and the
figures above stay as they are. The hand-off views are written from the ECO
layout. Its worst setup slack is +13.6 ps at SS, against +43.8 ps in 1.0,
and its worst hold slack +7.2 ps at FF.

2 Clocks
========

2.1 Link clock
--------------

``clk_lnk`` enters on the east edge at 1.41 GHz (709 ps) from the port PLL,
between bank rows 0 and 1 (y = 104.9 um).
The core clock (705 MHz) and the io clock (352.5 MHz) are divided from it
inside the block by clock gates, and their rising edges coincide with
rising edges of clk_lnk (the specification, section 4.1). The chip must clock
the link layer and the fabric stub from the same clk_lnk. The port
budgets count from the mean clock arrival at the block's port registers,
so the chip must balance the neighbours' clock arrival against the
insertion delay of the block, which the Liberty views give.

The budgets and loads by interface are listed below. The external delay is
the share of the clock period that the neighbour may use outside the pin,
for inputs and for outputs alike. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R``.

=======================  ============  ==============  =====
Interface                Clock         External delay  Load
=======================  ============  ==============  =====
``rx_`` and ``lnk_``     clk_lnk       284 ps (40%)    2 fF
``fab0_`` to ``fab3_``   clk_core      709 ps (50%)    4 fF
``io_``                  ``io_clk_o``  1.56 ns (55%)   10 fF
Every port in shift      clk_scan      5 ns (50%)      4 fF
=======================  ============  ==============  =====

2.2 Core phase
--------------

The fabric stub runs on clk_lnk and must transfer on the fabric channels only
at rising edges of clk_core. ``lnk_core_ph_o`` is high in each link clock
that begins with a core edge, so a link edge at which the stub samples it
low is a core edge. The stub must sample the ``fab`` outputs and change
``fab<c>_ready_i`` only at those edges. The phase counter of each copy has
no reset and starts in any state, so the core phase can differ from copy to
copy. Each stub must take the phase from its own copy, and the phase stays
fixed for as long as clk_lnk runs.

2.3 Forwarded io clock
----------------------

clk_io leaves the block on ``io_clk_o`` beside the io pins. The management
complex must sample the io outputs and launch ``io_ready_i`` on rising edges
of ``io_clk_o`` as it arrives there. The functional constraints time the io
pins against a generated clock on ``io_clk_o`` at the pin, at SS and FF.
The chip must route ``io_clk_o`` with the io channel and keep the skew
between them within its own share of the budget. The path of
``io_ready_i`` runs from ``io_clk_o`` at the pin through the chip wiring and
the complex's register and back, and all of it counts against the input
budget. ``io_clk_o`` runs through every reset at its own rate.

3 Resets
========

The three resets are asserted asynchronously and released inside the block
through three-stage synchronizers, so the chip may drive them from any
source without timing them to clk_lnk. ``rst_core_n`` and ``rst_io_n`` are
sampled by their synchronizers, so they take effect three of their domain's
clocks after the first edge that samples them low (Interface of the CXL
bifurcation ingress, section 4). clk_lnk must run while a reset is
asserted, because the minimum lengths count link clocks. The lengths are
those of the specification, section 4.2, and are repeated below with what
the neighbours must do.

==============  ==============  ===========================================================
Reset           Minimum length  Neighbours
==============  ==============  ===========================================================
``rst_lnk_n``   32 link clocks  Every link must retrain. The fabric receivers and the
                                management complex must drop a partial flit.
``rst_core_n``  22 link clocks  The fabric receivers must drop a partial flit. The link
                                layer carries on and receives the freed credits.
``rst_io_n``    44 link clocks  The management complex must drop a partial flit. The link
                                layer carries on and receives the freed credits.
==============  ==============  ===========================================================

No order between the resets is required, and they may overlap.
``rst_lnk_n`` alone resets every domain, so it is enough at power-up.
After a master reset the link layer must hold ``lnk_up_i`` low for at least
4 link clocks after ``rst_lnk_n`` rises and then raise it when the link has
trained (Interface of the CXL bifurcation ingress, section 2.6).

4 Link-layer obligations
========================

The link layer abuts the ingress pins and must keep the following rules.

- The quarter valids of one subport are asserted together.
- A flit is sent only on a credit of its class. Credits start at zero at
  link up and are counted from ``lnk_crd_cm_o`` and ``lnk_crd_io_o``, one
  per clock in which the bit is high. A configuration message needs an io
  credit. NULL flits need none.
- After a pulse on ``lnk_crc_err_o[s]`` the link layer requests a replay
  and marks the first replayed flit with ``lnk_replay_i[s]`` in the slice
  that holds its first byte.
- At a link down the link layer discards its credit count and ignores the
  error pulses and credit returns that it samples at the first two link
  edges after it drops ``lnk_up_i[s]``.
- ``lnk_up_i[s]`` stays low for at least two link clocks and then until
  ``lnk_busy_o[s]`` is sampled low. It may rise only in a clock in which
  ``lnk_busy_o[s]`` is low. A high ``lnk_busy_o[s]`` on a subport that is
  up means that a pending setting waits for that link to go down.

5 Floorplan and pins
====================

The signal pins are on the west edge. From the south corner they are placed
in the order listed below, which is the order of the neighbours.

#. ``rx_data_i`` bytes 0 to 63, with each subport's ``lnk_`` pins and its
   quarter valid beside its quarter
#. ``lnk_core_ph_o`` and fabric channels 0 to 3
#. the io channel with ``io_clk_o``

The link layer and the fabric stub share the channel west of the pin stack.
The east edge carries the clocks, the resets and the scan ports. The north
and south edges abut the neighbouring copies and carry no pins. The order
assumes that every copy is placed R0. A copy flipped north to south reverses
the west-edge order, and its neighbours must be flipped with it.

The table ``doc/pin_order.csv`` lists every signal pin with its edge, its
order number along that edge from the south corner, its direction,
interface group (rx, lnk, fab0 to fab3, io, scan, clk, rst), layer and
centre in um. Pins are grouped by name, so ``lnk_core_ph_o`` is in lnk and
``io_clk_o`` in io. The table was written from the final DEF of run R17
by ``make pin-table``. CI fails when it differs from the placed pins, and
the LEF that ``make views`` writes has the same pins in side, layer and
position.

6 Power
=======

The supply pins are the block's straps on M8 and M9, which carry no signal.
The block routes signals on M2 to M7, and its standard cells take their
rails on M1 and M2. The chip grid must land on the M8 and M9 straps over the
whole block and route no signal across it.

The block's static IR-drop limit is 3% per rail, taken with its own power
(1.5 mW for each ``fakeregfile_128x64`` and 0.8 mW for each
``fakeregfile_64x64`` on top of their Liberty power, at SS) and fed at the
points where the chip grid lands. The chip has no bump map yet, so the
block was judged with bumps assumed at a 50 um pitch for each rail, the
rails staggered by 25 um, each on a 16 um square pad (the specification,
section 6.5). A bump map with a wider pitch or smaller pads raises the
block's drop, and the block must then be judged again. The drops of the chip grid and of the block add at the cells. The
chip must therefore budget its own share of its drop limit so that its drop
at the block's supply pins plus the block's 3% stays within the limit of the
chip.

7 Hand-off views
================

The views handed to the chip are listed below. ``make views`` writes them
from the final layout into ``build/views``, after ``make gds``. The kit's
Liberty for both register-file macros is a typical-only view (0.7 V,
25 C). The block's timing on macro paths is therefore derated by 10% at
sign-off, and every figure that rests on those paths is an estimate.

==========  =====================================  ================================
View        Content                                File in ``build/views``
==========  =====================================  ================================
GDS         Layout of the block. The kit has no    ``cxl_ingress.gds``
            layout for the register files, so
            they stay empty cells that the chip
            must fill
LEF         Abstract with the signal pins on M4    ``cxl_ingress.lef``
            and M6 at the die edge, obstructions
            over the whole block on M1 to M7, and
            the supply pins VDD and VSS on M8 and
            M9
Liberty     Timing model for each mode (func,      ``cxl_ingress_<mode>_<corner>.lib``
            shift) at SS and FF
Netlist     Verilog netlist after routing, scan    ``cxl_ingress.v``
            chains included
SPEF        Parasitics of the routed block (one    ``cxl_ingress.spef``
            set of RC rules serves SS and FF)
SDC         Stand-alone constraints for each mode  ``cxl_ingress_<mode>_<corner>.sdc``
            at SS and FF
Pin order   The pin table of section 5             ``pin_order.csv``
Reports     Clock insertion and skew, crossing     ``reports/``
            skew and timed-path counts for each
            clock pair, at SS and FF
==========  =====================================  ================================

Every file above is written by ``make views``, which reads the ECO layout
that ``make eco-gds`` (or ``make release``) builds. ``make pin-table`` writes the
committed copy of the pin table, ``make views-check`` runs the checks of the
views (LEF pins against the DEF, the SDCs read back alone, the models in
context, the pin table), and ``make views-check-bad`` shows each of them
failing on its bad case.

7.1 Constraints
---------------

A port budget counts from the clock arrival of one register near the mean
arrival, which the project's constraints look up in the routed design. The
register differs between SS and FF, so each mode has one SDC for each
corner. Each is written by the timer with every clock, exception and port
budget resolved and needs no other file. Read back alone, each gave the
same worst setup and hold slack and the same number of timed endpoints as
the project's constraints on run R17 (run record "Hand-off views",
section 8).

7.2 Timing models
-----------------

Each timing model is written in a session with one corner loaded, from the
mode's constraints without their driving cells, so that the model's input
arcs do not count the driver twice. The func models were timed in a top
that holds one copy, with the budgets of section 2.1, and compared with the
routed block for every interface. The chip must time them as listed below.

* Every arc is related to ``clk_lnk``. The fabric ports move only on core
  edges and the io ports only on io edges, so their paths to and from the
  neighbours need multicycle paths of 2 and 4 link periods.
* The delay arcs are nominal and take the chip's 5% derate on cell delays.
  The setup and hold arcs already hold the block's derates.
* The reset arcs are setup arcs to ``clk_lnk`` that subtract the
  synchronizers' clock arrival. The block bounds each reset to one link
  period from its pin to the synchronizers, with 638 ps to spare at SS, so
  the chip need not time the resets.
* The models cannot share a clock path with a neighbour, so they lose the
  block's credit for common clock paths: 9 to 30 ps on the fabric and io
  ports, and up to 40.1 ps on the io outputs against ``io_clk_o``. On run
  R17 the models leave 14.5 ps of hold on the io outputs at FF.

With the neighbours' clocks placed where the block's constraints place
them, the models gave the block's slack on run R17 to within 1.7 ps on
every interface once the lost credit is taken off (run record "Hand-off
views", section 8).

8 Test modes
============

The block has the two modes listed below.

=========  =============  ===========  ==========================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==========================================
func       0              0            clk_lnk with clk_core and clk_io divided
shift      1              1            clk_scan at 100 MHz on every register
=========  =============  ===========  ==========================================

In shift, a clock mux at the root selects ``clk_scan``, and the clock gates
pass it, so every register shifts on clk_scan through the 16 chains from
``scan_in`` to ``scan_out``. ``io_clk_o`` then carries clk_scan, and
``lnk_core_ph_o`` has no meaning, so the neighbours must ignore both. A
capture with ``scan_en`` low is not one of the timed modes, and its timing
is unchecked.

The 16 chains run from ``scan_in[k]`` to ``scan_out[k]`` and hold 13,967
scan flops. The flops of the clock divider and of the reset synchronizers
are left out. The kit's scan flop has only an inverted output, so whether
a chain delivers its data inverted or in phase depends on the flops that
it links through that output. The tester must take each chain's polarity
from the table below, which the scan shift simulation of the release run
measured on the routed netlist.

======  =====  ==========
Chain   Flops  Polarity
======  =====  ==========
0-12    899    inverting
13      893    inverting
14      1096   in phase
15      291    inverting
======  =====  ==========

9 The 1.6 GHz grade
===================

Release 1.2 adds a second grade of the block for a 1.6 GHz port PLL
(specification section 7). It has the function of release 1.1 and keeps
1.0's outline, pins, pin order, supply pins and macro array, so either
grade fits each of the 16 places and the chip's floorplan and pin routing
do not change between them. Its 16 scan chains have the lengths and
polarities of section 8, and since they are stitched by placement, the
order of the flops in each chain is the grade's own. Its tree, cells and
wiring are its own too, so its views must be used with it and never mixed with those of
1.1. The differences that the chip sees are listed below, from the grade's
sign-off run G2 (run record "Layout and closure of the 1.6 GHz grade").

=========================  ========================  ==========================
Figure                     Release 1.1               Grade 1600
=========================  ========================  ==========================
clk_lnk period             709 ps                    625 ps
clk_core, clk_io periods   1418, 2836 ps             1250, 2500 ps
``rx_``, ``lnk_`` budget    284 ps                    250 ps
``fab`` budget             709 ps                    625 ps
``io_`` budget             1560 ps                   1375 ps
Insertion, clk_lnk at SS   358.7 ps                  379.0 ps
Worst setup, hold          +13.6 ps, +7.2 ps         +20.9 ps, +9.25 ps
Power at SS, workload      197.8 mW                  226.5 mW
Static drop, VDD / VSS     1.90 / 2.56%              2.36 / 2.97%
SLVT share                 8.5%                      15.2%
=========================  ========================  ==========================

The chip must budget the grade's drop, which leaves the block 0.03 points
of its 3% on VSS with the assumed bumps, against 0.44 points for 1.1. A
bump map with a wider pitch than assumed would put the grade over its
limit first. The grade's power is higher with the clock and with its lower
thresholds, and its leakage is higher for its SLVT share.

``make views`` writes the grade's views into ``build/grade_1600/views``,
beside those of 1.1 in ``build/views``, with the same file names and the
grade's constraints (``constraints/grade_1600``). Its Liberty models, SDC
and reports are for the grade's periods, and its LEF and pin table equal
1.1's. ``make views-check`` and ``make views-check-bad`` check both sets.

10 Release 1.3
==============

Release 1.3 changes the io staging FIFO's room decision in both grades, by
ECOs on the routed blocks of releases 1.1 and 1.2 (specification section
2.4). A partner that keeps to its credits no longer sees a clean io flit
refused beside another subport's CXL.cache, CXL.mem or NULL entries, a
discard window or a refusal. Ports, pins, pin order, outline, macro array,
grid, clock tree and scan chains are those of the start, and no cell of
the start moved, so each release 1.3 layout replaces its start in the same
place. The figures that the chip sees are listed below, from the sign-off
runs of section 6 of the run record "Release 1.3, exact staging FIFO room".

=========================  ========================  ==========================
Figure                     Release 1.3 (1.41 GHz)    Release 1.3 (1.6 GHz)
=========================  ========================  ==========================
Start                      release 1.1 (E13)         release 1.2 (G2)
Worst setup, hold          +28.5 ps, +6.33 ps        +9.0 ps, +7.89 ps
Insertion, clk_lnk at SS   359.8 ps                  377.1 ps
Power at SS, workload      197.96 mW                 226.76 mW
Static drop, VDD / VSS     1.91 / 2.56%              2.36 / 2.97%
SLVT share                 8.6%                      15.4%
=========================  ========================  ==========================

In the 1.6 GHz layout four clock branches of the io region take the
low-threshold master of the same size, since the ECO's wires had slowed
them past the insertion target. The scan chains are unchanged in both.

``make views`` writes release 1.3's views into ``build/eco2/views`` and
``build/grade_1600_eco/views``, beside those of releases 1.1 and 1.2, with
the same file names and the constraints of each grade. Their LEF and pin
table equal those of the start. ``make views-check`` and ``make
views-check-bad`` check all four sets.
