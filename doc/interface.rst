.. ============================================================================
.. interface.rst  Ports, transfers and configuration of the ingress
.. ============================================================================

==========================================================
Interface of the CXL bifurcation ingress (``cxl_ingress``)
==========================================================

1 Ports
=======

``cxl_ingress`` has four signal interfaces: the ingress word from the
logical PHY, the link layer, four fabric channels and one io channel. Clocks,
resets and scan have pins of their own. Port names start with the prefix of
their interface. The clock column names the clock at whose rising edges an
input is sampled and an output changes. Every output other than
``io_clk_o`` is driven from a register, and no output depends
combinationally on an input.

The reset value is the value that an output takes at the first edge of its
clock after a reset of its domain is asserted, and holds until the domain
leaves reset (Section 4). Data outputs that are not reset carry meaning
only while their valid is high, and ``scan_out`` only in shift mode.

1.1 Parameters
--------------

The top has the two parameters listed below.

==============  =======  ======================================================
Parameter       Default  Meaning
==============  =======  ======================================================
``FRAMERS``     2        Number of framing engines (2 to 4), which sets the
                         bifurcations present (the specification, section 1.1)
``CFG_VENDOR``  0xABCD   Vendor ID of a configuration message
==============  =======  ======================================================

1.2 Clocks, resets and scan
---------------------------

The clock, reset and scan pins are listed below.

==============  ===  =====  ========  ========================================  ===========
Port            Dir  Width  Clock     Meaning                                   Reset value
==============  ===  =====  ========  ========================================  ===========
``clk_lnk``     in   1                Link clock, 709 ps
``clk_scan``    in   1                Scan clock, 10 ns, used in shift only
``rst_lnk_n``   in   1      async     Master reset, asserted low
``rst_core_n``  in   1      async     Reset of the core domain, asserted low
``rst_io_n``    in   1      async     Reset of the io domain, asserted low
``scan_mode``   in   1      static    High in shift mode, selects clk_scan
``scan_en``     in   1      static    High in shift mode
``scan_in``     in   16     clk_scan  Serial inputs of the 16 scan chains
``scan_out``    out  16     clk_scan  Serial outputs of the 16 scan chains      not reset
==============  ===  =====  ========  ========================================  ===========

1.3 Ingress word
----------------

The ingress word has no handshake and is listed below. Quarter q is bytes
16q to 16q+15 of the word.

==============  ===  =====  =======  ============================================
Port            Dir  Width  Clock    Meaning
==============  ===  =====  =======  ============================================
``rx_data_i``   in   512    clk_lnk  Word from the logical PHY, FEC corrected,
                                     byte i on bits 8i+7 to 8i
``rx_valid_i``  in   4      clk_lnk  Bit q high when quarter q holds valid data
==============  ===  =====  =======  ============================================

1.4 Link layer
--------------

The link-layer ports are listed below. Bit s of a four-bit port belongs to
subport s. The outputs are reset by ``rst_lnk_n`` alone.

=================  ===  =====  =======  =========================================  ==============
Port               Dir  Width  Clock    Meaning                                    Reset value
=================  ===  =====  =======  =========================================  ==============
``lnk_up_i``       in   4      clk_lnk  Link of subport s is up (Section 2.6)
``lnk_replay_i``   in   4      clk_lnk  The slice of subport s holds the first
                                        byte of the first replayed flit
``lnk_crc_err_o``  out  4      clk_lnk  Pulse for a failed or refused flit of      0
                                        subport s outside a discard window
``lnk_crd_cm_o``   out  4      clk_lnk  One CXL.cache or CXL.mem credit of         0
                                        subport s is returned in this clock
``lnk_crd_io_o``   out  4      clk_lnk  One CXL.io credit of subport s is          0
                                        returned in this clock
``lnk_busy_o``     out  4      clk_lnk  Subport s must stay down (Section 2.6)     0
``lnk_core_ph_o``  out  1      clk_lnk  High in each link clock that begins        runs through
                                        with a rising edge of clk_core             every reset
=================  ===  =====  =======  =========================================  ==============

1.5 Fabric channels
-------------------

The four fabric channels are alike, and the ports of channel c (0 to 3) are
listed below. The outputs are reset by ``rst_core_n`` and by ``rst_lnk_n``.

===================  ===  =====  ========  ==========================================  ===========
Port                 Dir  Width  Clock     Meaning                                     Reset value
===================  ===  =====  ========  ==========================================  ===========
``fab<c>_valid_o``   out  1      clk_core  Channel c offers a beat                     0
``fab<c>_ready_i``   in   1      clk_core  The receiver takes the beat offered
``fab<c>_data_o``    out  256    clk_core  One entry of bank c, laid out as in the     not reset
                                           specification, section 1.2
``fab<c>_sof_o``     out  1      clk_core  The beat is entry 0 of its flit             0
``fab<c>_eof_o``     out  1      clk_core  The beat is the last entry of its flit      0
``fab<c>_mem_o``     out  1      clk_core  High for CXL.mem, low for CXL.cache         0
===================  ===  =====  ========  ==========================================  ===========

1.6 io channel
--------------

The io channel is listed below. Its outputs other than ``io_clk_o`` are
reset by ``rst_io_n`` and by ``rst_lnk_n``.

================  ===  =====  ========  ==========================================  ============
Port              Dir  Width  Clock     Meaning                                     Reset value
================  ===  =====  ========  ==========================================  ============
``io_clk_o``      out  1                clk_io forwarded, 2836 ps, the clock of     runs through
                                        the io channel                              every reset
``io_valid_o``    out  1      io_clk_o  The channel offers a beat                   0
``io_ready_i``    in   1      io_clk_o  The receiver takes the beat offered
``io_data_o``     out  256    io_clk_o  One entry of an io flit                     not reset
``io_sof_o``      out  1      io_clk_o  The beat is entry 0 of its flit             0
``io_eof_o``      out  1      io_clk_o  The beat is the last entry of its flit      0
``io_subport_o``  out  2      io_clk_o  Subport that received the flit              0
================  ===  =====  ========  ==========================================  ============

2 Transfers
===========

2.1 Ingress word
----------------

The word is sampled at every rising edge of clk_lnk. A slice of a subport is
valid when every quarter valid of the slice is high (the specification,
section 1.3). A slice whose quarter valids differ is not valid and is
ignored whole. The link layer must therefore assert the quarter valids of
one subport together. Invalid slices pause a subport's stream without
breaking the flit in progress. The ingress has no backpressure, and flow is
controlled by credits alone (Section 2.4). The slices of a subport that is
down, and the quarters of a subport absent from the active bifurcation, are
ignored.

``lnk_replay_i[s]`` is sampled only with a valid slice of subport s, and it
is ignored with an invalid one.

2.2 Fabric channels
-------------------

A beat transfers at a rising edge of clk_core at which both valid and ready
are high. Seen from clk_lnk, a rising edge of clk_core is a link edge at
which ``lnk_core_ph_o`` is sampled low. Once valid is high, valid stays high
and the data, ``sof``, ``eof`` and ``mem`` stay unchanged until the beat
transfers. Only a reset of
the core domain withdraws a beat (Section 4). A link down does not. The
outputs do not depend on ready, and the receiver may raise ready before
valid or make it depend on valid.

A subport with a slice of w quarters owns channels s to s+w-1 and spreads
its entries over them in bank order (the specification, section 2.3). Place
p of the subport's sequence leaves on channel s + (p mod w), and the first
place after a master reset, a core reset or a new setting leaves on channel
s. A link down keeps the turn. The places of the discarded flits are used
again, so the first flit after the link up leaves on the channel that
follows the last delivered flit. A receiver rebuilds the sequence by taking
one beat from each channel in turn, starting at channel s after a reset or a
new setting and keeping its place across a link down. Each channel transfers
on its own valid and ready, so the entries of one flit may leave in
different clocks. When the readies of ganged channels differ, a channel with
ready high can run ahead of a stalled one by up to the committed entries of
its bank, and the stalled channel resumes with the entry at which it
stopped. The ``sof`` and ``eof`` marks belong to the beat that carries the
entry, so at x16 with 68-byte flits entry 0 falls on channels s and s+2 in
turn.

2.3 io channel
--------------

A beat transfers at a rising edge of ``io_clk_o`` at which both
``io_valid_o`` and ``io_ready_i`` are high. Valid and the beat are held as on
the fabric channels, and only a reset of the io domain withdraws a beat.

The channel sends whole flits, so ``io_subport_o`` is constant from
``io_sof_o`` to ``io_eof_o``. The flits of one subport leave in the order in
which they were committed. The order between subports is free, except that
the partitions are served in turn. A subport with a committed flit
therefore waits for at most one flit of each other subport, counted from
two io clocks after the flit is committed and its first entry has been
written.
Configuration messages never appear on the channel (Section 3.1).

2.4 Credits
-----------

Credits are counted per subport in two classes (the specification, section
3.1). A CXL.cache or CXL.mem flit spends one cm credit, and a CXL.io flit
spends one io credit, configuration messages included. NULL flits and
flits with an unknown protocol ID spend none. A high ``lnk_crd_cm_o[s]`` or
``lnk_crd_io_o[s]`` returns one credit in that link clock, so at most one
credit of each class and subport is returned per clock. Further credits
that are due wait for later clocks.

The partner may spend a returned credit on a flit whose first byte is
sampled at the edge after the one at which it sampled the return, or at any
later edge. The clock in which a due credit is returned is free, but the
following must hold for each subport and class at every link edge while the
subport is up:

- the credits returned since link up never exceed the allotment plus the
  flits of that class committed, captured or dropped clean in a reset since
  link up,
- the places held plus n times the credits outstanding never exceed n
  times the allotment, where n is the number of entries per flit. For io
  the places held are the committed entries not yet read. For cm they run
  from the oldest place in the subport's banks that no channel has read to
  the committed place, so every credit has a place in each bank of the
  subport, however unequal the readies of its channels.

A partner that sends a flit without a credit breaks the protocol. The block
then refuses the flit when the buffer is full (Section 2.5) and otherwise
stores it.

2.5 CRC failures, refusals and replay
-------------------------------------

Every flit is CRC-checked, whatever its protocol ID. A flit that fails
outside a discard window pulses ``lnk_crc_err_o[s]`` for one link clock,
moves the tentative pointer back to the committed one and opens the
subport's discard window (the specification, section 3.4). The CRC result
is registered at edge k+4, where k is the edge that sampled the flit's last
byte (the specification, section 2.1). The pulse is high in the link clock
that begins at edge k+5, and the link layer samples it at edge k+6.

A write is refused when the subport's sequence in the flit buffer, or its
io partition, has no free place, and when the io staging FIFO is full. The
rest of the flit is then not written, and the flit is treated as failed
whatever its CRC. Its pulse comes when its CRC result would. Entries
committed earlier are not disturbed.

A partner that keeps to its credits sees a clean flit refused only after a
CRC failure, while entries of the rewound flits still hold places in the io
staging FIFO, and then only where the entries that will take a place fill
it (the specification, section 2.4). Entries of another subport count there
only if they belong to an io flit outside a discard window that has not
been refused, and only if that subport reports no CRC failure or refusal
result in the same clock. Entries of a configuration message, of a flit
that an io reset drops, and of a subport whose link falls, count although
they take no place, so a flit beside them can be refused where an exact
count would find room. Otherwise only a flit whose corrupted protocol
ID steers it to the wrong buffer is refused, and that flit fails in any
case.

While the window is open, every flit of the subport is dropped, clean or
not, without a pulse and without changing the credit count. A replay mark
counts when it is sampled at the edge at which the link layer samples the
pulse or at a later edge, while the window is open, and with a slice that
holds the first byte of a flit. The marked flit closes the window and is
treated as a new flit. It is committed when clean, and it pulses and opens
a new window when it fails or is refused. A mark sampled before the pulse,
outside a window or with a slice that holds no first byte is ignored. The
flits between the failed flit and the pulse belong to the window and are
dropped.

2.6 Link down and up
--------------------

``lnk_up_i[s]`` is read for the subports present in the active
bifurcation. Let E be the edge at which ``lnk_up_i[s]`` is first sampled
low while subport s is up. The subport is down from E, and the block clears
its framing, CRC and window state and drains its buffers as the
specification, section 3.2, describes. Values of ``lnk_crc_err_o[s]``,
``lnk_crd_cm_o[s]`` and ``lnk_crd_io_o[s]`` that the link layer samples at
E and E+1 may still belong to the old link and must be ignored. From E+2
these outputs stay low until the subport is up again.

The drain delivers the committed flits of the subport up to and including
the last started one, with started as the specification, section 3.2,
defines it, and discards the later ones. A flit of which a beat has been
offered is always delivered whole.

At every link down ``lnk_busy_o[s]`` is high when sampled at E+2. It stays
high until the drain has finished and no pending setting that affects
subport s waits, and it is sampled low within the bound of the
specification, sections 3.2 and 3.3. It is also high while a pending
setting that affects an up subport waits, and that does not disturb the
subport's traffic. The link layer must hold ``lnk_up_i[s]`` low at E+1 and
then until it samples ``lnk_busy_o[s]`` low, and ``lnk_up_i[s]`` may rise
only in a clock in which ``lnk_busy_o[s]`` is low.

The subport comes up at the first link edge at which ``lnk_up_i[s]`` is
sampled high while ``lnk_busy_o[s]`` is low, provided that ``lnk_up_i[s]``
has been sampled low since the block left its last master reset. The block
leaves the master reset within 3 link clocks after ``rst_lnk_n`` rises, so
a link layer that holds ``lnk_up_i`` low for at least 4 link clocks after
that rise meets the condition. Samples taken while the subport is absent
from the bifurcation also count. The slice sampled at the edge at which the
subport comes up is the first slice of the new link. The first valid slice
starts a flit, and the credits are returned as the specification, section
3.1, describes.

3 Configuration
===============

3.1 Message
-----------

A configuration message is an io flit whose entry 0 holds 0x74 in payload
byte 0, 0x7F in payload byte 7 and ``CFG_VENDOR`` in payload bytes 10 and
11. Its fields are laid out as in the specification, section 3.3, and every
other byte of the flit is ignored. A message can arrive on any subport that
is up.

A clean message outside a discard window is consumed. It is not written to
the io buffer, and its io credit is returned as for a committed io flit. A
message that fails its CRC is handled as a failed flit, and a message
inside a window is dropped. Neither is captured. A consumed message is checked, and it then
becomes the pending setting, replacing any earlier pending one. A message
that fails the check is still consumed and leaves the pending setting as it
was. The checks are listed below.

==============================================  ===================================
Check                                           The message is ignored when
==============================================  ===================================
Bifurcation (payload byte 16)                   the value is above 3, or names a
                                                mode dropped by ``FRAMERS``
cm allotment of each present subport            it exceeds 128w/n flits
io allotment of each present subport            n times it exceeds the partition
                                                size in entries
io allotments of the present subports together  the sum of n times each exceeds
                                                32 entries
Partition size of each present subport          it is zero
Partition sizes together (bytes 18 to 21)       the sum exceeds 8 units
Bits 7 to 4 of bytes 18 to 21                   any of them is one, absent
                                                subports' bytes included
==============================================  ===================================

Here w is the subport's number of quarters and n its number of entries per
flit in the new setting. The fields of a subport absent from the new
bifurcation are taken as zero. Bits 7 to 4 of payload byte 17 are ignored.
A setting that gives every present subport an io allotment of 0 is
accepted, and only a master reset then restores the configuration, because
a message needs an io credit.

3.2 Registers
-------------

The active and pending settings are registers on clk_lnk, reset by
``rst_lnk_n`` alone. They cannot be read through a port and are seen
through ``lnk_busy_o`` and the behaviour of the subports. The fields of the
active setting are listed below, with index s for subport s.

=======================  ====  ==========  ============  ======================
Field                    Bits  Range       Reset value   From payload byte
=======================  ====  ==========  ============  ======================
``bifurcation``          2     0 to 3      0 (x16)       16
``flit_mode[s]``         1     0 or 1      0 (68 bytes)  17, bit s
``io_partition[s]``      4     0 to 8      8, 0, 0, 0    18 + s
``cm_allotment[s]``      9     0 to 256    256, 0, 0, 0  22 + s
``io_allotment[s]``      5     0 to 16     16, 0, 0, 0   26 + s
=======================  ====  ==========  ============  ======================

The io partition size counts units of 8 entries and the allotments count
flits. A message carries at most 255 in a cm allotment, so the reset value
of 256 cannot be written back by a message.

The pending setting has the same fields and one more, listed below.

=================  ====  ===========  ===============================
Field              Bits  Reset value  Meaning
=================  ====  ===========  ===============================
``pending_valid``  1     0            A pending setting waits
=================  ====  ===========  ===============================

The other fields of the pending setting reset to zero and are not used
while ``pending_valid`` is low.

3.3 Taking effect
-----------------

A subport is affected by a pending setting as the specification, section
3.3, defines. The pending setting takes effect at the first link edge at
which ``pending_valid`` is high and every affected subport is down with its
drain finished. The active setting is then replaced, ``pending_valid``
clears and the pointers of the affected subports restart at zero. A
pending setting that affects no subport takes effect at the next link edge
and changes nothing that the ports show. ``lnk_busy_o`` of an affected
subport that is absent from the active bifurcation is high until the
setting takes effect.

For a message whose last byte is sampled at edge k, ``lnk_busy_o`` of the
affected subports is high from the clock that begins at edge k+10, and the
setting takes effect at edge k+12 at the earliest, once the link layer has
sampled that busy, so that no link comes up in the same clock. ``lnk_busy_o`` of the other subports does not change. When the
message replaces a pending setting, the subports that the earlier setting
affects stay busy until edge k+10.

4 Resets
========

The master reset, ``rst_lnk_n``, is asserted asynchronously and takes
effect in every domain at the first edge of the domain's clock after the
assertion. ``rst_core_n`` and ``rst_io_n`` are sampled at the rising edges
of clk_core and clk_io. Let c be the first such edge at which the reset is
sampled low. It takes effect in its domain at the third edge of the
domain's clock after c, and on the link side (drops and credit returns of
the class) at the first link edge after the second edge of the domain's
clock after c, which is one link edge before the core domain enters reset
and three before the io domain. A reset released before c is
not seen. A beat that a receiver samples at the edge at which its domain
enters reset was offered before the reset and counts.
From that edge until the domain leaves reset, every valid of the domain is
low and every ready of the domain is ignored. A domain leaves reset within
three of its own clock periods after its reset rises, which is 3 link
clocks for the link domain, 6 link clocks for the core domain and 12 link
clocks for the io domain. The master reset also holds the core and io
domains, which leave reset on the same terms after ``rst_lnk_n`` rises. The
effect of each reset and its minimum length are given in the specification,
section 4.2. The table below gives what each reset does at each interface.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Ingress word and link layer
     - Fabric channels
     - io channel
   * - ``rst_lnk_n``
     - Every subport goes down and the default setting is restored, with
       no pending setting. Slices, replay marks and ``lnk_up_i`` are
       ignored. The link-layer outputs are low apart from
       ``lnk_core_ph_o``, which keeps running. A subport comes up only as
       Section 2.6 describes.
     - Valids are low and readies are ignored. A flit partly delivered
       before the reset is never finished.
     - Valid is low and ready is ignored. ``io_clk_o`` keeps running at
       the clk_io rate. A flit partly delivered is never finished.
   * - ``rst_core_n``
     - Framing, CRC checks, pulses, discard windows and replay go on. A
       cm flit that was not committed before the core domain entered reset,
       or whose first byte is sampled before it leaves reset, is dropped
       whole, and its
       credit is returned when it is clean and outside a window. The held
       cm entries are discarded, and their space is returned as credits.
       io flits are not affected.
     - As for ``rst_lnk_n``. After the release the first entry of each
       subport leaves on its lowest channel.
     - Not affected.
   * - ``rst_io_n``
     - As for ``rst_core_n``, with io flits, io partitions, the staging
       FIFO and io credits in place of cm. Configuration messages are
       still captured and return their io credit. cm flits are not
       affected.
     - Not affected.
     - As for ``rst_lnk_n``, and ``io_clk_o`` keeps running.

A flit whose first byte is sampled within the release time of its domain
after the reset rises may be dropped or kept, and the order is free. It is
either delivered whole with its credit returned on reading, or dropped with
its credit returned at once. A reset shorter than its minimum length is not
supported. The resets may overlap and be released in any order.

5 Concurrent events
===================

The table below gives the outcome wherever two requests can meet on one
address or resource, and says where the order is free. E is the edge of a
link down as in Section 2.6.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A CRC failure and a link down in the same clock
     - The link down wins. The failed flit and the flits after it are
       dropped, the window is closed and no replay is expected. A pulse
       that the link layer samples at E or E+1 is ignored. No pulse is
       given from E+2 until the subport is up again.
   * - A clean flit committed in the clock of a link down
     - The flit is delivered when a read of it is issued before the reads
       stop, as for any committed flit, and discarded otherwise. Its credit
       is not returned, since the credit count is cleared at link down.
   * - A configuration message and a link down of the same subport
     - A message whose CRC result is registered before E (at edge k+4 as
       in the specification, section 2.1) is captured, and one whose result
       would come after E is dropped with the partial flits. For a result
       registered at E itself the order is free. A captured message that
       changes anything raises ``lnk_busy_o`` of the affected subports, which
       shows the capture.
   * - A configuration message on one subport and a link down of another
     - The message becomes the pending setting and takes effect when every
       subport that it affects is down with its drain finished (Section
       3.3).
   * - A configuration message while another is pending
     - The new message replaces the pending setting whole, and the
       affected subports are those of the new setting. A message that fails
       the checks leaves the earlier pending setting in place.
   * - Two configuration messages captured in the same clock
     - The message of the lower-numbered subport becomes the pending
       setting. The other is consumed and returns its io credit, but it is
       neither checked nor kept.
   * - A capture in the clock in which a pending setting takes effect
     - The earlier pending setting takes effect, and the new message then
       becomes the pending setting and is compared with the setting just
       made active.
   * - Ganged channels with unequal readies
     - Each channel transfers on its own valid and ready, and the entries
       of each channel stay in bank order (Section 2.2).
   * - A credit returned in the clock in which the partner spends one
     - Both count. The partner's spend needs the credit it held before the
       clock, and the return adds one for later flits. A commit or capture
       and a return in the same clock change the block's count by minus one
       and plus one.
   * - ``lnk_replay_i`` outside a discard window
     - The mark is ignored and the flit is handled as any other.
   * - ``lnk_replay_i`` with a slice that holds no first byte
     - The mark is ignored, and the window stays open.
   * - ``lnk_up_i`` rising while ``lnk_busy_o`` is high
     - The subport stays down and takes no input. It comes up at the first
       edge at which ``lnk_up_i`` is sampled high with ``lnk_busy_o`` low,
       in the setting active then. The link layer has broken its rule, and
       slices sent before that edge are lost.
   * - A reset against a transfer on any interface
     - Section 4.
   * - A read of an entry in the clock in which it is committed
     - The read side sees the committed pointer from before the edge, so
       the entry is read at a later core edge. An entry is never read
       before its write has been captured by the macro.
   * - A write when the sequence or partition is full
     - The write is refused and the flit is treated as failed (Section
       2.5). No write lands on an entry that has not yet been read.
   * - A write when the io staging FIFO is full
     - As for a full partition. Every flit that offers io entries in that
       clock is refused.
   * - A link down while a channel is stalled in a started flit
     - The flit is finished when ready returns, and the later committed
       flits are discarded. ``lnk_busy_o`` stays high until then.
