.. ============================================================================
.. specification.rst  Datasheet of the CXL bifurcation ingress
.. ============================================================================

=========================================
CXL bifurcation ingress (``cxl_ingress``)
=========================================

1 Design
========

``cxl_ingress`` is the receive side of one x16 CXL port of a memory-pooling
switch. It takes one 512-bit word per link clock from the logical PHY, with
FEC already corrected, splits the word into the subports of the configured
bifurcation, tracks flit boundaries in each subport, checks each flit's CRC
and writes the payload into one of two buffers. CXL.cache and CXL.mem
payload goes to the flit buffer, which is read on the core clock onto four
256-bit fabric channels. CXL.io payload goes to the io buffer, which is read
on the io clock onto one 256-bit io channel. Freed buffer space is returned
to the link layer as credits. The block is hardened once on ASAP7 and placed
16 times in the switch.

Flit formats follow the Compute Express Link Specification, Revision 3.0,
Section 6.2 (68-byte flits) and Section 6.2.3 (256-byte flits). The
protocol ID codes, the CRC conventions and the configuration message layout
below are this block's contract with the logical PHY and the link layer.

1.1 Bifurcations
----------------

A subport is named by the first 16-byte quarter of the word that it owns.
Quarter q holds bytes 16q to 16q+15, and byte i of the word is
``rx_data_i[8i+7:8i]``. The table below gives the four bifurcations.

========  ====  =========================================  ==================
Mode      Code  Subports (bytes of the word)               Engines in order
========  ====  =========================================  ==================
x16       0     0 (0 to 63)                                0
2x8       1     0 (0 to 31), 2 (32 to 63)                  0, 1
x8+2x4    2     0 (0 to 31), 2 (32 to 47), 3 (48 to 63)    0, 1, 2
4x4       3     0, 1, 2, 3 (16 bytes each)                 0, 3, 1, 2
========  ====  =========================================  ==================

Each framing engine has a fixed slice start and a width set by the mode, as
listed below.

======  ===========  ===========================  ======================
Engine  Slice start  Width by mode (bytes)        Subport it serves
======  ===========  ===========================  ======================
0       byte 0       64 (x16), 32 (x8), 16 (x4)   0
1       byte 32      32 (2x8, x8+2x4), 16 (4x4)   2
2       byte 48      16 (x8+2x4, 4x4)             3
3       byte 16      16 (4x4)                     1
======  ===========  ===========================  ======================

The sizing parameter ``FRAMERS`` (2 to 4) sets the number of engines. At 3
the 4x4 mode is dropped, and at 2 the x8+2x4 mode is dropped as well. A
configuration that names a dropped mode is ignored. The block is built with
``FRAMERS`` at 2, because trial synthesis gave about 120,000 cells with four
engines against a planned block of about 80,000 instances (the record of
that run is kept with the runs). Subports 1 and 3 then do not exist, and no
logic is built for them.

A subport with a slice of w quarters owns banks s to s+w-1 of the flit
buffer and fabric channels s to s+w-1.

1.2 Flit formats
----------------

Bytes are numbered in the order of arrival, and a flit is taken as a bit
string with byte 0 first and bit 7 of each byte first. The two formats are
listed below.

==============  ===========  ============  =============  =============  ========
Format          Protocol ID  Payload       CRC            FEC            Entries
==============  ===========  ============  =============  =============  ========
68-byte flit    bytes 0-1    bytes 2-65    bytes 66-67    none           2
256-byte flit   bytes 0-1    bytes 2-241   bytes 242-249  bytes 250-255  8
==============  ===========  ============  =============  =============  ========

The protocol ID is a 16-bit value with byte 0 as its high byte. The codes
are listed below. Any other value is dropped, and takes or returns no
credit.

=======  ===========  ======================================
Code     Protocol     Destination
=======  ===========  ======================================
0xFFFF   CXL.io       io buffer (or configuration capture)
0x5555   CXL.cache    flit buffer, ``fab*_mem_o`` low
0xAAAA   CXL.mem      flit buffer, ``fab*_mem_o`` high
0x9999   NULL         dropped, no credit
=======  ===========  ======================================

The CRC of a 68-byte flit is CRC-16 with polynomial 0x1F053 (x^16 + x^15 +
x^14 + x^13 + x^12 + x^6 + x^4 + x + 1). The CRC of a 256-byte flit is CRC-64
with polynomial 0x42F0E1EBA9EA3693 (ECMA-182). Both use a zero initial value,
no reflection and no final inversion. The CRC field holds the remainder of
the bytes before it, most significant byte first, so a clean flit leaves a
zero remainder over its protocol ID, payload and CRC field. In a 256-byte
flit the FEC bytes are ignored, and the block checks the remainder over all
256 bytes with the FEC bytes taken as zero, which is zero exactly when the
remainder over bytes 0 to 249 is zero.

Payload is stored in 32-byte entries. Entry e of a flit holds payload bytes
32e to 32e+31, which are flit bytes 32e+2 to 32e+33. Entry 7 of a 256-byte
flit holds the last 16 payload bytes in its low half and zeros in its high
half. Bit j of an entry is bit j of the 256-bit channel word, and byte i of
the entry is bits 8i+7 to 8i.

1.3 Framing
-----------

A subport's flits are contiguous in its slice from the first valid slice
sampled at or after the edge at which its link comes up. A slice is valid when ``rx_valid_i`` is high for
every quarter of the slice; the quarter valids of one subport are asserted
together. With 256-byte flits every flit starts on a slice boundary. With
68-byte flits the boundary moves by 4 bytes a flit against the slice, so a
flit can start at any multiple of 4 bytes. The engine keeps the boundary
offset, the number of bytes of the current flit already held (0 to 64 in
steps of 4), and rotates each slice by that offset. The offset is held in
one copy for each 64-bit group of the rotator, and every copy computes its
own next value, so that the update stays inside one link clock.

``lnk_replay_i[s]`` is sampled with each valid slice of subport s and marks
the flit whose first byte lies in that slice as the first replayed flit. A
slice holds the first byte of at most one flit in every mode.

2 Data path and buffers
=======================

2.1 Pipeline
------------

The cycle timing below is what the latency figures rest on. Edge k is the
link clock edge at which ``rx_data_i`` is sampled.

=====  ======================================================================
Edge   Event
=====  ======================================================================
k      ``igr_rx`` registers the word and its quarter valids
k+1    the engine registers complete entries of the flit (up to 3 a clock)
k+2    the writers register the macro write inputs (bank, address, data)
k+3    the macro captures the entry (the write)
k+4    the flit's CRC result is registered (3 clocks after its last entry),
       and for a clean flit the committed pointer moves and is visible to
       the read side in the same clock
=====  ======================================================================

A 68-byte flit is emitted by its engine as two entries in the clock in which
its last byte arrives. A 256-byte flit is emitted entry by entry as each
entry's last byte arrives, so a 64-byte slice can complete up to three
entries. A single-bank subport (x4) that completes two entries in one clock
writes the second one a clock later.

2.2 Flit buffer
---------------

The flit buffer has four banks of 128 entries. Bank b is four
``fakeregfile_128x64`` macros, and macro k of the bank holds bits 64k to
64k+63 of each entry. Every bank has one write and one read port, written on
clk_lnk and read on clk_core.

A subport of w banks keeps its entries in one sequence with 128w places.
Place p of that sequence is address p div w of bank s + (p mod w), so
consecutive entries go to the subport's banks in turn. Three pointers count
places modulo 256w (one lap bit above the place): the tentative write
pointer T, the committed pointer C and, for each bank, the read address. A
flit's entries take the next n places (n = 2 or 8), and every flit starts at
a multiple of n.

Payload is written as it arrives, behind T, before the CRC result is known.
A clean flit moves C to the end of that flit (T may already cover younger
flits), and only C is visible to the read side. A failed flit moves T back to C. A write is refused when the
subport's sequence has no free place (T minus the oldest unread place equals
128w, which is the same as the target bank being full); the rest of that
flit is then dropped and the flit is treated as failed, whatever its CRC.

2.3 Fabric channels
-------------------

Channel c carries the entries of bank c, in bank address order, and each
channel transfers on its own valid and ready. A subport's entries therefore
leave on its channels in turn, and a receiver that takes one entry from each
channel in turn rebuilds the subport's sequence. The turn starts at the
subport's lowest channel after a master reset, a core reset or a new
setting, and is kept across a link down (Section 3.2). A beat is one entry, with ``sof`` on a
flit's entry 0, ``eof`` on its last entry and ``mem`` for CXL.mem. The read
side reads place p of bank c as soon as C has passed it and the channel has
room, so a bank is read every core clock while its channel is ready. An
entry that has been read can still wait for its transfer, because a channel
holds up to two such entries (its output register and the macro's read
data).

2.4 io buffer
-------------

The io buffer has 64 entries of 32 bytes in four ``fakeregfile_64x64``
macros, macro k holding bits 64k to 64k+63. It is written on clk_lnk and read
on clk_io. It is split into four partitions, one per subport, of 8, 16, 24
... 64 entries (sizes in units of 8, summing to at most 8 units), placed in
subport order from entry 0. An io flit writes its entries into its
partition behind a tentative pointer, commits and rewinds as the flit buffer
does, and is refused in the same way when its partition is full.

The write path takes one entry a link clock, while the ingress can bring two
in a burst. A 16-entry staging FIFO on clk_lnk therefore sits in front of the
io buffer. It is bypassed when empty, so the first entry of a lone io flit is
written 3 link clocks after its word, and the last entry of a 256-byte io
flit at x16 is written 7 link clocks after the word that carried it. A
partition's committed entries become visible to the io side only once they
are written. Entries of a rewound flit that enter the staging FIFO up to
edge k+4, at which its CRC failure or refusal result is registered, are
dropped there, but keep their places until they reach its head, which
takes one link clock each without a write. The result kills the subport's
held entry and its entries offered at edge k+5, with the pulse. A link down
at edge E does the same at E+1.

The entries that a subport's engine completes in one clock are offered to
the FIFO together at edge k+2 (Section 2.1). Each subport moves one of them
into the FIFO in that clock (two for subport 0 at x16) and holds the rest
for the next clock, when they enter ahead of newer entries. The entries
offered in a clock are accepted only when every entry that enters in that
clock finds one of the 16 places, one entry leaving in the same clock, and
when at most 17 entries then wait, held ones included. Otherwise every flit
that offers io entries in that clock is refused, as for a full partition
(Section 2.2), and none of its later entries is written.

The decision is taken a clock ahead, so that it adds no logic to the refusal
itself, and it counts the entries that will take a place. The FIFO count and
the held entries of the next clock leave out the entries refused in the
clock, the later entries of a flit refused before, and the entries and the
held entry that a rewind or a link down kills in the clock. An entry that
another subport's engine completes in the clock counts only if it will enter
the FIFO as io in the next clock: its flit carries the io protocol ID and
lies outside a discard window, its subport reports no CRC failure and no
refusal result in the clock (such a result kills the subport's held entry
and its entries offered in the next clock), and it is not a later entry of a
flit refused in the clock or before. Entries of another subport's flit that
the same decision refuses in the next clock count, as the rule above
requires.

The count is exact except in the cases below, where it stays conservative
and counts an entry of another subport that will not take a place:

- an entry of a configuration message, which the steer stage tells from an
  io flit only by its payload (Section 3.3);
- an entry of a flit that an io reset drops (Section 4.2), and every entry
  and held entry while the io reset is asserted, since the reset empties the
  FIFO in any case;
- an entry of a subport whose link falls in the next clock, and that
  subport's held entry.

A clean io flit that keeps to its credits is therefore refused only where
the FIFO is full by this count, or in one of these cases, and either happens
only after a CRC failure has left entries of rewound flits in the FIFO.

The io channel sends one entry an io clock, with ``sof``, ``eof`` and the
subport number, and takes whole flits from the partitions in turn (round
robin by flit), so the entries of one flit are never split by another
subport's. If the next entry of the flit in progress is not yet visible, the
channel waits for it.

3 Credits and configuration
===========================

3.1 Credits
-----------

Credits count flits of the subport's flit mode, separately for CXL.cache and
CXL.mem together (cm) and for CXL.io. ``lnk_crd_cm_o[s]`` and
``lnk_crd_io_o[s]`` return one credit of subport s in each link clock in
which they are high.

The block keeps, for each subport and class, the number P of credits that
the partner holds or has spent on flits not yet committed. It returns a
credit whenever

    (P + 1) x n + H <= allotment x n

and the subport is up, then adds one to P. For io, H is the number of
committed entries not yet read from the subport's partition. For cm, H is
C minus the subport's oldest unread place, the oldest place in its banks
that no channel has read (Section 2.2). The reads of running channels free
no place in the bank of a stalled one, so a stalled channel of a ganged
subport holds back the credits. The block sees reads a few link clocks
late, which only delays returns. P falls by one when a clean flit
of that class is committed, or when a clean configuration message is
captured (Section 3.3). A failed flit, a refused flit and every flit of a
discard window leave P as it is, because the replay uses the same credit.
NULL flits and flits with an unknown protocol ID take no credit.

At most one credit of each class and subport is returned in a link clock,
and none in the clock in which the subport comes up. At link up P starts at
zero, so the subport returns its allotment less the entries still held as
ordinary returns, and the rest as they are read. Because every drain ends
with the subport's buffers empty (Section 3.2), the whole allotment is
returned after a link up.

The allotments are capped. The cm allotment of a subport is at most 128w/n
flits. The io allotment of a subport times n is at most its partition size,
and the sum over the subports of io allotment times n is at most 32 entries,
so that a line-rate burst of every outstanding io credit fits in the staging
FIFO (it fills at two entries a clock and drains at one). The entries of
rewound flits are not covered by this, so after a CRC failure a burst can
find the FIFO full and be refused (Section 2.4). A configuration that
breaks a cap is ignored.

3.2 Link down and up
--------------------

``lnk_up_i[s]`` is read for each present subport s and ignored for the other
bits. A falling ``lnk_up_i[s]`` takes the subport down at link edge E, the
first edge that samples it low while the subport is up. The engine then
drops its partial flit, its boundary offset and its CRC state, the discard
window closes, and T moves back to C in both buffers. The partner's credits
P are cleared.

The read side then drains the subport. It stops issuing reads of the
subport's entries, and a flit counts as started when a read of any of its
entries has been issued to a macro before that stop. The flit buffer issues
its last such reads at core edges up to and including E+2. The io buffer
first writes the committed io entries of the subport that still wait in the
staging FIFO, and issues its last such reads at io edges up to and including
edge t, which is E+3 or the edge after the last of those entries is written,
whichever is later. The FIFO holds at most 16 entries, so t is at most E+18.
In both buffers the flits up to and including the last started one are
delivered, and the later committed flits are discarded. The drain is
finished when the delivered flits have left the channel's output register,
so ``lnk_busy_o`` stays high while the channel's ready is held low. T and C
then move back to the end of the last delivered flit, so the places of the
discarded flits are used again and the channels keep their turn. The
flit-buffer model found that restarting the pointers at zero, or skipping the
discarded places, lets a receiver that takes the channels in turn see two
flits out of order after a link down at x16 with 68-byte flits. The io
channel has no turn to keep, and the io pointers of the subport are then
set to zero, which is also where a new setting needs them, since the io
buffer is not restarted when a setting takes effect.

The time for which ``lnk_busy_o[s]`` stays high after a link down follows
from the steps below, in link edges. In each buffer L is the edge of the
last transfer of a delivered flit of the subport on the channels of that
buffer. The flit buffer's read side acknowledges the stop at core edge c,
the first core edge after E+2, and the io buffer's read side at io edge i,
the first io edge after t. ``lnk_busy_o`` is registered, so the link layer
samples it low two edges after both buffers are idle.

=========================================  ==============  ==================
Step                                       Flit buffer     io buffer
=========================================  ==============  ==================
Reads stopped after edge                   E+2             t
Stop acknowledged by the read side         c, at most E+4  i, at most t+4
Pointers moved back, reads released        c+5             i+2
End of a fixed wait of 8 link clocks       c+13            i+10
Channel idle seen after the last transfer  L+3             L+5
Pointers restarted at zero                 no              6 to 9 link clocks
Buffer idle, at the latest                 max(E+17, L+3)  max(i+17, L+13)
``lnk_busy_o`` sampled low, at the latest  max(E+19, L+5)  max(t+23, L+15)
=========================================  ==============  ==================

With L taken over every channel of the subport, ``lnk_busy_o[s]`` is
therefore sampled low at the latest at edge max(t+23, L+15), which is never
later than max(E+41, L+15). Both terms of the first bound can be reached.
The restart of the io pointers at zero takes 7 or 8 of these link clocks.

``lnk_busy_o[s]`` is high while subport s is down and that drain is
unfinished, or while a pending setting that affects the subport waits. The
link layer must hold ``lnk_up_i[s]`` low until ``lnk_busy_o[s]`` is low, and
the block takes the subport up only when ``lnk_up_i[s]`` is high,
``lnk_busy_o[s]`` is low and ``lnk_up_i[s]`` has been sampled low since the
last master reset ended. The slice sampled at the edge that takes the
subport up is the first slice of the new link. A subport that is up stays
up while ``lnk_up_i[s]`` is high, even while a pending setting raises
``lnk_busy_o[s]``; the setting waits for the link layer to take the link
down. While a subport is down it takes no input and returns no credit. The
link layer ignores credit returns while it holds ``lnk_up_i[s]`` low and
starts from zero credits when it raises it, because the block sees the fall
one clock late and may return a credit in that clock. A master reset must
also take every subport of the link layer down, and the link layer holds
``lnk_up_i`` low for at least 5 link clocks after ``rst_lnk_n`` rises (three
synchronizer stages and the input register), so that the block samples it
low; otherwise the subport never comes up.

3.3 Configuration message
-------------------------

Configuration arrives in band as a CXL.io vendor-defined message with local
routing (terminate at receiver) and the vendor ID given by the parameter
``CFG_VENDOR``. It is held in entry 0 of one io flit, as listed below.

==============  ========================================================
Payload bytes   Content
==============  ========================================================
0               0x74 (message with data, routed local)
7               0x7F (vendor-defined message, type 1)
10 to 11        vendor ID, byte 10 high
16              bifurcation code (Section 1.1)
17              bits 3 to 0: flit mode of subports 3 to 0 (1 = 256 bytes)
18 to 21        io partition size of subports 0 to 3, in units of 8 entries
22 to 25        cm allotment of subports 0 to 3, in flits
26 to 29        io allotment of subports 0 to 3, in flits
==============  ========================================================

A clean configuration flit is consumed, also while the io domain is in
reset. It is not written to the io buffer, never appears on the io channel
and returns its io credit at once. The setting is checked against the caps of
Section 3.1 and the engines present, and otherwise becomes the pending
setting, replacing any earlier one. The checks also require the unused bits
of bytes 16 and 18 to 21 to be zero, absent subports' bytes included, and
every present subport to have a partition of at least one unit. The fields
of subports absent from the new bifurcation are otherwise ignored and held
as zero. If two clean messages are captured in one clock, the one of the
lower subport wins.

A subport is affected by a pending setting when any of its flit mode, banks,
partition (its size or its place) or allotments would change, or when the
bifurcation changes (then every subport is affected). The pending setting
takes effect once every affected subport is down with its drain finished.
The pointers of the affected subports then restart at zero. The flit
buffer does this in a handshake with the core side, so ``lnk_busy_o`` of the
affected subports is sampled low at most 6 link clocks after the latest of
the bounds of Section 3.2 over the affected subports that drained.

The default setting, after a master reset, is x16 with 68-byte flits, the
whole io buffer in partition 0, a cm allotment of 256 (the cap of 128w/n
flits) and an io allotment of 16 on subport 0. The allotments are single
bytes in the message, so a message can carry at most 255.

3.4 CRC failures and replay
---------------------------

A flit whose CRC fails outside a discard window, or whose write was refused,
pulses ``lnk_crc_err_o[s]`` for one link clock, moves T back to C and opens
the subport's discard window. Every later flit of the subport is dropped,
clean or not, until the flit marked by ``lnk_replay_i[s]``, which closes the
window and is treated as a new flit. A mark counts only when it is sampled
with the flit's first byte at edge k+6 of the failed flit, where the link
layer samples the pulse, or later while the window is open. A mark sampled
earlier or outside a window is ignored, so the flits between the failed
flit and the pulse are dropped with the window whatever their marks.
Whether a flit lies in the window is decided at its first entry, from the
marks so sampled. A failed NULL flit or flit with an unknown protocol ID
also opens the window, since the link layer replays it.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed below.

=========  ===============================  ===========  ==================
Clock      Source                           Period (ps)  Setup uncertainty
=========  ===============================  ===========  ==================
clk_lnk    port ``clk_lnk``                 709          21.3 ps
clk_core   clock gate on clk_lnk, 1 in 2    1418         42.5 ps
clk_io     clock gate on clk_lnk, 1 in 4    2836         85.1 ps
clk_scan   port ``clk_scan``, shift only    10000        300 ps
=========  ===============================  ===========  ==================

Hold uncertainty is 8 ps for every clock. All paths among clk_lnk, clk_core
and clk_io are timed as synchronous paths. The divided clocks come from
integrated clock gates whose enables are decoded from a two-bit phase counter
on clk_lnk. Their rising edges coincide with rising edges of clk_lnk, with a
high time of half a link period, and their extra latency is one clock gate.
Every rising edge of clk_io is also a rising edge of clk_core. The phase
counter has no reset, since every state is legal, and keeps counting
through every reset, so the divided clocks run at their own rates
at all times. ``lnk_core_ph_o`` is high in each link clock that begins with a
rising edge of clk_core. clk_io is forwarded to the management complex on
``io_clk_o``.

A clock mux at the root selects ``clk_scan`` while ``scan_mode`` is high,
and the clock gates' test enables follow ``scan_mode``, so that in scan shift
every register runs on clk_scan.

4.2 Resets
----------

There are three asynchronous resets, asserted low, each synchronized into
its own domain by three stages with a synchronous release. ``rst_lnk_n``
asserts at once in every domain. ``rst_core_n`` and ``rst_io_n`` are
sampled at the edges of clk_core and clk_io and assert on such an edge, so
the link side, which reads them too, sees them as synchronous inputs. They
reach the link side a link clock before the core domain and three link
clocks before the io domain (the interface document, section 4). Every
other flip-flop has a synchronous reset. The table below gives the effect of
each reset alone and its minimum length.

============  ==============================================================  ===================
Reset         Effect                                                          Minimum length
============  ==============================================================  ===================
rst_lnk_n     Resets every domain and restores the default setting. It        32 link clocks
              counts as a link down on every subport, and a subport takes
              no input and returns no credit until it has seen ``lnk_up_i``
              low and then high.
rst_core_n    Resets the core domain and empties the flit buffer. CRC         22 link clocks
              checks, discard windows and replay go on, and the link side
              returns at once the credit of every discarded clean flit,
              held or arriving, outside a discard window.
rst_io_n      The same for the io domain, the io buffer, the staging FIFO     44 link clocks
              and io credits. The flit path runs on.
============  ==============================================================  ===================

A cm flit whose first byte is sampled while the link side sees the core
reset is dropped whole, with its credit returned if it is clean and outside
a discard window. The same holds for io flits and the io reset. The first entry of a
flit leaves the framer only once the flit is complete (a 68-byte flit, or a
256-byte flit narrower than x16), so the framer carries the reset state seen
since the first byte to that entry. No port accepts or offers a
transfer while the logic behind it is in reset. The lengths cover the
three-stage synchronizers on the slowest clock of each domain, at the
assertion of a sampled reset as well as at its release, and the handshakes
that the reset clears.

4.3 Modes
---------

The two modes are ``func`` (``scan_mode`` 0, ``scan_en`` 0) and ``shift``
(``scan_mode`` 1, ``scan_en`` 1, clk_scan at 100 MHz).

5 Latency and throughput
========================

The flit path sustains one word per link clock of CXL.cache and CXL.mem in
every bifurcation. At x16 with 256-byte flits, a flit arrives every 4 link
clocks, fills 8 entries and leaves in 2 core clocks over four channels, so
the read side has no spare slot.

The uncontended write latency is counted from the link edge at which the
word carrying an entry's last byte is sampled to the link edge at which the
macro captures that entry. Its limit is 7 link clocks, and the lone 256-byte
io flit at x16 reaches exactly 7.

The uncontended fabric latency is counted from the link edge at which the
last word of a clean flit is sampled to the core edge at which its first
beat transfers, with the channel ready and the buffer otherwise empty,
rounded up to whole core clocks. Its limit is 6 core clocks.

6 Floorplan
===========

6.1 Outline
-----------

The outline follows from the first complete synthesis: 17,793 um2 of cells
and macros at the planned starting utilization of 56% need a core of about
31,770 um2. On a 2:1 die with a 1.08 um margin this gives the frozen outline
below.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Die                        127.656 x 255.312 um (32,592 um2)
Core                       125.496 x 252.990 um (31,749 um2)
Macros                     16 x 8.36 x 33.6 um and 4 x 8.36 x 28.0 um
                           (5,431 um2)
Utilization at floorplan   56.5% (cells and macros over the core, RTL of dae5a64)
=========================  ==========================================

6.2 Macro array
---------------

The 20 register files form an array of four columns and five rows, flush
with the east edge of the core, each placed R0 with its pins facing west.
Column k holds slice k (bits 64k to 64k+63) of every bank, so a bank is one
row. Bank b is row b from the south, at the height of fabric channel b's
pins, and the io row is flush with the north edge beside the io pins.

Rows end 2 um short of a macro and rows shorter than 14 um get no tap, so
the columns stand 18 um apart, edge to edge. The array is then 87.2 um wide
and leaves a strip of 38 um west of it for the read side and the fabric
output registers.

Over a register file only M6 runs east to west, at 15.6 tracks per um. The
192 read-data bits of columns 1 to 3 of each bank, with their addresses and
the io buffer's write data, all cross column 0 to reach the west strip, which
overflowed a wall of abutting macros by about 220 nets. The rows therefore
stand apart, and each gap adds M2 and M4 at about 46 tracks per um. Banks 0
and 1 also carry the crossings of the steering logic, which sits between the
framing band and both write sides, so their gaps are the widest. The gaps
are 8.1, 8.1, 5.4 and 2.7 um from the south, and the rows in the gaps over
columns 0 and 1 are removed, so that no cell takes the crossing tracks.

Global placement sees each channel as at most 30, 50 and 50% full, from the
west, and the whole core at a target density of 0.76. The channels then hold
mostly the columns' own registers, and the framing, steering and io staging
logic stays in the band and the west strip instead of spreading over the
channels with nets back across column 0. Run record "Routing headroom over
the register files" gives the counts.

The columns start at x = 39.042, 65.448, 91.854 and 118.216 um and the rows
at y = 67.248, 108.960, 150.672, 189.696 and 226.032 um. The framing band
south of the array is 66.2 um tall and holds the framing engines beside the
ingress pins.

6.3 Pins
--------

The signal pins on the west edge follow the order of the neighbours, from
the south corner: the ingress quarters with their ``lnk_`` pins, then
``lnk_core_ph_o`` with fabric channels 0 to 3 beside banks 0 to 3, then the
io channel with ``io_clk_o`` beside the io row. Pins alternate between M4
and M6. The east edge carries, within the framing band and from the south,
``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, ``rst_io_n``,
``rst_core_n``, ``rst_lnk_n`` and ``clk_scan``. ``clk_lnk`` enters above
the band, in the gap between bank rows 0 and 1 (y = 104.9 um).

The pin sets the insertion delay, because the tree is balanced to its
farthest sink. From the top of the band (y = 69 um) the farthest registers
were 314 um away, and the latest clk_lnk sink came 383 ps after the pin at
SS against the limit of 380 ps (run R10). From the gap, the farthest
register is about 276 um away and the latest clk_lnk sink comes 356 ps
after the pin (run R11).

6.4 Clock root and reset synchronizers
--------------------------------------

The root clock mux, both clock gates and the phase counter are placed by
the clock pin, and each reset synchronizer by its reset pin, before global
placement. A reset input is bounded to one link period up to its
synchronizer, and the placer otherwise pulls the synchronizer toward its
large fanout. One tree is built from the root mux through both gates, with
the register files as sinks of that tree.

6.5 Power grid
--------------

Standard cells take M1 and M2 rails, and the grid rises through straps on
M5, M6 and M7 to the block's supply pins on M8 and M9, which carry no
signal. Signals route on M2 to M7. The straps are listed below, each line
holding one VDD and one VSS strap per pitch.

=========  ==========  ==========  ==========  ================================
Layer      Width (um)  Space (um)  Pitch (um)  Where
=========  ==========  ==========  ==========  ================================
M1, M2     0.018       rails       0.54        every cell row
M5         0.120       0.072       5.4         core, cut around the macros
M5         0.504       0.456       1.92        3 pairs over each register file,
                                               from 1.5 um east of its pin edge
M6         0.288       0.096       10.8        core and array
M7         0.544       0.544       10.8        core and array
M8, M9     1.600       1.100       5.4         core and array, supply pins
=========  ==========  ==========  ==========  ================================

The drop limit is 3% of the 0.63 V supply at SS, or 18.9 mV. Under the
workload the block draws about 200 mW at SS, or 0.32 A, of which about
140 mW are the register files (the kit's view charges 1.345 pJ on each edge
of either clock pin, and the specification's 1.5 mW or 0.8 mW is added to
each). The chip has no bump map yet, so bumps are assumed at a 50 um pitch
for each rail, the rails staggered by 25 um, each on a 16 um square pad that
meets every M9 strap of its net beneath it. Three parts of the grid set the
drop:

* Spreading on M8 and M9 from each bump. These layers have 0.401 ohm per
  square, so at a 10.8 um pitch a point feed dropped about 30 mV. The
  5.4 um pitch and the pad's width bring this to a few mV.
* Lateral flow on M6 between M7 straps, which the 10.8 um M7 pitch halves.
* The 11 mA of each register file, which the thin core M5 straps brought
  down to its M4 supply bars with most of the drop. The wide M5 straps over
  each macro cross each of its 45 bars of a net three times, and meet three
  M6 straps of each net.

The M5 straps over a macro stop 1.5 um short of its pin edge, so that the
router keeps its access to the M4 pins.

7 Speed grade 1600
==================

A second grade of the block runs clk_lnk at 1.6 GHz for a faster port PLL.
It has the function of release 1.1, synthesized in, and keeps 1.0's ports,
pins, pin order and outline, so that either grade fits each of the 16
places. The clocks, uncertainties and port budgets of the grade are listed
below. Hold uncertainty stays 8 ps.

=========  ===========  ==================  =========================================
Clock      Period (ps)  Setup uncertainty   Port budget, in and out
=========  ===========  ==================  =========================================
clk_lnk    625          18.75 ps            250 ps (``rx_``, ``lnk_``)
clk_core   1250         37.5 ps             625 ps (``fab``)
clk_io     2500         75 ps               1375 ps (``io_``)
clk_scan   10000        300 ps              5000 ps on every port, shift only
=========  ===========  ==================  =========================================

The targets for skew, insertion delay, SLVT share, routing layers and drop
are those of 1.0. The drop is taken with the register-file power scaled
with the clock, 1.70 mW for each ``fakeregfile_128x64`` and 0.91 mW for each
``fakeregfile_64x64``. Latency in cycles is that of 1.0, so no register may
be added on the shared front end or the io writer, which hold the write
latency at its limit of 7 link clocks. The grade is signed off as
``cxl_ingress_1600``, with its own constraints and layout settings.

The grade's core M5 straps stand at a 2.7 um pitch, half that of section
6.5, and its grid is otherwise the same. At 1.6 GHz the south-west corner of
the framing band, which lies farthest from the assumed VSS bumps, came to
3.05% on VSS at the 5.4 um pitch, with 2 to 3 mV of it on the rails between
two M5 straps.
