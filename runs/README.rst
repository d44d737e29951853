Runs
====

Every layout run that decided something has a record beside this page. The
table gives the figures of each, at the slow corner. Up to placement they
come with wire estimates from placement (clocks ideal, 5% derate and the
constraints' uncertainties in), and hold is before any hold repair. From
the clock tree on, clocks are propagated and hold is after repair; the
routed runs' figures come from extracted wires, and only they have a DRC
count. Overflow is the final overflow of global placement, or, where the
run went on to a global route, what that route left with overflow (gcell
edges up to the trial netlist, tracks after). Cell area is that of all
cells in the plane, and of the top's own cells at the top (planes and SRAMs
left out) unless the row says otherwise.

Each row names the commit that the run used. For the runs recorded before
plane-top-outline, it is the commit that recorded the run, which may have
used a working copy just ahead of it. The top's runs up to
cresset-columns-and-chains used a development stand-in for the context
engine, whose RTL did not exist yet. From cresset-outline-engine on, the top
has the engine's committed RTL.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cell area um2
   * - `plane-first-synthesis <plane-first-synthesis.rst>`_ (RTL before the CRC change)
     - plane
     - e48ad0d
     - placement
     - -552.5
     - -33,446
     - -5.0
     - 0.099 (placement)
     - not routed
     - 1,987
   * - `plane-first-synthesis <plane-first-synthesis.rst>`_ (CRC in two stages)
     - plane
     - e48ad0d
     - placement
     - +94.8
     - 0
     - -2.6
     - 0.100 (placement)
     - not routed
     - 1,649
   * - `plane-power-grid-m4 <plane-power-grid-m4.rst>`_
     - plane
     - e48ad0d
     - power grid, failed
     -
     -
     -
     -
     -
     -
   * - `plane-scan-chain-ends <plane-scan-chain-ends.rst>`_
     - plane
     - e48ad0d
     - placement
     - -552.5
     - -33,446
     - -5.0
     - 0.099 (placement)
     - not routed
     - 1,987
   * - `plane-equivalence-rtl-copy <plane-equivalence-rtl-copy.rst>`_
     - plane
     - e48ad0d
     - equivalence, no answer
     -
     -
     -
     -
     -
     -
   * - `plane-scan-enable-tree <plane-scan-enable-tree.rst>`_
     - plane
     - e48ad0d
     - placement
     - +94.8
     - 0
     - -2.6
     - 0.100 (placement)
     - not routed
     - 1,649
   * - `plane-floorplan-check-bad-pin <plane-floorplan-check-bad-pin.rst>`_
     - plane
     - e48ad0d
     - floorplan check on a changed DEF
     -
     -
     -
     -
     -
     -
   * - `plane-report-checks-bad-inputs <plane-report-checks-bad-inputs.rst>`_
     - plane
     - 042f0ae
     - placed checks on changed constraints and database
     -
     -
     -
     -
     -
     -
   * - `cresset-feedthrough <cresset-feedthrough.rst>`_ (repair buffers, columns as regions)
     - top
     - b939942
     - placement
     - -2,931.8
     - -168,417
     - not recorded
     - not recorded
     - not routed
     - not recorded
   * - `cresset-feedthrough <cresset-feedthrough.rst>`_ (repeaters in the middle)
     - top
     - b939942
     - placement
     - -4.3
     - -4
     - not recorded
     - not recorded
     - not routed
     - not recorded
   * - `cresset-feedthrough <cresset-feedthrough.rst>`_ (pins of a bit at one height)
     - top
     - b939942
     - placement
     - +50.2
     - 0
     - not recorded
     - not recorded
     - not routed
     - not recorded
   * - `cresset-first-placement <cresset-first-placement.rst>`_ (planes 81.216 wide)
     - top
     - b939942
     - global route
     - +5.4
     - 0
     - -1.0
     - none (route)
     - not routed
     - 10,910
   * - `cresset-first-placement <cresset-first-placement.rst>`_ (ends with rows)
     - top
     - b939942
     - global route
     - -425.8
     - -495
     - -1.0
     - 5,137 edges (route)
     - not routed
     - 11,172
   * - `cresset-first-placement <cresset-first-placement.rst>`_ (ends without rows)
     - top
     - b939942
     - global route
     - -8.8
     - -9
     - +13.3
     - 20 edges (route)
     - not routed
     - 11,105
   * - `plane-top-outline <plane-top-outline.rst>`_
     - plane
     - e725825
     - placement, views
     - +91.9
     - 0
     - -10.7
     - 0.099 (placement)
     - not routed
     - 2,149
   * - `cresset-columns-and-chains <cresset-columns-and-chains.rst>`_
     - top
     - 167bcfc
     - global route
     - +60.9
     - 0
     - -7.6
     - none (route)
     - not routed
     - 10,242
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (first outline)
     - top
     - 2655a95
     - global route, failed
     - +15.7
     - 0
     - -7.2
     - overflow (route)
     - not routed
     - 14,156
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (199.80 um high)
     - top
     - c679140
     - global route, failed
     - -14.5
     - -14
     - -7.8
     - overflow (route)
     - not routed
     - 12,679
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (204.12 um high)
     - top
     - 17e7e19
     - global route
     - -55.8
     - -56
     - -8.1
     - none (route)
     - not routed
     - 13,162
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (208.44 um high)
     - top
     - 8e15d14
     - global route
     - +30.9
     - 0
     - -8.0
     - none (route)
     - not routed
     - 12,567
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (208.44 um high, release queue)
     - top
     - 33b9ef9
     - global route
     - +16.5
     - 0
     - -7.6
     - none (route)
     - not routed
     - 13,132
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (208.44 um high, 371.952 wide)
     - top
     - 33b9ef9
     - global route
     - -36.5
     - -203
     - -8.0
     - none (route)
     - not routed
     - 13,231
   * - `cresset-outline-engine <cresset-outline-engine.rst>`_ (208.44 um high, egress left to the placer)
     - top
     - 33b9ef9
     - global route
     - +51.2
     - 0
     - -8.1
     - none (route)
     - not routed
     - 13,066
   * - `cresset-trial-netlist <cresset-trial-netlist.rst>`_
     - top
     - 8d44dc8
     - global route
     - -18.9
     - -19
     - -7.9
     - none (route)
     - not routed
     - 48,919 with planes and SRAMs
   * - `plane-first-route <plane-first-route.rst>`_
     - plane
     - 70e98c3
     - detailed route, GDS
     - +67.2
     - 0
     - +32.4 (+8.7 fast)
     - none (route)
     - 0
     - 2,422
   * - `plane-signoff <plane-signoff.rst>`_
     - plane
     - 22b3a41
     - sign-off, SIGNOFF PASS
     - +90.3 (sign-off)
     - 0
     - +32.4 (+10.2 fast, sign-off)
     - none (route)
     - 0
     - 2,430
   * - `cresset-first-tree <cresset-first-tree.rst>`_
     - top
     - 9a6a548
     - clock tree
     - -39.9
     - -557
     - -38.8 (-28.2 fast)
     - not routed
     - not routed
     - 50,190 with planes and SRAMs
   * - `cresset-first-route <cresset-first-route.rst>`_ (first route)
     - top
     - b432137
     - ECO, GDS, first sign-off run
     - -0.3
     - -1
     - +14.6 (+0.8 fast)
     - 10,513 tracks (global), 0 after detailed route
     - 0
     - 50,963 with planes and SRAMs
   * - `cresset-first-route <cresset-first-route.rst>`_ (port buffers, three repeater columns)
     - top
     - 7bf9f37
     - ECO, GDS, sign-off
     - +2.5
     - 0
     - +23.3 (+3.5 fast)
     - 15,563 tracks (global), 0 after detailed route
     - 0
     - 51,431 with planes and SRAMs
   * - `cresset-first-route <cresset-first-route.rst>`_ (lane ports buffered, slew repair in the ECO)
     - top
     - 22b3a41
     - sign-off, SIGNOFF FAIL
     - +11.9 (sign-off)
     - 0
     - +4.5 (-1.5 fast, sign-off)
     - 0 after detailed route
     - 0
     - 15,648
   * - `cresset-power-grid <cresset-power-grid.rst>`_ (grid drawn on the first route's layout, IR alone)
     - top
     - 9cf762f
     - power grid, IR 1.60% and 1.61%; placement
     -
     -
     -
     - 11,536 tracks (global route of the placement)
     - not checked
     -
   * - `scan-restitch <scan-restitch.rst>`_ (chains stitched again by leaf after the tree)
     - top
     - 1dff79b
     - ECO stage
     - +2.2
     - 0
     - not recorded (11,139 hold buffers)
     - 15,138 tracks
     - 0
     -
   * - `cresset-closure <cresset-closure.rst>`_ (trial: hold repair with delay cells)
     - top
     - 7fbba79
     - detailed route, failed with 58 violations
     - -50.2 (global route)
     - -790
     - +8.0 fast (global route)
     - 13,367 tracks
     - 58
     -
   * - `cresset-closure <cresset-closure.rst>`_ (release run)
     - plane
     - c5fc333
     - sign-off, SIGNOFF PASS (and with ``--release``)
     - +88.4 (sign-off)
     - 0
     - +16.6 fast (sign-off)
     - 0
     - 0
     - 2,340
   * - `cresset-closure <cresset-closure.rst>`_ (release run)
     - top
     - c5fc333
     - sign-off: electrical, slack and ir open
     - +12.3 (sign-off)
     - 0
     - -2.0 fast (sign-off)
     - 13,751 tracks
     - 0
     - 15,488
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial A: plane's fast model in every stage, strip pairs, slew margins)
     - top
     - 3135505
     - ECO stage, failed with 91 violations
     - -134.9 (detailed route)
     - -2,092
     - -15.5 fast (detailed route)
     - 19,930 tracks
     - 91
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial B: A without the strip pairs)
     - top
     - 3135505, strip pairs taken out
     - global route (stopped)
     - -122.7 (global route)
     - -5,303
     - -2.0 fast (global route)
     - 15,194 tracks
     - not routed
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial D: fast model, slew repair of ``scan_en`` and 10% slew margin in the ECO stage)
     - top
     - e68a0bc
     - final
     - -15.2
     - -15
     - +5.1 fast
     - 13,751 tracks
     - 0
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial D3: D with two ECO rounds, no margin)
     - top
     - 60c0b2a
     - final
     - +9.8
     - 0
     - +5.0 fast
     - 13,751 tracks
     - 0
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial E: D with the strip pairs)
     - top
     - e68a0bc with the strip pairs
     - final
     - +10.2
     - 0
     - +5.8 fast
     - 13,838 tracks
     - 0
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (closing flow, checked with ``--only slack,electrical,ir``)
     - top
     - 01561d3
     - sign-off of slack, electrical, ir: all pass
     - +22.8 (sign-off)
     - 0
     - +4.3 fast (sign-off)
     - 13,838 tracks
     - 0
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial G: closing flow with delay cells as ``fwd_out`` port buffers)
     - top
     - 737de17 with ``fwd_out*`` among the delay-cell ports
     - final, 89 pins over their slew limit
     - -68.0
     - -164
     - +6.6 fast
     - 13,076 tracks
     - 0
     -
   * - `cresset-closure-2 <cresset-closure-2.rst>`_ (trial H: G with a plain buffer after each ``fwd_out`` delay cell)
     - top
     - 737de17 with the two-cell ``fwd_out`` port buffers
     - final, 2 pins over their slew limit
     - -35.6
     - -49
     - +4.8 fast
     - 12,979 tracks
     - 0
     -
   * - `cresset-floorplan-arrangement <cresset-floorplan-arrangement.rst>`_ (current SRAM order, four threads)
     - top
     - a2bbaef
     - global route
     - -8.1
     - -8
     - +24.6 (+6.0 fast)
     - 13,180 tracks
     - not routed
     - 51,566 with planes and SRAMs
   * - `cresset-floorplan-arrangement <cresset-floorplan-arrangement.rst>`_ (cell-buffer pairs over the planes, four threads)
     - top
     - a2bbaef
     - global route, failed with congestion
     - +4.3 (clock tree)
     - 0 (clock tree)
     - -67.9 (-65.8 fast), clock tree, before hold repair
     - 305,242 tracks, route stopped
     - not routed
     - 51,059 with planes and SRAMs (clock tree)
   * - `release-1.1 <release-1.1.rst>`_ (``make signoff`` from a clean checkout)
     - plane
     - 01561d3
     - sign-off, SIGNOFF PASS
     - +88.4 (sign-off)
     - 0
     - +16.6 fast (sign-off)
     - 0
     - 0
     - 2,340
   * - `release-1.1 <release-1.1.rst>`_ (``make signoff`` from a clean checkout)
     - top
     - 01561d3
     - sign-off, SIGNOFF PASS; own check ``util`` fails
     - +22.8 (sign-off)
     - 0
     - +4.3 fast (sign-off)
     - 13,838 tracks
     - 0
     - 15,686
   * - `cresset-closure-3 <cresset-closure-3.rst>`_ (trial T1: sink offsets of the tree, release ECO)
     - top
     - 3ba95a9 with the tree's offsets (as ad9d2f8)
     - final; sign-off of slack and electrical: 2 pins over 228 ps
     - +0.9 (sign-off)
     - 0
     - +4.5 fast (sign-off)
     - 13,741 tracks
     - 0
     - 51,423 with planes and SRAMs
   * - `cresset-closure-3 <cresset-closure-3.rst>`_ (trial T1d: T1 with the ECO's upsizing)
     - top
     - 3ba95a9 with the tree's offsets and the ECO of 2391eed
     - final; sign-off of slack and electrical: both pass
     - +8.5
     - 0
     - +5.3 fast
     - 13,741 tracks
     - 0
     - 51,388 with planes and SRAMs
   * - `cresset-closure-3 <cresset-closure-3.rst>`_ (trial T6: columns 7.56 um, SRAMs moved)
     - top
     - 3ba95a9 with the tree's offsets and wider columns
     - detailed route, failed: 58 violations
     - -20.7 (global route)
     - -40 (global route)
     - +12.4 fast (global route)
     - 16,084 tracks
     - 58
     - 51,377 with planes and SRAMs (global route)
   * - `cresset-closure-3 <cresset-closure-3.rst>`_ (trial T8: columns 7.56 um from the ends)
     - top
     - 3ba95a9 with the tree's offsets and the columns of f14200d
     - final, 1 pin over its slew limit
     - +9.7
     - 0
     - +6.7 fast
     - 13,183 tracks
     - 0
     - 51,410 with planes and SRAMs
   * - `cresset-closure-3 <cresset-closure-3.rst>`_ (trial T9: T8 with the release queue's box and the new ECO)
     - top
     - 2391eed (reproduced byte for byte from the commit)
     - final; sign-off of slack and electrical: 1 pin 0.5 ps over 228 ps
     - +21.4
     - 0
     - +4.5 fast
     - 15,379 tracks
     - 0
     - 51,213 with planes and SRAMs
   * - `cresset-closure-3 <cresset-closure-3.rst>`_ (T2, T2b, T3, T4, T5a, T5c, T7, T10: stopped at global route)
     - top
     - 3ba95a9 with the trials' settings
     - global route
     - -25.9 to -109.3
     - -42 to -2,839
     - -16.4 to +14.7 fast
     - 11,508 to 24,152 tracks
     - not routed
     -
   * - `release-1.2 <release-1.2.rst>`_ (``make signoff`` from a clean checkout)
     - plane
     - fcb6df6
     - sign-off, SIGNOFF PASS
     - +88.4 (sign-off)
     - 0
     - +16.6 fast (sign-off)
     - 0
     - 0
     - 2,340
   * - `release-1.2 <release-1.2.rst>`_ (``make signoff`` from a clean checkout)
     - top
     - fcb6df6
     - sign-off, SIGNOFF FAIL on ``record`` alone (power recorded from a
       partial run); own check ``util`` fails on one region
     - +23.3 (sign-off)
     - 0
     - +3.7 fast (sign-off)
     - 15,379 tracks
     - 0
     - 15,220
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial R: increment registers at their real width)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - +14.4
     - 0
     - +2.4 fast
     - not kept
     - 0
     - 51,112 with planes and SRAMs
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T11: planes at a pitch of 69.552 um)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - -111.8
     - -396
     - +6.3 fast
     - 19,577 tracks
     - 0
     - 51,199 with planes and SRAMs
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T12: planes at a pitch of 69.984 um)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - +9.3
     - 0
     - +7.7 fast
     - 18,501 tracks
     - 0
     - 51,186 with planes and SRAMs
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T13a: R with a soft blockage of maximum density 90% over each plane channel)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - +9.0
     - 0
     - +5.0 fast
     - 14,494 tracks
     - 0
     - 51,303 with planes and SRAMs
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T13b: R with one row in ten of each plane channel blocked)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - -35.4
     - -108
     - +4.9 fast
     - 18,311 tracks
     - 0
     - not kept
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T14: R with one row in twelve blocked)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - +8.7
     - 0
     - +4.4 fast
     - 17,483 tracks
     - 0
     - 51,355 with planes and SRAMs
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T16: T13b with the ECO's guard)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - +8.0
     - 0
     - +4.9 fast
     - 18,311 tracks
     - 0
     - 51,200 with planes and SRAMs
   * - `cresset-closure-4 <cresset-closure-4.rst>`_ (trial T17: T14 with the ECO's hold margin at 7 ps)
     - top
     - e9ebb30 with the trial's changes
     - ECO
     - +8.7 (+8.9 sign-off)
     - 0
     - +8.3 fast (+7.0 sign-off)
     - 17,483 tracks
     - 0
     - 51,381 with planes and SRAMs
   * - `release-1.3 <release-1.3.rst>`_ (``make signoff`` from a clean checkout)
     - plane
     - cddcd1d
     - sign-off, SIGNOFF PASS
     - +88.4 (sign-off)
     - 0
     - +16.6 fast (sign-off)
     - 0
     - 0
     - 2,340
   * - `release-1.3 <release-1.3.rst>`_ (``make signoff`` from a clean checkout)
     - top
     - cddcd1d
     - sign-off, SIGNOFF PASS; every own check passes
     - +8.9 (sign-off)
     - 0
     - +7.0 fast (sign-off)
     - 17,483 tracks
     - 0
     - 15,383
   * - `sram-slack <sram-slack.rst>`_ (SRAM paths of release 1.3's routed top)
     - top
     - 6b18c05 on the build of cddcd1d
     - timing of the routed top, SRAM paths only
     - +268.2 (into ``u_ctx_ram2``)
     -
     - +14.9 fast (into ``u_cell_ram7``)
     -
     -
     -
   * - `cresset-closure-5 <cresset-closure-5.rst>`_ (trial T18: the core reset's direct path into the lane hold left out)
     - top
     - 5cad433 with the trial's changes
     - sign-off, slack FAIL
     - +8.3 (-1.5 sign-off, ``egress_tready``)
     - 0
     - +7.8 fast
     - 14,765 tracks
     - 0
     - 51,258 with planes and SRAMs
   * - `cresset-closure-5 <cresset-closure-5.rst>`_ (trial T19: T18 with the ECO stage reading the constraints on its wires)
     - top
     - 9c89050 with the trial's changes
     - sign-off of slack and slew
     - +8.0 (+11.0 sign-off)
     - 0
     - +8.4 fast (+6.7 sign-off)
     - 11,336 tracks
     - 0
     - 51,159 with planes and SRAMs
   * - `release-1.4 <release-1.4.rst>`_ (``make signoff`` from a clean checkout; the layouts of release 1.3)
     - plane
     - 7270daf
     - sign-off, SIGNOFF PASS
     - +88.4 (sign-off)
     - 0
     - +16.6 fast (sign-off)
     - 0
     - 0
     - 2,340
   * - `release-1.4 <release-1.4.rst>`_ (``make signoff`` from a clean checkout; the layouts of release 1.3)
     - top
     - 7270daf
     - sign-off, SIGNOFF PASS; every own check passes
     - +8.9 (sign-off)
     - 0
     - +7.0 fast (sign-off)
     - 17,483 tracks
     - 0
     - 15,383
   * - `release-1.5 <release-1.5.rst>`_ (``make signoff`` from a clean checkout; the layouts of release 1.3, the frozen testbench)
     - plane
     - 9edec42
     - sign-off, SIGNOFF PASS
     - +88.4 (sign-off)
     - 0
     - +16.6 fast (sign-off)
     - 0
     - 0
     - 2,340
   * - `release-1.5 <release-1.5.rst>`_ (``make signoff`` from a clean checkout; the layouts of release 1.3, the frozen testbench)
     - top
     - 9edec42
     - sign-off, SIGNOFF PASS; every own check passes
     - +8.9 (sign-off)
     - 0
     - +7.0 fast (sign-off)
     - 17,483 tracks
     - 0
     - 15,383
   * - `release-1.6 <release-1.6.rst>`_ (``make signoff`` from a clean checkout; hold repair at its causes, SRAM clock gates)
     - plane
     - 05c2f3d
     - sign-off, SIGNOFF PASS
     - +92.4 (sign-off)
     - 0
     - +11.2 fast (sign-off)
     - 0
     - 0
     - 2,276
   * - `release-1.6 <release-1.6.rst>`_ (``make signoff`` from a clean checkout; hold repair at its causes, SRAM clock gates)
     - top
     - 05c2f3d
     - sign-off, SIGNOFF PASS; every own check passes
     - +26.9 (sign-off)
     - 0
     - +0.8 fast (sign-off)
     - 797 tracks
     - 0
     - 14,777
   * - `release-1.7 <release-1.7.rst>`_ (``make signoff`` from a clean checkout; five RTL faults mended, each with its test)
     - plane
     - f03c432, again at 2be5d58
     - sign-off, SIGNOFF PASS (and with ``--release`` at 2be5d58)
     - +84.4 (sign-off)
     - 0
     - +10.1 fast (sign-off)
     - 0
     - 0
     - 2,304
   * - `release-1.7 <release-1.7.rst>`_ (``make signoff`` from a clean checkout; five RTL faults mended, each with its test)
     - top
     - f03c432, again at 2be5d58
     - sign-off, SIGNOFF PASS (and with ``--release`` at 2be5d58); every own check passes
     - +40.6 (sign-off)
     - 0
     - +0.7 fast (sign-off)
     - 290 tracks
     - 0
     - 14,823
   * - `hold-buffer-causes <hold-buffer-causes.rst>`_ (release 1.5's 7,092 hold buffers by stage, end, scene and class; both repairs replayed)
     - top
     - 5f4a4cc on the build of 9edec42
     - hold buffers of the routed top, traced and timed
     -
     -
     - -56.6 slow before the global route's repair (``scan_in``)
     -
     -
     -
   * - `hold-buffer-causes <hold-buffer-causes.rst>`_ (release 1.5's 1,396 hold buffers, 1,082 of them behind the lane inputs)
     - plane
     - 5f4a4cc on the build of 9edec42
     - hold buffers of the routed plane, traced and timed
     -
     -
     - -139.0 slow before the global route's repair (``lane0_data``)
     -
     -
     -

Records of testbench runs stand beside the layout records:
`cresset-bench-throttle <cresset-bench-throttle.rst>`_ sized the egress
queues, and `cresset-bench-egress <cresset-bench-egress.rst>`_ shows the
sustained figure, now measured at egress, failing on an egress 0.1% slow
(399.6 Gb/s), and the ppm run at its extremes. `own-checks-missing-views
<own-checks-missing-views.rst>`_ shows each own check failing when a final
view is missing. `constraints-plane-clock-pins
<constraints-plane-clock-pins.rst>`_ shows the top's constraints stopping
the sign-off's early run when the planes' clock pins are not found, and
`plane-hold-term-proof <plane-hold-term-proof.rst>`_ records the proof that
compared the plane's lane hold with and without the core reset's direct
path. `plane-core-reset-restart <plane-core-reset-restart.rst>`_ gives the
plane's restart cases after a core reset, which catch the plane without that
path, and `cresset-bench-checkpoint <cresset-bench-checkpoint.rst>`_ shows a
checkpoint's verdict covering the errors of its whole phase. `power-breakdown
<power-breakdown.rst>`_ splits release 1.5's sign-off power of the top and
the plane by group, lists the ungated registers that rarely change and
estimates what clock gates on the SRAMs and on those registers, and fewer
hold buffers, would save.
`sram-clock-gate <sram-clock-gate.rst>`_ puts a clock gate on ``ce`` in
front of every SRAM and gives the SRAM gate unit bench, which fails on a
gate held open and on one held shut.

How to repeat a run: ``make LEVEL=plane report`` builds the plane through
placement into ``build/plane`` and writes ``reports/6_summary.txt`` (the
figures of the table), ``reports/6_long_paths.rpt`` (the worst paths by RTL
register) and ``reports/6_setup_paths.rpt``. ``make LEVEL=cresset report``
does the same for the top, on the plane's views from ``make LEVEL=plane
views``, and adds ``reports/6_regions.rpt`` and the global route. ``make
check-floorplan`` holds either level to the floorplan and scan targets, and
``make check`` runs everything that CI runs and prints its own time.
``make LEVEL=plane final`` (or ``LEVEL=cresset``) takes the placed level on
through the clock tree, the global and detailed route and the ECO stage to
``final.def`` and ``final.gds``, and each of these stages writes its figures
to a summary of its own, such as ``reports/8_eco_summary.txt``. From the
routed runs on, the table's figures are those summaries, or sign-off's
where it says so. ``make signoff`` rebuilds both levels and runs the
sign-off command and the own checks.
