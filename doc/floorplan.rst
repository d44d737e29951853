Floorplan
=========

The top (``cresset``) is a 416.880 x 208.440 um block. The four plane
partitions stand side by side in the middle of the south edge, ``u_plane0`` in
the west to ``u_plane3`` in the east, with their lane pins facing the south
edge. The sixteen SRAMs stand in one row above them. Between the two bands
runs a 12 um strip of the top's own logic, a band of the top's rows lies
between the SRAMs and the north edge, and a column of feedthrough registers
lines each of the west and east edges. Cells flow north: a plane's registered
word stream enters the strip from the plane's north edge, waits in the
staging registers below the SRAMs, is written into a cell-buffer pair, and
leaves through the egress buffer in the north band, right under the egress
pins of that pair.

.. code-block:: text

            egress 0      egress 1     tuser, tvalid     egress 2      egress 3
   +--+---+-----------+-+-----------+-+-----+------+-----+-+-----------+-+-----------+---+--+
   |  |   | egress 0  | | egress 1  | |     |      |     | | egress 2  | | egress 3  |   |  |
   |  |reg|S0 | 0 |S4 | |S1 | 1 |S5 | |C0 A | mid  | C2 B| |S2 | 2 |S6 | |S3 | 3 |S7 |sta|  |
   |  |   |   |   |   | |   |   |   | |R0 R1| bay  |R2 R3| |   |   |   | |   |   |   |   |  |
   |fw+---+-----------+-+-----------+-+-----+------+-----+-+-----------+-+-----------+---+fw|
   |  | strip: staging 0, 1, 4, 5      | CAM, windows, engine  |  staging 2, 3, 6, 7      |  |
   |  +-----------+---------+--+---------+--+---------+--+---------+--------------------+  |
   |  |  no rows  | u_plane0|  | u_plane1|ck| u_plane2|  | u_plane3|      no rows       |  |
   +--+-----------+---------+--+---------+--+---------+--+---------+--------------------+--+
                   lanes 0, 1   lanes 2, 3 clk_core lanes 4, 5   lanes 6, 7

S = cell-buffer SRAM, C over R = context bank over reorder bank, 0 to 3 and A,
B = SRAM channels, fw = feedthrough column, ck = middle channel. Not to scale.
The latest placement is pictured in the run record cresset-outline-engine.

All coordinates below are die coordinates in um, origin at the south-west
corner. The figures of the top come from our placements of the top with the
context engine's RTL (run record cresset-outline-engine). They are estimates
from placement, with ideal clocks and the plane's views from placement.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - die height
     - 208.440
     - 2.16 margin + 82.08 plane + 12.00 strip + 84.576 SRAM column + 25.464
       north band + 2.16 margin, set by the worst vertical cut (see Middle
       cut)
   * - die width
     - 416.880
     - 2 x 2.16 margin + 2 x 7.56 feedthrough column + 397.44 between the
       columns, set by the 2:1 aspect (the columns were 6.48 um wide until
       release 1.1; see Regions)
   * - aspect ratio
     - 2.00
     - width over height
   * - die area
     - 86,894 um2
     -
   * - core
     - 2.16 to 414.72 by 2.16 to 206.28
     - 756 rows of 0.27 um, 7,640 sites of 0.054 um
   * - core area
     - 84,212 um2
     -
   * - area left to the top's own cells
     - 48,636 um2
     - core less planes (18,722) and SRAMs (16,854)

The height is set by the wires across the die, not by area. The most crossed
vertical line through a plane and an SRAM column carries 2,800 to 3,300
nets in our placements, and only M6 runs across the planes and SRAMs. Below
208.44 um the line has fewer usable tracks than nets (see Middle cut). The
extra height over the first outline (182.52 um) goes into the north band,
since the strip may be no taller than 12 um and the other bands are set by
the planes and SRAMs. The north band also adds M2 and M4 tracks to every
vertical line.

The width then follows from the 2:1 aspect. A narrower die does not pay:
at 208.44 um high and the first outline's 371.952 um wide (aspect 1.78) the
worst region still held 51.0%, with no room to grow, and the worst line
failed with 3,455 nets for 3,361 tracks. At 416.88 um the extra width goes to the middle
bay, which holds most of the context engine, and to the two ends of the
south band.

Everything that the top places is on common grids. Plane and SRAM origins are
on the 0.054 um site grid, plane origins and all outline steps also on the
0.048 um M4 and M5 track grid (so 0.432 um in x and 2.16 um in y for the
planes), and SRAM origins on the M4 track grid in y, so that the SRAM pins at
0.288 um pitch lie on M4 tracks. The die height moves in steps of 2.16 um,
and the width between the columns in odd multiples of 0.432 um, which keep
the planes on that grid.

Planes
------

Each plane is sized from its scan netlist plus the growth of the clock tree
and repair, so that it still ends at or below 58% once routed. The plane's RTL
with ``EB_DEPTH`` at 24 synthesizes to 8,373 cells, 4,317 of them registers,
with 2,060.6 um2 of cells once every flop has its scan twin (run record
plane-top-outline). That is well below the 21,000 cells that the
architecture plans.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - scan netlist area
     - 2,060.6 um2
     - plane synthesis, ``EB_DEPTH`` = 24
   * - routed area
     - 2,225 to 2,555 um2
     - plus 8 to 24% for the tree and repair
   * - core needed
     - 4,405 um2
     - 2,555 / 0.58
   * - plane outline
     - 57.024 x 82.080 um
     - height of the south band, width on the plane flow's 1.728 um step
   * - plane core
     - 54.864 x 79.920 um, 4,385 um2
     - 1.08 um margin on each side
   * - utilization when routed
     - 50.8% to 58.3%
     - at 8% and 24% growth

The outline was sized before the plane took its hash seeds into registers
(32 flops, 13 um2), so at the highest growth it now ends 0.3 points over
58%. The next width on the step, 58.752 um, would move every plane and the
south band. We keep 57.024 um: the placed plane's cells, taps left out, fill
48.4% of its core, which leaves up to 20% of growth to 58%, and its routed
utilization decides. The floorplan check holds the placed plane to 46.8 to 53.7%, the
range that reaches 58% with 24% and with 8% of growth.

.. list-table:: Plane placement (all R0)
   :header-rows: 1

   * - instance
     - x
     - y
   * - ``u_plane0``
     - 76.896
     - 2.16
   * - ``u_plane1``
     - 145.584
     - 2.16
   * - ``u_plane2``
     - 214.272
     - 2.16
   * - ``u_plane3``
     - 282.960
     - 2.16

The planes repeat at 68.688 um, which leaves three channels of 11.664 um. The
middle channel (x 202.608 to 214.272) is centred on the die's vertical axis at
x = 208.44. It carries ``clk_core`` and ``rst_core_n`` from the south edge to
the root of the core tree in the strip. Each channel also holds one column
of feedthrough repeaters (see Feedthrough).

The two ends of the south band (x 9.72 to 76.896 and 339.984 to 407.16,
5,514 um2 each) have no rows, except a strip of 6.48 um at the planes'
outer edges for the outer feedthrough repeaters and, from release 1.2, a
box of 19.44 um beside the east strip (x 346.464 to 365.904) that holds the
egress's release queue alone. Logic placed there reaches the rest of the die
over the planes, where the top has only M6, which is the layer that sets the
die's height. In our first placement the placer filled them and the global
route overflowed on 5,137 gcell edges, and rows for the register port there
overflowed it again. The release queue has a narrow interface (a pointer
in, a pointer out) and its 128-to-1 read multiplexer stays beside it, so its
box costs the middle cut nothing; a box for the register port's counters
at either end of the west end raised the global route's overflow by 7,000
to 10,000 tracks and was left out (Runs, Top: third closure pass).

The plane's pins must be placed as follows, so that the top can reach them
without detours:

* ``lane0_*``, ``clk_lane0``, ``rst_lane0_n`` in the west half of the south
  edge, and the same for lane 1 in the east half. The top's lane pins are put
  straight below them.
* ``clk_core`` in the middle of the north edge, ``rst_core_n`` beside it.
* ``cell_*``, ``state_*``, ``ctl_*`` and the scan ports along the north edge.
* No pins on the west and east edges.

The plane routes on M1 to M5. The top routes over it on M6 and M7 only.


North band
----------

The SRAMs stand in one row with their bottoms at y = 96.24, so that the strip
below them is exactly 12.00 um tall. The cell-buffer pairs have SRAM ``j`` in
MY on the west and SRAM ``j+4`` in R0 on the east, so that both pin edges face
channel ``j``. The context and reorder SRAMs stand two high (context bank over
reorder bank) in the same way, banks 0 and 2 in MY and banks 1 and 3 in R0.
The two banks of a column stand 0.576 um (12 M4 tracks) apart. Abutted, the
top pin of the reorder bank lay 12 nm below the context bank's obstruction,
and the router found no legal access to it (Runs, Top: first route).
A channel is 11.954 um wide, the largest width up to 12 um that keeps the
east SRAM's origin on the site grid.

.. list-table:: SRAM placement (x of the west edge; the MY copies are mirrored in place)
   :header-rows: 1

   * - instance
     - x
     - y
     - orientation
     - channel between the pair
   * - ``u_cell_ram0``, ``u_cell_ram4``
     - 17.280, 45.954
     - 96.24
     - MY, R0
     - 0: 34.000 to 45.954
   * - ``u_cell_ram1``, ``u_cell_ram5``
     - 69.174, 97.848
     - 96.24
     - MY, R0
     - 1: 85.894 to 97.848
   * - ``u_ctx_ram0`` over ``u_rob_ram0``, ``u_ctx_ram1`` over ``u_rob_ram1``
     - 121.068, 149.742
     - 138.24 over 96.24
     - MY, R0
     - A: 137.788 to 149.742
   * - ``u_ctx_ram2`` over ``u_rob_ram2``, ``u_ctx_ram3`` over ``u_rob_ram3``
     - 250.398, 279.072
     - 138.24 over 96.24
     - MY, R0
     - B: 267.118 to 279.072
   * - ``u_cell_ram2``, ``u_cell_ram6``
     - 302.292, 330.966
     - 96.24
     - MY, R0
     - 2: 319.012 to 330.966
   * - ``u_cell_ram3``, ``u_cell_ram7``
     - 354.186, 382.860
     - 96.24
     - MY, R0
     - 3: 370.906 to 382.860

The backs of neighbouring pairs are 6.5 um apart, except that the two
context pairs stand 83.916 um apart. These gaps (bays) are the top's own
area, with every routing layer free, and they give the staging and the
engine the room that the 12 um strip alone cannot give (see Regions). The
middle bay is centred on the die's axis and takes whatever width the pairs,
the 6.48 um bays and the 7.56 um ends of the row leave.

Above the SRAMs, from y = 180.816 to the core's top edge at 206.28, runs the
north band, 25.464 um of the top's rows over the whole width between the
columns. Above each cell-buffer pair it holds that lane's share of the egress
buffer (five entries of 128 bits) and its copy of the read pointer, right
under the lane's egress pins. Above the context pairs it belongs to the
engine.

Regions
-------

Each region of the top's own area has a budget: the area of the cells whose
centre lies in it, over its area, after global and detailed placement, at most
52%. The boxes are those of release 1.2; the cells and densities are the
figures of an earlier placement (run record cresset-outline-engine), before
the tree and repair, which add 5 to 15 points. The routed figures of each
release, measured by ``make signoff-util``, are in its run record.

.. list-table::
   :header-rows: 1

   * - region
     - box (x, y)
     - area um2
     - contents
     - cells um2
     - density
   * - west column
     - 2.16 to 9.72, 2.16 to 206.28 (to 8.64 until release 1.1)
     - 1,543
     - first feedthrough stage (1,088 flops), fixed beside the pins
     - 498
     - 37.7%
   * - east column
     - 407.16 to 414.72, 2.16 to 206.28 (from 408.24 until release 1.1)
     - 1,543
     - second feedthrough stage, fixed beside the pins
     - 403
     - 30.5%
   * - register port
     - 9.72 to 17.28, 84.24 to 206.28 (from 8.64 until release 1.1)
     - 923
     - handshake and register file, part of the counters
     - 233
     - 22.1%
   * - status
     - 399.6 to 407.16, 84.24 to 206.28 (to 408.24 until release 1.1)
     - 923
     - status codes and threshold compares
     - 81
     - 7.7%
   * - staging of pair j (j = 0 to 3)
     - strip below pair j and the bay on its side toward the middle
     - 1,338 each
     - staging slots j and j+4 of all four intakes (1,096 flops)
     - 394 to 414
     - 29.4% to 30.9%
   * - engine
     - strip from 121.068 to 295.792, the middle bay, and the north band over
       both context pairs
     - 13,697
     - CAM and its windows, descriptor queues, lookup pipeline, free list,
       release queue, most of the counters
     - 5,883
     - 43.0%
   * - egress lane j (j = 0 to 3)
     - north band over pair j, 180.816 to 206.28
     - 1,182 each
     - lane ``j``'s five entries of the egress buffer and its copy of the read
       pointer (645 flops), held there
     - 236 to 239
     - 20.0% to 20.2%
   * - channels 0 to 3
     - between each cell-buffer pair, 96.24 to 180.816
     - 1,004 each
     - last write stage and read return of both SRAMs, SRAM hold buffers, and
       in channel 0 the egress buffer's header bits
     - 296 to 372
     - 29.5% to 37.0%
   * - channels A and B
     - between each context pair, 96.24 to 180.816
     - 1,004 each
     - the engine's read return and write stages, SRAM hold buffers
     - 305, 424
     - 30.4%, 42.3%
   * - plane channels
     - between the planes, 2.16 to 84.24
     - 957 each
     - a column of feedthrough repeaters each, buffers of the plane streams, the
       register port's counters (channel 1), engine logic (2) and most of the
       egress's release queue (3)
     - 334 to 368
     - 34.9% to 38.4%
   * - ends of the south band
     - 9.72 to 70.416 and 365.904 to 407.16, 2.16 to 84.24
     - 4,982 and 3,386
     - no rows
     - 0
     - 0%
   * - release queue (from release 1.2)
     - 346.464 to 365.904, 2.16 to 84.24
     - 1,596
     - the egress's release queue (1,024 flops, 128 clock gates), held there
     -
     - 
   * - feedthrough strips
     - 70.416 to 76.896 and 339.984 to 346.464, 2.16 to 84.24
     - 532 each
     - outer feedthrough repeaters of the bits in the south band
     -
     - 

The strip alone is 12 um x 391 um = 4,692 um2, and the staging slots alone
are 4,384 flops, 1,600 um2. With the CAM, its windows and the buffers of the
plane streams the strip would end far above 52%, so a pair's staging sits in
the strip below it and in the bay beside it. The slots are held to the side
of the die (west or east of the context SRAMs) of their pair, not to the pair
itself, since the tighter regions left the global route with overflow at the
strip's mouths.

The feedthrough columns hold their own flops alone (``SDFHx2`` in the west,
which drives the first segment of its bit). Each gets a soft placement
blockage once its flops are fixed, since the placer otherwise filled them to
70% and 67% with register-port logic and scan buffers.

Each lane's share of the egress buffer stands in the north band above its
pair. In the first outline it sat in channel ``j`` beside the read return and
the write stage, and channel 1, with only the 6.5 um bays beside it, ended at
56.4%. With the north band alone the placer takes 359 of lane 1's 640
entries there and leaves 246 in the channel (36.4%). The placement now holds
every entry of lane ``j``, with the lane's copy of the read pointer, in its
band, which clears the channels of the buffer. It costs the egress outputs
about 95 ps of slack (111.1 ps to 16.5 ps), since each copy of the read
pointer now drives its 128 multiplexers from above the pair, and they become
the worst paths of the top.

The register port's region at the west end keeps its handshake and part of
its register file. The placer takes most of its counters toward their event
sources, into the plane channel between planes 0 and 1, channel A and the
engine's region, and the status logic is small, so both end regions stay
far below their budget.

Each plane channel holds a fixed column of feedthrough repeaters on 7% of its
rows, and the placer fills the rows around fixed cells to its density of
0.47. So the plane channels came out about four points above their
neighbours, and the one between planes 0 and 1, with most of the counters,
reached 51.6% after placement and 53.2% routed, even with the counters'
increment registers cut to their real width. One row in twelve of each plane
channel (8.3%) is now kept from global placement by a soft blockage. That is
about the repeaters' share beyond the density, 7% x (1 - 0.47) / 0.47 = 7.9%,
and it brought that channel to 47.7% after placement and 49.95% routed (Runs,
Top: fourth closure pass). The placer reads no partial density on a
blockage, so whole rows are blocked, and the detailed placer may still use
them.

The top's own cells come to 13,132 um2 after placement. Without the taps
they fill 26.2% of the 48,636 um2 left to them, or 34.0% of the rows that
they may use (37,431 um2, the ends of the south band left out). That is far
above the 19,000 cells that the architecture plans for the top (58,380 cells
at synthesis): the engine, the egress's release queue (1,024 flops), the
staging (4,384 flops), the two feedthrough columns (2,176) and the
five-entry egress buffer (2,825) fill most of it. The floorplan check holds the
top's own cells to at most 48.1% of the area left to them, which leaves 8%
of growth to 52%. On the first outline the engine's netlist needed 14,156
um2, since the repair buffered its crowded long nets.

Middle cut
----------

Every vertical line across the die is crossed by the 1,088 feedthrough wires,
the four 128-bit plane streams that run along the strip to every channel, and
the top's control wires. Over a plane or an SRAM the top has only M6 for
horizontal wires, since the planes own M1 to M5, the SRAMs block M1 to M4, M7
runs vertically and M8 and M9 carry power. In the top's own rows (the strip,
the north band, the bays and the channels) M2 and M4 add to it.

.. list-table:: Tracks across a vertical line through a plane, the strip, an SRAM and the north band
   :header-rows: 1

   * - layer
     - where
     - tracks
     - usable
   * - M6 (0.064 um pitch)
     - the whole height, 208.44 um
     - 3,257
     - 2,410 (74%: 80% less the power via stacks' 4.3% and a margin)
   * - M4 (0.048 um pitch)
     - strip and north band, 38.04 um
     - 792
     - 634 (80%)
   * - M2 (0.036 um pitch)
     - strip and north band
     - 1,057
     - 317 (30%, since the flops there use most of it)
   * - total
     -
     -
     - 3,361

For each line through the middle of a plane and of an SRAM column, the
floorplan check counts the nets with pins on both sides and the usable
tracks of that line, with M2 and M4 wherever it runs through the top's own
rows, and fails where the nets outnumber the tracks. The report stage gives
the same figures for the line with the least room. A line through a
plane's middle that runs up through the middle bay has every layer there, and
is counted so.

The architecture counts about 1,900 wires on each cut. Our placements cross
far more: besides the 1,088 feedthrough wires and about 560 of the plane
streams and their descriptors, the engine's own nets cross the context
SRAMs' columns between the middle bay and channels A and B, and the staging
outputs, the scan chains and the repair's buffers add the rest. The table
gives the worst line at each height that we placed, each at the 2:1 aspect,
on the engine's RTL.

.. list-table:: Worst line through a plane and an SRAM column
   :header-rows: 1

   * - die height um
     - usable tracks
     - nets across
     - global route
   * - 182.52 (first outline)
     - 2,413
     - 3,028 (x = 213.8)
     - overflow
   * - 199.80
     - 3,045
     - 3,301 (x = 241.5)
     - overflow
   * - 204.12
     - 3,203
     - 3,310 (x = 158.1)
     - no overflow
   * - 208.44
     - 3,361
     - 2,833 (x = 258.8), 3,166 before the egress's release queue
     - no overflow

The global route of the top over the plane abstracts (DR-12's test) overflows
at 199.80 um and finds none from 204.12 um up, but there the worst line still
has fewer tracks than nets. The count moves by 5 to 10% between placements of
nearly the same netlist, so 208.44 um, the lowest height whose line held in
every placement, is the die's height, and the track count, not the route,
sets it.

The global route after the tree used to reduce every layer's capacity by a
quarter, while the placement report reduced none, so the two stages
judged the same wires by two models. The detailed router of release 1.5
filled M6 much further than that:

.. list-table::
   :header-rows: 1

   * - layer
     - median
     - 90th percentile
     - 99th percentile
     - 99.9th percentile
   * - M3
     - 23%
     - 48%
     - 68%
     - 80%
   * - M4
     - 31%
     - 69%
     - 84%
     - 91%
   * - M5
     - 20%
     - 58%
     - 80%
     - 91%
   * - M6
     - 50%
     - 77%
     - 92%
     - 98%
   * - M7
     - 18%
     - 47%
     - 74%
     - 89%

The figures are the share of a layer's tracks that routed wires take
across lines 2.5 um apart, in bins of 2.16 um, from release 1.5's final
DEF. M6 carries the feedthrough and every wire over the planes and SRAMs,
where it has no pins and no vias down, and the router used up to all of
its tracks. Both stages now keep 95% of M6 and 75% of the other layers.
In a trial of release 1.6's flow with a quarter off M6 as well, the
global route after the tree overflowed by 21,009 tracks, 15,482 of them on
M6. With 5% off M6, release 1.6 overflows by 797, at the ends of the
cell-buffer SRAM columns, and release 1.7 by 290, and the detailed router
closes them. Capacities taken from the 99.9th percentile of every layer
left 245 tracks.

The via stacks are the power grid's M5 to M8 connections. Each blocks M6 where
it stands, for its height in rows of cuts, and they stand in rows under every
M8 strap, so each M8 strap costs the tracks under its stacks along the whole
die. The grid keeps them to two rows of cuts, which blocks 4.3% of the M6
tracks (counted on the grid of the first placement).

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - where
   * - south
     - ``lane{i}_*``, ``clk_lane{i}``, ``rst_lane{i}_n``
     - straight below the plane pin that each drives, lanes 2p and 2p+1 under
       plane p
   * - south
     - ``clk_core``, ``rst_core_n``
     - middle channel, x 202.608 to 214.272
   * - north
     - ``egress_tdata[128j+127:128j]``
     - above cell-buffer pair ``j``
   * - north
     - ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``, ``egress_tready``
     - above the middle bay
   * - east
     - ``status0`` to ``status3``
     - beside the status region, y 84.24 to 206.28
   * - east
     - ``fwd_out[1087:0]``
     - bit ``i`` at the height of ``fwd_in[i]``
   * - west
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - beside the register port, y 84.24 to 206.28
   * - west
     - ``fwd_in[1087:0]``
     - bit ``i`` at y = 2.16 + (i + 0.5) x 0.18761 on M6, bit 0 at the south end
   * - west
     - ``scan_en``, ``scan_in``, ``scan_out``
     - whole edge; each chain's ports beside its first and last flop, which
       the stitch moves them to

Pins on the south and north edges use M3 and M5, those on the west and east
edges M4 and M6. The west edge holds 1,224 pins and the east 1,104, against
about 4,300 M4 and 3,200 M6 places on each edge. Each feedthrough bit enters
and leaves at the same height, so that its wire runs straight across the die
(see Feedthrough).

Feedthrough
-----------

Bit ``i`` of ``fwd_in`` enters at the west edge, is registered in the west
column, crosses the die on M6 through five repeaters, is registered again in
the east column and leaves at the same height on ``fwd_out``: exactly two core
cycles, with 320 ps outside on each side. The repeaters stand in five
columns, so that no segment is long enough to break the 228 ps data slew
limit at SS:

.. list-table::
   :header-rows: 1

   * - column
     - south band (over the planes)
     - north of the planes
     - segment before it (um)
   * - outer west
     - strip at ``u_plane0``'s west edge, x 70.416 to 76.896
     - bay between the first two SRAM pairs, x 62.7 to 69.2
     - about 62 from the west flop
   * - 1 to 3
     - the three channels between the planes
     - the same x range, where the SRAM columns leave rows
     - 63 to 72
   * - outer east
     - strip at ``u_plane3``'s east edge, x 339.984 to 346.464
     - bay between the last two SRAM pairs, x 347.7 to 354.2
     - 63 to 69; about 60 more to the east flop

Over the planes a repeater can stand only in a channel or at the planes'
outer edges, and above them only between the SRAM columns, so these five
places are the most even split that the floorplan allows. Segments of 60 to
76 um on M6 with a ``BUFx4f`` each keep the slew near 100 ps at SS, against
the previous 130 um outer segments, which reached 443 ps with a repeater and
472 ps behind the west flop's port buffer. Each repeater takes the free site
nearest its bit's line in its column, so that no wire leaves the line for
long. The flops and repeaters are placed by script, because a repeater that
the timing repair puts on a straight line lands over a plane or an SRAM and
is moved far off it when it is legalized (run record cresset-feedthrough).
The nets stay held through every later repair.

Clock
-----

``clk_core`` enters in the middle channel and runs north to the root of the
core tree at the middle of the die (x 208.44, in the strip). From there the
tree reaches the four planes' ``clk_core`` pins on their north edges, the
strip, the channels and both columns. Planes 1 and 2 have their pin about
34 um from the root and planes 0 and 3 about 103 um, so the tree must delay
the inner planes to keep the 100 ps skew across the planes.

The tree builds three offsets from its own target as sink insertion delays
(``CTS_SINK_OFFSETS``, ``flow/common/sink_offsets.tcl``): each SRAM's clock
pin 70 ps early, the west feedthrough column 15 ps early and the east one
15 ps late, all at SS, where the tree is built. The SRAMs need 50 ps of
hold (55 with their check derate) and 8 ps of uncertainty against about
50 ps from clock to output of the registers that drive them, so their clock
must lead those registers by about 20 ps at FF, and the tree's spread puts
some registers 27 ps ahead of its target. With 55 + 8 - 50 ps, a lead of
13 ps at FF meets hold with no repair, and the tree stage fails when any
SRAM's clock leads the registers that drive its write data by less
(``CTS_SRAM_LEAD_MIN``, late arrivals on both sides, on the placement's
wire estimate; ``reports/6_sram_leads.txt``). Release 1.6's tree gives
17.2 ps at ``u_rob_ram2`` and 22.7 ps or more at the others, and a bound of
20 ps failed the stage on ``u_rob_ram2`` as it should. The columns' ports count their 0
ps of hold from the mean arrival, into the west flops and out of the east
flops; 15 ps keeps them well inside the port registers' 45.7 ps from the
mean. Until release 1.1 the SRAMs were taken off the tree and hung on a
tree node afterwards, 100 ps ahead of the register nearest the pin by an
estimate of wire delay; that register did not drive the SRAM, the estimate
missed by up to 65 ps, and five of the cell-buffer SRAMs took up to six
hold buffers an input.

The layout tool estimates clock wires, before they are routed, with one
resistance and capacitance a micron (``CTS_WIRE_RC``). The router lays the
clock nets on M2 to M7 at the top and M2 to M5 in the plane, with no
non-default rule, so each level takes the values of its layers weighted by
the length that release 1.5's routed trees put on each:

.. list-table::
   :header-rows: 1

   * - level
     - clock wire by layer
     - ohm/um
     - fF/um
   * - top
     - M2 6%, M3 17%, M4 13%, M5 11%, M6 30%, M7 24% of 79.3 mm
     - 20.0
     - 0.167
   * - plane
     - M2 7%, M3 32%, M4 36%, M5 24% of 12.4 mm
     - 27.2
     - 0.174

Until release 1.5 both levels took M5's values (19.3 ohm/um, 0.172 fF/um),
which is within 4% at the top, but 41% short of the plane's resistance.

Power
-----

The planes own their M1 and M2 rails and M5 straps, with their supply pins on
M5. The top has M1 and M2 rails in its own rows, M5 straps in its own regions
and over the SRAMs, and an M8 and M9 mesh over the whole die. Via stacks join
M8 to every M5 strap that it crosses, the planes' included, and the SRAMs'
M4 stripes are joined to the top's M5 straps that cross them, which is why
the SRAMs stay in R0 or MY. The specification (section Power grid) derives
the straps from the currents of the top's regions.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width um
     - pitch um (each net)
     - position (die coordinates)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - along every row
   * - M5 (top, between the columns)
     - vertical
     - 0.12
     - 5.4, the two nets 0.192 apart
     - VSS at x = 10.395 + 5.4k (k = 0 to 73), VDD 0.192 further east
   * - M5 (register port)
     - vertical
     - 0.12
     - one more pair
     - VSS at x = 13.095, VDD at 13.287
   * - M5 (feedthrough columns)
     - vertical
     - 0.12
     - 2.16, three pairs a column
     - VSS at x = 3.684, 5.844, 8.004 and 408.684, 410.844, 413.004, VDD
       0.192 further east (centred in the 7.56 um columns of release 1.2)
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - VDD at y = 4.86 + 10.8k, VSS at y = 10.26 + 10.8k
   * - M8 (south edge)
     - horizontal
     - 0.5
     - one strap
     - VSS at y = 2.46
   * - M9
     - vertical
     - 1.6
     - 10.8
     - VDD at x = 4.86 + 10.8k, VSS at x = 10.26 + 10.8k

Over the planes the M8 pitch is fixed at 10.8 um, and the plane's own M5 straps
repeat at the same 10.8 um. Since every plane sits at y = 2.16, the M8 straps
cross each plane at the same plane coordinates: VDD at y = 2.7 + 10.8k and VSS
at y = 8.1 + 10.8k (k = 0 to 7 for VDD, 0 to 6 for VSS). The points where
those straps cross the plane's M5 straps of the same net are where the top's
via stacks land, and they are the only supply sources of the plane's own IR
run. The drop along the plane's M5 straps between two landing points then
counts in the plane's 0.5% share. It came to 0.406% for the 4.09 mW that a
plane draws (Runs, Plane: first whole sign-off runs).

Between the columns the top's M5 straps repeat at 5.4 um, half the plane's
pitch, because the 6.5 um bays must each hold a strap of both nets, or their
rails would float. The pattern starts at x = 10.395, 0.135 um east of the
mesh's grid, so that no strap straddles the edge of an SRAM. On the grid
itself a VSS strap overlapped ``u_cell_ram7`` by 0.06 um at x = 382.86, too
little for a via, and the generator left 110 vias to that SRAM's M4 stripes
out.

The feedthrough columns draw the most current per area of the top's own
logic (7.0 W/mm2 in the west column). At 5.4 um each column held one pair,
and its via stacks to M8 set the top's drop. Each column now has three
pairs of its own, 2.16 um apart and centred in the column, in place of
that pair. The register port gets a third pair between its two, since the
rails carry part of the west column's current into its straps.

The two feedthrough strips at the planes' outer edges hold a repeater
column, clock leaves and hold buffers, and draw like the columns. The 5.4 um
pattern gave the west strip one pair at its east side, and the east strip
one pair at its far side, since the pattern's pair at x = 339.8 um lies over
``u_plane3``'s edge and is cut there; the release run's worst VSS drop, 2.143%,
stood at the east strip's north end. Each strip now gets the columns' three
pairs at 2.16 um, less any that would touch a pair of the pattern: new pairs
at x = 71.400, 73.560, 340.968 and 343.128 um, which brought the top to
1.592% on VDD and 1.608% on VSS (Runs, Top: second closure pass).

The mesh's first VSS strap is 8.1 um above the core's south edge, so the
VSS straps' south ends were fed from above only. A 0.5 um VSS strap on M8
now runs along that edge at y = 2.46. Its top edge stays 0.13 um below the
planes' M5 pins, which begin 0.684 um above a plane's edge, so it lands no
stack on a plane and the plane's feed points stay as they are. Placed
higher, it overlapped those pins by 16 nm and left 40 vias out. The
generator drew no wider strap there (Runs, Top: power grid from the
region currents).

The via stacks from M8 to M5 are held to two rows of cuts, so that they cost
only a few M6 tracks each (see Middle cut). Their cut pitches follow the
kit's spacing rules for V6 and V8, which the grid script states. The column
and register-port pairs add 190 stacks, all under M8 straps that already
carry stacks along the whole die, so no further M6 track is lost across a
vertical line. The south strap adds 39 stacks on the top's own straps in the
columns, the ends of the south band and the plane channels, none over a
plane or an SRAM. They block three M6 tracks (y = 2.384 to 2.512) only where
they stand, so a wire on those tracks can still cross a plane but not an end
of the south band. A stack also blocks one or two M7 tracks for 0.13 um, and
a vertical wire that meets one every 10.8 um cannot use those tracks. The
columns thus lose 8 more of their 101 M7 tracks (12 in all) and the register
port 4 more of 135. The extra straps take 16 more of the 135 M5 tracks of
each column (24 in all) and 8 more of the 180 in the register port.
