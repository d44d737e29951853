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

Not run: the sign-off's gate simulation and mutant checks, and the top's
runs other than workload and ppm on a netlist. The netlists are release
1.3's at depth 24, so depth 12 ran on the RTL only. The plane's power
activity comes from the ppm run at ``u_plane0``, and the integration notes'
plane power still comes from the earlier run.
