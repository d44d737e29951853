Scan chains stitched again after the clock tree
===============================================

The chains were stitched by location after global placement, before the
tree existed. Once the tree is built, two neighbours on a chain often hang
on different leaves, and the scan path between them sees the whole skew of
the two leaves. At the top's tree stage 6,788 of the 12,007 hold buffers
went to scan inputs, and 12,181 of the 19,467 in the final layout (see also
Runs, Top: first clock tree).

Both tree stages now stitch the chains again right after
``clock_tree_synthesis``, before any branch, port buffer or repair
(``restitch_scan_chains`` in ``flow/common/scan_restitch.tcl``). A flop
belongs to the leaf buffer that drives its clock net, and a flop right
behind a clock gate to the gate's leaf. Each chain keeps its ports and its
clock domain. A domain's leaves are split into strips of equal flop count
along the edge of its scan ports, one strip a chain, and each chain visits
its leaves out from the edge and back, column by column, walking the flops
of a leaf from nearest to nearest. The top's two feedthrough columns take
chains 22 and 23 (``SCAN_COLUMN_CHAINS``) in column order, since their flops
get clock branches of their own later in the stage. Every flop of the east
column drives ``fwd_out``, so chain 23 ends on the nearest core flop that may
end a chain. As before, no chain ends on a synchronizer's first stage or on
a port driver. The ports move beside the new first and last flops. The old
links are removed with the 12 buffers that fed only them, and the stage
fails if an old scan net is left driving nothing. No cell moves.

Chains
------

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - before (flops)
     - after (flops, leaves)
   * - top
     - 16 to 21, core
     - 2,723 to 2,724
     - 3,259 to 3,273, on 202 to 230 leaves each
   * - top
     - 22 and 23, core
     - 2,723 and 2,724
     - 1,088 (west column) and 1,089 (east column and one core flop)
   * - top
     - 24, register port
     - 87
     - 87, on 8 leaves
   * - plane
     - 0 and 1, lanes
     - 1,690 each
     - 1,690 each, on 102 and 104 leaves
   * - plane
     - 2 and 3, core
     - 461 and 462
     - 457 and 466, on 24 leaves each

The longest chain at the top grows from 2,724 to 3,273 flops, so a shift
takes a fifth longer. We kept that, because giving the columns chains of
their own leaves six chains for the rest of the core. The columns cannot
join a core chain without the skew of their branches.

Hold right after the tree
-------------------------

``make LEVEL=... shift-hold`` loads ``5_place.odb``, builds the tree as the
stage does (at the top with the SRAMs' clock pins off), and counts the
shift-mode hold ends below 0 and below the repair's 10 ps margin, once with
the chains as placed and once stitched again. A scan hop is an end at an
``SI`` pin. Lines from the top's reports at the fast corner::

   chains as placed, 16 SRAM clock pins off the tree
   shift_fast  under 10   -186.9   -48.5     4641      3298         0      3290         8     1343
   chains stitched again by clock leaf, 16 SRAM clock pins off the tree, placement still legal
   shift_fast  under 10   -186.9   -50.3     1594       251         0       244         7     1343

.. list-table:: Shift-mode hold ends right after the tree (in brackets, scan hops)
   :header-rows: 1

   * - level, corner
     - ends below 0, before
     - after
     - ends below 10 ps, before
     - after
   * - top, slow
     - 1,206 (33)
     - 1,181 (8)
     - 1,295 (121)
     - 1,187 (13)
   * - top, fast
     - 2,618 (1,302)
     - 1,432 (116)
     - 4,641 (3,298)
     - 1,594 (251)
   * - plane, slow
     - 176 (4)
     - 176 (4)
     - 178 (4)
     - 178 (4)
   * - plane, fast
     - 176 (4)
     - 176 (4)
     - 1,268 (1,091)
     - 225 (48)

No scan hop within one leaf misses. The worst ends (-278.0 ps slow and
-186.9 ps fast at the top, -79.4 and -48.5 ps at the plane) are not scan
hops and do not move. The worst scan hops start at the scan input ports
(-71.5 and -50.3 ps at the top, from ``scan_in[19]``, and -45.6 and -30.7 ps
at the plane), whose minimum input delay of 0 counts from the mean clock
arrival.

The tree stage and the rest of the flow
---------------------------------------

The before runs are commit 9040fe5 built from synthesis in a folder of its
own. The after runs are 9371fdf, the top from ``make LEVEL=cresset final``
on the plane views of 9040fe5 (the same files), so that the top's figures
show its own chains alone, and the plane from ``make LEVEL=plane final``.
``make shift-hold-buffers`` sorts each database's hold buffers by the pin
that they serve.

.. list-table:: Hold buffers added by repair, and slack (ps) from the stages' summaries
   :header-rows: 1

   * - figure
     - top before
     - top after
     - plane before
     - plane after
   * - ends below the margin at the tree stage's hold repair
     - 5,069
     - 1,824
     - 1,298
     - 227
   * - tree stage
     - 12,007
     - 5,687
     - 2,038 (the repair's cap)
     - 994
   * - global route
     - 5,708
     - 4,260
     - 410
     - 177
   * - detailed route
     - 1,606
     - 1,153
     - 198
     - 99
   * - ECO
     - 70
     - 39
     - 189
     - 0
   * - in all
     - 19,391
     - 11,139
     - 2,835
     - 1,270
   * - in the final layout, on scan inputs
     - 12,181
     - 1,252
     - 1,856
     - 179
   * - in the final layout, on other pins
     - 7,286
     - 9,982
     - 979
     - 1,091
   * - hold after the tree stage, slow / fast
     - -101.4 / -74.5
     - +19.6 / +5.8
     - +32.5 / +9.9
     - +31.7 / +10.2
   * - after ECO: WNS slow, hold slow / fast
     - +0.8, +6.8 / +0.2
     - +2.2, +30.4 / +9.1
     - +65.9, +32.2 / +10.8
     - +63.3, +47.1 / +15.1
   * - cell area after ECO, um2
     - 51,606
     - 50,894
     - 2,455
     - 2,325

Both tops' detailed routes ended with no violation. The counts by pin are
taken from the databases, by the repair's names for hold buffers, and come
out a little above the sums of the repair's messages (5,689 against 5,687
at the tree stage, 19,467 and 11,234 in the final layouts). We did not
trace the difference.

What is still open
------------------

The targets of fewer than 5,000 hold buffers in the top and 600 in the
plane are not met, and scan stitching alone cannot meet them: before this
change the top already had 7,286 hold buffers on other pins and the plane
979. In the top's final layout the most go to the feedthrough's west flops
(3,736 behind ``fwd_in``), to ``fwd_out`` (1,902) and to other flops' D pins
(2,352). In the plane they are the lane and ``ctl_seed`` inputs' D pins.

At the top, hold buffers on other pins rose by 2,696, 1,715 of them at
``fwd_out``. They appear at the global route. In the tree stage's database,
timed as the global route stage reads it, the port budgets' reference
register of the scan clock moved from
``u_egress.g_entry[2].value[10]`` (249.0 ps at the fast corner) to
``u_egress.queue[448]`` (262.6 ps), which took 12 ps from the shift-mode hold
of every ``fwd_out`` bit (55.9 to 44.1 ps at bit 1000). We did not find why
the reference moved. The tree and the clock gates' sizes are the same in
both runs, so it is probably the repair's choices of flop sizes.

The tree stage's setup repair merges the ``scan_en`` tree, which the place
stage holds only for its own repair. At the top this happens without the
change too (919 buffers after placement, 582 after the tree stage, 574 now).
In the plane's run with the change it removed 112 of the 198 buffers
(none before). The floorplan check on each tree stage's DEF fails
``scan-enable`` on fan-outs of 44 (top; 46 before) and 46 (plane) against
its 40, and passes ``scan-chains``. That check runs on the placed DEF in CI,
which this change leaves alone.

Chain 23's ports stay on the west edge, so both its port wires cross the
die, about 410 um each. Their functional-mode budgets are met after ECO.
The global route's overflow after its first route rose from 9,485 to
15,138 tracks at the top, with 5% less wire in all. The count moves between
placements, and the detailed route closed both.

Checked: the scan shift check (``make signoff-scan``) passes on both
restitched final netlists (25 chains of 87 to 3,273 flops at the top, 4 of
457 to 1,690 at the plane), and ``make selftest-scan`` fails each broken
copy of the restitched plane. The placement is legal after the restitch,
and the tree stage's database has the same nets without loads as without
the change (40 at the top, 461 at the plane). The stage stopped on a bad setting in one try, when the
top's ``SCAN_COLUMN_CHAINS`` reached the plane's make::

   FLOW-FAIL: column chain 22 is not among the scan chains

Not run: the equivalence check, whose placed netlist the change does not
touch, and the sign-off command on either level.
