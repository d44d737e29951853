Top bench: sustained throughput at egress and the ppm run at its extremes
=========================================================================

Release 1.3's workload run printed ``sustained_gbps`` from the cells that
entered the lanes in its window and were delivered at any time before the
checkpoint. It read 400 whenever no cell was lost, so it measured the bench's
own input rate. Its ppm run gave lanes 0 to 3 a random sign and lanes 4 to 7
a random offset, with 0 to 3 words of skew and 200 cells a phase, so the
buffers stayed nearly empty. Both runs now work as the plan's section on the
testbench runs describes. The runs below used the RTL of 088f7a8 with the
bench of commit 583646b for the workload run, and of b818f77 for the ppm run
and ``make gate-bench``.

Sustained throughput
--------------------

The workload run now counts the beats that egress takes in a window of 250
cell times, averaged over 112 windows one core cycle apart, and fails below
400 Gb/s or when the cell buffer's occupancy or the worst latency grows
across the window. ``signoff run signoff/cresset.toml --only bench`` (depth
12) printed::

   FIGURE sustained_gbps 400
   FIGURE sustained_held_growth 0
   FIGURE sustained_latency_growth_cycles 0

To see it fail, we patched copies of the RTL in the build folder, not in
the repository. In each, the egress read scheduler takes a cell from its
release queue only after a wait since it took the last one. Egress then
starts a cell every five cycles (448 Gb/s at most), every six cycles (373
Gb/s), or every six cycles three times and then after five (3.90 cells a
cell time, 389.6 Gb/s). The last is the case of the review: a backlog that
grows by about 30 cells over the run, stays under Busy and drains before the
checkpoint. The workload run, seed 1 at depth 12 in Verilator, gave:

.. list-table::
   :header-rows: 1

   * - egress
     - bench of 088f7a8
     - bench of 583646b
     - held cells at the window's ends
     - worst latency at the window's ends (cycles)
   * - RTL of 088f7a8
     - 400.000, BENCH PASS
     - 400, BENCH PASS
     - 8 and 8
     - 44 and 44
   * - a cell every five cycles
     -
     - 400, BENCH PASS
     - 8 and 8
     - 47 and 46
   * - a cell every six, and after five once in four
     - 400.000, BENCH PASS
     - 390, BENCH FAIL
     - 12 and 38
     - 74 and 221
   * - a cell every six cycles
     - 389.062, BENCH FAIL
     - 373, BENCH FAIL
     - 18 and 57
     - 115 and 331

The bench of 088f7a8 fails the six-cycle egress only because the backlog
reached the Busy threshold, the fabric stopped, and fewer cells entered its
window. On the mixed egress the new run printed::

   FIGURE sustained_gbps 390
   ERROR: 9223.5 ns: egress took 3895.71 beats on average in 250 cell times, 389.6 Gb/s, below 400 Gb/s
   NOTE: 9223.5 ns: window: 3895.71 beats on average, 3896 in the first window, 12 cells held at its start and 38 at its end, worst latency 74 and 221 cycles
   FIGURE sustained_held_growth 26
   FIGURE sustained_latency_growth_cycles 147
   ERROR: 9223.5 ns: the cell buffer held 38 cells at the window's end against 12 at its start
   ERROR: 9223.5 ns: the worst latency grew from 74 cycles at the window's start to 221 at its end
   BENCH FAIL: 3 errors in test workload

Seeds 1 to 16 on the RTL at depth 12 gave 3,996 to 4,002 beats in a single
window, and 3,997.9 to 4,001.6 averaged. That spread is why the figure is
given in whole Gb/s. The held cells grew by at most 0 and the worst latency
by at most 4 cycles, against bounds of 4 cells and 12 cycles.

Resolution of the sustained figure
----------------------------------

Release 1.4's run fails below 399.5 Gb/s, and its backlog bounds of 4 cells
and 12 cycles are wide as well. Over 250 cell times a shortfall of 0.1% is
only 4 beats, one cell, so we suspected that it passed. To find out, we paced
the egress in a copy of the RTL in the build folder. A credit counter gains
a fixed amount in every core cycle, up to two cells' worth, and the read
scheduler may start a cell only while the counter holds one cell's worth,
which it then spends. The rate of cell starts is then the gain over the
cost, 0.999 or 0.9975 of the 1,000 cells in 5,600 cycles that full lanes
bring (399.6 and 399.0 Gb/s). With release 1.4's bench the same counter at
the full rate read 400 and passed.

With release 1.4's bench (c4d0100), the workload run at seeds 1 to 4, built
as the sign-off builds the bench, gave the same verdicts at depths 12 and 24.
Seed 1 printed::

   399.6 Gb/s:
   FIGURE sustained_gbps 400
   NOTE: 9063.5 ns: window: 3996.19 beats on average, 3994 in the first window, 8 cells held at its start and 10 at its end, worst latency 51 and 56 cycles
   BENCH PASS

   399.0 Gb/s:
   FIGURE sustained_gbps 399
   ERROR: 9063.5 ns: egress took 3990.19 beats on average in 250 cell times, 399.0 Gb/s, below 400 Gb/s
   ERROR: 9063.5 ns: the worst latency grew from 51 cycles at the window's start to 64 at its end
   BENCH FAIL: 2 errors in test workload

The 399.0 Gb/s copy failed only by 0.5 Gb/s, and at seed 4 only on the figure.
The cause is the noise at the window's ends. Cells wait in the reorder
windows in numbers that change from one cycle to the next, so the beats of
one window move by a few, and the mean over the 112 windows of the first
five cell times still moved by about 2 beats from seed to seed.

The bench now counts the backlog in beats. Each lane word that it sends
adds an eighth of a beat, and each beat that egress takes removes one, so
the difference over a window is the growth of what is inside the block.
The mean is taken over 2,240 windows that start one core cycle apart in the
first 100 cell times, so that each end of the window is averaged over 100
cell times, and the run fails when the mean growth exceeds 2 beats (0.05%).
The window is still 250 cell times, and the power window is the first of
them as before. Before choosing that span we tried spans of 5, 25, 50 and
100 cell times on windows of 250, 500 and 750 cell times, in a copy of the
bench that printed all twelve. Over seeds 1 to 16 the healthy block's growth
stayed within -1.8 to +2.5 beats with 5 cell times and within -0.4 to +0.3
with 100, whatever the window, while the 399.6 Gb/s copy grew by 0.1% of
the window in every case. A wider span was cheaper than a longer window.

With the bench of 4b61538, seed 1 at depth 12 printed::

   healthy:
   FIGURE sustained_gbps 400
   FIGURE sustained_backlog_growth_beats -0.2
   NOTE: 11007.5 ns: window: 4000.00 beats in and 4000.24 out on average, 400.02 Gb/s, 4002 out in the first window, 8 cells held at its start and 8 at its end, worst latency 44 and 44 cycles
   BENCH PASS

   399.6 Gb/s:
   FIGURE sustained_gbps 400
   FIGURE sustained_backlog_growth_beats 4.0
   ERROR: 11007.5 ns: the backlog grew by 4.0 beats across the window: 4000.00 beats entered and 3996.02 left, 399.60 Gb/s
   BENCH FAIL: 1 errors in test workload

   399.0 Gb/s:
   FIGURE sustained_gbps 399
   FIGURE sustained_backlog_growth_beats 10.0
   ERROR: 11007.5 ns: egress took 3990.02 beats on average in 250 cell times, 399.00 Gb/s, below 400 Gb/s
   ERROR: 11007.5 ns: the backlog grew by 10.0 beats across the window: 4000.00 beats entered and 3990.02 left, 399.00 Gb/s
   ERROR: 11007.5 ns: the worst latency grew from 51 cycles at the window's start to 64 at its end
   BENCH FAIL: 3 errors in test workload

.. list-table::
   :header-rows: 1

   * - egress
     - depth
     - release 1.4's bench, seeds 1 to 4
     - bench of 4b61538: figure, backlog growth
     - bench of 4b61538
   * - RTL
     - 12
     - 400, BENCH PASS
     - 400, -0.2 to +0.2 beats (seeds 1 to 16)
     - BENCH PASS
   * - RTL
     - 24
     - 400, BENCH PASS
     - 400, -0.2 to +0.2 beats (seeds 1 to 8)
     - BENCH PASS
   * - paced to 399.9 Gb/s
     - 12
     -
     - 400, 0.9 to 1.0 beats (seeds 1 to 4)
     - BENCH PASS
   * - paced to 399.8 Gb/s
     - 12
     -
     - 400, 1.9 to 2.0 beats (seeds 1 to 4)
     - BENCH FAIL at seed 4, BENCH PASS at the others
   * - paced to 399.6 Gb/s
     - 12 and 24
     - 400, BENCH PASS
     - 400, 4.0 beats (seeds 1 to 4)
     - BENCH FAIL
   * - paced to 399.0 Gb/s
     - 12 and 24
     - 399, BENCH FAIL
     - 399, 10.0 beats (seeds 1 to 4)
     - BENCH FAIL

The copy at 399.8 Gb/s sits on the bound, and the one at 399.9 Gb/s passes,
so the run resolves about 0.05%. The depth does not change the workload
run, and both depths gave the same figures seed for seed. The run takes
about 0.2 s more than before, for the 100 cell times that the later windows
add.

The ppm run
-----------

The run now probes the depth, puts each plane's lanes at -100 and +100 ppm
with the skew at the tolerance, swaps the fast lane in traffic after 320
cell times, judges both phases at one checkpoint, and ends with 60 cell
times of idle words on the leading lanes. Its new
figure, ``ppm_least_headroom_words``, is ``EB_DEPTH`` less the most words
that one lane had sent beyond its partner, counted at the pins.

.. list-table::
   :header-rows: 1

   * - bench
     - design, depth
     - simulator
     - skew reached, planes 0 to 3 (ns)
     - headroom (words)
     - overflows
     - verdict
   * - 088f7a8
     - RTL, 12
     - sign-off bench check
     - 0 to 3 words, random
     -
     - 0
     - BENCH PASS
   * - b818f77
     - RTL, 12
     - sign-off bench check
     - 5.123, 5.123, 5.123, 5.123
     - 8
     - 0
     - BENCH PASS
   * - b818f77
     - RTL, 24
     - Verilator, by hand
     - 20.486, 20.482, 20.486, 20.482
     - 8
     - 0
     - BENCH PASS
   * - b818f77
     - RTL, 12 and 24
     - gate-level simulator, by hand
     -
     - 8
     - 0
     - BENCH PASS
   * - b818f77, one word past the tolerance
     - RTL, 12
     - Verilator, by hand
     - 6.402, 6.403, 6.403, 6.403
     - 7
     - 0
     - BENCH PASS
   * - b818f77, one word past the tolerance
     - RTL, 24
     - Verilator, by hand
     - 21.761, 21.763, 21.761, 21.763
     - 7
     - 0
     - BENCH PASS
   * - b818f77, four words past
     - RTL, 12 and 24
     - Verilator, by hand
     - 10.243 at 12, 25.602 at 24
     - 4
     - 0
     - BENCH PASS
   * - b818f77, five words past
     - RTL, 12 and 24
     - Verilator, by hand
     -
     -
     - all four planes
     - BENCH FAIL

The runs past the tolerance add ``+ppm_extra_skew=N`` to ``+test=ppm
+seed=2``. One word past the tolerance does not overflow, so we could not
show an overflow there. The first overflow comes at five words past, at
both depths, where depth 12 printed::

   NOTE: 3111.1 ns: skew 9 words, 5 past the tolerance
   ERROR: 48295.1 ns: ppm, both phases: FREE reads 124 after the traffic stopped, not 128
   ERROR: 48635.1 ns: ppm, both phases: PLANE_CELLS 0 reads 0, expected 640
   ERROR: 49491.1 ns: ppm, both phases: STATE overflow bits read 1111, expected 0000
   ERROR: 49575.1 ns: ppm, both phases: status0 is 0010 with nothing charged, not Ready
   NOTE: 49575.1 ns: checkpoint ppm, both phases added 65 errors

The planes overflow as soon as the skew grows, and deskew cannot pair
markers again at that skew, so they stay Out-of-Sync until the watchdog
ends the run. The pointer round trip therefore takes about three of the
eight words that the tolerance leaves, and the bench cannot see the
remaining margin of about four words. The plan lists this as a weakness.

All twelve runs passed at depths 12 and 24 by hand, in Verilator and in the
gate-level simulator, with the bench of 583646b, and the ppm run again with
that of b818f77.

The final netlists
------------------

``make gate-bench`` now runs the plane's unit testbench as well, seeds 1 to
3 at depth 24, on the plane's RTL and final netlist. We ran it on release
1.3's final netlists from its clean build, read in place, with
``GATE_BENCH_TOP_NETLIST``, ``GATE_BENCH_PLANE_NETLIST``,
``GATE_BENCH_DIR=build/gate-bench`` and ``THREADS=4``.

The first try failed the plane's unit bench on the netlist on every seed,
with lines such as::

   plane unit bench seed 1 on the netlist: BENCH FAIL: 30 errors, 1 s wall; depth 24 skew 16: 504 cells, 379 lost, 15 cut, 4 CRC errors, 1 overflows, 2 resyncs, latency 6765.8 ps (7.40 core cycles)
   27.429 ns ERROR unknown control output

The only unknown output was ``scan_out``, which comes from scan flops that
no reset clears and which the interface leaves without meaning in
functional mode. The bench no longer checks it (commit d5610d4), and the
second try passed. From ``build/gate-bench/report.txt``::

   workload seed 1 on the rtl: BENCH PASS, 1 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.6,sustained_to_ns 7271.6,sustained_gbps 400,sustained_held_growth 0,sustained_latency_growth_cycles 2,cycles 11262
   workload seed 1 on the netlist: BENCH PASS, 3 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.6,sustained_to_ns 7271.6,sustained_gbps 400,sustained_held_growth 0,sustained_latency_growth_cycles 2,cycles 11262
   ppm seed 2 on the rtl: BENCH PASS, 1 s wall; ppm_least_headroom_words 8,ppm_overflows 0,cycles 19246
   ppm seed 2 on the netlist: BENCH PASS, 4 s wall; ppm_least_headroom_words 8,ppm_overflows 0,cycles 19246
   plane unit bench seed 1 on the rtl: BENCH PASS, 1 s wall; depth 24 skew 16: 504 cells, 379 lost, 15 cut, 4 CRC errors, 1 overflows, 2 resyncs, latency 6765.8 ps (7.40 core cycles)
   plane unit bench seed 1 on the netlist: BENCH PASS, 0 s wall; depth 24 skew 16: 504 cells, 379 lost, 15 cut, 4 CRC errors, 1 overflows, 2 resyncs, latency 6765.8 ps (7.40 core cycles)

Seeds 2 and 3 passed on both as well. The one overflow and the lost and cut
cells are the unit bench's own cases of excess skew and resets.

The first cycle after a reset
-----------------------------

Every lane release now puts a valid marker word on the first lane edge, and
the RTL discards it in every run. To see that the runs notice a taken word,
we moved that word to the sixth lane edge after the release in a copy of
the bench, where the lane side is out of reset. The reset_lane run (seed 9,
depth 12) then failed with 24 errors, among them::

   ERROR: 2081.7 ns: depth probe: PLANE_HDR 0 reads 1, expected 0
   ERROR: 22913.7 ns: lane resets across a marker: PLANE_CRC 3 reads 7, expected 0
   ERROR: 23085.7 ns: lane resets across a marker: STATE overflow bits read 1110, expected 0000

The core reset's first-cycle access did not always land in the first cycle.
The reset_core run set the ready mode after the release, and the bench's
falling-edge process applied it to ``egress_tready``. Where the release fell
in the second half of the core period, the next falling edge came after the
first rising edge, so the change was seen only in the second cycle. A copy
of release 1.4's bench that printed the edge count at the change showed this
in trials 2, 3 and 6 of reset_core (seed 8), and in trial 3 the ready stays
high anyway. In reset_all the access came after the fork that pulses every
reset, 54 to 55 core cycles after the release in each of its six trials.

The bench now drives ``egress_tready`` at the release itself, and the run
fails when the access comes after a ``clk_core`` edge that followed the
release, or when the first edge sees another ready value. The reset_all run
makes the access inside the fork, right after the core release. The lane's
marker word and the early ``cfg_req`` were already set at the release, and
they now have the same kind of check, by lane and ``clk_cfg`` edge counts.
Each check failed once on a copy of the bench that breaks it (seed 8, 11, 9
and 10, depth 12)::

   core, the change at the next falling edge, reset_core:
   ERROR: 7506.4 ns: egress_tready is 1 on the first core edge after a core reset, not the 0 of the first-cycle access
   ERROR: 7506.8 ns: the first-cycle access came 1 core edges after the core reset's release, not before the first

   core, the access after the fork, reset_all:
   ERROR: 669.9 ns: the first-cycle access came 54 core edges after the core reset's release, not before the first

   lane, the marker word set 1.5 lane periods after the release, reset_lane:
   ERROR: 23.3 ns: the marker word after the release of lane 2 is on lane edge 2 after it, not the first

   cfg, cfg_req raised after the first clk_cfg edge, reset_cfg:
   ERROR: 16726.3 ns: cfg_req rose 1 clk_cfg edges after the cfg reset's release, not before the first

The bench of 2aafa81 passes all four runs. In reset_all the six core
releases fall within 0.12 ns of one another in the core period, all in its
first half, so that run covers a narrow range of release phases.

For the resolution and first-cycle changes we ran the workload run and the
four reset runs by hand as above, the sign-off's bench, design and coverage
checks at both levels, and ``make gate-bench`` on release 1.4's netlists.
Not run: the sign-off's gate simulation and mutant checks, and the top's
runs other than workload and ppm on a netlist. The netlists are release
1.3's at depth 24, so depth 12 ran on the RTL only. The plane's power
activity comes from the ppm run at ``u_plane0``, and the integration notes'
plane power still comes from the earlier run.
