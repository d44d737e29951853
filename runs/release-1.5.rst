Release 1.5: record
===================

The release's figures come from ``make signoff`` run as one piece in a
fresh clone of commit 9edec42, with an empty ``HOME``, on eight threads for
the flow and the sign-off runs. It started at 15:48 and ended at 17:07 UTC
(79 minutes): both levels built from the sources to GDS, the sign-off
command's whole run on the plane and then on the top, and every own check,
the hand-off included. Both levels' final DEFs and final netlists equal
release 1.4's byte for byte, and so release 1.3's, so the layout figures
are unchanged. Only the testbench and the documents changed. The bench
figures that the new testbench moves had been recorded in
``runs/signoff.csv`` before the run, on the same layouts.

Summary lines
-------------

The sign-off runs of ``make signoff``::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures line::

   bench_lane_to_egress_cycles=30 bench_sustained_from_ns=2154.6 bench_sustained_to_ns=7274.6
   bench_sustained_gbps=400 bench_sustained_backlog_growth_beats=-0.2 bench_sustained_held_growth=0
   bench_sustained_latency_growth_cycles=0 bench_cycles=13392 bench_ppm_least_headroom_words=8
   bench_ppm_overflows=0 synth_cells=58713 die_area_um2=86894 core_area_um2=84212 cell_area_um2=15383
   wire_length_um=2.0142e+06 power_mw=184.64 period_ns=0.91429 setup_slack_ns=0.008947
   hold_slack_ns=0.006984 timed_endpoints=95228 exceptions=15 excepted_endpoints=372 max_delays_ns=1.9543

The top's checks give release 1.4's figures: setup +8.9 ps (SS), hold
+7.0 ps (FF), IR drop 1.609% on VSS, port skew 28.9 ps at SS (limit 45.7)
and clock-pin slew 52.6 ps (limit 60), power 184.64 mW at TT over the
unchanged window (2154.6 to 7274.6 ns), coverage 100% of lines and
branches, 58,554 cells, 0 router violations, DRC and LVS clean. The
``record`` check passed all 29 items, ``timed_endpoints`` (95,228) and the
new ``sustained_backlog_growth_beats`` among them. The bench's twelve runs
took 32.0 s of simulation together (34.4 s in release 1.4), and the mutant
check caught 28 of 30 (93.3%) and 19 of 20 in control (95.0%), with
survivors 13, 28 and 101 as before.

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

``make signoff`` ended with exit status 0. The hand-off's chip reading
found no path from a reset port with the exception of the integration
notes, and 26 paths without it with each ``func`` model (worst -266.3 ps at
SS), as in release 1.4.

The plane's run took 16.7 s of simulation for its bench check and its
mutant check caught 29 of 30 (96.7%) and 18 of 20 in control (90.0%) with
its extra bench, the plane's unit testbench. By the design's own bench
alone, which is what a release counts, the control figure is 85.0%: the
restart cases catch survivor 105 (``core_rst_n`` stuck at 1 in lane 1's
hold), and they run only in the unit bench. The survivors left are 15,
and 90 and 102 in control, each explained in the plan.

Mutant scores before and after
------------------------------

.. list-table::
   :header-rows: 1

   * - level and run
     - release 1.4 (c4d0100's bench)
     - release 1.5 (9edec42's bench)
   * - plane, with the unit bench
     - 96.7% and 85.0%; survivors 15, 90, 102, 105
     - 96.7% and 90.0%; survivors 15, 90, 102
   * - plane, design's own bench alone (``--release``)
     - 96.7% and 85.0%; survivors 15, 90, 102, 105
     - 96.7% and 85.0%; survivors 15, 90, 102, 105
   * - top, design's own bench alone
     - 93.3% and 95.0%; survivors 13, 28, 101
     - 93.3% and 95.0%; survivors 13, 28, 101

The draw is the same at both levels. Survivor 13 at the top is the second
stage of lane 1's core reset synchronizer in plane 1 without its reset. It
moves the start of the lane's hold by one lane edge and no restart, for any
core reset of 0.8 core cycles or more, so no test at the interface's
minimum reset lengths catches it, and it stays a listed miss (Runs, Plane
restart after a core reset).

Runs with ``--release``
-----------------------

On the same build::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(``signoff run --release``, the plane on six threads from 16:06 to 16:18
UTC, beside the top's sign-off of ``make signoff``, and the top on eight
from 17:02 to 17:58 UTC.) The top's ``record`` check passed all 29
items. Its mutant check, which counts the design's own bench alone, caught
28 of 30 (93.3%, limit 85) and 19 of 20 in control (95.0%, limit 70), with
survivors 13 and 28 and, in control, 101, the same as in ``make signoff``.
The plane's run with ``--release`` counts its own bench alone, so its
control figure is 85.0% with survivor 105.

Testbench checks of the release
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - shown by
     - result
   * - restart after a core reset, plane unit bench
     - 66 cases a seed, core resets of two and 16 cycles, the sign-off's
       extra bench and ``make gate-bench`` on the final plane netlist
     - every case on the rule's edge (C11 to C13) on RTL and netlist;
       mutant 105 caught
   * - sustained resolution
     - the workload run on egress copies paced to 399.6 and 399.0 Gb/s
       (``runs/cresset-bench-egress.rst``)
     - both fail (backlog growth 4.0 and 10.0 beats against the bound of
       2); the healthy block reads 400 with growth -0.2 beats
   * - checkpoint verdict
     - a copy of the bench with one error injected in core reset trial 3
       (``runs/cresset-bench-checkpoint.rst``)
     - "checkpoint core reset trial 3 failed, 1 errors since the last
       checkpoint"
   * - first cycle after a core reset
     - the reset runs' check of the clk_core edge count at the access
     - every access before the first edge after the release; seen failing
       once on a broken copy
   * - the bench check's time
     - the sign-off's ``rtl_simulation_s``
     - top 32.0 s of 40; plane 16.7 s

``make gate-bench`` on the final netlists of this build (four threads,
outside ``make signoff``, 16:20 to 16:24 UTC)::

   workload seed 1 on the rtl: BENCH PASS, 1 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.6,sustained_to_ns 7271.6,sustained_gbps 400,sustained_backlog_growth_beats -0.0,sustained_held_growth 0,sustained_latency_growth_cycles -2,cycles 13388
   workload seed 1 on the netlist: BENCH PASS, 3 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.6,sustained_to_ns 7271.6,sustained_gbps 400,sustained_backlog_growth_beats -0.0,sustained_held_growth 0,sustained_latency_growth_cycles -2,cycles 13388
   ppm seed 2 on the rtl: BENCH PASS, 1 s wall; ppm_least_headroom_words 8,ppm_overflows 0,cycles 19246
   ppm seed 2 on the netlist: BENCH PASS, 5 s wall; ppm_least_headroom_words 8,ppm_overflows 0,cycles 19246
   plane unit bench seed 1 on the netlist: BENCH PASS, 0 s wall; depth 24 skew 16: 497 cells, 385 lost, 16 cut, 4 CRC errors, 1 overflows, 2 resyncs, latency 6765.8 ps (7.40 core cycles)

Seeds 2 and 3 of the plane's unit bench pass on the RTL and the netlist as
well, and each of the six runs printed 66 restart cases, for example
``restart after a short core reset: 66 cases, restart on C11 1 C12 46 C13 19``
for seed 1 on the netlist.

What was not run or is open
---------------------------

- The top's mutant 13 is not caught (above), and the proof of the core
  reset's direct path stays undecided at the 16-cycle minimum (Runs, Plane
  hold term proof).
- The restart rule's bound under late synchronizer resolution (C11 to C16)
  is derived, not simulated, and a lane reset released after the core
  reset is outside the rule and the test.
- A backlog growth under 0.05% of the rate passes the workload run.
- The ppm run one word past the tolerance does not overflow (release 1.4).
- DR-12 (pending row ``groute``) and the hold-buffer aims, as in release
  1.4, with the same layouts.

CI
--

``make check`` in a fresh clone with an empty ``HOME`` passed at 9edec42
(618 s) and at 811f6e3, the commit that adds the release (642 s). Later
commits change records only.
