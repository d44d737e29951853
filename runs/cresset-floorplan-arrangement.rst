Top: cell-buffer pairs over the planes
======================================

The cell-buffer pairs carry the widest flows of the top (four 128-bit writes
from the staging and the 512-bit read into the egress), yet in the current
row they stand at the die's ends, beyond the planes, while the narrow
context and reorder stacks sit beside the middle bay. The plane streams and
the engine's nets that cross the context columns then set the worst vertical
line, and with it the die's height. This record tries the opposite order,
with the four cell-buffer pairs over the planes and the two context stacks
at the ends, and takes both arrangements through placement, the clock tree
and the global route. Nothing here changes the flow's arrangement.

.. image:: cresset-floorplan-arrangement.png

The picture is the new arrangement's placement, drawn by the flow's picture
target (``make LEVEL=cresset BUILD_DIR=build/swap build/swap/picture.png``
with the same pair order). The current arrangement's placement looks as in
the earlier records.

Arrangements
------------

Only the order of the pairs changes. Every pair keeps its x range, its
orientations and its bays, so the die, the planes, the feedthrough columns
and the power grid stay as they are. The egress pins of each lane follow
their pair along the north edge.

.. list-table:: SRAM pairs, west to east (planes at x 76.9 to 134.0, 145.6 to 202.6, 214.3 to 271.3 and 283.0 to 340.0)
   :header-rows: 1

   * - x range um
     - current
     - cell-buffer pairs over the planes
   * - 17.3 to 62.7
     - ``u_cell_ram0``, ``u_cell_ram4``
     - context and reorder banks 0 and 1
   * - 69.2 to 114.6
     - ``u_cell_ram1``, ``u_cell_ram5``
     - ``u_cell_ram0``, ``u_cell_ram4``
   * - 121.1 to 166.5
     - context and reorder banks 0 and 1
     - ``u_cell_ram1``, ``u_cell_ram5``
   * - 166.5 to 250.4
     - middle bay
     - middle bay
   * - 250.4 to 295.8
     - context and reorder banks 2 and 3
     - ``u_cell_ram2``, ``u_cell_ram6``
   * - 302.3 to 347.7
     - ``u_cell_ram2``, ``u_cell_ram6``
     - ``u_cell_ram3``, ``u_cell_ram7``
   * - 354.2 to 399.6
     - ``u_cell_ram3``, ``u_cell_ram7``
     - context and reorder banks 2 and 3

The new order is given on make's command line::

   make LEVEL=cresset BUILD_DIR=build/swap THREADS=4 build/swap/7_groute.odb \
     FLOORPLAN_SRAM_PAIRS='u_ctx_ram0/u_rob_ram0+u_ctx_ram1/u_rob_ram1 u_cell_ram0+u_cell_ram4
       u_cell_ram1+u_cell_ram5 u_cell_ram2+u_cell_ram6 u_cell_ram3+u_cell_ram7
       u_ctx_ram2/u_rob_ram2+u_ctx_ram3/u_rob_ram3'

The regions used to be taken by position, with the context pairs assumed
on either side of the middle bay. The floorplan geometry now finds the
pairs by name (commit a2bbaef). The engine's strip is the strip below the
middle bay and below every context pair, so in the new order it lies in
three pieces, in the middle and at both ends, and the north band over the
context stacks is the engine's as before. Each cell-buffer pair's staging
takes the strip below it and one 6.5 um bay beside it. The middle bay is the
engine's, so the pairs beside it take their outer bay, and the staging of
slots 0, 1, 4 and 5 covers the strip from x 62.7 to 166.5. For the current
order the geometry gives the same boxes as before, and the floorplan check
prints the same lines on the current placement with the old and the new
code. A pair order with no free bay for a staging stops the geometry with
an error, which we saw once with the middle bay set to the first bay.

Both runs are of commit a2bbaef, at four threads, each in its own build
folder (``build/base`` and ``build/swap``) on the same plane views in
``build/plane``. Both synthesized to the same netlist. The default of eight
threads gives other results, so the current arrangement's figures below
are this run's, not those of the release run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - current
     - cell-buffer pairs over the planes
     - better
   * - nets across the middle line (floorplan check)
     - 3,649 of 5,622 usable
     - 3,975 of 5,622 usable
     - current
   * - worst line through a plane or an SRAM column
     - 2,951 nets at x = 158.1 for 3,361 tracks, passes
     - 4,611 nets at x = 105.4 for 3,361 tracks, fails
     - current
   * - worst regions after placement
     - plane channel 1 44.2%, engine 43.9%
     - channel 2 44.2%, channel 1 43.8%
     - equal
   * - worst 20 um bin
     - 51% at (62, 122)
     - 55% at (122, 122)
     - current
   * - wire length after placement (half perimeter)
     - 1,613,636 um
     - 2,073,016 um
     - current
   * - WNS after placement
     - +27.2 ps
     - -4.2 ps (TNS -4.2 ps)
     - current
   * - WNS after the tree
     - +34.5 ps
     - +4.3 ps
     - current
   * - hold after the tree (slow, fast), before the global route's repair
     - -57.9 ps, -43.5 ps
     - -67.9 ps, -65.8 ps
     - current
   * - hold misses after the tree, functional scenes
     - 1,269
     - 1,079
     - new order, by count (its worst misses are deeper)
   * - hold buffers of the tree stage's setup repair
     - 118
     - 137
     - current
   * - global route after the tree
     - 13,838 tracks over on 11,697 gcell edges, 13,180 on 10,920 at the
       stage's end
     - stopped with congestion, 305,242 tracks over on 168,385 gcell edges,
       36% of the die above what the detailed router can fill
     - current
   * - global route wire length
     - 2,365,054 um
     - 3,497,359 um (stopped route)
     - current
   * - hold buffers at the global route
     - 7,836 (708 in the setup repair, 7,128 in the hold repair), hold
       then +24.6 ps and +6.0 ps
     - not reached
     - no comparison (the probe below left hold unmet with 5,686)
   * - WNS at the global route
     - -8.1 ps (TNS -8 ps)
     - not reached
     - current (the probe below reads -391.7 ps)

The current arrangement is better by every measure that decides. The new
order fails the floorplan check on the worst line by 1,250 nets, and its
global route after the tree overflows about 22 times as many tracks and
stops, so it has no hold repair and no timing at the global route. Its
placement and tree meet setup with less margin. In its favour are fewer
hold misses after the tree (1,079 against 1,269, though the worst are
deeper) and a shorter first leg from a plane to its staging slots.

The tree stage's hold misses by cause (``reports/6_cts_hold_causes.txt``,
misses under 0 ps, worst in ps; the shift mode repeats the functional
figures):

.. list-table::
   :header-rows: 1

   * - scene and cause
     - current
     - cell-buffer pairs over the planes
   * - slow, plane boundary
     - 57 (-15.8)
     - 29 (-13.8)
   * - slow, port
     - 8 (-56.5)
     - 7 (-54.9)
   * - slow, scan between leaves
     - 2 (-0.7)
     - 4 (-5.0)
   * - fast, feedthrough
     - 1 (-3.5)
     - 9 (-8.9)
   * - fast, port
     - 607 (-42.8)
     - 881 (-53.5)
   * - fast, register to register
     - 513 (-33.7)
     - 36 (-19.2)
   * - fast, scan between leaves
     - 81 (-22.5)
     - 113 (-35.3)
   * - all
     - 1,269
     - 1,079

Why the lines fill up
---------------------

With the context stacks at the ends, every wire between the engine in the
middle bay and its SRAMs crosses a cell-buffer column on its way, and the
strip below the column of ``u_cell_ram4`` (x = 105.4 in the new order) is
now the staging of slots 0 and 4, so the intakes' nets reach both sides of
that line. We counted the nets across it by what they connect, in both
placements, with a short script outside the repository that counts as the
floorplan check does:

.. list-table::
   :header-rows: 1

   * - nets across x = 105.4
     - current
     - cell-buffer pairs over the planes
   * - feedthrough
     - 1,088
     - 1,088
   * - intake and staging
     - 449
     - 976
   * - context and reorder SRAM pins
     - 1
     - 252
   * - cell-buffer SRAM pins
     - 4
     - 185
   * - egress
     - 147
     - 283
   * - ``scan_en`` tree
     - 47
     - 132
   * - buffers and unnamed logic
     - 660
     - 1,478
   * - other
     - 175
     - 217
   * - all
     - 2,571
     - 4,611

The line at x = 311 (the column of ``u_cell_ram3``) carries 4,609 nets in
the new order, so the lines through both outer columns over the planes
fail, where the current arrangement's worst line (x = 158.1, through a
context column) has 2,951.

In the picture the middle bay is evenly filled with the engine, and the
north band over the context stacks at both ends is full of small cells,
where the current placement has the regular rows of the egress lanes 0 and
3. Counted by module, these two pieces of the band hold about 400 um2 each,
of which 125 to 130 um2 is egress logic, 73 to 81 um2 cell-buffer logic and
at most 16 um2 the engine's, the rest buffers and unnamed cells. So the
egress and cell-buffer logic spreads out to the die's ends although their
SRAMs moved inward, and the engine's region figure of the new order counts
these cells too. The register port and status regions at the ends fill to
38.3% and 38.2% (31.3% and 16.7% in the current placement).

The write stage also moved away from its SRAMs. We took the median x of each SRAM's write
registers (``u_cell_buffer.g_ram[m].wdata_n``) against the SRAM's pin edge.
In the current placement seven SRAMs have them within 11 um, in their own
channel, and ``u_cell_ram6`` has them in channel 3, 44 um away. In the new
order only ``u_cell_ram3`` and ``u_cell_ram4`` keep them close (8 um). Those
of ``u_cell_ram0`` sit in channel A between the context stacks, 43 um from
the SRAM, those of ``u_cell_ram1`` and ``u_cell_ram5`` in channel 0, 50
and 61 um away, and those of ``u_cell_ram2``, ``u_cell_ram6`` and
``u_cell_ram7`` in channel B, 44 to 106 um away. Nothing holds the write
stage to its channel, and we did not look further into why the placer
moved it.

Plane to staging to cell buffer
-------------------------------

In the closing flow a plane 3 output (``u_plane3/cell_word[92]``) into a
staging slot register placed 280 um west missed setup by 135 ps in one
trial. We measured the write chain of every plane bit and slot (plane pin
to slot register to write register to SRAM pin, 4,096 chains, Manhattan
distance between cell centres and pins after placement):

.. list-table::
   :header-rows: 1

   * - mean length um
     - current
     - cell-buffer pairs over the planes
   * - plane pin to slot register
     - 166.5 to 171.4
     - 144.4 to 155.4
   * - slot register to write register
     - 53.6 to 54.8
     - 62.0 to 62.5
   * - write register to SRAM pin
     - 35.1
     - 78.2
   * - whole chain
     - 257.6
     - 289.9
   * - longest chain
     - 488.0 (plane 0, slot 2)
     - 557.4 (plane 0, slot 2)
   * - farthest slot register from its plane pin
     - 379.9 (plane 3, slot 0)
     - 383.9 (plane 3, slot 1)

The new order shortens the first leg by about 13% on average, but not the
longest one. Slot ``m`` of every intake waits for SRAM ``m``, and SRAMs 0,
1, 4 and 5 stand west of the middle bay in both orders, so plane 3 still
feeds slots on the far side of the die. The write stage's move more than
undoes the gain, and the whole chain grows by 12%.

The slack of these paths does not improve either. At the global route the
current arrangement has its worst plane-to-slot path at +24.8 ps (plane 1),
``u_plane3/cell_word[92]`` at +245.3 ps, slot to write register at +122.6 ps
and write register to SRAM at +215.2 ps (timed again from the stage's saved
database, which reads the stage's worst path 3.7 ps worse than its summary).
The new order was not timed on a global route of the flow. After the tree,
on placement wires, its worst plane-to-slot path is +128.5 ps against
+187.3 ps, slot to write register +209.3 ps against +322.7 ps, and write
register to SRAM +181.0 ps against +389.7 ps.

Global route with the overflow allowed
--------------------------------------

To see the repair counts at all, we ran the global route stage of the new
order once more with the route allowed to finish with its overflow
(OpenROAD's ``global_route -allow_congestion``, a copy of the stage script
outside the repository, four threads, ``build/diag_swap``). The same probe
on the current arrangement gives exactly the flow's figures above. On the
new order the probe ends at WNS -391.7 ps (TNS -148,783 ps, on the engine's
``age_prescale``, ``age_now`` and ``r0_head`` registers), and 5,686 hold
buffers leave hold at -460.1 ps slow and -426.3 ps fast, since the repair
gave up. Its engine-to-context-SRAM paths reach -225.9 ps and its
plane-to-slot paths -102.4 ps. These wires come from a route with hundreds
of thousands of tracks over, so the figures show the direction only.

Not measured
------------

No detailed route, ECO stage, extraction or sign-off run was made for
either order, and the new order has no global route of the flow. Both
orders ran once, at one thread count. Other regions for the new order (a
region for the write stage, or the engine's strip in the middle alone) and
other orders (such as the cell-buffer pairs over the planes with the
context stacks beside the middle bay) were not tried. The moved egress pins
would change the top's pin plan for the chip, which we did not follow up.
