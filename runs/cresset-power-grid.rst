Top: power grid from the region currents
========================================

The whole sign-off run of the routed top failed its static drop on both
rails (Top: first route):

::

   fail drop/VDD: 2.5767 % (at most 2), 18 mV at port_buffer17171 (2.403, 54.27)
   fail drop/VSS: 3.0499 % (at most 2), 21.3 mV at port_buffer18901 (2.403, 2.7)

We split that run's power by region, sized a new grid from the currents
(specification, section Power grid) and tried it on the same routed layout.
The grid stage's script ran on a copy of the final database with its supply
wires taken off, a DEF was written from it, and the sign-off's ``ir`` check
ran alone on that DEF (``signoff run -j 4 COPY.toml --only ir``, where the
copy of ``signoff/cresset.toml`` names the DEF). A copy of the plane's
sign-off report stood in ``build/signoff/plane``, so that each plane counts
with its own 4.09 mW as in the whole run. Signal wires overlap the new
straps in such a trial, and only its drop figures are taken from it.

Cause
-----

The west column draws 9.3 mW on 1,323 um2 (7.0 W/mm2), against 1 to 2.4
W/mm2 in the rest of the top's logic, and the 5.4 um pitch gave it one pair
of M5 straps. The first run's current file shows the via stacks from M5 to
M8 at the west end (x = 5.05, 10.45 and 15.85) carrying 0.5 to 0.6 mA each.
A stack has two cuts on each of V5, V6 and V7, 14.1 ohm, so these stacks
alone dropped 7 to 8.5 mV. The rails spread the column's current into the
register port, whose two pairs carried as much and reached 13.7 mV. On VSS
the mesh's first strap is 8.1 um above the core's south edge, and the VSS
straps' south ends, fed from above only, added the rest. The same edge gave
13.0 mV at the lane port buffers of the channel between planes 2 and 3 (x =
282, y = 2.7).

The grid stage also left 110 failed vias at ``u_cell_ram7``, whose west edge
(x = 382.86) cut a VSS strap, overlapping it by 0.06 um.

Change
------

* Three pairs of M5 straps in each feedthrough column, 2.16 um apart and
  centred in the column, instead of the one pair of the 5.4 um pitch.
* A third pair in the register port, at x = 13.095.
* A 0.5 um VSS strap on M8 along the south edge (y = 2.46), below the
  planes' M5 pins, so that the plane's feed points do not move.
  ``scripts/plane_ir_sources.py --check signoff/plane.toml`` passes on the
  new DEF.
* The straps between the columns start at x = 10.395, 0.135 um east of the
  old pattern, which clears the edge of ``u_cell_ram7``.
* The grid stage fails when the generator leaves any via out. With the old
  pattern (``PDN_M5_OFFSET=8.1``) it stopped on the 110 vias at
  ``u_cell_ram7``.

A wider south strap was not drawn. At 0.52 um and more the generator
dropped it without a message, with 1.2 um or more to the VDD strap above,
and a 0.5 um strap placed 0.15 um higher overlapped the planes' M5 pins by
16 nm and left 40 vias out.

Results
-------

.. list-table:: Static drop at TT on the first route's layout
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst place
     - run
   * - first route's grid
     - 2.58% (18.0 mV)
     - 3.05% (21.3 mV)
     - west column port buffers, (2.4, 54.3) and (2.4, 2.7)
     - whole sign-off run of the first route, commit 22b3a41
   * - first route's grid, redrawn by its own script
     - 2.58%
     - 3.05%
     - the same
     - trial, planes not counted
   * - new grid without the south strap
     - 1.60% (11.2 mV)
     - 1.87% (13.1 mV)
     - ``u_ctx_ram3`` and, on VSS, the south edge of the channel between
       planes 2 and 3, (282.2, 2.7)
     - trial
   * - new grid
     - 1.60% (11.2 mV)
     - 1.61% (11.2 mV)
     - ``u_ctx_ram3``, (287.4, 160.0) and (287.4, 159.6)
     - trial

The second row checks the method: the old script on the database with its
supply wires taken off gave the first run's figures to the last digit,
although that trial did not yet count the planes' power. The third row is
why the south strap stays. Without it the south ends of the plane channels
keep 13.1 mV on VSS, 0.13% under the limit, and with it they drop to
7.4 mV.

.. list-table:: Worst drop by region, mV (VDD, VSS)
   :header-rows: 1

   * - region
     - first route's grid
     - new grid
   * - west column
     - 18.0, 21.3
     - 6.4, 6.4
   * - register port
     - 13.7, 13.3
     - 7.0, 6.9
   * - east column
     - 8.9, 9.3
     - 3.5, 3.1
   * - plane channels
     - 8.7, 13.0
     - 8.9, 7.4
   * - context and reorder SRAMs
     - 11.2, 11.3
     - 11.2, 11.2
   * - rest of the top
     - 10.0, 10.8
     - 10.0, 10.8

The context and reorder SRAMs are now the worst places. Each draws 7.4 mA
on 702 um2 through 12 via stacks, and the new grid leaves them as they were.
Halving the M5 pitch over the two context pairs would roughly halve it,
at the cost of M5 and M7 tracks over them. We left that, since they stand
at 1.6% against 2.0% and their power is fixed by the limits.

.. image:: cresset-power-grid.png

``cresset-power-grid.png`` maps the worst drop of each square micron, the
first route's grid on the left and the new grid on the right, VDD above VSS.
It comes from ``scripts/ir_map.py`` on the voltage files of the two runs.

Routing cost
------------

The new stacks stand under M8 straps that already had stacks along the
whole die, so they take no further M6 track across a vertical line. The
south strap's 39 stacks stand on the top's own straps only. On the placed
top from the flow (below), the global router's capacity with either grid,
at the flow's layer adjustment of 0.25, was:

.. list-table:: Global route capacity on the same placement (gcell edge tracks)
   :header-rows: 1

   * - layer
     - first route's grid
     - new grid
     - change
   * - M3
     - 1,790,174
     - 1,783,390
     - -0.38%
   * - M4
     - 1,331,993
     - 1,327,014
     - -0.37%
   * - M5
     - 1,685,368
     - 1,660,056
     - -1.50%
   * - M6
     - 1,591,769
     - 1,591,010
     - -0.05%
   * - M7
     - 1,593,730
     - 1,593,479
     - -0.02%
   * - overflow
     - 10,902 tracks (8,426 on M6)
     - 11,536 tracks (8,879 on M6)
     - +5.8%

The overflow's change lies within the router's scatter. Two intermediate
grids (the shift alone, and the new grid without the south strap) gave
11,176 and 11,144 tracks, and the differences between all four fell mostly
in the SRAM band and the strip, where none of the grids differ. Of the lost
M5 capacity, 9,386 comes from the shifted pattern and 14,652 from the column
and register-port pairs.

Flow
----

``make LEVEL=cresset place`` on this grid (eight threads, 52 s from
synthesis) built the grid with no failed via, and ``make LEVEL=cresset
check-floorplan`` passed all 13 checks (worst region ``channel_B`` at
44.3%, 2,932 nets across x = 258.8 for 3,361 usable tracks). The plane was
not rebuilt.

On that placement, with a GDS made by the flow's GDS script from its DEF,
the sign-off's ``grid`` and ``drc`` checks passed (``--only grid,drc``).
Both supply nets are in one piece. The deck ran on 177 of the die's 882
windows, which the sign-off draws, and its markers show that they reached
both columns and the south edge. The stacks of the new straps carry the same
V5.M6.AUX.2 and V7.M8.AUX.2 markers as every other stack, in rules that
sign-off does not judge.

Not checked
-----------

* The top has not been routed on the new grid, so the drop figures are from
  the first route's layout with the grid redrawn, and sign-off's figure for
  a routed layout is still that of the first route. The placement that the
  flow made here was not taken further.
* The deck saw the new grid only in the windows that the sign-off drew, and
  without signal wires. The router's own rule check has not seen it. Its
  cuts have the sizes and pitches of the first route's grid, and only the
  south strap brings new via arrays (fewer rows under a 0.5 um strap).
* Pin access beside the new straps in the columns and the register port,
  where the stacks down to M2 take M3 and M4 at every rail, is only known
  once the top is routed.
* The plane's own IR run was not repeated, since its feed points are
  unchanged (0.406%, Plane: first whole sign-off runs).
* The global route above is an early one, without the tree and hold
  buffers. Its overflow moved as much between grids that differ only away
  from the congested places as between the old grid and the new one.
* Why the generator drops a south strap wider than 0.5 um was not looked
  into.

On the routed top
-----------------

The release run (c5fc333, Runs, Top: closure) routed the top on this grid.
Its sign-off reads 1.993% on VDD and 2.143% on VSS, both worst at
``clkbuf_leaf_10__023178_`` (340.9, 82.6 um), a clock leaf in the east
feedthrough strip that the closure added after this grid was sized, at the
north-east corner of ``u_plane3``. Why the drop peaks there was not looked
into; VSS stays open.
