Cresset-RAS interface
=====================

Cresset-RAS receives fabric cells from four switch planes on eight SerDes
lanes, checks them, puts each flow's cells back in sequence and sends them on
one 512-bit AXI4-Stream egress port. A 1,088-bit bus from the ingress traffic
manager crosses the block unchanged. This document gives everything that can
be seen at the ports and registers of the top (``cresset``) and of the plane
partition (``cresset_plane``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock port
     - frequency
     - reset port
     - minimum reset length
   * - ``clk_core``
     - 1.09375 GHz
     - ``rst_core_n``
     - 16 ``clk_core`` cycles
   * - ``clk_lane0`` to ``clk_lane7``
     - 781.25 MHz, +-100 ppm
     - ``rst_lane0_n`` to ``rst_lane7_n``
     - 16 cycles of that lane's clock
   * - ``clk_cfg``
     - 250 MHz
     - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles

Every reset is active low, may be asserted at any time without a clock, and
is released through a two-flop synchronizer in its own domain, so the logic
behind it leaves reset two or three cycles after the pin rises. All clocks
keep running while any reset is asserted. The minimum lengths cover the
synchronizers of the other domains that a reset must reach (a lane reset is
seen by the core side of its elastic buffer, a core reset by both lane sides).

What each reset does on its own:

``rst_lane{i}_n``
   Lane ``i``'s receive register and the write side of its elastic buffer are
   cleared. While it is asserted, and until its synchronizer releases, lane
   words are discarded. The core side of the plane sees the reset, flushes both
   elastic buffers of the plane, drops delineation and restarts deskew at the
   next marker seen on both lanes. The plane reports Error while a lane is in
   reset and while the buffers are flushed after it, and Out-of-Sync until it
   is aligned again. Cells already passed to the top are not affected. A cell
   cut short by the reset is dropped at the top and never reaches egress.

``rst_core_n``
   All core-domain logic of the top and of the four planes is reset. Every
   cell in the buffer is discarded, every pointer returns to the free list and
   the register file returns to its reset values. Both sides of every elastic
   buffer are flushed. After release the context engine clears all 256 rows of
   the context and reorder memories (256 cycles) and the planes report Busy
   until it has finished. ``egress_tvalid`` is low during the reset and the
   clear walk. A cell on the egress port is cut short: the receiver must be
   reset with ``rst_core_n`` (see the integration notes). A register access in
   progress is never abandoned without an acknowledge. One that the core side
   had not acknowledged before the reset is performed once the reset is
   released, and ``cfg_ack`` then rises as usual. One that the core side
   acknowledged before the reset is not performed again, and its ``cfg_ack``
   rises as usual, also while ``rst_core_n`` is low.

``rst_cfg_n``
   Only the cfg side of the register port is reset: ``cfg_ack`` goes low and
   the port waits for ``cfg_req`` low. It is armed once ``cfg_req`` has been
   low at any time since the reset began, so a requester that kept it low
   through the reset can raise it at once. A request raised less than three
   ``clk_cfg`` cycles after ``rst_cfg_n`` rises is served. An access that the
   core side has already started completes there, so a write either takes
   effect entirely or not at all. No core-domain state changes.

No port accepts a transfer while the logic behind it is in reset: lane words
are discarded, ``cfg_req`` is not acknowledged, and ``egress_tvalid`` stays
low.

The first cycle after a reset ends still belongs to it, because the logic
leaves reset only when its synchronizer releases. An access in the first
cycle is one whose inputs are set after the reset pin rises and sampled on
the first rising edge of the domain's clock after it. Such an access sees the
following, and so does one in the second cycle.

.. list-table::
   :header-rows: 1

   * - reset released
     - access in the first cycle of its clock after the pin rises
     - what it must see
   * - ``rst_lane{i}_n``
     - a lane word on the first ``clk_lane{i}`` edge, valid and with its
       marker bit set
     - the word is discarded, and its marker never pairs with one on the
       other lane of the plane
   * - ``rst_core_n``
     - ``egress_tready`` high or low
     - ``egress_tvalid`` is low, so nothing is transferred, and every
       ``statusP`` shows Busy, or Error for a plane with a lane still in
       reset
   * - ``rst_cfg_n``
     - ``cfg_req`` raised before the first ``clk_cfg`` edge
     - ``cfg_ack`` is low on the first two edges, and the request is then
       served and acknowledged as usual

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``lane{i}_data[63:0]``, ``lane{i}_valid``, ``lane{i}_am`` (i = 0 to 7)
     - in
     - ``clk_lane{i}``
     - lane word, its valid and its alignment marker (south edge)
   * - ``clk_lane{i}``, ``rst_lane{i}_n``
     - in
     -
     - recovered lane clock and lane reset
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock and reset
   * - ``egress_tdata[511:0]``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser[51:0]``
     - out
     - ``clk_core``
     - AXI4-Stream egress (north edge)
   * - ``egress_tready``
     - in
     - ``clk_core``
     - egress back-pressure
   * - ``status0[3:0]`` to ``status3[3:0]``
     - out
     - ``clk_core``
     - throttle status of planes 0 to 3 (east edge)
   * - ``clk_cfg``, ``rst_cfg_n``
     - in
     -
     - register port clock and reset (west edge)
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``
     - in
     - ``clk_cfg``
     - register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - ``clk_cfg``
     - register acknowledge and read data
   * - ``fwd_in[1087:0]``
     - in
     - ``clk_core``
     - feedthrough from the ingress traffic manager (west edge)
   * - ``fwd_out[1087:0]``
     - out
     - ``clk_core``
     - feedthrough to the fabric transmitter (east edge)
   * - ``scan_en``, ``scan_in[24:0]``
     - in
     - scan
     - scan shift enable and chain inputs (west edge)
   * - ``scan_out[24:0]``
     - out
     - scan
     - chain outputs (west edge)

Lanes 2p and 2p+1 feed plane p. ``fwd_out`` equals ``fwd_in`` delayed by
exactly two ``clk_core`` cycles, and is not reset.

Scan chains stay inside one clock domain. Chains 4p to 4p+3 belong to plane p
(lane 2p, lane 2p+1 and two core chains), chains 16 to 23 are the top's core
chains and chain 24 is the top's cfg chain. In functional mode ``scan_en``
must be 0, and the ``scan_out`` values have no meaning.

Lane words
----------

Each lane carries 64-bit words on its own recovered clock, with
``lane{i}_valid`` high for a word to be taken. Idle cycles (valid low) may
occur anywhere. Two words taken together, one from each lane of a plane, form
one 128-bit core word, ``{lane 2p+1 word, lane 2p word}``, so the even lane
carries bits 63:0. A cell is 16 core words, which is 16 words on each lane.

``lane{i}_am`` marks the first lane word of a cell. It is sent on both lanes
of a plane on the same cell. Markers must be sent at least once every 64
cells, and two markers on one lane must be at least four cells (64 words)
apart. The second rule makes a wrong pairing of markers always exceed the
skew tolerance, which restarts deskew. Between markers the cells follow each
other back to back in valid words.

The lanes of one plane may be skewed against each other by up to
``(EB_DEPTH - 8)`` lane words. ``EB_DEPTH`` is 24 in this design, which
tolerates 16 words (20.48 ns); the depths 12 to 24 in even steps are built and
tested.
Greater skew is not absorbed. While deskew searches for a pair of markers, a
marker waits at the head of its lane while the other lane drops the words
before its own marker. The marker is dropped as well once the other lane has
dropped ``EB_DEPTH - 6`` words more than it held beyond the waiting lane when
the wait began (fewer, when it held less), or once the waiting lane holds
``EB_DEPTH - 4`` words while the other lane still drops words, so the plane
stays Out-of-Sync rather than overflowing. A backlog that one lane keeps
after an earlier marker was dropped therefore does not count as skew. A
lane that sends nothing drops nothing, though, so when one lane starts about
``EB_DEPTH`` words or more after the other, the early lane's buffer overflows
before the first word of the late lane arrives, and the plane flushes and
restarts deskew. At depth 12 with 16 words of skew this happens on every
plane. Skew that grows beyond the tolerance once the lanes are aligned
overflows an elastic buffer in the same way.

Cell format
-----------

A cell is 256 bytes. Byte ``k`` of the cell is bits ``8m+7:8m`` of core word
``k div 16``, with ``m = k mod 16``, so byte 0 is bits 7:0 of word 0. Word 0
is the header, words 1 to 15 are payload, and bytes 252 to 255 hold the
CRC-32.

.. list-table:: Header (core word 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 7:0
     - ``format``
     - format code, must be ``0x5C``
   * - 15:8
     - ``flags``
     - bit 8 is flow start; bits 15:9 are packet flags, carried unchanged
   * - 31:16
     - ``group``
     - multicast group
   * - 43:32
     - ``source``
     - source port
   * - 47:44
     -
     - carried unchanged
   * - 59:48
     - ``seq``
     - per-flow sequence number, modulo 4096
   * - 127:60
     -
     - carried unchanged

A flow is the pair (``group``, ``source``), 28 bits. The sender sets flow
start on a flow's first cell and on the first cell after the flow was idle
for longer than the aging time, which both ends program alike.

The CRC is the IEEE 802.3 CRC-32 as used by Ethernet (reflected, initial
value 0xFFFFFFFF, final inversion) over bytes 0 to 251 in order. Byte 252
holds bits 7:0 of the result and byte 255 bits 31:24. A cell whose stored
value differs is a CRC error. The plane checks the equivalent residue: the
reflected CRC register, run over all 256 bytes with the stored value, must
end at 0xDEBB20E3. A cell whose format code is not ``0x5C`` is
dropped in the plane and counted, and the plane drops delineation until the
next marker.

Hash indices
------------

Each cell gets two 8-bit row indices. With ``key = {group, source}`` (28
bits, ``group`` in the upper bits), ``h0`` is the CRC-8 with polynomial
``x^8 + x^2 + x + 1`` (0x07), initial value 0, no reflection and no final
inversion, of the 28-bit value ``key ^ {seed0[11:0], seed0[15:0]}`` taken most
significant bit first. ``h1`` is the same with polynomial 0x2F
(``x^8 + x^5 + x^3 + x^2 + x + 1``) and ``seed1``. Example: for key 0 and
seeds 0 both indices are 0. If ``h0`` equals ``h1`` the flow has one candidate
row.

Both polynomials contain the factor ``x + 1``, so the parity of ``h0 ^ h1`` is
the same for every key. It is the parity of ``{seed0[11:0], seed0} ^
{seed1[11:0], seed1}``. When that parity is 1, ``h0`` never equals ``h1``.
When it is 0 (as with the reset value of ``SEED``), about one key in 128 has a
single candidate row. Only 32,768 of the 65,536 pairs of rows occur. The
run record Hash allocation study found no allocation failure at 75% context
load with either parity while the engine relocates CAM flows.

Reassembly
----------

Every cell that the plane passes on is written to the cell buffer and
offered to reassembly once all its 16 words are in the buffer. Reassembly
keeps one context per active flow, with an expected number ``E`` and a window
of eight slots for the numbers ``E`` to ``E+7``. The window slot of number
``n`` is ``n mod 8``. For a cell with number ``n``, ``d = (n - E) mod 4096``.
A distance below 2048 is ahead, 2048 or more is behind.

A good cell (CRC correct) of a flow that has a context in sequence:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``d = 0``
     - released, followed by every held cell that continues the run; ``E``
       becomes the number after the last released cell
   * - ``1 <= d <= 7``, slot empty
     - held
   * - ``1 <= d <= 7``, slot holds a cell with a CRC error
     - the new cell takes the slot; the old cell is dropped and counted
   * - ``1 <= d <= 7``, slot holds a good cell
     - duplicate: dropped and counted
   * - ``8 <= d < 2048``
     - the window slides to ``E' = n - 7``: held cells below ``E'`` are
       released in order, every missing number below ``E'`` is counted as
       lost, the cell is held at ``E' + 7`` and a run from ``E'`` is released
       if its first cell is held
   * - ``d >= 2048``
     - late: dropped and counted (this covers a second copy of a released
       cell)

A new flow (no context) that starts with a flow-start cell takes its number
as ``E`` and releases it. A new flow whose first cell lacks flow start gets a
context that waits for it. A waiting context holds its good cells by number,
with ``E`` the lowest number held and at most eight consecutive numbers held,
and releases nothing. A good cell that would widen the held span beyond eight
numbers is handled as in sequence: behind is late, and ahead slides the
window as in the table, which puts the context in sequence. When the hold
time runs out first, the context is put in sequence at ``E`` and the run from
``E`` is released.

When the flow-start cell arrives at a waiting context, ``E`` becomes its
number, held cells behind it are dropped as late, and the flow-start cell is
released with the run behind it. If the flow-start cell came below the held
span, a held cell can then lie eight or more numbers ahead of ``E``. In that
case ``E`` moves on until the highest held cell is at ``E + 7``, and the
numbers passed are counted as lost. For example, with 10 held and nothing
else, flow start on 1 releases 1 and moves ``E`` to 3, so 2 is counted as
lost and 10 stays held.

If the waiting context already holds a good copy of the flow-start cell's
number, the held copy stays, as for any second copy: ``E`` becomes that
number, held cells behind it are dropped as late, the run from ``E`` is
released with the held copy first, and the flow-start copy is dropped and
counted as a duplicate.

Flow start on a cell of a flow whose context is already in sequence is
ignored, and the cell is judged by its number. This happens when the sender
was idle longer than the aging time but the context was kept, for example
because the aging time base stopped for Busy.

A cell with a CRC error is trusted neither for its number nor for its flags.
It never creates a context, never slides a window and never makes ``E`` skip
a number. If its flow has a context in sequence and its number is ``E``, it
is released in order and ``E`` moves past it. If its number is 1 to 7 ahead
and that slot is empty, it is held there, where a good copy may later
replace it. In every other case, and always while the context waits for its
flow-start cell, it is sent to egress at once, out of sequence, with its CRC
error flag set.

So a bit error in a sequence number costs the place of that one cell, and it
is counted as lost when ``E`` passes its true number. Its false number can
cost one more cell: if the false number is ``E``, or falls on an empty slot
that the run reaches before the good cell of that number arrives, that good
cell is later dropped as late.

Hold time. A window's hold timer starts when a cell is held in an empty window
and restarts whenever ``E`` advances while cells remain held. When it passes
the programmed hold time, ``E`` moves to the lowest held good cell, and the
run from there is released. Held cells with a CRC error that lie below it
are released in order on the way, and the missing numbers are counted as
lost. A held cell with a CRC error is never the target of the move, so a
false number cannot carry ``E`` past good cells still on their way. If the
window holds only cells with a CRC error, they are sent to egress out of
sequence and ``E`` stays. The hold time base stops only in cycles in which
the egress port holds a beat that is not taken (``egress_tvalid`` high,
``egress_tready`` low). It keeps running while a plane reports Busy, because
the cells held behind a lost number can be what keeps that plane Busy, and
with the fabric stopped only the hold time can release them. The skip comes
at the earliest one hold-time unit before the programmed time has passed and
at the latest one unit plus 4,096 core cycles after it. The block finds
expired windows on a walk through the table, which takes 816 cycles with no
traffic, up to 3,264 while a flow waits in the CAM to be relocated, and up to
4,080 at full load. The walk, and with it the bound, is longer by up to 18
cycles for each other window skipped meanwhile and by up to one cycle for
each held cell released meanwhile. A lower cell that joins the span of a
context not yet in sequence moves ``E`` down, which is no advance.

Aging. A context that holds no cell is freed once its flow has been idle for
longer than the aging time. The idle time counts from the later of the flow's
last cell (any cell that finds its context, whatever its outcome) and the
release of its last held cell, and only cycles in which the
aging time base runs count. The aging time base stops while any plane reports
Busy and in every cycle in which the egress port holds a beat that is not
taken (``egress_tvalid`` high, ``egress_tready`` low). An egress stall of any
length therefore adds nothing to a flow's idle time. The context is freed by
the same walk, after more than the aging time and at most one aging unit
later, plus the time the walk takes to reach it (see Hold time above).
The aging time must be longer than the longest time that a cell can spend
between the sender and reassembly, including its wait for a stopped plane. A
cell that arrives after its context was freed is judged as a new flow, and its
number can then leave a second time.

The aging time base stops while any ``statusP`` shows the Busy code; a Busy
condition hidden by Error or Out-of-Sync does not stop it.

The gap flag in ``egress_tuser`` is set on a cell released in sequence when
numbers between it and the previous cell released by the same context were
skipped as lost (by a slide, by the hold time or after a flow-start cell).
The first cell that a context releases and every out-of-sequence cell have
it clear. For example, with ``E`` at 10 and 11 and 13 held, a cell 20 slides
the window to 13: 11 and 13 leave with the gap flag set, and 20 stays held.

Cells of one flow leave in the order of their numbers, and no number leaves
twice, except for cells with a CRC error. An out-of-sequence cell with a CRC
error leaves at once. A cell with a CRC error that is released in order can
carry the number of a good cell that arrives later. That good cell is
dropped as late, or, once the context has been freed by aging, opens a new
context and leaves as well. Cells of different flows have no defined order
between them.

Numbers are compared modulo 4096, so a flow must keep them from aliasing. A
cell must reach reassembly before its sender has sent 2047 further numbers,
and a flow must not lose 2047 or more consecutive numbers. A cell outside
these limits can be taken as ahead and slide the window past cells still on
their way.

Where requests meet on one resource:

* Cells of one flow on different planes are taken in the order in which their
  last words are written to the buffer. The plane order among cells that
  finish in the same cycle is 0, 1, 2, 3. The outcome depends on this order.
  For example, with ``E`` at ``n``, cell ``n + 8`` taken before cell ``n``
  slides the window and drops ``n`` as late, while ``n`` taken first is
  released. Of two copies of a number, the first taken is held or released
  and the second is dropped, except that a good copy replaces a held copy
  with a CRC error.
* A register write that changes a threshold or time takes effect from the
  next cycle; cells already taken are not judged again.
* Relocation of a flow between rows and its lookups are ordered by the
  context engine, which makes the outcome the same as if relocation had
  happened between two cells.
* The fabric must not let a flow run eight or more numbers ahead of a cell
  that waits on a stopped or late plane: it must stall the flow on every
  plane while one of its cells waits. Otherwise the window slides and the
  waiting cell is dropped as late when it arrives.

Egress
------

Each cell leaves as four beats of 64 bytes, beat ``b`` holding cell bytes
``64b`` to ``64b+63`` (core words ``4b`` to ``4b+3``, word ``4b+j`` on
``egress_tdata[128j+127:128j]``). ``egress_tlast`` is high on the fourth
beat. The port follows AXI4-Stream: a beat is taken in a cycle with
``egress_tvalid`` and ``egress_tready`` both high, ``egress_tvalid`` never
falls before its beat is taken, and ``egress_tdata``, ``egress_tlast`` and
``egress_tuser`` are stable meanwhile. ``egress_tready`` may change at any
cycle. Every cell is sent whole, header and CRC bytes included.

Egress starts reading a cell from the buffer only in even core cycles. The
cell's pointer is free again three cycles after its last beat is read, which
is before that beat has left the port, so ``FREE`` and ``CHARGE`` can count up
to two cells as gone while their beats still wait for ``egress_tready``.

.. list-table:: egress_tuser, the same on all four beats
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``group``
   * - 27:16
     - ``source``
   * - 39:28
     - ``seq``
   * - 47:40
     - ``flags``
   * - 48
     - CRC error
   * - 50:49
     - plane the cell came on
   * - 51
     - gap: numbers of this flow before this cell were skipped as lost

Status and throttle
-------------------

Each ``statusP[3:0]`` gives plane P's state, with the highest-priority state
that applies:

.. list-table::
   :header-rows: 1

   * - state
     - code
     - when
   * - Error
     - ``4'b1100``
     - a lane of the plane is in reset, or its elastic buffers are being
       flushed (after a lane reset, an overflow or a core reset)
   * - Out-of-Sync
     - ``4'b0010``
     - the plane's lanes are not aligned or delineation is lost
   * - Busy
     - ``4'b0100``
     - the cells charged to the plane reach the Busy threshold, the context
       table is disabled, or the clear walk is running
   * - Warning
     - ``4'b0001``
     - the cells charged to the plane reach the Warning threshold
   * - Ready
     - ``4'b1000``
     - otherwise

Every ``statusP`` resets to Busy. A cell is charged to the plane it arrived
on from the cycle it takes a cell pointer until the pointer is free again.

Fabric reaction time. The block supports a fabric that stops sending on a
plane within 307.2 ns (15 cell times of a plane at full rate) of the first
cycle in which that plane's status shows Busy. In that time up to 15 more
cells can be sent, and one more can be inside the plane and one in the
intake, so Busy must leave 17 cells of the plane's 32-cell share. The default
Busy threshold is therefore 15 charged cells, and the default Warning
threshold is 10. A fabric slower than 307.2 ns must lower the Busy threshold
by one cell for each further 20.48 ns.

A cell takes its pointer with its first word (``cell_sop``) if one is free.
Otherwise the whole cell is dropped and counted in ``CNT_NOROOM`` at that
word. Whether reassembly can take the cell is judged when its last word is
written: a cell that finds the table disabled, draining or in the clear walk,
or its plane's descriptor queue full, frees its pointer and is counted in
``CNT_NOROOM`` as well.

Register port
-------------

A four-phase handshake on ``clk_cfg``: the requester sets ``cfg_addr``,
``cfg_we`` and ``cfg_wdata`` and raises ``cfg_req``, and holds them until
``cfg_ack`` is high. ``cfg_rdata`` is valid while ``cfg_ack`` is high. The
requester then lowers ``cfg_req``, and ``cfg_ack`` falls after it, only once
the core side has dropped its own acknowledge. A new request may start once
``cfg_ack`` is low. ``cfg_rdata`` is not reset. Registers live in the core
domain.
Addresses are byte addresses of 32-bit registers; reads of unused addresses
return 0 and writes to them are ignored. An address that is not a multiple
of 4 is unused. Bits outside the fields listed below read as 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0xC2E5_0001
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``table_enable``
   * - 0x0008
     - ``STATE``
     - RO, W1C
     - 0
     - bit 0 table ready, bit 1 draining or clearing, bits 7:4 plane aligned,
       bits 11:8 overflow seen on plane 0 to 3 (write 1 to clear)
   * - 0x000C
     - ``SEED``
     - RW
     - 0x5A5A_0000
     - bits 15:0 ``seed0``, bits 31:16 ``seed1``; written only while
       ``table_enable`` is 0 and ``STATE`` bits 0 and 1 are both 0 (neither
       ready nor draining), ignored otherwise
   * - 0x0010
     - ``THRESH``
     - RW
     - 0x0000_0F0A
     - bits 5:0 Warning threshold, bits 13:8 Busy threshold, in cells
   * - 0x0014
     - ``TIMES``
     - RW
     - 0x0000_2010
     - bits 6:0 aging time in units of 1,024 core cycles, bits 14:8 hold time
       in units of 64 core cycles
   * - 0x0020 + 16p
     - ``PLANE_CELLS`` p
     - RO, clear on write
     - 0
     - cells from plane p, at their last word
   * - 0x0024 + 16p
     - ``PLANE_HDR`` p
     - RO, clear on write
     - 0
     - cells dropped by plane p for a bad format code
   * - 0x0028 + 16p
     - ``PLANE_CRC`` p
     - RO, clear on write
     - 0
     - cells from plane p with a CRC error, at their last word
   * - 0x002C + 16p
     - ``PLANE_SYNC`` p
     - RO, clear on write
     - 0
     - ``state_overflow`` and ``state_resync`` pulses of plane p
   * - 0x0060
     - ``CNT_OUT``
     - RO, clear on write
     - 0
     - cells sent on egress
   * - 0x0064
     - ``CNT_LATE``
     - RO, clear on write
     - 0
     - late cells dropped
   * - 0x0068
     - ``CNT_DUP``
     - RO, clear on write
     - 0
     - duplicates dropped, and CRC-error cells replaced by a good copy
   * - 0x006C
     - ``CNT_LOST``
     - RO, clear on write
     - 0
     - numbers skipped as lost
   * - 0x0070
     - ``CNT_NOROOM``
     - RO, clear on write
     - 0
     - cells dropped for no free pointer, a full CAM, a disabled table or the
       clear walk

   * - 0x0074
     - ``FREE``
     - RO
     - 128 after the clear walk
     - bits 7:0 the number of free cell pointers
   * - 0x0078
     - ``CHARGE``
     - RO
     - 0
     - bits 8p+7:8p the cells charged to plane p

Counters are 16 bits wide and stop at 0xFFFF. ``PLANE_CELLS`` and
``PLANE_CRC`` count every cell that reaches its last word, including cells
that the top drops afterwards. A write clears a counter, and events of the
cycle in which the clear takes effect are counted after it, so none is lost.
Likewise an overflow that reaches a ``STATE`` bit in the cycle of a write that
clears it leaves the bit set. With no traffic and no cell held, ``FREE``
reads 128 and ``CHARGE`` reads 0.

Disabling the table. Writing ``table_enable`` to 0 starts a drain: the planes
report Busy, cells that arrive from then on are dropped and counted, the
descriptor queues are worked off, every held cell in the windows and the CAM
is released through egress in order with gaps skipped, and then all rows and
the CAM are cleared. The numbers skipped from ``E`` up to the highest held
cell are counted in ``CNT_LOST``, and the first cell released after them
carries the gap flag. A cell handed to reassembly in the cycle in which
``table_enable`` falls is still judged. ``STATE`` bit 1 is high until the
clear has finished. Only then may ``SEED`` be written. Writing
``table_enable`` to 1 makes the table ready again. A core reset leaves the table enabled and runs the clear walk.

A write to ``THRESH`` or ``TIMES`` may come during traffic. A register read
during traffic returns a value that was true in some cycle of the access.

Plane partition ports
---------------------

The plane sees only the core clock and its two lane clocks. Its outputs are
registered and valid in the cycle after the clock edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - core clock and reset (north edge)
   * - ``clk_lane0``, ``clk_lane1``, ``rst_lane0_n``, ``rst_lane1_n``
     - in
     - lane clocks and resets (south edge)
   * - ``lane0_data[63:0]``, ``lane0_valid``, ``lane0_am``, and the same for
       ``lane1``
     - in
     - lane words (south edge)
   * - ``ctl_seed0[15:0]``, ``ctl_seed1[15:0]``
     - in
     - hash seeds, static while cells flow (north edge)
   * - ``cell_word[127:0]``, ``cell_valid``
     - out
     - a core word of a cell
   * - ``cell_sop``, ``cell_eop``
     - out
     - first and last word of a cell, with ``cell_valid``
   * - ``cell_group[15:0]``, ``cell_source[11:0]``, ``cell_seq[11:0]``,
       ``cell_flags[7:0]``, ``cell_h0[7:0]``, ``cell_h1[7:0]``
     - out
     - the descriptor, valid with ``cell_sop`` and held until the next
       ``cell_sop``
   * - ``cell_crc_ok``
     - out
     - the CRC verdict, valid with ``cell_eop``
   * - ``state_aligned``
     - out
     - lanes aligned and delineation held
   * - ``state_link_down``
     - out
     - a lane is in reset or the buffers are being flushed
   * - ``state_overflow``, ``state_hdr_err``, ``state_resync``
     - out
     - one-cycle pulses: an elastic buffer overflowed, a cell was dropped for
       its format code, lockstep was lost to a marker on one lane only or a
       marker arrived inside a cell (not on a flush)
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan: chain 0 on lane 0, chain 1 on lane 1, chains 2 and 3 on core

The words of one cell leave on 16 cycles with ``cell_valid`` high, not
necessarily consecutive. There is no back-pressure. From a lane pin to
``cell_word`` takes at most 12 core cycles plus the skew absorbed by deskew.

A cell cut short by a flush, by a restart of deskew or by a marker inside it
ends without ``cell_eop``. A marker inside a cell starts the next cell with
``cell_sop`` at once when its format code is good, and the top starts that
cell on the cut cell's pointer. Otherwise ``state_aligned`` falls when the
flush, the restart of deskew or the marker ends the cell. That can be many
cycles after the cut cell's last word. When one lane stops inside a cell,
for example, the plane delivers no more words at once but is flushed only
when the other lane's buffer overflows, and a lane reset can come after a
long run of idle cycles inside a cell. The top then drops the cell, and frees
its pointer and charge once its words have reached the buffer.

The plane itself needs only two cycles of each reset. The minimum lengths in
Clocks and resets stand for the block, since they cover the top as well.

Flush handshake
~~~~~~~~~~~~~~~

A lane reset or an overflow flushes both elastic buffers of the plane through
one handshake between the core side and the two lane sides. The core side
holds a flush request, which is 1 while the core is in reset. It keeps the
request until it has seen both lane holds high and no lane reset active, then
drops it, and runs again once it has seen both holds low. A lane reset, an
overflow while running or a core reset returns it to the request.

Each lane side holds during its own reset, during the core reset and while it
sees the request. The core reset reaches each lane side through a reset
synchronizer of its own, so the hold starts at the first lane edge after
``rst_core_n`` falls, without waiting for the request. The core reset's
share of the hold ends on the third lane edge after ``rst_core_n`` rises, once
that synchronizer has released. While held, the lane side keeps its write
pointer at 0, discards lane words and clears its overflow flag. The
synchronizers of the other side's pointer are held clear for as long as the
hold lasts. Deskew reads again only after it has seen each
lane held and released, so no word written before the flush is read after it.

After a core reset the plane runs again on a fixed ``clk_core`` edge, and
``state_link_down`` shows it by falling. We number the ``clk_core`` rising
edges after ``rst_core_n`` rises C1, C2 and so on. The core side leaves reset
on C2, samples both holds from C3 on and drops the request on C5. Each lane
takes the drop on its first edge after C5 and lets go of its hold on its third
edge after C5. The core side takes the fall of the later hold on the first
``clk_core`` edge after it, ``run`` rises two edges later, and
``state_link_down`` falls on the next edge. So the rule is:

* ``state_link_down`` falls on the third ``clk_core`` edge after the first
  ``clk_core`` edge that follows the third edge of each lane clock after C5.

It depends only on how late the later lane's first edge comes after C5. With
the nominal periods (the 100 ppm of the lane clocks moves the limits by less
than 1 ps):

.. list-table::
   :header-rows: 1

   * - later lane's first edge after C5
     - both holds low by
     - ``state_link_down`` falls on
   * - less than 182.9 ps
     - C8
     - C11
   * - 182.9 ps to 1097.1 ps
     - C9
     - C12
   * - more than 1097.1 ps
     - C10
     - C13

For example, with lane 0's first edge 400 ps after C5 and lane 1's 1150 ps
after it, lane 1 is the later, its hold falls between C9 and C10, and
``state_link_down`` reads 0 from C13 on. It reads 1 from the second
``clk_core`` edge after ``rst_core_n`` falls until then.

The rule holds for a core reset of any length from the plane's two cycles up,
whatever the handshake was doing when ``rst_core_n`` fell: requesting,
waiting for the holds to drop, running, or just after the request dropped.
It needs every lane reset to be released no later than ``rst_core_n``. A lane
reset released after it restarts the handshake from that release, which this
rule does not cover.

The hold follows the core reset and not only the request because the request
reaches a lane through two lane flops. In a core reset the request rises on
the first ``clk_core`` edge after ``rst_core_n`` falls, so a running lane
would see it two or three lane edges later, and a drop of the request just
before the reset would still be on its way through the flops and let the
lane's hold fall for a few lane cycles. After a short core reset the core
side could then find a hold low on C3, and wait for it to rise and fall
again. With the
core reset in the hold, both holds are high from the first lane edge after
``rst_core_n`` falls until the lanes have seen the request drop after C5.
The handshake after every core reset therefore starts from both lanes held,
and C5 and the rule follow. Without the core reset in the hold, the plane's
unit testbench sees the plane run on C14 where the rule gives C12 or C13
(Runs, Plane restart after a core reset).

A synchronizer that resolves one edge late (Clocks and resets) only moves the
restart later. The core reset's own synchronizer moves C2 and everything
after it by one ``clk_core`` edge, a lane's synchronizer of the request moves
that lane's release by one lane edge, and the synchronizer of the holds in
the core side moves the rest by one ``clk_core`` edge. The first samples of
the holds on C3 move nothing, because the holds are steady high then, and
neither do the core reset's synchronizers into the lanes, because each hold
still follows the request for long after they release. With all three late,
``state_link_down`` falls on C16 at the latest, so by this count C11 to C16
bounds the restart.
