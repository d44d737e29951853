Release 1.4: record
===================

The release's figures come from ``make signoff`` run as one piece in a
fresh clone of commit 7270daf, with an empty ``HOME``, on eight threads for
the flow and the sign-off runs. It started at 11:41 and ended at 13:08 UTC
(86 minutes): both levels built from the sources to GDS, the sign-off
command's whole run on the plane and then on the top, and every own check,
the hand-off included. Both levels' final DEFs equal release 1.3's byte for
byte, so the layout figures are those of release 1.3. The figures that the
new testbench moves (the bench's and the power) had been recorded in
``runs/signoff.csv`` before the run, on the same layouts.

Summary lines
-------------

The sign-off runs of ``make signoff``::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures line::

   bench_sustained_from_ns=2154.6 bench_sustained_to_ns=7274.6 bench_sustained_gbps=400
   bench_sustained_held_growth=0 bench_sustained_latency_growth_cycles=0 bench_cycles=11270
   bench_ppm_least_headroom_words=8 bench_ppm_overflows=0 bench_lane_skew_plane0_ns=5.121
   synth_cells=58713 die_area_um2=86894 core_area_um2=84212 cell_area_um2=15383
   wire_length_um=2.0142e+06 power_mw=184.64 period_ns=0.91429
   setup_slack_ns=0.008947 hold_slack_ns=0.006984 timed_endpoints=95228
   exceptions=15 excepted_endpoints=372 max_delays_ns=1.9543

The top's checks in detail: setup +8.9 ps (SS, ``egress_tready`` into
``u_egress.read_select[28]``), hold +7.0 ps (FF, ``u_plane3/cell_word[60]``
into staging slot 2 of intake 3), no pin over its slew limit (worst 223.8
ps at SS), IR drop 1.591% on VDD and 1.609% on VSS, worst at
``u_rob_ram1``, port skew 28.9 ps at SS (limit 45.7) and clock-pin slew
52.6 ps at TT (limit 60), power 184.6 mW at TT with 100% of 357,694 pins
annotated (the top's own cells 71.2 mW, the SRAMs 50.6 mW and 44.0 mW for
their IR drop, the planes 18.9 mW), coverage 100% of lines and branches,
mutants 93.3% and 95.0% by the design's own bench alone, 58,554 cells, 0
router violations, DRC and LVS clean. The ``record`` check passed all 28
items. The bench's twelve runs took 34.4 s of simulation together.

Only the power moved against release 1.3: the top's by 2.0 mW, since each
plane now counts with 4.72 mW from its own run of the longer ppm run at
the extremes, against 4.22 mW, and the plane's IR drop on VDD from 0.306%
to 0.307%.

The mutant checks left the same survivors as release 1.3: at the top 13
(``u_plane1.g_lane_reset[1].u_core_reset_lane.stage2`` never reset), 28 and
101 in control, and at the plane 15, and 90, 102 and 105 in control (plane
96.7% and 85.0%). Survivors 13 and 105 lie on the core reset's direct path
into the lane hold. The proof of that path ended without a verdict, so
they are open (Plan, Mutants). The others are explained in the plan.

The own checks, each one's last line::

   PASS scan: cresset_plane, 4 chains, 4303 flops, lengths 461 to 1690; cresset, 25 chains, 38873 flops, lengths 87 to 3255; netlists build/plane/final.v and build/cresset/final.v
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS; netlists build/plane/final.v and build/cresset/final.v
   PASS flat: slack (ps) func SS setup 8.63 hold 34.15, func FF hold 5.63, shift SS setup 255.88 hold 34.15, shift FF hold 5.63, no unconstrained endpoint; cresset on build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   PASS clocks: 23 targets met, worst (ps) lane inputs at least 24.5 ahead, lane insertion 181.6 of 350, lane skew 35.8 of 80, core insertion 480.7 of 595, core skew 35.4 of 100; netlists build/signoff/cresset/layout/final.v and build/signoff/plane/layout/final.v
   PASS gray: 16 buses at SS and FF, worst spread 123.8 ps (u_plane1/g_lane[1].u_buffer.u_read_pointer.gray, SS), worst delay 170.2 ps (u_plane3/g_lane[0].u_buffer.u_read_pointer.gray, SS); flat timing of build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   PASS latency: worst 7.40 core cycles after the later lane word (bound 12), 4206.1 ps to spare, with up to 21175.5 ps of skew absorbed
   PASS util: plane 53.97%, top 41.01%, worst region plane_channel_1 49.95%, widest channel 12.000 um; layouts build/plane/final.def and build/cresset/final.def
   PASS vt: SLVT plane 0.00%, top 6.69%, design 4.54% (limit 25%)
   handoff: 71 files in build/handoff/manifest.txt, checks pass

``make signoff`` ended with exit status 0. The clocks check's feedthrough
lines put the west column 20.3 to 9.3 ps ahead of the core mean at SS and
12.8 to 4.8 ps ahead at FF, and the east column 1.7 to 13.3 ps after it at
SS and 0.9 ps ahead to 9.0 ps after at FF. The hand-off's timing models came
within 0.43 ps of the routed timing at the plane and 1.22 ps at the top,
and its chip reading found no path from a reset port with the exception of
the integration notes. Without it, each ``func`` model gave 26 paths, the
worst -266.3 ps at SS.

Runs with ``--release``
-----------------------

On the same build::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(``signoff run --release``, the plane on four threads from 12:01 to 12:20
UTC, beside the top's sign-off of ``make signoff``, and the top on eight
from 13:02 to 13:59 UTC.) The top's ``record`` check passed all 28
items. Its mutant check, which counts the design's own bench alone, caught
28 of 30 (93.3%, limit 85) and 19 of 20 in control (95.0%, limit 70), with
survivors 13 and 28 and, in control, 101, the same as in ``make signoff``.

Testbench figures on the RTL and the netlists
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - depth
     - sustained (Gb/s)
     - ppm least headroom (words), overflows
   * - the top's bench check, RTL
     - 12
     - 400
     - 8, 0
   * - the plane's bench check, RTL
     - 24
     - not run there
     - 8, 0
   * - the top's gate-level check, synthesized and final netlists, three
       random starts and all ones
     - 24 in the planes' netlists
     - 400 on every final-netlist run
     - 8, 0 on every run
   * - ``make gate-bench``, RTL and final netlists
     - 24
     - 400 on both
     - 8, 0 on both

There is no netlist at depth 12, so that depth is shown on the RTL only.
``make gate-bench`` on the final netlists of this build (four threads,
outside ``make signoff``)::

   workload seed 1 on the rtl: BENCH PASS, 1 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.6,sustained_to_ns 7271.6,sustained_gbps 400,sustained_held_growth 0,sustained_latency_growth_cycles 2,cycles 11262
   workload seed 1 on the netlist: BENCH PASS, 5 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.6,sustained_to_ns 7271.6,sustained_gbps 400,sustained_held_growth 0,sustained_latency_growth_cycles 2,cycles 11262
   ppm seed 2 on the rtl: BENCH PASS, 1 s wall; ppm_least_headroom_words 8,ppm_overflows 0,cycles 19246
   ppm seed 2 on the netlist: BENCH PASS, 6 s wall; ppm_least_headroom_words 8,ppm_overflows 0,cycles 19246
   plane unit bench seed 1 on the rtl: BENCH PASS, 0 s wall; depth 24 skew 16: 504 cells, 379 lost, 15 cut, 4 CRC errors, 1 overflows, 2 resyncs, latency 6765.8 ps (7.40 core cycles)
   plane unit bench seed 1 on the netlist: BENCH PASS, 1 s wall; depth 24 skew 16: 504 cells, 379 lost, 15 cut, 4 CRC errors, 1 overflows, 2 resyncs, latency 6765.8 ps (7.40 core cycles)

(seeds 2 and 3 of the plane's unit bench pass on both as well). The
latency growth of 2 cycles in this simulator, against 0 in the sign-off's,
lies within the run's bound of 12.

Other runs on this build
------------------------

``make sram-slack`` in the clean checkout printed the same SRAM table as on
release 1.3's build (Runs, SRAM slack). CI's ``make check`` ran in a fresh
clone of b2c3397, whose RTL, testbench, constraints and scripts are the
release's, with an empty ``HOME`` (714 s, exit 0). At cb0645a, which holds the make fix of 7270daf and later records, it took 745 s and ended with exit status 0.

What failed on the way
----------------------

The first clean run, at 7956aad, stopped at the top's ``views`` target.
Each level's make took ``VIEWS_FROM`` from the make that called it, so
``make signoff`` had always written the top's views from the plane's routed
database with the top's constraints. No check and no hand-off file reads
those views, and until this release the constraints only warned of the
planes' missing pins. With their new count check they stopped it. Since
7270daf a level's make no longer takes that setting, and the top's views
come from its own placed database. The run was stopped and started again
at 7270daf.

Not done
--------

The ppm run does not overflow one word past the tolerance (headroom 7). The
first overflow comes at five words past, since the buffers keep about four
words that the pin-side headroom does not see (Runs, Top bench: sustained
throughput at egress and the ppm run at its extremes). The hold-term proof
has no verdict, and its two mutants are caught by no test. Hold buffers
(7,092 at the top, 1,396 in the plane) and the post-tree global route
overflow (DR-12) are as in release 1.3.
