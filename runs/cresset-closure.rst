Top: closure
============

The first full pass (22b3a41) left the top's whole sign-off run failing on
size, slew, hold, IR drop and two items of the clocks check, and our own
checks failing on flat timing and region utilization. This record goes
through them by class: the cause found, the fix, and the figures before and
after. The release run is the flow at c5fc333, built from synthesis in
one make call and then signed off whole (``runs/signoff.csv``).

Size
----

The cell ceilings were corrected in the locked limits to twice the
measured sizes (plane 16,800, top 118,000). The size check now passes at
both levels without any change to the design: the top synthesizes to
58,989 (58,848 without buffers and ties, against 177,000) cells.

Constraints
-----------

In shift mode one clock, ``scan``, drove every clock port, so the register
port's functional paths into the core were timed as paths within one clock.
The tree stage then chained 16 to 18 ``BUFx4f`` at the ``clk_cfg`` root to
give them hold, and flat timing still missed them by 45.7 ps. Shift mode now
has a scan clock on each clock port, with the one waveform, and the
functional crossings between them keep their functional bounds without a
hold check. The delay chain is gone. The other constraint changes (the
reset bound shared 400 ps and 240 ps between the levels, the SRAMs' check
derate, a 228 ps data slew limit, the planes' insertion as ideal latency
before the tree, the resets held inactive in shift) are derived in the
constraints document.

The shift bound of 10 ns on the plane's crossings broke the locked limit on
any ``set_max_delay`` (640 ps, sign-off ``sdc``: ``set_max_delay: 10 (at most
0.64)``), and the crossings now keep 640 ps in shift too. With the resets
timed in shift, ``rst_lane0_n`` reached the core-side synchronizer with its
4 ns port budget against that 640 ps bound (recovery -3.54 ns in the plane's
sign-off), which is why the resets are now held inactive in shift.

Hold by cause
-------------

Before any repair, the tree stage now sorts every hold end under the next
repair's margin by cause (``flow/common/hold_causes.tcl``,
``reports/6_cts_hold_causes.txt``), and the global route stage does the same
before its repair. The first column counts the ends that miss, the second
those under the 6 ps margin, at FF in the functional mode (the shift mode
is within a few ends of it).

.. list-table:: Top, tree stage, before repair
   :header-rows: 1

   * - cause
     - trial: chains by location, no west branches
     - release run
   * - port (``fwd_in`` into the west column)
     - 1,099 / 1,099, worst -45.5 ps
     - 1,060 / 1,097, worst -54.4 ps
   * - scan input behind another leaf
     - 1,066 / 2,167, worst -30.2 ps
     - 80 / 166, worst -31.6 ps
   * - register to register
     - 53 / 100, worst -12.0 ps
     - 425 / 562, worst -27.7 ps
   * - feedthrough
     - 7 / 30, worst -14.0 ps
     - 8 / 9, worst -8.1 ps
   * - SRAM
     - 0 / 1
     - 0 / 0
   * - plane boundary, crossings
     - none
     - none

The first column is a trial on the way, with the new constraints but the
chains still stitched by location. The causes and their fixes:

* Scan hops between leaves: the chains are now stitched again by clock leaf
  right after the tree (run record scan-restitch). At the tree stage the
  ends under the margin fell from 2,167 to about 150.
* The register port's tree: with a scan clock a clock port its delay chain
  is gone, and no cfg-to-core path is timed for hold in shift.
* The west column: the core tree reaches its flops 30 to 55 ps after the
  mean arrival at FF, and ``fwd_in`` has a hold budget of 0 from that mean.
  Its early branches broke the port-register skew and clock-pin slew limits
  in the first pass. Branches placed 15 ps ahead of the mean, from tree
  nodes within 60 um, came out 40 ps late instead, since they loaded the
  leaf they hung on. The branches are gone, and each ``fwd_in`` port buffer
  is a delay cell (``HB4xp67``), which leaves the column's hold to about one
  hold buffer a bit.
* Setup repair after the tree no longer changes the tree for near misses.
  With that allowed, the setup repair at global route made hold misses of up
  to 163 ps around the registers it moved, and some 3,000 hold buffers with
  them.

Hold repair now runs twice: on the global route's wires (margin 6 ps at the
top, 12 at the plane) and on the extracted route in the ECO stage (4 and 10
ps). One trial let it use the kit's delay cells (``HB3xp67``,
``HB4xp67``): it put 4,418 cells in at global route, but the router then left
40 to 100 violations at the SRAM channels' ends, most on the repair's own
nets, through every clean-up pass, and hold repair keeps to plain buffers
again.

.. list-table:: Hold buffers
   :header-rows: 1

   * - run
     - top
     - plane
   * - first pass (22b3a41)
     - about 19,000 (11,728 at the tree stage)
     - 2,410
   * - chains stitched again by leaf, flow of the first pass otherwise
     - 11,139
     - 1,270
   * - release run: global route + ECO
     - 6,853 (6,073 + 780)
     - 1,396 (1,299 + 97)

Neither aim is met: under 5,000 at the top and 600 in the plane. At the
top the ``fwd_in`` ports take about 1,100 ends, one buffer each or more,
because the west column's clock comes late at the die's edge (see above),
and the functional paths between registers about 560. At global route the
hold repair put about 5,800 buffers on some 1,650 ends, three or four a
miss of 20 to 55 ps at FF. In the plane most go to the registers behind
the lane inputs, whose budget gives 50 ps of hold at the pin against a lane
tree of about 150 ps at SS (1,079 of 1,270 in the run of the scan restitch
record, counted by pin). The kit's delay cells would need fewer cells, but
with them the top did not route (above).

Feedthrough
-----------

The 89 pins over the 320 ps slew limit (worst 472 ps) had two causes, found
in the first pass's paths. The worst ones were behind the west flops that
ended a scan chain: their scan-out port's buffer, a ``BUFx2`` beside the
pin, had been put in front of the whole net, so it drove the 130 um wire to
the first repeater (397 ps at its output, 496 ps at the repeater). The
others were repeaters placed far off their bit's line: the channel columns
have rows at some heights only, and the column placement spread the
repeaters evenly over the slots, so a repeater could sit tens of um away
vertically (60 fF on the last segment of bit 626, 448 ps at the east flop).

Fixes: a port whose driver also feeds cells gets a buffer that drives the
port alone; each repeater takes the free site nearest its bit's line; and
two outer columns join the three in the plane channels, on strips of rows
kept at the planes' outer edges and in the outer SRAM bays, so that every
segment is 60 to 76 um (floorplan document, Feedthrough). The repeaters are
``BUFx6f`` and the west flops ``SDFHx4``: with ``BUFx4f`` and ``SDFHx2`` a bit
over the SRAMs, whose segments take 25 to 32 fF on the crowded M6, took 133
to 140 ps a stage and missed setup by 48 ps.

The release run's segments, from ``scripts/feed_segments.tcl`` on the ECO
stage's database with its extracted wires (SS, func; a stage runs from the
driver's input, or the west flop's clock, to the next input):

.. list-table::
   :header-rows: 1

   * - segment
     - stage delay, mean / worst (ps)
     - wire delay, worst (ps)
     - slew at its end, mean / worst (ps)
   * - west flop to outer west column
     - 118.9 / 165.4
     - 46.0
     - 80.4 / 187.6
   * - outer west to channel 1
     - 71.5 / 119.1
     - 58.2
     - 72.0 / 193.6
   * - channel 1 to channel 2
     - 66.4 / 123.8
     - 52.8
     - 64.3 / 178.5
   * - channel 2 to channel 3
     - 65.5 / 121.0
     - 59.9
     - 65.7 / 203.1
   * - channel 3 to outer east column
     - 70.4 / 120.5
     - 59.9
     - 76.9 / 197.9
   * - outer east column to east flop
     - 63.4 / 116.1
     - 46.4
     - 55.4 / 159.9

Every segment stays under the 228 ps limit, the worst by 25 ps, and the
middle cycle takes about 460 ps on average from the west flop's clock to the
east flop's input.

Power grid
----------

See the run record cresset-power-grid: the grid was sized from the regions'
currents, with three M5 pairs in each feedthrough column, a third pair in
the register port and a VSS strap on M8 along the south edge. On the first
route's layout the drop fell from 2.58% VDD and 3.05% VSS to 1.60% and
1.61%. The release run gives 1.993% on VDD, within the limit, and 2.143% on VSS,
worst at ``clkbuf_leaf_10__023178_`` (340.9, 82.6 um), a clock leaf in the
new east feedthrough strip at the north-east corner of ``u_plane3``, a row
strip that the grid was not designed for. That stays open.

Routing
-------

The route stage's detailed route first left 58 to 1,414 violations in the
trials of this closure, all where the router found more nets than tracks:
the ends of the SRAM channels of lanes 1 and 2 (x 86 to 98 and 318 to 331
um), at the top of the SRAM columns and, once those were freed, at their
foot. The fixes are soft placement blockages over both ends of every SRAM
channel (4.32 um into the channel, 2.16 um beyond), and up to two passes
that route the nets of the violations again from fresh guides. In the
release run the first detailed route closed with no violation after 23
iterations, and the ECO stage's route too. The global route after the tree
still overflows by 13,751 tracks (DR-12).

Release run
-----------

.. image:: cresset-release.png

The routed top of this release run (release 1.0).

The flow at c5fc333 was built with ``make LEVEL=cresset final netlist``
(the plane first, then the top from synthesis) and each level signed off
whole with ``signoff run ... --record``. ``make signoff`` was not run as
one piece from a clean checkout; its steps were run one by one on the same
build.

.. list-table::
   :header-rows: 1

   * - figure
     - plane
     - top
   * - verdict
     - SIGNOFF PASS, 27 checks; with ``--release`` 28
     - 24 checks pass; ``electrical``, ``slack``, ``ir`` open
   * - setup, worst (SS)
     - +88.4 ps
     - +12.3 ps
   * - hold, worst (FF)
     - +16.6 ps
     - -2.0 ps on 2 endpoints
   * - clocks: port registers from the mean; clock-pin slew at TT
     - met
     - 37.0 ps (limit 45.7); 51.2 ps (limit 60)
   * - slew
     - met
     - 648 pins over, all on or beside the ``scan_en`` tree
   * - IR drop
     - 0.306% VDD, 0.431% VSS
     - 1.993% VDD, 2.143% VSS
   * - power (TT)
     - 4.22 mW
     - 184.5 mW, 100% of pins annotated from the workload run
   * - hold buffers (global route + ECO)
     - 1,396
     - 6,853

The top's run, in its own words::

   OPEN  electrical   7 of 13 items passed
     fail slew/func/SS: 648 pins over; worst scan_enable_buffer_2_25/A 0.6106 ns (at most 0.32)
   OPEN  slack        37 of 39 items passed
     fail hold/func/FF: -0.002042 ns (at least 0), u_plane1/cell_crc_ok to g_intake[1].u_intake.desc_crc_ok$_DFF_P_/D
   OPEN  ir           1 of 2 items passed
     fail drop/VSS: 2.143 % (at most 2), 15 mV at clkbuf_leaf_10__023178_ (340.902, 82.62)
   PASS  clocks       port_skew/func/SS/core: 0.037016 ns (at most 0.045714)

The ``scan_en`` tree's slew is new in this closure: 394 of the 648 pins are
flops' ``SE`` pins, and most of the rest the tree's own buffers and
``rebuffer`` cells on its nets, which only the setup repair makes. The tree
is held during placement's and the tree stage's repairs but not at global
route or in the ECO stage, so those repairs are the likely cause. Holding
the tree there too has not been tried. (That likely cause was wrong: the
timer gives the constant tree no slew, so no repair sees it; see Top:
second closure pass.)

``make handoff`` on these layouts passed every check, the shift models too,
which had failed with one scan clock on every port. The top's run went
through with two stale rows in the pending list (size and clocks), which
the sign-off rightly failed; they are gone.

Not done in this closure: the cell-buffer pairs over the planes, with the
context and reorder stacks at the ends, as a way to lower the middle cut;
the SRAMs' clock offset as a sink insertion delay of the tree build (the
SRAMs still hang on the register tree through a branch each, now chosen by
estimate without trials); and regions sized to 52%.
