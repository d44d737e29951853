Cresset-RAS specification
=========================

Cresset-RAS is the fabric-egress reassembly block of our line-card fabric
chip. It receives fabric cells from four switch planes, two SerDes lanes per
plane, checks them, puts the cells of each flow back in sequence and sends
them on one 512-bit AXI4-Stream egress port. The chip carries four of these
blocks, one per 400G port group. A block is a top (``cresset``) built on four
copies of one hardened plane partition (``cresset_plane``) and sixteen SRAMs,
in ASAP7 with a core clock of 1.09375 GHz (914.286 ps). A 1,088-bit bus from
the ingress traffic manager to the fabric transmitter also crosses the block
in exactly two core cycles.

What can be seen at the ports and registers is fixed in the interface
specification, and the signals between the top's units in Unit boundaries.
The context engine and the Murphi models have documents of their own.

How a cell flows
----------------

We follow one cell through the block. Plane 2 sends number 41 of the flow
with group 0x0123 and source 0x045, on lanes 4 and 5.

#. The cell arrives as 16 words on each lane, with the alignment marker on
   the first word of both. Each lane registers its words on its own recovered
   clock and writes them into its elastic buffer.
#. On the core clock, deskew waits until the heads of both buffers hold a
   marker, then pops the two lanes together into 128-bit core words (lane 5's
   word in the upper half). Delineation counts 16 words from the marker and
   checks the format code in the header. The CRC-32 runs over the whole cell
   and gives its verdict with the last word. The header is unpacked into a
   descriptor with two 8-bit row indices, ``h0`` and ``h1``, hashed from the
   flow key and the two seeds. The words leave the plane through registers.
#. At the top, plane 2's intake takes a prefetched free cell pointer with
   ``cell_sop``, say pointer 37. Word ``w`` goes to cell SRAM ``w mod 8`` at
   row ``2 x 37 + w div 8``, so words 0 to 7 land in row 74 of SRAMs 0 to 7
   and words 8 to 15 in row 75. Each word waits in the intake's staging
   register for its SRAM's write slot. From now on the cell is charged to
   plane 2.
#. Once all 16 words are written, the descriptor (pointer, key, number,
   flags, ``h0``, ``h1`` and the CRC verdict) enters plane 2's queue in the
   context engine.
#. The engine reads the flow's two candidate rows from the context SRAMs,
   compares the key with the four contexts of each row and with the overflow
   CAM, and finds the flow's expected number ``E``. If ``E`` is 41, pointer 37
   is released together with any held cells that continue the run. If 41 is
   one to seven ahead, the pointer is held in slot ``41 mod 8`` of the flow's
   reorder window. A flow without a context gets one in the candidate row
   with more free slots, or else in the CAM.
#. Egress reads a released cell as four 512-bit beats, one a cycle, beat
   ``b`` from half ``b mod 2`` of the cell buffer at row ``2 x 37 + b div 2``,
   and sends them with the header fields, the CRC flag, the plane and the gap
   flag in ``egress_tuser``. After the last beat is read, pointer 37 returns
   to the free list and plane 2's charge drops by one.
#. The status logic compares each plane's charge with the Warning and Busy
   thresholds and shows the result on ``status2``, on which the fabric
   throttles plane 2.

The rules of reassembly (slides, duplicates, late and CRC-error cells, hold
time and aging) are in the interface specification, section Reassembly.

Plane partition
---------------

The plane turns the words of its two lanes into checked cells on the core
clock. It has no back-pressure, because the lanes have none. Every stage keeps
up with the lane rate, and the core side runs 1.4 times faster.

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - what it does
   * - lane input register (``cresset_lane_rx``)
     - lane
     - registers data, valid and marker with no logic in front, on an early
       branch of the lane tree
   * - elastic buffer (``cresset_elastic_buffer``)
     - lane, core
     - ``EB_DEPTH`` entries of 65 bits, each behind its own clock gate, with
       offset Gray pointers through two-flop synchronizers both ways and a
       sticky overflow flag
   * - flush control (``cresset_flush_control``)
     - core
     - a lane reset or an overflow of either buffer flushes both buffers of
       the plane through one handshake with the two lane sides
   * - deskew (``cresset_deskew``)
     - core
     - locks when both heads hold a marker and then pops both lanes
       together. A marker on one lane only unlocks, and a marker that waits
       is dropped once the other lane has dropped ``EB_DEPTH - 6`` words
       more than it held beyond the waiting lane, or once its own buffer
       holds ``EB_DEPTH - 4`` words while the other lane still drops.
   * - delineation (``cresset_delineate``)
     - core
     - a cell is 16 words from a marker, and a bad format code drops the cell
       and delineation until the next marker
   * - CRC-32 (``cresset_crc32``)
     - core
     - the remainders of each word's four quarters are registered and
       folded into the running register a cycle later, and the verdict comes
       with the last word
   * - header and hash (``cresset_header``, ``cresset_hash``)
     - core
     - unpacks word 0 and computes ``h0`` and ``h1``. The hash is linear, so
       the seeds' part is registered once from the static seed ports. The
       seed ports are registered at the plane's edge, because the top's
       placement left the path from the register file 444 ps short of setup
       at the plane's pins.
   * - outputs
     - core
     - every output to the top is registered

The design uses ``EB_DEPTH`` = 24, the largest allowed depth. The plane's
first synthesis in the flow gave 5,862, 6,838 and 8,373 cells at depths 12,
16 and 24 (Runs, Plane: the top's outline at elastic buffer depth 24), far
below the planned 21,000. Depth 24 comes nearest the plan without adding
logic, and it doubles the skew tolerance of depth 16. The RTL accepts the
even depths from 12 to 24. The Gray code proof covers all seven, and the
plane's unit testbench runs at 12, 16 and 24.

Top units
---------

The top's units are listed with their signals in Unit boundaries. In short:

* Cell intake, one per plane, takes a free pointer at ``cell_sop``, stages up
  to eight words until their SRAMs' write slots come, and hands the
  descriptor to the engine after the last word is written. This way egress
  can never read a row before it is written. ``eng_ready`` and the room in
  the descriptor queue are judged at that hand-off. A flush or a restart of
  deskew in the plane can cut a cell short without ``cell_eop``. The intake
  then drops the cell when the plane's ``state_aligned`` falls, and frees its
  pointer once its staged words are written. A ``cell_sop`` inside a cell (a
  marker inside it) starts the cell over on the same pointer.
* The free list holds the 128 pointers, prefetches one for each intake,
  keeps each pointer's plane and CRC verdict, and counts the cells charged to
  each plane. Every pointer is at any time in exactly one of the free list,
  an intake, a reorder window or the egress queue.
* The cell buffer is the write crossbar, read control and address
  generation of the eight cell SRAMs. Reads take half H0 (SRAMs 0 to 3) in
  even cycles and half H1 (SRAMs 4 to 7) in odd ones, and writes take the
  other half. In write half ``h`` at cycle ``t``, plane ``p`` owns SRAM
  ``4h + (p + t div 2) mod 4``. Each plane thereby reaches every SRAM once in
  eight cycles, no two planes meet on one SRAM, and a staged word waits at
  most seven cycles.
* The context engine keeps one context per active flow in four context
  SRAMs, with its reorder window in four more, and a 16-entry CAM with its
  windows in flops for flows that find no room in their two rows. Its
  lookup pipeline forwards every write in flight by bank and row and by CAM
  entry, and relocation, aging, the hold-time skip, the drain and the clear
  walk run as bursts between lookups. The context engine document gives the
  pipeline cycle by cycle.
* Egress keeps a release queue with a place for each of the 128 pointers,
  so a release never waits. With the earlier four entries the top bench's
  throttle run dropped 314 cells for room while every plane still read
  Ready, because the stalled engine filled the descriptor queues before any
  charge reached Busy. Egress reads four beats a cell and sends them through
  a six-entry output FIFO whose registers drive the port. ``egress_tready``
  moves the FIFO's read side directly, and only the credit back to the read
  scheduler is registered. With five entries the throttle run saw one idle
  cycle after ready rose over a backlog, so the FIFO has six.
* Status gives each plane's 4-bit code from its charge, the thresholds and
  the plane's state outputs.
* The register port crosses a four-phase ``cfg_req``/``cfg_ack`` handshake
  into the core domain, where the register file and counters are.
* The feedthrough registers ``fwd_in`` in a column of 1,088 flops along the
  west edge, and again in a column along the east edge, which drives
  ``fwd_out``.

Memories
--------

All sixteen SRAMs sit behind the wrappers ``cresset_sram_256x64`` and
``cresset_sram_256x128``. Their address, data and enables come straight from
flops, and their read data is registered on return before any logic uses it.
Each wrapper clocks its macro through a clock gate enabled by ``ce``, because
the macro's Liberty charges every clock edge, in use or not (Runs, SRAM clock
gates).

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use and organisation
   * - ``u_cell_ram0`` to ``u_cell_ram7``
     - ``fakeram_256x128``
     - 16.72 x 84
     - the cell buffer. Cell ``c`` takes rows ``2c`` and ``2c + 1`` of every
       SRAM, and 256 rows hold 128 cells.
   * - ``u_ctx_ram0`` to ``u_ctx_ram3``
     - ``fakeram_256x64``
     - 16.72 x 42
     - contexts, one per 64-bit word. A row is one address across the four
       banks and holds four contexts.
   * - ``u_rob_ram0`` to ``u_rob_ram3``
     - ``fakeram_256x64``
     - 16.72 x 42
     - reorder windows, each at the bank and row of its context, with eight
       slots of a valid bit and a 7-bit pointer

The kit's SRAM views are typical only. Timing through them is derated by 10%
both ways and every figure that rests on them is an estimate. Their pins are
on the left edge on M4, they block M1 to M4, and their power stripes run
across on M4. They stay in R0 or MY so that the top's M5 straps cross their
stripes.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - sinks
     - insertion delay
     - skew
   * - ``core``, 1.09375 GHz
     - chip PLL, pin in the middle channel of the south edge
     - the top and the core side of all four planes
     - 595 ps from the block pin to any sink, planes included
     - 100 ps across the planes
   * - ``lane0`` to ``lane7``, 781.25 MHz +-100 ppm
     - SerDes clock recovery, one pin per lane below its plane
     - the lane side of one plane
     - 350 ps from the plane's pin
     - 80 ps within each lane domain
   * - ``cfg``, 250 MHz
     - control fabric, west edge
     - the cfg side of the register port
     -
     -
   * - ``scan``, 100 MHz
     - tester, on every clock port
     - all flops, shift only
     -
     -

All clocks are asynchronous to each other. Few signals cross, and each
crossing has one scheme.

.. list-table::
   :header-rows: 1

   * - from, to
     - what crosses
     - scheme
   * - lane, core
     - write pointer, overflow flag, the lane's hold
     - offset Gray code or single bit, through two flops
   * - lane, core
     - elastic buffer words
     - read only behind the synchronized write pointer
   * - core, lane
     - read pointer, flush request
     - offset Gray code or single bit, through two flops
   * - resets
     - a lane reset into the core side, the core reset into each lane side
     - reset synchronizer in the receiving clock
   * - cfg, core
     - request and acknowledge
     - four-phase handshake through two flops each way, with address, data
       and read data held for the whole handshake

The bounds on these paths and their reasons are in Timing constraints,
section Exceptions.

The core tree starts at the middle of the die, in the strip above the middle
channel. Planes 1 and 2 have their ``clk_core`` pin about 34 um from that
root and planes 0 and 3 about 103 um, so the tree delays the inner planes to
keep the planes within 100 ps of each other. Each plane's timing model
carries the insertion delay of its own core tree, which counts in the 595 ps.
We aim to keep the plane's core tree within 250 ps of its pin, which leaves
the top about 345 ps to the farthest plane pin.

Each lane tree is built inside its plane from the plane's ``clk_lane`` pin.
The top has no lane register, and the mean clock arrival that port budgets
count from leaves hardened blocks out, so the plane counts its lane input
budgets (512 ps maximum, 50 ps minimum) from its own pin and repairs hold
there. Its input registers take the earliest branch that the 80 ps skew
allows, which keeps the hold repair in front of them short (design review,
DR-11). The paths from those registers into the buffer entries are repaired
inside the domain.

Clock gates come only from the wrapper ``cresset_clock_gate``, whose test
enable is ``scan_en``. The gates in front of the SRAMs hold it low instead,
because the SRAMs have no scan flops. In scan shift one clock, ``scan``,
drives every clock port, and the 25 chains each stay in one clock domain, so
no lockup latch is needed.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in that domain. All other flops
reset synchronously, because ASAP7 has no scan flop with an asynchronous
reset. The interface specification (section Clocks and resets) gives what
each reset does on its own and its minimum length. In short, a lane reset
flushes both elastic buffers of its plane and restarts deskew, and cells
already passed to the top are not touched. A core reset clears the top and
the core side of every plane, returns every pointer, and starts the clear walk
of the context and reorder SRAMs, during which every plane reports Busy. A cfg
reset touches only the cfg side of the register port.

Inside a plane, each side of an elastic buffer sees the other side's reset
through a reset synchronizer of its own clock. While either side is in reset,
both pointers are held at zero, the write side discards lane words and the
overflow flag clears. A lane's clock keeps running while its reset is
asserted, which the integration notes ask of the chip.

Floorplan
---------

The floorplan document gives every coordinate and its derivation. The top is
416.88 x 208.44 um (aspect 2.0). The four planes stand side by side in the
middle of the south edge, ``u_plane0`` in the west, each 57.024 x 82.080 um
with its lane pins facing south, and the three channels between them are
11.664 um wide. The two ends of the south band have no rows and are the
outline's reserve. The sixteen SRAMs stand in one row above the planes in
facing pairs, with channels of 11.954 um between each pair. The cell-buffer
pair ``j`` is SRAM ``j`` and ``j+4``. The context and reorder SRAMs stand two
high in two pairs on either side of a middle bay, which holds most of the
engine, with the engine's read return and write stages in their channels. A
12 um strip between the planes and the SRAMs holds the staging, the CAM and
its windows, and a 25.464 um band of the top's rows between the SRAMs and the
north edge holds each lane's egress buffer right under its pins. A column of
feedthrough flops lines each of the west and east edges, the register port
sits at the west end and the status logic at the east end.

The outline's height is set by the middle cut (design review, DR-12). The
architecture counted about 1,900 wires on every vertical cut, but the
placements cross far more, because the engine's nets cross the context SRAMs'
columns and the staging outputs, scan chains and repair buffers add to the
feedthrough and the plane streams. The worst line through a plane and an SRAM
column carries 2,833 nets against 3,361 usable tracks (M6 over the whole
height, M4 and M2 in the strip and the north band), and the global route of
the top over the plane views has no overflow (Runs, Top: the outline for the
context engine). On the RTL of 092dcab, with the six-entry egress FIFO, the
same line carries 3,229 nets and the route is still clean (Runs, Top:
placement of the trial netlist). The count moves by 5 to 10% between
placements of nearly the same netlist, so the margin is 4 to 16%. The width
follows from the 2:1 aspect. Every region of the top holds at most 43.0% of
its area at placement against its budget of 52% (DR-13).

Both outlines are now sized from measured netlists. The plane is placed at
48.4% of its core, inside the band of 46.8 to 53.7% that leaves 8 to 24%
growth to 58% (DR-14), with a WNS of +91.9 ps (Runs, Plane: the top's outline
at elastic buffer depth 24). The top synthesizes to 58,380 cells, 21,307 of
them registers, and places with a WNS of +16.5 ps and a TNS of 0 at the slow
corner (Runs, Top: the outline for the context engine). That run had the
five-entry egress FIFO. With six entries the egress port misses by 18.9 ps at
placement, through one more level of the output multiplexer (Runs, Top:
placement of the trial netlist), which is left to the closure work. The top's
own logic is about three times the 19,000 cells planned, and the engine alone
is about 29,000 cells (Context engine, section Synthesis). All these figures
are estimates from placement, with ideal clocks and the plane's views from
placement.

Size estimates
~~~~~~~~~~~~~~

The requirements' estimates (21,000 cells a plane, 19,000 of the top's own)
were made before the design existed. The cell ceilings of the limits now
stand at twice the measured sizes: 16,800 for the plane, twice its 8,400 at
elastic buffer depth 24, and 118,000 for the top, twice its own 59,000. The
top is three times its estimate because it holds 21,307 registers. The
context engine's CAM with its windows in flops, the four intakes' staging
slots (4,384 flops), the egress buffer and the two feedthrough columns
(2,176 flops) are register arrays that the estimate did not count. The plane
is smaller than its estimate because the elastic buffer is the only deep
storage in it. The sign-off size check allows the synthesized netlist 1.5
times its ceiling, buffers and ties aside.

Outline for the limits
~~~~~~~~~~~~~~~~~~~~~~

The outline that joins the limits at RTL freeze is 416.88 x 208.44 um, a
die area of 86,894 um2. Its height comes from the worst vertical cut and not
from area. Every horizontal wire that crosses a plane or an SRAM column has
only M6 there, and the north band and the strip add M4 and M2 tracks. At
208.44 um the worst line has 3,361 usable tracks, and the routed top's
placement puts 3,147 nets across it (Runs, Top: first route), a margin of
6%. The count moves by 5 to 10% between placements of nearly the same
netlist, and a shorter die loses M6 tracks on every line in proportion, so
the height stays. The width is twice the height (the 2:1 aspect). The area then
meets the utilization targets in total: the routed top's own cells fill
44.8% of its rows, under 52%, and each plane is 57.024 x 82.080 um at 56.0%
routed, under 58% (Runs, Plane: first whole sign-off runs, and the
utilization check on the routed top). What binds is local. Six regions of
the routed top are over 52%: the register port (62.9%), SRAM channels 0, B
and 2 (52.2 to 59.8%), the channel between planes 2 and 3 (57.4%) and the
west feedthrough column (53.2%), filled by hold and port buffers and the
feedthrough's repeaters. A larger outline would not relieve them, so the
outline stays and the regions are closure work.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - arrangement
   * - plane
     - M1 and M2 rails, M4 ring, M5 straps
     - M5 straps every 10.8 um, at the pitch of the top's M8 and M9 over the
       planes, with the supply pins on M5
   * - top
     - M1 and M2 rails, M5 straps
     - pairs every 5.4 um in the top's own rows and over the SRAMs, one more
       pair in the register port, and three pairs 2.16 um apart in each
       feedthrough column
   * - top
     - M8 and M9 mesh
     - 1.6 um straps every 10.8 um per net over the whole die, fixed over the
       planes, with via stacks of two rows of cuts down to every M5 strap
       they cross, and a 0.5 um VSS strap on M8 along the south edge

The plane was first planned with M4 straps as well. The power grid generator
could not reach the rails beside M4 straps that run across the core, so M4
forms only the ring (Runs, Plane: M4 straps across the core). The SRAMs' M4
stripes connect to the top's M5 straps that cross them.

Of the 2.5% static drop per rail, 0.5% is the plane's and 2.0% the top's. The
two shares add up only if the plane's own drop is computed the way the top
feeds it. The plane's IR run is therefore fed only at the points where the
top's via stacks land on its M5 straps, which the fixed 10.8 um pitch puts at
the same plane coordinates for all four planes. The drop along the plane's
straps between landing points then counts in the plane's share (design review,
DR-15). A plane draws 4.09 mW in its own power run and drops 0.406% (Runs,
Plane: first whole sign-off runs). The top's grid keeps those landing points
as they are.

Currents by region
~~~~~~~~~~~~~~~~~~

The top's grid is sized from the power run of the first routed top, 175.6 mW
at TT on the workload (Runs, Top: first route), split by where each
instance stands. The sign-off adds 2.0 mW to each ``fakeram_256x64`` and
3.5 mW to each ``fakeram_256x128`` on top of the 3.1 to 3.2 mW that the
SRAMs' Liberty gives for the workload, and the planes count with their own
run's 4.09 mW. Currents are at 0.7 V.

.. list-table::
   :header-rows: 1

   * - region
     - area um2
     - power mW
     - current mA
     - density W/mm2
   * - west feedthrough column (1,088 flops, 776 port buffers, 1,369 hold
       buffers)
     - 1,323
     - 9.3
     - 13.3
     - 7.0
   * - east feedthrough column (1,088 flops, 1,064 port buffers)
     - 1,323
     - 4.2
     - 5.9
     - 3.1
   * - register port
     - 1,054
     - 3.7
     - 5.3
     - 3.5
   * - status
     - 1,054
     - 1.0
     - 1.5
     - 1.0
   * - strip
     - 4,588
     - 5.0
     - 7.1
     - 1.1
   * - SRAM channels and bays
     - 15,481
     - 26.2
     - 37.4
     - 1.7
   * - north band
     - 9,735
     - 8.9
     - 12.7
     - 0.9
   * - plane channels
     - 2,872
     - 6.9
     - 9.8
     - 2.4
   * - ``fakeram_256x128``, each of 8
     - 1,404
     - 6.6
     - 9.4
     - 4.7
   * - ``fakeram_256x64``, each of 8
     - 702
     - 5.2
     - 7.4
     - 7.4
   * - ``cresset_plane``, each of 4
     - 4,680
     - 4.09
     - 5.8
     - 0.9

The west column draws three to seven times the density of the top's other
logic, because its 1,088 flops and their buffers switch in every cycle of
the workload. The context and reorder SRAMs reach the same density, and the
cell-buffer SRAMs two thirds of it.

Sizing the top's grid
~~~~~~~~~~~~~~~~~~~~~

The M9 straps are the top's supply pins, so the drop is what a current
meets on its way up to them. We use the kit's resistances that the sign-off
IR run uses. A via stack from M5 to M8 has two cuts on each of V5 (11.8 ohm a
cut), V6 and V7 (8.2 ohm), 14.1 ohm in all, and a 0.12 um M5 strap has
3.86 ohm/um (0.463 ohm a square). Each M5 strap meets an M8 strap of its own
net every 10.8 um, and the stack there takes the current of 10.8 um of the
strap.

In the west column the current is 13.3 mA over 204 um, 65 uA per um of
height. With one pair in the column, each stack carries 0.70 mA and drops
9.9 mV, and the strap between two stacks adds 3.7 mV at its middle (65 uA/um
x 3.86 ohm/um x 10.8^2 / 8). With the rails and the vias down to M2 that
made the 18.0 mV (2.58%) of the first route. On VSS the mesh's first strap
is 8.1 um above the core's south edge, so the straps' south ends are fed
from one end only, which adds about 8 mV (65 uA/um x 3.86 ohm/um x 8.1^2 /
2) and gave 21.3 mV (3.05%). Three pairs per column cut both stack and
strap drop by three, to about 4.5 mV, and a VSS strap on M8 along the south
edge feeds those ends from below. The register port needs the same, since
the rails spread the column's current into its straps, and its two pairs
carried 0.5 mA a stack in the first route. It gets a third pair.

The same reckoning puts the context and reorder SRAMs near the limit
without any change. A ``fakeram_256x64`` draws 7.4 mA over its own 16.72 x
42 um, which three pairs of M5 straps and four M8 straps of each net take
in 12 stacks of 0.62 mA, 8.7 mV each. Their drop is now the top's worst.

.. list-table:: Static drop on the first route's layout (Runs, Top: power grid from the region currents)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
   * - one pair per column, mesh only (first route)
     - 2.58%
     - 3.05%
     - west column port buffers
   * - three pairs per column, register port pair
     - 1.60%
     - 1.87%
     - plane channels at the south edge (VSS)
   * - the same and the south VSS strap
     - 1.60%
     - 1.61%
     - context and reorder SRAMs

Sizes and margins
-----------------

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - lane
     - 50 Gb/s
     - 64 bits x 781.25 MHz
   * - plane
     - 100 Gb/s, one cell in 20.48 ns
     - two lanes, and a cell is 2,048 bits
   * - plane core side
     - one cell in 16 cycles, 14.63 ns
     - one 128-bit word a core cycle, and 20.48 / 14.63 = 1.4 is the
       fabric's speedup
   * - block, sustained
     - 400 Gb/s, one cell in 5.12 ns or 5.6 core cycles
     - four planes
   * - egress
     - 560 Gb/s peak, one cell in 4 cycles
     - 512 bits a cycle, so at 400 Gb/s egress is busy in 71% of the
       cycles
   * - cell buffer writes
     - 560 Gb/s
     - four SRAMs of 128 bits written in every cycle, so each plane can write
       one word a cycle
   * - context engine
     - one cell in 3 cycles
     - against at most one in 4 from the planes at the core rate, and one in
       5.6 at the lane rate

The difference between the engine's one cell in three cycles and the
planes' one in four is what relocation, aging, the hold-time skip and the
drain use. Each runs as a burst
of a few cycles while the engine takes no descriptor, and the four-entry
descriptor queue of each plane absorbs the pause. A plane offers at most one
descriptor in 16 cycles.

Elastic buffer
~~~~~~~~~~~~~~

About eight entries of the buffer cover the synchronisation of the pointers,
and the rest cover the skew between the two lanes of a plane. Even without
skew a lane needs them, because each side sees the other's pointer late.
About five words pass before the write side sees an entry free again. The
read side sees a word and loads it into the head register about two words
after it is written (three core cycles), and the moved read pointer takes
about three more words to cross back through two lane flops. One word covers
the phase between the two lanes, whose heads are popped together, and the
rest is margin for synchronizers that resolve a cycle late.

The early lane's words wait in its buffer until the late lane's marker
arrives. The skew tolerance is therefore ``EB_DEPTH - 8`` lane words of
1.28 ns, which is 5.12 ns at depth 12, 10.24 ns at 16 and 20.48 ns at the
design's 24. Both lanes of a plane carry the same words, so a difference of
up to 200 ppm between their clocks shows as idle words on the faster lane and
not as a growing skew.

The pointers count with period ``P = 2 x EB_DEPTH`` in an offset Gray code:
pointer ``i`` is sent as the Gray code of ``i + (2^n - P)/2``, with
``n = ceil(log2 P)``. The used codes then lie symmetrically around the middle
of the ``n``-bit Gray sequence, where the first and last differ in the top bit
only, so every step, the wrap included, changes exactly one bit at every even
depth. At depth 12 (``P`` = 24, ``n`` = 5, offset 4):

.. list-table::
   :header-rows: 1

   * - pointer ``i``
     - ``i + 4``
     - code sent
   * - 0
     - 00100
     - 00110
   * - 1
     - 00101
     - 00111
   * - 2
     - 00110
     - 00101
   * - 11
     - 01111
     - 01000
   * - 12
     - 10000
     - 11000
   * - 22
     - 11010
     - 10111
   * - 23
     - 11011
     - 10110

The wrap from 23 to 0 changes bit 4 alone. The plain Gray code of period 24
would wrap from 11100 to 00000 and change three bits. At depth 16 the offset
is 0 and at depth 24 it is 8.

Latency
~~~~~~~

From a lane pin to ``cell_word`` a word may take at most 12 core cycles plus
the skew that deskew absorbs. Counted from the lane edge that captures the
later lane's word, the stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - buffer entry and write pointer, on the next lane edge
     - 1.28 ns, 1.4 core cycles
   * - wait for the first synchronizer flop
     - up to 1 core cycle
   * - second synchronizer flop, buffer head, deskew word, delineation,
       output register
     - 5 core cycles
   * - total
     - up to 7.4 core cycles, 8.4 if the synchronizer resolves a cycle late

The data path leaves out the CRC pipeline, and only the verdict waits for it,
so the CRC adds nothing. The plane's unit testbench measures 7.62 to 7.67
core cycles at depths 12, 16 and 24 (``make unit-plane``), where its figure
runs to the core edge after the output register. The top bench does not
check this bound, because the sign-off design check refuses a ``bind``
checker inside the plane. It measures from a lane pin to the first egress
beat instead, 30 core cycles with the top's own latency included.

Cell buffer and throttle
~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 128 cells, eight ``fakeram_256x128`` of 256 rows with two
rows a cell. That is 655 ns of traffic at 400 Gb/s. Each plane's Warning and
Busy compare only the cells charged to that plane with thresholds within its
share of 32 cells, so a late plane, or one that has lost cells, is never
stopped by what the other planes' flows hold. Busy must leave room in the
share for every cell that can still arrive after the fabric sees it. The
block supports a fabric reaction time of 307.2 ns, and the interface
specification (section Status and throttle) derives the default thresholds
from it.

Context table
~~~~~~~~~~~~~

The table has 1,024 contexts, four banks of 256 rows. The requirement is no
allocation failure at 75% load, which is 768 flows. A flow has two candidate
rows of four contexts, ``h0`` and ``h1``, so it sees eight slots. A new flow
goes to the candidate row with more free slots, and only a flow whose rows are
both full goes to the 16-entry CAM. In idle time the engine moves a CAM flow
back into the table by moving a resident of one of its rows, with its window,
to that resident's alternate row. We have no figure of our own for how often
both rows are full at 75% load with churn. The bench's load run with 768
flows is the test. It must drop no cell for room, and it passes. Note that
only half of the row pairs can occur (see Known weaknesses).

Each context word (valid, key, expected number, alternate row, age stamp) is
64 bits, and so is each window (eight slots of eight bits), so one
``fakeram_256x64`` word holds either. The context engine document fixes the
fields.

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - SRAM clock to output
     - 218 ps, 240 ps with the 10% derate
     - registered on return. With the address from flops and about 100 ps of
       wire and setup, a read takes about 340 ps of the 887 ps left after
       uncertainty (estimate).
   * - context loop
     - two cycles
     - read and register on return in the first, compare, forward and issue
       the write in the second
   * - Gray pointer
     - 640 ps (``set_max_delay -ignore_clock_latency``), bit spread under
       200 ps
     - the pointer takes at least a full core cycle to pass its
       synchronizer, and the word that it covers, bounded by the same 640 ps,
       has settled by then. A spread far below the time between two steps
       (1,280 ps for a write pointer, 914 ps for a read pointer) keeps each
       step apart from the next at the synchronizer.
   * - feedthrough
     - two cycles, one of them across the die
     - 320 ps outside at each end leaves over 500 ps for the port buffers and
       a column flop. The middle cycle carries about 355 um of M6 with
       repeaters, about 180 ps by the estimate in Timing constraints, which
       with clock to output, setup and skew makes about 400 ps of 887 ps.
   * - plane ports to the top
     - 640 ps outside for ``cell_*`` and ``state_*``, 550 ps for ``ctl_*``
     - Timing constraints, section Plane budgets
   * - SLVT
     - at most 25% of the cells
     - the plane's first synthesis gave 28% because one path missed by far
       and synthesis relaxed its whole clock (Runs, Plane: first synthesis
       and placement), so a share near the limit points to a path to mend in
       RTL
   * - utilization
     - 58% in the planes, 52% in the top's own area, channels of 12 um at most
     - measured on the routed design, with the plane sized from its scan
       netlist plus 8 to 24% for the tree and repair

Figures for verification
~~~~~~~~~~~~~~~~~~~~~~~~

These are the targets that verification measures, with what has been
measured so far. Port formats, thresholds, reset lengths and the skew
tolerance are in the interface specification and are not repeated here. The
sign-off bench below is ``signoff run signoff/cresset.toml --only
lock,design,bench`` on commit 092dcab.

.. list-table::
   :header-rows: 1

   * - target
     - measured by
     - measured
   * - sustained 400 Gb/s with all eight lanes full
     - top bench, workload run (``FIGURE sustained_gbps`` and
       ``sustained_backlog_growth_beats``)
     - 400 Gb/s at egress with the backlog grown by -0.2 beats in the
       sign-off bench (depth 12) on the bench of 4b61538, and 400 Gb/s with
       -0.0 beats on release 1.4's final netlists of both levels in the
       gate-level simulator (``make gate-bench``, depth 24). A shortfall of
       0.1% fails (Runs, Top bench: sustained throughput at egress and the
       ppm run at its extremes). The earlier figure counted cells that
       entered the lanes and could not read less while none was lost.
   * - no elastic buffer overflow at +-100 ppm
     - plane unit bench, and the top bench's ppm run
     - none at depths 12, 16 and 24 in the plane unit bench, which also
       passes on release 1.3's plane netlist (``make gate-bench``). The ppm
       run, every pair at the extremes with the skew at the tolerance, has
       no overflow and 8 words of headroom at the pins at depth 12 (top)
       and 24 (plane level) in the sign-off bench, and at 24 on release
       1.3's final netlists (Runs, Top bench: sustained throughput at
       egress and the ppm run at its extremes)
   * - lane pin to ``cell_word`` at most 12 core cycles plus absorbed skew
     - plane unit bench, and the latency check on the plane's final netlist
     - 7.62 to 7.67 core cycles at depths 12, 16 and 24 (``make
       unit-plane``), 7.40 at depth 24 in the sign-off's coverage check of the
       plane, which runs the unit bench without the late-resolving
       synchronizer model. The top bench's ``FIGURE lane_to_egress_cycles``
       runs on to the first egress beat and gives 30 cycles, and it does not
       check the bound.
   * - lane skew at the tolerance
     - top bench, skew run
     - 5.12 ns on every plane at depth 12 (top) and 20.48 ns at 24 (plane
       level), sign-off bench
   * - no allocation failure at 75% context load (768 flows)
     - top bench, load run
     - load run passing, sign-off bench
   * - egress one beat a cycle over a backlog
     - cell-buffer unit bench, and the top bench's throttle run
     - one beat in every cycle in the unit bench, throttle run passing with
       the six-entry FIFO
   * - Gray bus delay under 640 ps, bit spread under 200 ps
     - Gray report on the routed plane
     - no routed plane yet
   * - core insertion 595 ps with 100 ps skew across planes, lane insertion
       350 ps with 80 ps skew
     - insertion and skew report after the tree
     - no tree yet
   * - utilization 58% planes, 52% top, channels 12 um at most
     - floorplan check
     - plane placed at 48.4% inside its band, every top region at most 43.0%
       at placement (Runs, Plane: the top's outline at elastic buffer depth
       24, and Top: the outline for the context engine), channels of 11.664
       and 11.954 um and a strip of 12.00 um by construction. Routed figures
       planned.
   * - SLVT at most 25%
     - placed report
     - 0.3% of the plane after its first synthesis (Runs, Plane: first
       synthesis and placement)
   * - static IR drop 0.5% plane, 2.0% top
     - sign-off IR runs
     - plane 0.406% (Runs, Plane: first whole sign-off runs). Top 2.58% VDD
       and 3.05% VSS on the first route, and 1.60% and 1.61% on the same
       layout with the present grid drawn in (Runs, Top: power grid from
       the region currents). The top has not been routed on that grid.

Verification plan
-----------------

The findings of the design review, with the test or run that covers each
and its state, are kept in the Design review table.

The top testbench is self-checking against a reference model written from
the interface specification. It was not written ahead of the RTL. Its first
commit (04a47ce) came after those of the cell-buffer side (97994e5), the
plane with its unit testbench (de624aa) and the top module (c68c1db), and
before the context engine's RTL (8e15d14). Each run
ends by stopping the traffic and checking that every pointer is free again
(``FREE`` reads 128 and ``CHARGE`` 0), that the counters agree with the
model and that every plane is Ready and aligned. Runs also stop for such a
checkpoint between their cases. A checkpoint's note says whether any error
came up since the previous checkpoint (or the start of the run), so an error
in the traffic or resets of a phase is charged to that phase's checkpoint
(Runs, Top bench: the checkpoint's verdict). The top bench tests the
plane where it stands, inside the top, and a unit testbench tests it alone.

Testbench runs
~~~~~~~~~~~~~~

The runs are those of the sign-off bench check. ``signoff run
signoff/cresset.toml --only lock,design,bench`` passes 23 of its 24 bench
items on the RTL of 092dcab, and the long_stall run fails until the aging
fix is in the RTL. The plane's configuration (``designs/plane.json``) runs
eight of them with the plane under test at ``dut.u_plane0``, leaving out
the workload, load, throttle and long_stall runs of the top's own units, and
``signoff run signoff/plane.toml --only lock,design,bench`` passes its 13
bench items.

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it covers
     - state
   * - ``workload``
     - all eight lanes full with 64 flows, ``FIGURE sustained_gbps`` from the
       beats that egress takes in a window of 250 cell times, with no growth
       of the backlog across it, counted exactly in beats (``FIGURE
       sustained_backlog_growth_beats``) and from ``FREE`` and the latency
       (``FIGURE sustained_held_growth`` and
       ``sustained_latency_growth_cycles``), ``FIGURE
       lane_to_egress_cycles``, and the activity for power over the same
       window (``FIGURE sustained_from_ns`` and ``sustained_to_ns``)
     - passing, 400 Gb/s, a backlog growth of -0.2 beats and 30 cycles. Copies
       of the RTL whose egress is paced to 399.6 and 399.0 Gb/s fail, where
       release 1.4's run passed the first (Runs, Top bench: sustained
       throughput at egress and the ppm run at its extremes)
   * - ``ppm``
     - after the depth probe, every pair at -100 and +100 ppm with the skew
       at the tolerance, in two phases of 320 cell times with the fast lane
       swapped, then idle words on the leading lanes; ``FIGURE
       ppm_least_headroom_words`` and the overflow bits that its
       checkpoints found (``FIGURE ppm_overflows``)
     - passing, no overflow and a headroom of 8 words at depths 12 and 24
   * - ``skew``
     - skew at the tolerance, markers four cells apart, lane resets with
       close markers, skew beyond the depth with overflow and recovery
     - passing, 5.12 ns on every plane at the top (depth 12) and 20.48 ns
       at the plane's level (depth 24)
   * - ``order``
     - flow start in any order, hold without flow start, late flow start,
       one lost cell then 107 more, 120 duplicates, late cells and slides,
       CRC errors at every position, a CRC error in the number, open take
       order, lost count saturation, flow start on a number that a waiting
       context already holds
     - passing
   * - ``load``
     - relocation while the flows' cells keep coming, two new flows for one
       slot at six offsets, a full CAM, 768 flows with churn
     - passing
   * - ``throttle``
     - fabric reacting at 307.2 ns with egress stopped, full rate over a
       backlog, random ``egress_tready``, hold time and aging while Busy, a
       flow back after the aging time, egress stalled for twice the aging
       time, plane 3 late by 1 us with 768 flows
     - passing
   * - ``errors``
     - bad format codes, CRC errors in traffic, delineation lost on one
       plane with 768 flows, register port, disable and drain with held
       cells, settings written during traffic
     - passing
   * - ``reset_core``
     - core reset in mid-traffic stepped over a lane and a core period, in an
       egress cell and with held cells. At each release ``egress_tready`` is
       set for the first core cycle (low in even trials, high in odd ones),
       and the run fails unless the first ``clk_core`` edge after the
       release sees it. ``egress_tvalid`` must be low and every status Busy
       on the first two edges, and a register read follows
     - passing
   * - ``reset_lane``
     - each lane reset alone, mid-cell, released across both periods, and
       lanes of one and of several planes together. Every lane release in
       every run puts a valid marker word on the first lane edge after it,
       which must be discarded
     - passing
   * - ``reset_cfg``
     - cfg reset stepped over every cycle of a write's handshake, core reset
       over the same, cfg reset at its minimum length in traffic with a read
       raised as ``rst_cfg_n`` rises, which ``cfg_ack`` must leave on the
       first two edges and then serve
     - passing
   * - ``reset_all``
     - every reset together at minimum length, from random points of
       traffic, with the first-cycle access of each domain, each asserted to
       come before the first edge of its clock after the release
     - passing
   * - ``long_stall``
     - one beat waiting at egress for 300,000 core cycles with no plane
       Busy: a flow idle since just before the stall keeps its context, and
       another loses it once the aging time has run in the cycles counted
       after the stall; traffic after the stall
     - fails on the RTL of 092dcab, whose aging time base runs while the
       beat waits, so the first flow's context is freed during the stall.
       Passes with the time base stopped on a stalled beat as well (the
       context engine's age prescaler gated by ``egress_stalled``, tried on a
       copy of the RTL)

The workload run measures what leaves the block. Its window opens 40 cell
times after the traffic starts, once the pipeline and the cell buffer have
reached their steady state, and lasts 250 cell times (5,120 ns). That is
5,600 core cycles, 4,000 lane cycles and 1,280 ``clk_cfg`` cycles, so both
ends fall at the same phase of every clock. At 400 Gb/s a cell time carries
four cells of 2,048 bits, which egress sends as 16 beats of 512 bits, so a
block that keeps up takes 4,000 beats in the window. The count of a single
window still moves by a few beats with what is inside the block at its two
ends (3,996 to 4,002 with seeds 1 to 16 at depth 12), mostly cells that
wait in the reorder windows. The run therefore takes the mean over the
2,240 windows that start one core cycle apart in the first 100 cell times,
so that each end of the window is a mean over 100 cell times. The figure is
printed in whole Gb/s (ten beats), and a block that keeps up reads 400.

The figure alone would let a small shortfall through, so the run also
counts the backlog. The bench knows every lane word that it sent and every
beat that egress took, and eight lane words make a beat, so what entered
less what left is the growth of the backlog inside the block, exact to an
eighth of a beat. Over the same 2,240 windows its mean must stay within 2
beats, which is 0.05% of the window, or 399.8 Gb/s with the lanes full.
With seeds 1 to 16 at depth 12 it lay between -0.2 and +0.2 beats, and the
entering count was 4,000.0 beats. A copy of the RTL whose egress is paced to
399.6 Gb/s (0.1% short) grows the backlog by 4.0 beats and fails, and one
at 399.0 Gb/s by 10.0 beats (Runs, Top bench: sustained throughput at egress
and the ppm run at its extremes). Release 1.4's run passed the first and
failed the second by 0.5 Gb/s. The smallest shortfall shown to fail is now
0.1%, and one of 0.05% (399.8 Gb/s) sits on the bound. The bench's core period of 0.914286 ns is 0.2 ppm long, far below
that resolution.

The run also reads ``FREE`` at both ends of the first window, and takes the
worst latency, from a cell's last lane word to its first egress beat, of
the cells whose last word left the pins in the first and in the last five
cell times. At the end the buffer may hold at most four cells more than at
the start, one for each plane whose cell boundary can fall on either side
of the read, and the worst latency may be at most 12 core cycles longer, the
time that egress needs for one cell of each of the other three planes. With
seeds 1 to 16 the held cells grew by at most 0, and the worst latency by 2
cycles at most. These bounds are coarser than the beat count and catch only
larger shortfalls. An egress slowed to 389.6 Gb/s held 26 more cells at the
end, and its worst latency grew by 147 cycles.

The reference model lets two cells of one flow on different planes be
taken in either order when their last words reach the pins fewer than 21
core cycles apart. The figure comes from the specification and is not a
choice of the bench: a plane passes a word on at most 12 core cycles after
the later lane's pin (interface specification, section Plane partition
ports), a staged word waits at most eight cycles for its SRAM's write slot
(section Top units above), and the bench
counts pin times in whole core cycles, which adds one. Cells farther apart
must be taken in the order of their pins. A trial build with the window cut
to 2 cycles still passed the throttle, load and errors runs with seeds 6 and
21, and one with 1 cycle failed the throttle run, so the RTL's own spread is
well inside the window.

The bench takes ``EB_DEPTH`` from the define ``CRESSET_EB_DEPTH``, since it
cannot override a parameter or look inside the DUT. The define does not
always reach the RTL, though. The sign-off's bench check compiles the RTL
with the bench, so the planes take the define, but its mutant check reads the
RTL without the bench's defines and builds the planes at their default depth
of 24 whatever a bench defines. The top's configuration (``design.json``)
builds its bench with the define at the shallowest depth, 12, so that the
bench check runs the planes there, and the plane's configuration
(``designs/plane.json``) keeps the product's 24. The top's own units do not
depend on the depth. The plane's level runs its eight runs, the ppm and skew
runs among them, at 24 on its RTL and on its final netlist. The top's
configuration adds the ppm and skew runs at 24 as an extra bench, for
coverage and mutants, which a release does not count.

The three runs that derive a skew from the depth, ppm, skew and reset_lane,
first find the depth that the planes were built with. They bring the planes up at
16 words of skew, the tolerance of depth 24. A plane built at 24 must align
there, and a plane of depth 20 or less cannot, because its deskew gives a
waiting marker up after about ``EB_DEPTH - 6`` dropped words. If any plane aligns,
the depth is 24 and a plane that does not align fails the run. If none
aligns, the depth is the define's, and the skew is cut to its tolerance. The
search may overflow a buffer of 12 before the lagging lane sends its first
word, so those overflow bits are cleared once the planes are aligned. A
define of 22 cannot be told from 24 this way, and the run fails. The other
runs print both candidate depths, and the two probing runs print the depth
they found. The skew run's ``FIGURE lane_skew_planeN_ns`` gives the skew it
applied: 5.12 ns in the top's bench check, and 20.48 ns at the plane's level
and wherever the top's planes stand at 24 (its extra bench, and its own bench
under the mutant check). The reset_lane run keeps its lanes 12 words apart,
or at the tolerance where that is less.

The ppm run puts every pair at the extremes. After the depth probe the even
lane of each plane runs at -100 ppm and the odd lane at +100 ppm, and the
second phase swaps them while the traffic runs. Planes 0 and 2 lead with the even lane and planes
1 and 3 with the odd one, so in each phase two planes have a fast lead lane
and two a slow one. Both lanes carry the same words, so the slow lane sends
on every edge and the fast lane idles as the interface allows. A fast lead
lane waits while it is the tolerance ahead in words, and a fast late lane
waits until its word is at least one word short of the tolerance behind the
lead. The skew then lies within the last word below the tolerance, and where
it lies in that word follows the pair's relative phase. At 200 ppm that
phase slips by one lane word every 5,000 words (6.4 us). Each phase
therefore lasts 320 cell times, which is 5,120 words and a slip of 1.02
words, so that the skew sweeps the whole word and reaches the tolerance. A
third part of 60 cell times adds idle words on the leading lanes. The run
fails where the largest skew of a plane is more than 10 ps from the
tolerance (5.12 ns at depth 12 and 20.48 ns at 24). Those 10 ps cover the
bench's 1 ps time step and the 2 ps that 100 ppm adds over 16 words.

``FIGURE ppm_least_headroom_words`` is ``EB_DEPTH`` less the most words
that one lane of a pair had sent beyond its partner, counted at the pins on
every lane edge after the depth probe. The bench may not look inside the
design, and a count at the pins works the same on the final netlists. The
buffer also holds the words of the pointer round trip, which the pins do not
show, so the entries that are really free are fewer. Run by hand with
``+ppm_extra_skew=N``, which adds N words to the skew, the run has no
overflow up to four words past the tolerance at depths 12 and 24, and every
plane overflows at five words past. The round trip therefore takes about
three of the eight words that the tolerance leaves, and one word past the
tolerance shows nothing (Runs, Top bench: sustained throughput at egress and
the ppm run at its extremes).

The sign-off asks that all runs together take under 40 s, because gate
simulation and mutants repeat them. ``signoff run signoff/cresset.toml
--only lock,design,bench`` reported 36 to 42 s of RTL simulation for the
top's twelve runs in three checks on a shared machine, of which the
long_stall run took 7.5 to 9 s, and 19 to 21 s for the plane's eight.
The ppm run at its extremes takes about 0.5 s more than the run before it,
after two of its checkpoints were folded into others (a checkpoint costs
about 1.5 us of simulated time). ``signoff run signoff/cresset.toml --only
bench`` gave 35.7 s for the twelve runs, of which the ppm run took 1.6 s,
and ``--only bench,coverage`` gave 42.7 s and, run again, 37.7 s. The first
of those printed the note that the runs took 40 s in all. The bench of
release 1.3 gave 34.0 and 34.5 s with ``--only bench`` and 33.3 s with
``--only bench,coverage`` on the same machine the same morning. The sums
move by several seconds with the machine's load, so the margin under 40 s
is small. The plane's bench check gave 18.8 s for its eight runs. No run was
shortened to make room.

The workload run's backlog count (commit 4b61538) costs about 0.2 s, for the
100 cell times of later windows. A window of 1,000 cell times, which we
tried first, cost 1.25 s in that run (``--only bench`` then gave 34.0 s),
so the resolution comes from averaging each end of the window over 100 cell
times instead. On the same machine on the same day, ``signoff run
signoff/cresset.toml --only bench`` gave 31.8 s with release 1.4's bench and
31.4 s with the bench of 4b61538 (the workload run 0.92 s), and ``--only
design,bench,coverage`` gave 32.8 s. The plane's ``--only
design,bench,coverage`` gave 18.9 s.

The sign-off's mutant check (``--only mutants``) passes at both levels.
Release 1.7's RTL draws new mutants, since the draw follows the RTL. On
the layouts of release 1.7, ``signoff run signoff/cresset.toml --record``
caught 26 of 30 drawn mutants (86.7%) and 19 of 20 in control logic (95%)
at the top, by the design's own bench. The plane's check caught 28 of 30
(93.3%) and 19 of 20 (95%) with its unit bench before the case of the
marker beyond the deskew allowance, and ``signoff run signoff/plane.toml
--only lock,design,bench,mutants`` on the bench of e6d02e0 caught 29 of 30
(96.7%) and 19 of 20 (95%) with it. A release counts the design's own bench
alone, which gives the plane 93.3% and 85%. The top's two new survivors
are drawn in a plane's deskew and elastic buffer, where only the top's
bench runs, and that bench accepts either outcome of a restart of deskew.
Each of the two, put into a copy of the plane's RTL, fails the plane's
unit bench. Every other survivor either changes nothing that the ports can
show under the interface's rules, or changes behaviour only beyond the skew
tolerance, where the interface leaves the outcome open, and we give the
reason for each. The second synchronizer stage never reset, on the core
reset's direct path into the lane hold, is not caught. The reasons are
arguments from the RTL. The sign-off's own proof left each of them
undecided.

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why no test catches it
   * - top
     - bit 0 of the deskew's starting allowance inverted in plane 3
       (``allowance_now + level1``), and bit 4 of lane 0's decoded write
       pointer taken as 1 in plane 1 (``write_biased``)
     - Not caught by the top's bench, which cannot see the planes' outputs
       and accepts either outcome of a restart of deskew, since until a
       plane has seen a marker pair the bench cannot tell which cells it
       takes. Both change which marker pair a plane aligns on after a
       restart. Put into a copy of the plane's RTL (lane 0 only for the
       second), each fails the plane's unit bench at depth 24: the first on
       the marker one word beyond the allowance, the second on the restart
       after a lane reset.
   * - top
     - ``u_plane1.g_lane_reset[1].u_core_reset_lane.stage2`` never reset,
       the second stage of the core reset's synchronizer into a lane domain
     - Not caught, and by reasoning equivalent at the plane's ports. The
       lane side's hold then rises one lane edge later in a core reset, on
       the second lane edge after ``rst_core_n`` falls. The core side first
       samples the holds on the third ``clk_core`` edge after the release,
       which comes later than that for any core reset of 0.8 core cycles or
       more, so the restart edge is the same. In the one lane cycle without
       the hold the lane side may write a word, but the read side is
       cleared from the first ``clk_core`` edge of the reset and the next
       hold clears the write side. The plane's unit bench passes on a copy
       of the plane's RTL with this change at depth 24, seeds 1 to 3 (Runs,
       Plane restart after a core reset). The top's check will still list
       it, because it is drawn in the top's RTL, where only the top's bench
       runs, and that bench cannot see the plane's outputs. The hold-term
       proof found no difference in its first 39 steps and ended without a
       verdict.
   * - top
     - ``hit1[1]`` stuck at 1 in the second step of a relocation (the victim
       is still in its row at bank 1)
     - Equivalent by reasoning. Between the two steps of a relocation burst
       the engine issues nothing else, since the burst holds back lookups
       and maintenance until the second step issues, and every op issued before
       the first step is forwarded into its reads. At the second step the
       victim is therefore always still in its row and bank, and the hit of
       that bank is always 1.
   * - top
     - ``c0_valid`` left out of ``pipe_empty``
     - Equivalent by reasoning. ``pipe_empty`` is read only in the settle
       mode after a drain, where the last op is the flush of CAM entry 15.
       The clear walk
       then starts while that op is in C0, up to two cycles early. The op
       still reads the entry's valid bit in C1, because the clear resets the
       CAM's valid bits only at the end of its first cycle, and a CAM flush
       writes no SRAM row. It releases the same cells, and the table becomes
       ready up to two cycles earlier, which the interface does not fix to
       the cycle.
   * - plane
     - ``lane_hold`` stuck at 0 in the elastic buffer's ``lane_active``
     - The pointer, the write select and the overflow flag give their clear
       priority over a write, so only the lane side's synchronizers of the
       read pointer lose their clear, and entry 0 is written while the lane
       is held. The hold falls only after the lane has seen the flush request
       drop, which the core side does only after it has seen the hold. The
       core side's read pointer is cleared from the moment it raises the
       request, so the synchronizers have sampled the cleared pointer for at
       least two lane edges when the hold falls, and the first word after it
       overwrites entry 0 before the read side can see it.
   * - plane
     - the full pointer's Gray copy stepping in every lane cycle (lane 0)
     - Not equivalent in logic, but outside what the interface fixes. Only
       the Gray copy steps, not the index, so while lane 0 is idle the full
       pointer is one word ahead and the buffer shows full one word early.
       That moves the overflow point by one word, above the tolerance of
       ``EB_DEPTH - 8`` words, where the interface names no exact point. At
       the tolerance the margin still covers it. The plane's unit bench with
       late-resolving synchronizers passes on a copy of the RTL with this
       change at depth 24, seeds 1 to 3, as do the top bench's ppm, skew and
       reset_lane runs with seeds 2 and 3.
   * - plane
     - bit 1 of the deskew's starting allowance stuck at 1
     - Caught by the plane's unit bench, which the release does not count.
       After a lane 1 reset, lane 1 comes back silent while lane 0's marker
       reaches its head, and then sends one word more before its own marker
       than the interface's allowance lets lane 0's marker wait. The mended
       plane gives the pair up and aligns on the next, and the changed
       allowance pairs it. ``signoff run signoff/plane.toml --only
       lock,design,bench,mutants`` on the bench of e6d02e0 caught it with
       seed 2.

Unit testbenches, proofs and models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - test
     - what it covers
     - state
   * - plane unit bench (``make unit-plane``)
     - the plane alone at depths 12, 16 and 24, three seeds each: lanes at
       -100 and +100 ppm with skew at the tolerance, each lane reset alone
       and the core reset in mid-cell, a stray marker that pairs wrongly,
       excess skew, all resets together and 150 random resets over the flush
       handshake, synchronizers that resolve a cycle late, format and CRC
       errors, latency against 12 core cycles on every word, and 66 restart
       cases after core resets of two and 16 core cycles, in every cycle of
       a flush handshake and after it, each checked against the restart edge
       of the interface with exact synchronizers. After two lane resets and
       an overflow it checks that the plane aligns on the first marker pair
       that both lanes wrote after the flush, and after a late lane reset
       that a marker one word beyond the deskew allowance is given up. The
       plane's sign-off
       configuration runs it as an extra bench at depth 24, seeds 1 to 3, in
       its coverage and mutant checks, with the RTL's own synchronizer
     - passing, latency 7.62 to 10.32 core cycles (the higher figures after
       a restart of deskew at 24 with both lanes holding a backlog).
       Behind five more output stages (``tests/cases/latency_slow``) it fails
       on every word, 12.16 core cycles and more. Restarts on C11 to C13 in
       ``make unit-plane``, as the rule gives, and on a copy of the RTL
       without the core reset in lane 1's hold it fails with all three seeds
   * - cell-buffer unit bench (``make unit-top``)
     - intake, free list, cell buffer, egress, status and registers, with
       the engine modelled by the bench: full rate, random
       ``egress_tready``, engine not ready, no free pointer, core reset,
       pointer ownership throughout
     - passing with seed 1, in Verilator and in the four-state simulator
       (target ``four``)
   * - engine unit bench (``make unit-ctx_engine``)
     - the engine with SRAM models against a reference of the reassembly
       rules, in the phases that the context engine document lists
     - passing with seeds 1 to 6, and with seed 1 in the four-state
       simulator (Context engine, section Unit testbench)
   * - SRAM gate unit bench (``make unit-sram_gate``)
     - both SRAM wrappers against ungated SRAM models on the free clock,
       once with the bench's models and once with the kit's: back-to-back
       accesses, ``ce`` toggling every cycle, long idle stretches, writes
       then reads of one row and random traffic. From the read-back of the
       filled SRAMs on, the read data must equal the reference's after its
       last access in every cycle, and each macro's clock edges must equal
       the cycles with ``ce`` high. The top's sign-off configuration runs it
       as an extra bench, seeds 1 to 3, in its coverage and mutant checks
     - passing with seeds 1 to 3 and both models, and with seed 1 in the
       four-state simulator. A copy with the gates held open fails on the
       edge count, and one with them held shut on the edge count and the
       read data (Runs, SRAM clock gates)
   * - Gray code proof (``make formal-gray``)
     - the offset Gray pointer against a binary count by k-induction, one bit
       per step and the wrap, at every even depth from 12 to 24
     - passing at all seven depths
   * - plain Gray code (``make formal-gray-plain``)
     - the same proof with the offset forced to 0 must fail at depth 12, and
       only on the one-bit assertions
     - passing (the proof fails as it should)
   * - hold-term proof (``make formal-hold-term``)
     - the plane's flush control, lane receivers and elastic buffers with
       and without the core reset's direct path into the lane hold, at
       depth 12, with free clocks that contain the real ones and core
       resets of at least 15 edges; the outputs that the rest of the plane
       reads must be equal
     - failing: no verdict within its hour (run record
       plane-hold-term-proof), a listed miss
   * - short core reset (``make formal-hold-term-bad``)
     - the same comparison with core resets of two edges must fail
     - passing (the comparison fails, in about 5 s)
   * - Murphi model of reassembly (``make model-reassembly``)
     - one message per cell on four planes, one flow, four pointers and
       damaged numbers, with numbers modulo 32, checking that every pointer
       is in exactly one place, the release order, the gap flag and deadlock
     - passing, 6,079,825 states in 154 s
   * - Murphi model of the engine pipeline (``make model-engine``)
     - the lookup pipeline cycle by cycle with forwarding, relocation,
       aging, drain and clear walk, on two rows of two banks and a CAM of
       two, checking pointer ownership, one context per flow, the release
       order and writes built on stale entries
     - passing in four parts: main (4,285,198 states, 204 s), drain
       (1,913,828 states, 105 s), three (2,217,291 states, 226 s) and camrace
       (2,892,442 states, 146 s). Forwarding by key only, no forwarding, a
       CAM match left uncorrected and other ops between the relocation steps
       are each caught when planted.

What each model leaves out is in the document on the Murphi models. The
models run outside CI, both with ``make model``.

Flow checks
~~~~~~~~~~~

The layout flow fails on its own faults before any sign-off. ``make
ci-flow`` takes the plane through placement, proves the placed netlist equal
to the RTL and runs the floorplan check.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
     - state
   * - report stage after placement
     - constraints that match nothing, unconstrained endpoints, ports without
       a port delay, illegal macros, open supply pins, SLVT above 25%
     - passing on the plane, and seen to fail on bad inputs (Runs, Plane:
       placed checks on bad inputs)
   * - equivalence of the placed netlist with the RTL
     - any difference or no answer
     - passing on the plane (Runs, Plane: the top's outline at elastic
       buffer depth 24), not run on the top
   * - floorplan check (plane)
     - utilization outside the band that leaves 8 to 24% growth to 58%,
       keep-outs, pin sides, macros, scan chains and their ends, the
       ``scan_en`` tree, layers, density
     - passing, 8 checks (Runs, Plane: the top's outline at elastic buffer
       depth 24), and seen to fail on a moved pin and a broken chain (Runs,
       Plane: floorplan check on changed DEFs)
   * - floorplan check (top)
     - macro places and orientations, region budgets, pins, the middle cut,
       a global route over the plane views
     - passing, 13 checks (Runs, Top: the outline for the context engine),
       and seen to fail on the first outline in the same record

Sign-off
~~~~~~~~

The installed ``signoff`` command is our sign-off. Its configurations
``signoff/plane.toml`` and ``signoff/cresset.toml`` include the locked limits
and add the modes, the plane's port budgets, the crossings, the inserted
scan ports and the plane's IR feed points. ``make signoff`` rebuilds both
levels to GDS, runs the command on the plane and then on the top, and then
our own scripts. The plane passes in full (SIGNOFF PASS, Runs, Plane: first
whole sign-off runs). What the top still fails stands with its figure in
``signoff/pending`` and in the README.

Our own scripts
~~~~~~~~~~~~~~~

These cover what the sign-off command does not measure. Each has a make
target ``signoff-NAME`` that writes ``build/own/NAME/report.txt`` and fails
on a missed target or on any input it cannot read, and a ``selftest-NAME``
that runs it on a bad input from ``tests/cases`` and passes only when the
check fails there (``make selftest``, in CI).

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
     - bad input it fails on
   * - ``signoff-scan``
     - traces every chain of each level's final netlist and shifts a
       non-periodic pattern through all of them with the kit's cell models
       (the planes' netlists inside the top); length and polarity must match
       the netlist
     - a cut link, a tied scan enable, two swapped links
   * - ``signoff-xreset``
     - four-state simulation from an unknown start with minimum-length
       resets; every control output of the plane and the top stays known
       for 600 and 1,200 idle core cycles, on RTL and final netlists
     - a copy of the RTL with the reset of ``cell_valid`` or ``cfg_ack``
       removed
   * - ``signoff-flat``
     - the top's and the planes' final netlists linked flat, each with its
       own parasitics, in both modes, setup at SS and hold at SS and FF, in
       the top's constraints as its sign-off resolved them, so that every
       port budget counts from the top's own reference pin; a reference
       inside a plane fails the check
     - a small hierarchy with a late path, a short one, an unconstrained
       end, unannotated nets and an output budget counted from a register
       inside the plane
   * - ``signoff-clocks``
     - insertion delay and skew per clock on each level and across the
       hierarchy (core 595 ps and 100 ps across the planes, lanes 350 ps and
       80 ps), and the lane input registers ahead of their tree (DR-11);
       as figures, the feedthrough columns' clock arrival against the core
       mean at SS and FF, which fails only when a column is not found whole
     - a small design with a late lane tree and a skewed core
   * - ``signoff-gray``
     - every elastic buffer pointer of every lane of every plane (16 buses),
       measured in flat timing of the routed top: each bit's arrival at its
       synchronizer, the spread (under 200 ps) and the delay from the
       launching flop (under 640 ps), at SS and FF; this report is a
       hand-off item
     - a cut-down plane with one bit delayed, a top with a copy missing, a
       torn figure line
   * - ``signoff-latency``
     - lane pin to ``cell_word`` on the plane's final netlist, in core
       cycles, with no skew and with the full deskew range on either lane
     - the netlist behind five extra output stages
   * - ``signoff-util``
     - utilization of the routed plane (58%), the routed top and each of
       its regions (52%), and the widest channel (12 um)
     - a packed plane and a 20 um SRAM channel
   * - ``signoff-vt``
     - the SLVT share of the cells of each level and of the whole design
       (25%)
     - a plane with half its cells SLVT
   * - ``signoff-handoff`` (``make handoff``)
     - the hand-off views against what they were built from: abstracts
       against the final DEF, timing models of both modes against the
       routed timing, the written constraints for self-containment; a chip
       around the top, read with each of the top's models, for paths from
       the reset ports
     - an abstract with one pin moved, a model with one setup value raised,
       a constraints file that sources the helper; the chip reading without
       its reset exceptions, which every run also makes and reports

The checks read the final views, and a missing or empty one fails them.
During layout work, before the top is routed, ``TOP_VIEW=placed`` points
``signoff-util`` at the top's placed database and ``signoff-scan`` and
``signoff-xreset`` at a netlist written from it. ``make signoff`` always
runs them with ``TOP_VIEW=final``. The verdict lines of util, scan, xreset,
flat, clocks and Gray name the layouts or netlists that were measured, so
that a pass on the placed top, on the plane alone (``FLAT_LEVEL=plane``,
``GRAY_LEVEL=plane``) or on the estimate of ``make flat-estimate`` cannot
be taken for one on the routed top (Runs, Own checks on missing final
views).

Known weaknesses
----------------

* Both hash polynomials contain the factor ``x + 1``, so the parity of
  ``h0`` and that of ``h1`` are each the parity of the seeded key. Their
  difference is fixed by the seeds, and half of the 65,536 row pairs never
  occur. The load run passes with 768 flows all the same, but the table has
  less room than two independent rows would give.
* The aging time base now stops on a stalled egress beat as well as on
  Busy, so an egress stall of any length cannot make a stamp look young
  (run long_stall). One case remains open, not reached by a bench: the
  walk revisits a row for as long as another window in it has expired, so
  flows that keep losing cells under a short hold time could hold the walk
  on one row while a stamp elsewhere wraps after 128 aging units, and a
  hold stamp, which wraps after 8,192 cycles, could then be missed on one
  visit and skipped on the next.
* The middle cut holds with a margin of 6% at placement (3,147 nets for
  3,361 tracks), and the count moves by 5 to 10% between placements of
  nearly the same netlist. After the tree and hold repair the global route
  still overflows by a few hundred tracks at the ends of the cell-buffer
  SRAM columns, at most one track over any gcell edge, and only the
  detailed router's own detours close it (DR-12).
* The top bench does not check the plane's latency bound, because the
  plane's outputs are inside the top and the sign-off's design check refuses
  a bench that reaches inside the design. The plane's unit bench asserts it
  on every word, and the sign-off runs that bench only in its coverage and
  mutant checks, since its bench check runs the design's own bench alone.
* The west feedthrough column stands at the die's edge, far from the root
  of the core tree, and its ``fwd_in`` ports have a hold budget of 0 ps
  from the mean arrival. Clocking the column early on branches of its own,
  tried twice, broke the port-register skew and clock-pin slew limits or
  missed its own target by 40 ps (Runs, Top: closure). The tree instead
  builds the column 15 ps ahead of its own target, and each ``fwd_in`` bit
  has a delay cell as its port buffer and often a hold buffer more. In the
  clean run of ``make signoff`` at 7270daf (release 1.4, the layouts of
  release 1.3) the column's flops are clocked
  9.3 to 20.3 ps before the mean arrival at SS and 4.8 to 12.8 ps before it
  at FF, by ``make signoff-clocks``, which reports both columns at both
  corners.
* The router's clean-up passes cannot clear a channel end that has more
  nets than tracks. The SRAM channels' north ends are kept free of logic
  for that reason; the global route still overflows there (DR-12).
* ``make handoff`` copies whatever Gray report stands in ``build/own/gray``
  and fails only when there is none. It does not check that the report
  passed or that it measured the routed top rather than the plane alone.
  ``make signoff`` runs ``signoff-gray`` on the routed top just before, so
  the sign-off's hand-off is not affected, but ``make handoff`` on its own
  can ship a stale or failing report.
* The reference model keeps at most four take orders per merged outcome and
  drops the rest (44,418 in order seed 24). That can only make it stricter,
  so it can give a false failure but never a false pass.
* The top bench's depth probe tells only the define's depth from 24. A
  change that kept all four planes from aligning at 16 words of skew would
  make the ppm, skew and reset_lane runs fall back to the define's
  tolerance, as before the probe. The reset_lane run caught the full pointer's Gray bit
  mutant with one of three seeds tried, the skew run with all three.

* The workload run's backlog count fails an egress 0.1% short of 400 Gb/s
  (399.6 Gb/s), but a shortfall under 0.05% grows the backlog by less than
  its bound of 2 beats and passes (399.9 Gb/s did, Runs, Top bench:
  sustained throughput at egress and the ppm run at its extremes). The
  count covers the 350 cell times of the run's windows with 64 flows, so a
  shortfall that shows only under other traffic is not seen.

* The ppm run's headroom figure is counted at the pins and cannot see the
  pointer round trip inside the buffer. At the tolerance the buffers still
  keep about four words free (by hand, the first overflow comes at five
  words past), so neither the figure nor a run one word past the tolerance
  tells how close a buffer came to overflowing.

* A lane word taken in the first cycle after a lane reset shows at the top
  only through its marker, which must pair with the other lane's. The
  reset runs put a marker on that word, and with the marker moved to the
  sixth lane edge after the release the reset_lane run fails on header and
  CRC counts and overflow bits (Runs, Top bench: sustained throughput at
  egress and the ppm run at its extremes). A taken word whose marker finds
  no partner within the deskew's allowance is given up and leaves no trace.
* In Verilator, an event control on ``clk_lane[lane]`` with ``lane`` an
  argument of an automatic task did not wake the task, so the bench ends
  its first-cycle marker from each lane's own process. The unused task
  ``wait_lane`` has the same form.
* The first-cycle accesses are made in the same time step as the release of
  their reset. Where a release falls exactly on an edge of its clock, the
  simulator's order of events decides whether that edge or the next one is
  the first after the release. The edge-count checks follow the same order,
  so they cannot fail there, but the access is then judged against either
  edge.
* In the reset_all run (seed 11) the six core releases fall within 0.12 ns
  of one another in the core period, all in its first half, so its
  first-cycle access covers a narrow range of release phases. The
  reset_core run steps its releases across the whole period.

* The flow's repair stages read both modes' constraints again after each
  new reading of the wires, so that a port budget counts from the register
  that sign-off picks (Runs, Top: trials without the core reset's direct
  path into the lane hold, trial T19). The flow still picks that register
  over SS and FF together, and sign-off at each corner alone, which moved a
  port path by up to 4.5 ps in that trial. The port skew in the flow's
  stage summaries is the flow's own reading at SS, not the sign-off's.
* A proof did not show the core reset's direct path into the lane hold
  redundant under the interface's 16-cycle minimum. Without it a two-cycle
  core reset just after the request drops delays the plane's restart by one
  or two core cycles, and the interface now fixes that edge. The plane's
  unit bench catches the hold's ``core_rst_n`` stuck at 1, but a release
  counts the design's own bench alone, which still misses it. The path's second
  synchronizer stage never reset is caught by no test: at the plane's ports
  it changes nothing by reasoning, and the top's check, where it is drawn,
  runs the top's bench alone.

What is not built yet
---------------------

* A global route of the top after the tree with no overflow, the item of
  ``signoff/pending`` (DR-12).
* A sign-off build at depth 16, which only the plane's unit bench tests
  (``make unit-plane``).
