Release 1.6: record
===================

The release's figures come from ``make signoff`` run as one piece in a
fresh clone of commit 05c2f3d, with an empty ``HOME``, on eight threads for
the flow and the sign-off runs. It started at 21:28 UTC and ended at
22:46 UTC (78 minutes): both levels built from the sources to GDS, the sign-off
command's whole run on the plane and then on the top, and every own check,
the hand-off included. The figures that the new layouts move had been
recorded in ``runs/signoff.csv`` before the run, from ``signoff run
--record`` on both levels of the same layouts built in a working folder.

Summary lines
-------------

The sign-off runs of ``make signoff``::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures line::

   bench_lane_to_egress_cycles=30 bench_sustained_from_ns=2154.6 bench_sustained_to_ns=7274.6
   bench_sustained_gbps=400 bench_sustained_backlog_growth_beats=-0.2 bench_sustained_held_growth=0
   bench_sustained_latency_growth_cycles=0 bench_cycles=13392 bench_ppm_least_headroom_words=8
   bench_ppm_overflows=0 synth_cells=58665 die_area_um2=86894 core_area_um2=84212 cell_area_um2=14777
   wire_length_um=1.9437e+06 power_mw=162.95 period_ns=0.91429 setup_slack_ns=0.026921
   hold_slack_ns=0.000847 timed_endpoints=95260 exceptions=15 excepted_endpoints=372 max_delays_ns=1.9543

The top's checks give setup +26.9 ps (SS, ``u_ctx_engine.c1_head[73]`` into
``u_win[28]``), hold +0.8 ps (FF, ``u_cell_buffer.g_ram[1].wdata_n[114]``
into ``u_cell_ram1``), IR drop 1.570%, port skew 35.4 ps (limit 45.7),
clock-pin slew 49.5 ps (limit 60), power 162.95 mW at TT over the
unchanged window (2154.6 to 7274.6 ns), coverage 100% of lines and
branches, 58,499 cells, 0 router violations, DRC and LVS clean. The
``record`` check passed all 29 items. The bench's runs took 33.1 s of
simulation together (32.0 s in release 1.5), and the mutant check caught 28
of 30 (93.3%) and 19 of 20 in control (95.0%), with survivors 13, 28 and
101 as before. The plane's checks give setup +92.4 ps, hold +11.2 ps, IR
drop 0.411%, port skew 27.1 ps (limit 64.0), clock-pin slew 35.4 ps and
power 4.455 mW; its mutant check caught 96.7% and 90.0% in control with
the unit bench.

The own checks, each one's last line::

   PASS scan: cresset_plane, 4 chains, 4303 flops, lengths 461 to 1690; cresset, 25 chains, 38873 flops, lengths 87 to 3246; netlists build/plane/final.v and build/cresset/final.v
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS; netlists build/plane/final.v and build/cresset/final.v
   PASS flat: slack (ps) func SS setup 16.13 hold 17.59, func FF hold 0.88, shift SS setup 255.94 hold 17.59, shift FF hold 0.88, no unconstrained endpoint; cresset on build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   PASS clocks: 46 targets met, worst (ps) lane inputs at least 12.4 ahead, lane insertion 180.0 of 350, lane skew 36.2 of 80, core insertion 483.5 of 595, core skew 27.6 of 100; netlists build/signoff/cresset/layout/final.v and build/signoff/plane/layout/final.v
   PASS gray: 16 buses at SS and FF, worst spread 125.0 ps (u_plane3/g_lane[1].u_buffer.u_read_pointer.gray, SS), worst delay 170.3 ps (u_plane0/g_lane[0].u_buffer.u_read_pointer.gray, SS); flat timing of build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   PASS latency: worst 7.40 core cycles after the later lane word (bound 12), 4206.1 ps to spare, with up to 21175.5 ps of skew absorbed
   PASS util: plane 52.50%, top 39.44%, worst region channel_B 49.97%, widest channel 12.000 um; layouts build/plane/final.def and build/cresset/final.def
   PASS vt: SLVT plane 0.00%, top 6.62%, design 4.50% (limit 25%)
   handoff: 71 files in build/handoff/manifest.txt, checks pass

``make signoff`` ended with exit status 0. The clocks check judges its 23
targets at FF as well as SS from this release, hence 46. Both levels'
final DEFs equal byte for byte those of the working build from which
``runs/signoff.csv`` was recorded.

What changed since release 1.5
------------------------------

The causes came first. ``make hold-buffer-causes`` (``runs/hold-buffer-causes.rst``)
named the stage, the ends, the scene and the class of every hold buffer of
release 1.5, and ``make power-groups`` (``runs/power-breakdown.rst``) split
the sign-off's power by group. The changes below follow from those two
tables, each with the run that justified it.

#. Hold repair keeps nothing in hand at ends that already meet its margin.
   The layout tool's hold repair padded such ends on its own, which was
   2,526 of the top's 6,178 global-route buffers and all of the plane's ECO
   buffers. The option lives in ``tools/layout.tcl``.
#. The margins are ordered and derived (constraints document, Hold margins):
   6 ps at the top's global route and 4 ps in its ECO, from sign-off's
   reading 2.7 ps under the ECO's in the first trial with 5 and 3 ps. Both
   repairs read the planes' arcs with an early derate of 0.90 instead of
   the constraints' 0.95, so only the ends behind the planes get the extra
   margin that flat timing asks for. The global route's repair times FF
   with the plane's fast model, as the ECO already did.
#. The plane's lane inputs each take a held ``HB4xp67`` at the pin, and the
   plane's hold repair may use the kit's delay cells, since the reason that
   bars them at the top (violations at the SRAM channels' ends) does not
   apply in a block with no SRAMs. The lane inputs' minimum input delay in
   the plane is now 0 ps: the top's shift mode times these ports from
   0 ps into the plane's functional views, and with 50 ps the top's global
   route put 937 buffers in front of the planes' lane pins in a trial.
#. Clock wires are estimated with the layer mix that the routed trees of
   release 1.5 use (top 20.0 ohm/um and 0.167 fF/um, plane 27.2 ohm/um and
   0.174 fF/um), instead of M5 alone (floorplan document, Clock).
#. The tree stage of the top reports each SRAM's clock lead over the
   registers that drive its write data at FF, and fails under 13 ps.
#. The global route keeps 95% of M6 and 75% of the other layers, at
   placement and after the tree alike, from the detailed router's own use
   of each layer in release 1.5 (floorplan document, Middle cut).
#. The ECO stage keeps the feedthrough's fixed repeaters fixed (a driver
   that would overlap another fixed cell when upsized is left as it is),
   steps up inverters as well as buffers, splits held ends under the
   margin rather than under 0 ps, and fails when a pin is left within 2% of
   its slew limit. In a trial that stage had passed with a pin at 226.3 ps
   that sign-off read at 231 ps against 228.
#. The repair stages read both modes' constraints again after each new
   reading of the wires (trial T19 of the fifth closure pass), and each
   stage's summary gives the core port skew as the flow reads it.
#. The plane's ECO aims setup repair at 80 ps, which keeps its sign-off
   setup above release 1.5's (+92.4 ps against +88.4; with no margin the
   new wire estimate left the ``cell_word`` outputs at +86.1 ps).
#. Each SRAM is clocked through a clock gate on ``ce`` (``u_gate``), since
   the SRAMs' Liberty charges every clock edge, busy or idle, and ``ce`` is
   high in 50 to 71% of the cycles of the workload window
   (``runs/sram-clock-gate.rst``). The SRAM gate unit bench checks each
   gate's edge count and read data, and runs in the top's coverage and
   mutant checks.
#. The own clocks check judges every target at FF as well as SS.

Before and after
----------------

Release 1.5 is the clean run of 9edec42 (``runs/release-1.5.rst``), release
1.6 the clean run of 05c2f3d. Hold cells are counted by ``make
hold-buffer-causes`` (``runs/hold-buffer-causes.rst``), power by ``make
power-groups`` on each release's sign-off reports.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - top: hold cells of the global route's repair
     - 6,178
     - 298
   * - top: hold cells of the ECO's repair
     - 914
     - 52
   * - top: hold buffers from placement and the tree's setup repair
     - 132
     - 461
   * - plane: hold cells of the global route's repair
     - 1,299 buffers
     - 422 delay cells
   * - plane: hold cells of the ECO's repair
     - 97
     - 9
   * - plane: held delay cells at the lane inputs
     - none
     - 132
   * - top: setup at SS, hold at FF (sign-off)
     - +8.9 ps, +7.0 ps
     - +26.9 ps, +0.8 ps
   * - plane: setup at SS, hold at FF (sign-off)
     - +88.4 ps, +16.6 ps
     - +92.4 ps, +11.2 ps
   * - flat timing: setup at SS, hold at FF
     - +8.63 ps, +5.63 ps
     - +16.13 ps, +0.88 ps
   * - top power at TT over the workload window
     - 184.64 mW
     - 162.95 mW
   * - plane power at TT over its own workload
     - 4.716 mW
     - 4.455 mW
   * - top cell area (sign-off)
     - 15,383 um2
     - 14,777 um2
   * - plane cell area (sign-off)
     - 2,340 um2
     - 2,276 um2
   * - global route after the tree, overflow
     - 17,483 tracks (release 1.4's figure, same layout)
     - 797 tracks

By class, the hold cells of the two repairs at the top (release 1.5 to
1.6): register to register 2,480 to 108, port 1,938 to 3, SRAM 1,571 to 70,
scan between leaves 631 to 106, plane boundary 468 to 63, feedthrough 4 to
0. In the plane, port 1,198 to 335 and scan between leaves 198 to 96. The
fast corner asked for every one of the top's 350 (Runs, Hold buffer
causes, Release 1.6 candidate).

Where the power went, at the top over the same window (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.5
     - release 1.6
   * - planes, each at its own sign-off's figure
     - 18.87
     - 17.82
   * - SRAMs, power for the drop (limits)
     - 44.00
     - 44.00
   * - SRAMs, cell buffer
     - 25.06
     - 18.24
   * - SRAMs, context and reorder
     - 25.49
     - 14.07
   * - feedthrough flops and repeaters
     - 23.64
     - 23.12
   * - clock trees and gates
     - 10.41
     - 10.88
   * - context engine
     - 9.47
     - 9.20
   * - setup, slew and wire repair cells
     - 11.22
     - 10.85
   * - hold buffers
     - 1.47
     - 0.12
   * - everything else
     - 15.01
     - 14.66
   * - total
     - 184.64
     - 162.95

The SRAM gates took 18.2 mW off the SRAMs' idle clock edges, close to the
17.4 mW that the breakdown of release 1.5 estimated. The top's hold buffers
took 1.35 mW less. Each plane fell from 4.716 to 4.455 mW at its own
workload, where 422 delay cells and 132 port delay cells stand in place of
1,082 lane input hold buffers, and the top counts the planes at that
figure. The tree grew by 0.5 mW with the 16 SRAM gates and their branches.
The first record run of the top had no plane sign-off beside it and counted
the planes as nothing (145.13 mW); the power was recorded again with it
(``runs/signoff.csv``).

Global route after the tree
---------------------------

In release 1.4's layout, which release 1.5 kept, the overflow of 17,483
tracks sat mostly on M6 (13,059) across the SRAM row, where M6 is the only
horizontal layer over the SRAMs and the feedthrough runs. The three earlier
attempts (soft blockages at the channel ends, the cell-buffer pairs over the
planes, soft blockages over the plane channels' north ends) changed the
layout, not the capacity model, and reached 11,508 at best. This release
measured what the detailed router used on each layer in release 1.5 and
set the capacity from it, at placement and after the tree alike
(floorplan document, Middle cut). Three capacity models were tried on the
same trees:

.. list-table::
   :header-rows: 1

   * - capacity model after the tree
     - overflow
   * - a quarter off every layer (release 1.5)
     - 21,009 tracks, 15,482 on M6 (trial layout)
   * - a quarter off, 5% off M6 (taken)
     - 870 tracks (trial layout), 797 in the release
   * - the 99.9th percentile of the router's use on every layer
     - 245 tracks (trial layout)
   * - 15% off every layer
     - 3,761 tracks (trial layout)

What is left sits at the ends of the cell-buffer SRAM columns, at most two
tracks over any gcell edge. The global route's worst setup was within
5 ps of the detailed route's in the trials (+3.0 against +7.4 ps in the
flow's own reading). The pending row stays.

What was not done
-----------------

- The planes' insertion is still the constant 135 ps in the constraints and
  in ``CTS_IDEAL_LATENCY``, not read from the plane's timing model. The
  change moves the placement, and there was no time left for a layout round
  after it.
- ``egress_tready`` keeps its plain port buffer and no planned route. Its
  paths are no longer the top's worst (the context engine's are, at
  +26.9 ps), and none of its ends took a hold cell in the ECO.
- The plane 3 to staging-slot paths were not looked at again.
- The context engine's rarely changing registers are not clock gated; the
  breakdown puts 3.5 to 4.7 mW on them.
- The top's hold at sign-off is +0.8 ps at FF, on write data into
  ``u_cell_ram1``, which the ECO left at its 4 ps margin; sign-off reads the
  gated SRAMs' inputs up to 3.2 ps worse than the layout tool.
- The hold cells of placement and the tree's setup repair (461) rose from
  132 and were not timed by the cause report.
- The flow's port skew figure reads higher than sign-off's, and no bound is
  held on it before sign-off.

Release runs and CI
-------------------

On the same build, ``signoff run --release`` on each level, in the clean
clone with an empty ``HOME``:

- plane, 21:48 to 22:08 UTC: ``SIGNOFF PASS plane: 27 passed``. The mutant
  check counts the design's own bench alone here, 96.7% and 85.0% in
  control, with survivors 15, 90, 102 and 105 as in release 1.5.
- top, 22:49 to 23:56 UTC: ``SIGNOFF PASS cresset: 29 passed``, record
  29 of 29, mutants 93.3% and 95.0%.

CI's ``make check`` in a fresh clone with an empty ``HOME`` passed at
705613d (640 s), whose tree differs from 05c2f3d only in the power-groups
script. CI at the release commit is run at the stop.

The layout picture ``runs/release-1.6.png`` is drawn from the top's final
DEF of the working build, which equals the clean run's byte for byte.

