.. ============================================================================
.. grade_1600_start.rst  Release 1.1 timed under the 1.6 GHz grade
.. ============================================================================

==============================================
1.6 GHz grade, starting point from release 1.1
==============================================

1 Release 1.1 under the grade's constraints
===========================================

The 1.6 GHz grade runs clk_lnk at 625 ps, with clk_core at 1.25 ns and
clk_io at 2.5 ns from the on-block clock gates. Release 1.1's routed block
(the ECO layout, 100,000 instances and 20 register files) was timed
unchanged under the grade's constraints, to find what the grade has to
close. The layout was read from its final DEF with sign-off's extracted
parasitics of it, and the constraints from ``constraints/grade_1600``.

1.1 Method
----------

``make -j 2 grade-endpoints`` runs ``flow/grade_1600/endpoint_classes.tcl``
in OpenROAD, one session for each mode (func, shift) and corner (SS, FF),
two threads each. Clocks are propagated, the SDC's 5% derates (10% on the
register files) apply on chip, and recovery, removal and clock gating
checks are on. The port budgets are resolved against the extracted clock
arrivals, so the SPEF is read before the constraints and again after them.

Every timed endpoint is counted once at its worst path. The class comes
from the register's instance path (``u_framer/u_crc64``, ``u_iobuf_write``)
or, at a register file, from the macro family and pin. An endpoint is
listed under each clock pair that reaches it, at its worst slack there.
A path that starts or ends at a port is named by its port group
(``rx_``/``lnk_``, ``fab``, ``io_``, ``scan``, ``rst_``) in place of the
clock. Hold fails below 0 ps, setup below 0 ps for the grade and below the
margin given for the 1.0 count.

Each session writes ``summary.txt``, the list of every timed endpoint with
its slack, launch, capture, class and startpoint (``setup_endpoints.tsv``,
``hold_endpoints.tsv``) and the worst path of each failing class, under
``build/grade_1600/endpoints/release_1_1/MODE_CORNER``. A session takes
about 3.5 minutes and 2.2 GB.

1.2 Totals
----------

The grade fails setup at SS in functional mode alone, at 534 of 30,731
endpoints. Hold is met at both corners in both modes.

=====  =====  ======  ======  =======  ==========
Mode   Check  Corner  Timed   Failing  Worst (ps)
=====  =====  ======  ======  =======  ==========
func   setup  SS      30,731  534      -67.9
func   setup  FF      30,731  0        +148.7
func   hold   SS      30,722  0        +19.8
func   hold   FF      30,722  0        +9.5
shift  setup  SS      30,731  0        +165.7
shift  setup  FF      30,731  0        +374.4
shift  hold   SS      30,722  0        +17.8
shift  hold   FF      30,722  0        +7.2
=====  =====  ======  ======  =======  ==========

The figures agree with sign-off's record of release 1.1 where the
constraints did not change. Hold at SS and FF in func (19.8 and 9.5 ps)
and in shift (17.8 and 7.2 ps) match it, and the worst func setup at SS
(-67.9 ps) is sign-off's +13.6 ps less the 81.5 ps that a clk_lnk capture
loses.

1.3 Functional mode by clock pair
---------------------------------

The table below gives failing endpoints and worst slack in ps at each
corner. The timed count is that of setup at SS.

=====================  ======  ===========  ===========  ==========  ==========
Clock pair             Timed   Setup SS     Setup FF     Hold SS     Hold FF
=====================  ======  ===========  ===========  ==========  ==========
clk_lnk -> clk_lnk     23,676  492 / -67.9  0 / +219.8   0 / +19.8   0 / +9.5
clk_io -> clk_lnk      1,632   10 / -37.2   0 / +222.4   0 / +103.6  0 / +40.8
clk_core -> clk_lnk    623     16 / -35.9   0 / +241.2   0 / +79.2   0 / +33.5
clk_lnk -> clk_io      58      16 / -17.4   0 / +205.2   0 / +50.0   0 / +22.4
clk_lnk -> clk_core    72      0 / +12.8    0 / +249.4   0 / +80.7   0 / +23.7
scan -> clk_lnk        14      0 / +18.5    0 / +170.7   0 / +51.5   0 / +26.5
clk_lnk -> scan        14      0 / +26.1    0 / +167.9   0 / +154.4  0 / +74.9
rx\_/lnk\_ -> clk_lnk  515     0 / +43.2    0 / +192.4   0 / +71.2   0 / +21.0
scan -> clk_io         1       0 / +46.9    0 / +148.7   0 / +79.7   0 / +49.7
clk_io -> scan         1       0 / +90.8    0 / +189.1   0 / +220.0  0 / +135.2
scan -> clk_core       1       0 / +97.0    0 / +212.4   0 / +69.0   0 / +31.6
clk_core -> scan       1       0 / +109.6   0 / +207.2   0 / +203.8  0 / +119.7
clk_lnk -> rx\_/lnk\_  11      0 / +115.2   0 / +228.3   0 / +130.8  0 / +54.6
clk_core -> fab        1,040   0 / +233.1   0 / +431.6   0 / +121.2  0 / +54.5
fab -> clk_core        1,040   0 / +246.3   0 / +400.0   0 / +43.6   0 / +17.4
rst\_ -> clk_io        3       0 / +554.6   0 / +591.9   -           -
rst\_ -> clk_core      3       0 / +558.7   0 / +594.2   -           -
rst\_ -> clk_lnk       3       0 / +599.3   0 / +614.2   -           -
io\_ -> clk_io         261     0 / +676.1   0 / +861.2   0 / +60.8   0 / +22.7
clk_io -> io\_         261     0 / +769.6   0 / +924.8   0 / +78.3   0 / +35.3
clk_core -> clk_core   1,209   0 / +788.7   0 / +976.5   0 / +26.7   0 / +9.6
clk_io -> clk_io       292     0 / +2203.0  0 / +2322.9  0 / +31.3   0 / +12.4
=====================  ======  ===========  ===========  ==========  ==========

Every failure is captured on clk_lnk or is a clk_lnk launch into clk_io.
The slower clocks keep far more slack than they lose: paths within clk_core
and clk_io and the fabric and io ports keep at least 233 ps.

1.4 Functional mode by class
----------------------------

Rows marked (est.) end at a register-file pin, whose timing rests on the
typical view derated by 10%, so their figures are estimates.

===============================  ======  ===========  ==========  ==========  ==========
Class                            Timed   Setup SS     Setup FF    Hold SS     Hold FF
===============================  ======  ===========  ==========  ==========  ==========
u_iobuf_write                    10,280  28 / -67.9   0 / +170.7  0 / +19.8   0 / +10.5
u_iobuf_ram* macros (est.)       312     112 / -37.6  0 / +205.2  0 / +86.7   0 / +19.6
u_credits                        156     10 / -35.9   0 / +250.0  0 / +42.5   0 / +14.9
u_framer                         4,954   88 / -29.4   0 / +181.5  0 / +27.3   0 / +11.0
u_framer/u_crc64                 2,972   239 / -26.6  0 / +233.3  0 / +25.4   0 / +9.5
u_fbuf_write                     1,534   17 / -24.5   0 / +204.0  0 / +28.1   0 / +9.5
u_framer/u_crc16                 524     29 / -19.8   0 / +224.4  0 / +40.4   0 / +14.7
u_iobuf_read                     582     9 / -17.4    0 / +148.7  0 / +31.3   0 / +12.4
u_config                         546     1 / -2.9     0 / +182.1  0 / +25.3   0 / +9.8
u_fbuf_bank*_ram* macros (est.)  1,280   1 / -2.7     0 / +242.0  0 / +72.1   0 / +16.1
u_steer                          3,011   0 / +2.3     0 / +227.4  0 / +26.2   0 / +10.7
u_fbuf_read                      2,192   0 / +12.8    0 / +212.4  0 / +26.7   0 / +9.6
scan outputs                     16      0 / +26.1    0 / +167.9  0 / +154.4  0 / +74.9
u_rx                             1,040   0 / +43.2    0 / +192.4  0 / +31.7   0 / +9.8
rx\_/lnk\_ outputs               11      0 / +115.2   0 / +228.3  0 / +130.8  0 / +54.6
u_clocks/u_gate_io               1       0 / +132.6   0 / +354.7  0 / +333.2  0 / +177.9
u_clocks/u_gate_core             1       0 / +194.1   0 / +384.8  0 / +315.6  0 / +169.6
fab outputs                      1,040   0 / +233.1   0 / +431.6  0 / +121.2  0 / +54.5
u_clocks                         3       0 / +388.7   0 / +504.6  0 / +67.2   0 / +26.8
u_clocks/u_sync_lnk              5       0 / +448.8   0 / +537.9  0 / +66.3   0 / +25.9
u_clocks/u_sync_io               5       0 / +554.6   0 / +591.9  0 / +55.4   0 / +18.9
u_clocks/u_sync_core             5       0 / +558.7   0 / +594.2  0 / +64.1   0 / +25.6
io\_ outputs                     261     0 / +769.6   0 / +924.8  0 / +78.3   0 / +35.3
===============================  ======  ===========  ==========  ==========  ==========

The failing registers at SS are listed below.

========================================  =====  =======  ==========
Class and register                        Timed  Failing  Worst (ps)
========================================  =====  =======  ==========
u_iobuf_write free_low_q                  6      6        -67.9
u_iobuf_ram* macros wdata_in (est.)       256    98       -37.6
u_credits cm_r                            22     7        -35.9
u_framer entry_q                          1,024  58       -29.4
u_iobuf_write tent_phys_q                 12     4        -28.3
u_framer/u_crc64 state_q                  320    124      -26.6
u_framer/u_crc64 partial_q                384    115      -26.1
u_fbuf_write next_q                       32     10       -24.5
u_iobuf_write wr_ptr_q                    14     6        -22.4
u_iobuf_write held_q                      14     3        -21.0
u_framer/u_crc16 partial_q                256    29       -19.8
u_iobuf_read rd_q                         14     9        -17.4
u_iobuf_ram* macros waddr_in (est.)       24     5        -16.5
u_fbuf_write sel_q                        8      6        -16.2
u_framer valid_q                          5      1        -12.8
u_framer carry_q                          1,024  27       -12.4
u_iobuf_ram* macros raddr_in (est.)       24     7        -10.7
u_iobuf_ram* macros wen_in (est.)         4      2        -9.8
u_iobuf_write state_q                     6      2        -7.9
u_framer flit_pid                         32     1        -7.9
u_iobuf_write slot_q                      4,400  5        -7.7
u_credits io_r                            18     3        -6.3
u_iobuf_write tent_ptr_q                  14     1        -6.2
u_iobuf_write round_q                     12     1        -5.9
u_config affected_q                       2      1        -2.9
u_fbuf_bank*_ram* macros wdata_in (est.)  1,024  1        -2.7
u_fbuf_write place_q                      19     1        -2.1
u_framer rst_hold_q                       4      1        -0.1
========================================  =====  =======  ==========

The classes are those that the plan expected: CRC-64 state and partial
sums, CRC-16 partial sums, the framer's entry registers behind the offset
select, the io register files' write data from the steer stage
(``u_steer/ent_data`` to ``wdata_in``), the io writer and reader, the
flit-buffer writer and the credit counters. Two more appear. The worst
endpoints are the io writer's refusal flags ``free_low_q``, fed by the
room unit that the ECO added, and one register of ``u_config`` fails by
2.9 ps. No failing endpoint is on a path launched at a register file, so
only the 113 endpoints at register-file pins rest on the typical view.

1.5 Worst paths
---------------

The worst path of each failing class at SS in func is given below as
startpoint, endpoint, data arrival and slack, in ps.

::

    u_iobuf_write/count_q[4]                    u_iobuf_write/free_low_q[6]               969.8  -67.9
    u_steer/ent_data[257]                       u_iobuf_ram0/u_macro/wdata_in[1]          913.1  -37.6
    u_fbuf_read/rd_q[4]                         u_credits/cm_r[31]                        921.0  -35.9
    u_framer/g_offset[2].offset_q[5]            u_framer/entry_q[166]                     912.2  -29.4
    u_framer/u_crc64/state_q[0]                 u_framer/u_crc64/state_q[161]             936.2  -26.6
    u_framer/res_ok                             u_fbuf_write/next_q[14]                   910.0  -24.5
    u_framer/entry_q[27]                        u_framer/u_crc16/partial_q[9]             919.0  -19.8
    u_iobuf_write/vis_q[16]                     u_iobuf_read/rd_q[20]                    2713.8  -17.4
    u_config/act_f256_q[2]                      u_config/affected_q[2]                    900.3   -2.9
    u_config/act_bank_q[2]                      u_fbuf_bank0_ram2/u_macro/wdata_in[47]    880.8   -2.7

The framer's names are those of engine 0 (``gen_engine[0].gen_framer``).
The worst path runs from the io writer's count through 12 gates of the room
unit to the refusal flag (lines of the report):

::

    Startpoint: u_iobuf_write/count_q[4]$_SDFF_PP0_
    Endpoint: u_iobuf_write/free_low_q[6]$_SDFF_PP1_
      64.0  526.3 ^ u_iobuf_write/u_room/_151_/Y (OA21x2_ASAP7_75t_R)
      34.6  969.7 v u_iobuf_write/u_room/g_final_3.u_final/Y (OR2x2_ASAP7_75t_SL)
            969.8   data arrival time
     -18.8  896.8   clock uncertainty
      21.7  918.5   clock reconvergence pessimism
     -16.6  901.9   library setup time
            -67.9   slack (VIOLATED)

1.6 Scan shift
--------------

Shift runs every register on clk_scan at 10 ns, so its setup slack is
large. The least is the reset bound of 5,625 ps into the reset
synchronizers, 84 ps less than 1.0's.

======================  ======  ===========  ===========  ==========  =========
Clock pair              Timed   Setup SS     Setup FF     Hold SS     Hold FF
======================  ======  ===========  ===========  ==========  =========
rst\_ -> clk_scan       9       0 / +165.7   0 / +374.4   -           -
fab -> clk_scan         1,104   0 / +4173.0  0 / +4386.6  0 / +17.8   0 / +7.2
io\_ -> clk_scan        289     0 / +4213.6  0 / +4425.9  0 / +39.1   0 / +14.2
clk_scan -> fab         1,040   0 / +4340.2  0 / +4543.9  0 / +123.8  0 / +53.9
scan -> clk_scan        16      0 / +4356.7  0 / +4513.3  0 / +46.7   0 / +25.2
clk_scan -> scan        16      0 / +4369.8  0 / +4511.1  0 / +153.6  0 / +74.5
rx\_/lnk\_ -> clk_scan  520     0 / +4381.4  0 / +4534.9  0 / +66.3   0 / +19.7
clk_scan -> io\_        261     0 / +4418.6  0 / +4577.0  0 / +124.6  0 / +57.7
clk_scan -> rx\_/lnk\_  11      0 / +4458.9  0 / +4571.5  0 / +130.0  0 / +54.2
clk_scan -> clk_scan    27,465  0 / +9017.6  0 / +9304.3  0 / +19.8   0 / +9.5
======================  ======  ===========  ===========  ==========  =========

===============================  ======  ===========  ===========  ==========  ==========
Class                            Timed   Setup SS     Setup FF     Hold SS     Hold FF
===============================  ======  ===========  ===========  ==========  ==========
u_clocks/u_sync_io               5       0 / +165.7   0 / +374.4   0 / +55.4   0 / +18.9
u_clocks/u_sync_core             5       0 / +169.7   0 / +376.7   0 / +64.1   0 / +25.6
u_clocks/u_sync_lnk              5       0 / +210.3   0 / +396.7   0 / +66.3   0 / +25.9
u_fbuf_read                      2,192   0 / +4173.0  0 / +4397.7  0 / +17.8   0 / +7.2
u_fbuf_bank*_ram* macros (est.)  1,280   0 / +4197.7  0 / +4386.6  0 / +72.1   0 / +16.1
u_iobuf_ram* macros (est.)       312     0 / +4213.6  0 / +4425.9  0 / +86.7   0 / +19.6
u_iobuf_read                     582     0 / +4217.0  0 / +4444.6  0 / +31.3   0 / +12.4
fab outputs                      1,040   0 / +4340.2  0 / +4543.9  0 / +123.8  0 / +53.9
u_iobuf_write                    10,280  0 / +4356.7  0 / +4513.3  0 / +19.8   0 / +10.5
scan outputs                     16      0 / +4369.8  0 / +4511.1  0 / +153.6  0 / +74.5
u_rx                             1,040   0 / +4381.4  0 / +4534.9  0 / +31.7   0 / +9.8
u_framer                         4,954   0 / +4386.3  0 / +4524.0  0 / +27.3   0 / +11.0
u_config                         546     0 / +4386.4  0 / +4524.6  0 / +25.3   0 / +9.8
io\_ outputs                     261     0 / +4418.6  0 / +4577.0  0 / +124.6  0 / +57.7
u_steer                          3,011   0 / +4435.2  0 / +4570.0  0 / +26.2   0 / +10.7
u_fbuf_write                     1,534   0 / +4436.6  0 / +4546.5  0 / +28.1   0 / +9.5
u_framer/u_crc16                 524     0 / +4446.5  0 / +4566.9  0 / +40.4   0 / +14.7
rx\_/lnk\_ outputs               11      0 / +4458.9  0 / +4571.5  0 / +130.0  0 / +54.2
u_framer/u_crc64                 2,972   0 / +4465.3  0 / +4576.6  0 / +25.4   0 / +9.5
u_credits                        156     0 / +9057.8  0 / +9343.8  0 / +42.5   0 / +14.9
u_clocks/u_gate_io               1       0 / +9226.3  0 / +9448.4  0 / +333.2  0 / +177.9
u_clocks/u_gate_core             1       0 / +9287.8  0 / +9478.6  0 / +315.6  0 / +169.6
u_clocks                         3       0 / +9482.4  0 / +9598.4  0 / +67.2   0 / +26.8
===============================  ======  ===========  ===========  ==========  ==========

1.7 Against the plan's estimate
-------------------------------

The plan counted 551 setup endpoints on 1.0's layout with less than
81.5 ps of slack at SS. ``make grade-endpoints-1.0`` runs the same script
on 1.0's routed block and sign-off's SPEF of it, under 1.0's constraints,
with that margin. It finds 552: 551 register and register-file endpoints, as many as the
plan counted, and the port ``scan_out``. Its worst slack, +43.8 ps, is sign-off's.

===================  ==============  ==============  ===========  ==============
Launch -> capture    1.0 below 81.5  1.0 worst (ps)  1.1 failing  1.1 worst (ps)
===================  ==============  ==============  ===========  ==============
clk_lnk -> clk_lnk   498             +43.8           492          -67.9
clk_io -> clk_lnk    12              +46.0           10           -37.2
clk_core -> clk_lnk  15              +47.8           16           -35.9
clk_lnk -> clk_io    25              +56.5           16           -17.4
scan -> clk_lnk      1               +65.5           0            +18.5
clk_lnk -> scan      1               +74.1           0            +26.1
===================  ==============  ==============  ===========  ==============

Release 1.1 fails at 534 endpoints, 18 fewer than the plan's count, so the
551 was not a lower bound. The 81.5 ps is the loss of a clk_lnk capture
(84 ps of period less 2.55 ps of uncertainty). A clk_lnk launch into clk_io
loses only 74 ps, so 9 of the 25 such endpoints below 81.5 ps on 1.0 still
pass, and ``scan_out`` loses 47.5 ps. The larger losses of the slower clocks
(163 ps within clk_core, 326 ps within clk_io, 79 ps at fab and 141 ps at
io) fail nothing, because those paths had 312 ps or more on 1.0. The loss
at the ``rx_`` and ``lnk_`` ports is 47.5 ps, not the plan's 31.5 ps: both the
period and the budget shrink, by 84 and 34 ps. The timed slacks bear this
out (+90.3 to +43.2 ps into clk_lnk, +163.1 to +115.2 ps out of it).

Applied pair by pair to 1.0's list of endpoints (``setup_endpoints.tsv``),
the losses give 537 endpoints. The remaining difference of three comes
from the differences between the two layouts.

1.8 Not run
-----------

- The TT corner, the electrical checks (slew, capacitance, fanout), pulse
  width and clock skew. Sign-off was not run on this layout under the grade.
- Release 1.1's layout under 1.0's constraints, so the split between the
  ECO and the constraints is taken from sign-off's record of release 1.1.
- A Liberty view of the register files at SS and FF. Their figures remain
  estimates on the typical view.

Two inputs were changed on the way in, in copies in the build folder. The
DEF names of the ECO's room unit carry bare dividers
(``u_iobuf_write/u_room/_149_``), where every other flat name escapes them,
and the SPEF reader left 158 nets of that unit without parasitics and 27
in part. The copy escapes them, after which only the nets of four input
ports (``lnk_up_i[1]``, ``[3]``, ``lnk_replay_i[1]``, ``[3]``) have no
parasitics. ``flow/routed_load.tcl``
reads the DEF unchanged and so leaves those nets unannotated with sign-off's
SPEF. The kit's ICG cells make their clock arc conditional on ENA and SE,
which the timer turns off where scan_mode holds SE at 1, so that clk_scan
reached no clk_core or clk_io register in shift. The copies of the sequential
Liberty drop that condition. The functional results are identical with
either view.
