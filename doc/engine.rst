Context engine
==============

The context engine (``cresset_ctx_engine``) judges every finished cell
against the reorder window of its flow. It finds the flow's context in one of
two candidate rows of the context table or in a 16-entry overflow CAM,
applies the reassembly rules of the interface specification (section
Reassembly), writes the context and window back and hands the cells that the
rules let go to egress or to the free list. It also places new flows, moves
flows out of the CAM, ages idle contexts, skips gaps whose hold time has run
out, drains the table when it is disabled and clears it after a core reset.
Its ports are those of the unit boundaries document.

Storage
-------

A row is one address across the four context banks, so it holds four
contexts. The context in bank ``k``, row ``r`` has its window in reorder bank
``k``, row ``r``, so both words of a slot are read and written together, with
the same enables and address. A flow's candidate rows are ``h0`` and ``h1``
from its descriptor. The CAM holds 16 contexts, each with its window and the
flow's ``h0`` in flops.

.. list-table:: Context word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - in sequence
   * - 61
     - gap pending: numbers were skipped since the last release, so the next
       release carries the gap flag
   * - 60:33
     - key, ``{group, source}``
   * - 32:21
     - expected number ``E``
   * - 20:13
     - alternate row (the candidate row it is not in; ``h1`` in the CAM)
   * - 12:8
     - zero
   * - 7:0
     - stamp

.. list-table:: Window word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``8s+7``
     - slot ``s`` holds a cell (the cell numbered ``n`` with ``n mod 8 = s``)
   * - ``8s+6:8s``
     - its cell pointer

The stamp serves as the age stamp while the window is empty and as the hold
stamp while it holds a cell. Aging only concerns contexts that hold no cell,
and the hold time only windows that do, so one field serves both, and two
full stamps would not fit beside the other fields. A stamp must cover the
largest programmed time (127 units) plus the longest time between two visits
of the aging walk, so it takes 8 bits. The stamp is written on every update:
with the aging time base when the window ends empty, with the hold time base
when a cell is held in an empty window or ``E`` advances with cells still
held, and unchanged otherwise. A lower cell that joins a context not yet in
sequence moves ``E`` down to its number, which is no advance.

A 128-bit record in flops keeps, for every pointer, whether the cell held
under it has a CRC error. It is written whenever a cell is held. It is read
for the cell in the slot that an arriving cell of the same number finds
full, which decides whether the newcomer replaces it, and for the held cells
of a window whose hold time has run out.

Pipeline
--------

An op (a lookup, or one step of aging, relocation or the drain) runs through
seven stages, one cycle each. A new op issues three cycles after the previous
one, or once that one has reached W. Every SRAM read then falls in a cycle
without a write, since the SRAMs have one port, and a lookup issues every
three cycles at full load.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - what happens
   * - 0
     - A
     - arbitration picks the op; row ``h0`` goes into the address flops
   * - 1
     - R0
     - all eight SRAMs read row ``h0``; row ``h1`` goes into the address
       flops
   * - 2
     - R1
     - all eight SRAMs read row ``h1``; row ``h0`` returns and is registered;
       the key is compared with the 16 CAM keys
   * - 3
     - C0
     - row ``h1`` returns and is registered; the key is compared with the
       four contexts of ``h0`` and the distance ``n - E`` is computed for each;
       the same for the record of the latest writes and for the matching CAM
       entry
   * - 4
     - C1
     - the key is compared with ``h1``; forwarding; the op's context is
       selected and a new flow's place is chosen
   * - 5
     - U
     - the reassembly rules give the new context, window and job; the write
       goes into the SRAM write flops and the CAM write register
   * - 6
     - W
     - the SRAMs are written; the CAM entry is written at the end of the
       cycle

The loop from one op's update to the next op's compare is closed without a
stall. The op three cycles behind reads its rows in cycles 4 and 5, before
the write in cycle 6, and compares in cycle 7, when the write is in the
record.

Forwarding. The record is the SRAM write flops of each bank, with the row
they last wrote, and the CAM write register with its entry. It keeps the
latest write to each bank and to the CAM after the write, since it is then
also the memory's content. In C0 and C1 every row entry read from bank ``k``
and row ``r`` is replaced by the record of bank ``k`` if that record was
written to row ``r``, whatever its key. Likewise the CAM match from R1 is
corrected for the CAM entry that the record wrote after the compare: the key
found or lost there counts, and the entry's data is read from the CAM flops
in C1, where the write has landed. Forwarding by key alone would miss the
case in which two new flows take one free slot. The slot chosen for a new
flow in C1 is reserved by that forwarding: the next op sees it written.

Selection. Row ``h0`` is searched first, then ``h1``, then the CAM. A flow
has at most one context, which the pipeline model checks. A new flow goes to
the candidate row with more free slots, ``h0`` on a tie, to the lowest free
bank; with both rows full it goes to the lowest free CAM entry, and with the
CAM full its cell is dropped and counted as no room. A cell with a CRC error
never opens a context.

Update. The window is kept by slot (``n mod 8``) and turned to number order
from ``E`` for the update, so that a release, a slide or a skip is a mask over
eight positions and no pointer moves. The distances come precomputed from C0
and C1 for every candidate, so U starts with them. Every rule of the
interface specification is one mask: the run from ``E`` (leading held or
passed positions), the positions below ``n - 7`` for a slide, the leading
empty positions for a hold-time skip, the held positions behind a flow-start
cell. The new ``E`` is ``E`` plus the length of the run, or ``n - 7`` after a
slide of 16 or more.

Jobs. The cells that an op lets go form one job: the eight slots in number
order from the old ``E`` and the arriving cell before or after them, each
released or dropped with its reason and gap flag. Up to three jobs wait in
the release unit. Releases leave one a cycle in job order while
``rel_ready`` is high, and drops leave one a cycle on the drop port, with
their count pulses, one cycle later. An op issues only while the release unit
has room for the job of every op in flight, which is how ``rel_ready`` stalls
the engine.

Descriptor queues and arbitration
---------------------------------

Each plane has a queue of four descriptors. ``desc_full`` is a flop: high
when the queue will be full, or when the engine takes no descriptor (not
ready). A 16-entry order queue holds the plane of every queued descriptor in
the order they were taken, planes taking in one cycle in plane order, so
cells are judged in the order their last words were written.

At each issue slot the engine takes, in this order: the second step of a
relocation burst; the oldest descriptor; a maintenance step (a pending skip
first, then relocation or the aging walk). After four slots of lookups and
relocation the next slot goes to an aging step while descriptors wait, so
that the walk keeps going at full load. A relocation burst counts three slots
(its two steps and the wait for the first one's choice) and starts only where
it fits in the four. Lookups then take four slots in five, one cell in 3.75
cycles, against one in four from the planes. Idle slots alternate between
relocation (while the CAM holds a flow) and the aging walk.

Relocation
----------

Relocation moves one CAM flow X into the table in a burst of two steps,
between which no descriptor and no other step issues:

#. The first step reads X's rows. If one has a free slot (aging may have
   freed one), X goes there and leaves the CAM. Otherwise it takes a victim F
   from a counter over the eight slots of X's rows, F being eligible when its
   alternate row is neither of X's rows.
#. The second step reads F's alternate row and F's row, and writes in one
   cycle F into a free bank of its alternate row and X into F's old slot,
   both with their windows, and frees X's CAM entry. The free bank must
   differ from F's bank, since a bank takes one write a cycle; otherwise, or
   with the alternate row full, nothing is written and a later idle slot
   tries the next victim.

Cells of X and F that arrive meanwhile wait in the queues, and ops issued
before the burst are forwarded into it, so no stale window is written back.

Aging and hold time
-------------------

The aging walk visits rows 0 to 255 and then CAM entries 0 to 15, one per
step. A step frees every context of the row that is in sequence, holds no
cell and whose age stamp is more than the aging time behind the aging time
base. It also names one window whose hold stamp is more than the hold time
behind the hold time base, and the row is visited again while another
window of it waits. A CAM entry whose window has expired while another skip
is pending is visited again in the same way. The skip op leaves the walk
where it is.

Skipping a gap needs the CRC verdict of every held cell, because ``E`` moves
to the lowest held good cell, held cells with a CRC error below it are
released in order on the way, and a window of CRC-error cells alone sends
them out of sequence and keeps ``E``. So the named window's eight pointers
are read from the CRC record, one a cycle, and then a skip op of its own
takes the next maintenance slot. In C1 it checks that the window is still
the one whose record was read and that its hold time has still run out (a
lookup that moved ``E`` restarts the hold timer), and otherwise it does
nothing and a later visit names the window again. The missing numbers passed
are counted as lost. A context not yet in sequence is put in sequence at
``E``, its lowest held number, with nothing lost.

.. list-table:: Time bases
   :header-rows: 1

   * - base
     - unit
     - stops while
   * - hold
     - 64 core cycles
     - ``egress_stalled``
   * - aging
     - 1,024 core cycles
     - ``busy_any`` or ``egress_stalled``

A stamp has expired when its base is more than the programmed time ahead of
it. The base counts whole units, so a context is freed after more than the
programmed time and at most one unit more, plus the wait for the walk. A gap
is skipped within a few slots after the visit that names it (the eight cycles
of the CRC record read and the next maintenance slot).

One walk takes 272 steps. With an empty CAM it takes 816 cycles with no
traffic and 4,080 at full load (a step in every fifth slot). While a flow
waits in the CAM, idle slots alternate a relocation burst with a step, which
gives 2,448 cycles a walk when the burst ends at its first step and 3,264
when it takes its second. At full load the burst takes slots among the four
that lookups could use, so the walk still takes at most 4,080 cycles. It
takes longer in two cases. Each window whose hold time runs out costs a
skip op (one slot) and, while the skip waits for the CRC record, visits of
its row or CAM entry again, which is at most 18 cycles a window. The release
unit holds the engine while three jobs wait, but it passes one release a
cycle, so it adds at most a cycle for every cell released or dropped
meanwhile. By our count, a walk in which the windows that held cells at its
start expire (128 pointers at most) ends within about 6,500 cycles. This
bound is reasoned from the issue rules and has not been measured.

Stamps are 8 bits and are compared modulo 256, so a stamp that the walk
misses for 128 units beyond the largest programmed time reads young again.
For aging that is 131,072 cycles in which the aging base runs. Both bases
stop while egress is stalled, so a stall of any length cannot make a stamp
wrap. The walk itself stops only while the release unit holds the engine,
and at the top that is always brief. The egress release queue has a place
for every cell pointer, so ``rel_ready`` is low only while that queue holds
all 128 pointers, and then no release can be waiting. Outside a stall the
walk comes back within the 6,500 cycles above, about seven aging units.

One case falls outside these figures. The walk revisits a row for as long as
another of its windows has expired, and nothing bounds the number of
revisits. Flows in one row that keep losing cells under a short hold time
could hold the walk on that row, and a stamp elsewhere would wrap if this
lasted 128 aging units. The hold stamp also has less margin than the age
stamp. Its 128 units are only 8,192 cycles, which a walk held up in this way
could exceed, so that a skip is missed on one visit and made on a later one.
The bench does not reach it.

Aging counts from the later of the last cell and the release of the last
held cell, since the stamp is the hold stamp until the window empties.

Drain and clear walk
--------------------

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``eng_ready``
     - ``eng_draining``
     - what runs
   * - clear
     - 0
     - 1
     - writes zeros to row 0 to 255 of all eight SRAMs, one row a cycle, and
       clears the CAM (256 cycles)
   * - ready
     - 1
     - 0
     - lookups and maintenance
   * - drain
     - 0
     - 1
     - lookups until every queue is empty
   * - flush
     - 0
     - 1
     - 1,040 flush steps, one per context (row by row, bank by bank, then the
       CAM entries), each releasing all held cells in order with the gaps
       skipped and counted as lost, and writing the context empty
   * - settle
     - 0
     - 1
     - waits for the pipeline to empty, then enters clear
   * - off
     - 0
     - 0
     - nothing, until ``ctl_table_enable`` is set

A core reset enters clear, and clear ends in ready, or in off if the table is
disabled. Clearing ``ctl_table_enable`` in ready enters drain in the next
cycle. A descriptor taken in that cycle, while ``desc_full`` was still low,
is judged in the drain (the pipeline model found the drain starting without
it). Setting the enable again during a drain takes effect when the clear walk
ends. The clear walk also invalidates the record, whose flops then hold the
zeros that it writes.

Capacity
--------

A lookup takes one issue slot of three cycles, and a relocation burst three
slots. With four lookups in every five slots at full load the engine takes a
cell in 3.75 cycles, against one cell in four cycles from four planes at one
cell in 16 cycles each. The descriptor queues absorb a relocation burst (nine
cycles) and the bunching of planes that finish together.

Pipeline model
--------------

The pipeline was model-checked in Murphi before the RTL was written. The
model, its sizes, checks, runs and what it leaves out are described in the
document on the Murphi models, section Engine pipeline model. It runs the
stages as this document states them, with the issue rule, the record and
its forwarding, the relocation burst, the aging walk, the drain and the
clear walk, and it checks pointer ownership, one context per flow, the
release order, every write against the entry it was judged on, and that the
queue and the jobs always drain. The skip op that follows the CRC record read
was added with the refined hold-time rule after the model runs and is not
in the model.

Counterexamples
---------------

Each of these was found by the model, on the design while it was written or
on a copy with a planted fault, and each has a bench test.

.. list-table::
   :header-rows: 1

   * - name
     - how it was found
     - failure
     - bench test
   * - shared slot
     - planted: forwarding only when the record has the key that the entry
       read had (185 states)
     - two new flows one issue slot apart both take bank 0 of row 0; the
       second write is built on a stale entry
     - unit bench ``shared slot``, two flows in one cycle; to add in the top
       bench: 768 flows with staggered plane phases
   * - missed CAM entry
     - planted: CAM match not corrected by the CAM write after it (1,422
       states, camrace)
     - a new flow's second cell misses the CAM entry just written and opens
       a second context
     - unit bench ``shared slot``, two flows one cycle apart into the CAM
   * - no forwarding
     - planted: no forwarding at all
     - a lookup misses the context that the op ahead of it opened
     - every back-to-back pair of cells of a new flow in the unit bench
   * - split relocation
     - planted: descriptors and other steps issue between the two relocation
       steps (37 cycles)
     - an aging step frees the CAM flow between the steps, and the second
       step finds it gone
     - unit bench ``relocation`` (cells arrive throughout); to add: the same
       with a short aging time
   * - write meets read
     - first model run: issue only after R1 had emptied
     - an op issued four or five cycles after the previous one reads in the
       cycle of that one's write, on a one-port SRAM
     - bench assertion that a write never meets a read (fails with the old
       issue rule in the random run)
   * - disable in a taking cycle
     - model, drain run: the drain started in the disabling cycle
     - a descriptor taken in the cycle ``ctl_table_enable`` falls stayed
       queued through the flush and the clear walk and was judged against
       the empty table afterwards
     - to add in the top bench: disable in the cycle a cell completes; the
       unit bench disables only when idle

Unit testbench
--------------

``make -f tests/unit/ctx_engine.mk`` runs the engine with the SRAM models and
a reference of the reassembly rules written in the bench from the interface
specification (the same cases as the message model). It checks every release
(pointer, per-flow order and gap flag), every drop, the late, duplicate,
lost and no-room counts, that every pointer comes back, and that the context
and reorder ports move together and a write never meets a read. Its phases:
the clear walk from SRAMs full of ones, two new flows in one row slot and in
the CAM, duplicates and CRC-error copies, slides and flows without flow
start, relocation while cells of every flow arrive (ending with the CAM
empty), a full CAM, a disable with held cells, the hold time with egress
stalled and then running, aging with and without Busy, the hold time over
CRC-error cells (one below a good cell, and two alone), and 800 random cells
on 16 flows with 60% ``rel_ready``. It passes with seeds 1 to 6 in the
simulator and with seed 1 in the four-state simulator (``make -f
tests/unit/ctx_engine.mk four``). Hold and aging times below one walk are not
timed by the bench: it expects the skip only after it has stopped sending to
that flow.

Synthesis
---------

The engine alone was synthesized at the slow corner with RVT and LVT cells
and an SDC of its own with the 914.286 ps clock (input delays of 340 ps on the
SRAM read data and 250 ps elsewhere, outputs 150 ps to the SRAMs and 300 ps
elsewhere). Flat, it gives 29,251 cells, 6,574 of them registers, and
4,163.8 um2, and meets the clock by the synthesis estimate of the layout with
16 ps to spare, on ``rel_ptr`` from the release unit's count to the port.
With the hierarchy kept (30,106 cells), the compare stage has 20 ps to spare
(C1 to ``u_expire``) and the update stage 23 ps (U to ``wr_ctx``). These are
estimates before placement, and the SRAM read timing is the SDC's, not the
macro's.

The flops dominate: the CAM with its windows (2,176 bits), the queues
(1,040), the two rows read (1,024) and the write flops (512). A flop with an
enable costs about three cells in this library (the flop, the inverter behind
its QN output and the enable), so the engine alone is close to the 30,000 to
37,000 cells that the specification estimates for all of the top's own
logic.
