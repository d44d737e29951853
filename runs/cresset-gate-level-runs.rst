Top bench: the sustained and ppm runs on the final netlists
===========================================================

The specification asks for 400 Gb/s sustained with all eight lanes full, and
for no elastic buffer overflow with the lanes at +-100 ppm, on the final
netlist as well as on the RTL. The sign-off's own gate simulation runs every
run of the bench, so it cannot pick these two. We ran them with ``make
gate-bench``, which runs the workload run (seed 1) and the ppm run (seed 2)
in the gate-level simulator, once on the RTL and once on the final netlists
of both levels, the four planes' netlist inside the top's. Netlists start
from unknown values and run with the kit's RVT cell models and no timing.
The bench and the make target were those of commit ef96646, with the
planes at the product's depth of 24, and the RTL that of 092dcab.

The netlists were copies of the final netlists in the main tree's build
folder when its head was 7fbba79 (SHA-256 prefixes 54afe867 for the top and
0b7435ad for the plane). We did not rebuild them, so the commit that wrote
them is not known beyond that.

From ``build/own/gate_bench/report.txt``::

   workload seed 1 on the rtl: BENCH PASS, 1 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.1,sustained_to_ns 7394.0,sustained_gbps 400.000,cycles 11262
   workload seed 1 on the netlist: BENCH PASS, 6 s wall; lane_to_egress_cycles 34,sustained_from_ns 2151.1,sustained_to_ns 7394.0,sustained_gbps 400.000,cycles 11262
   ppm seed 2 on the rtl: BENCH PASS, 1 s wall; ppm_overflows 0,cycles 13847
   ppm seed 2 on the netlist: BENCH PASS, 8 s wall; ppm_overflows 0,cycles 13847

``ppm_overflows`` counts the overflow bits of ``STATE`` that the run's
checkpoints found set, over all four planes. The workload run checks the
same bits at its checkpoints, where any overflow fails it, but prints no
count. The sign-off's bench check gives the RTL figures of the same runs in
the other simulator.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - simulator
     - EB_DEPTH
     - Gb/s
     - overflows
     - wall time
   * - workload, seed 1
     - RTL
     - sign-off bench check
     - 12
     - 400.000
     -
     - 1.2 s
   * - workload, seed 1
     - RTL
     - gate-level simulator
     - 24
     - 400.000
     -
     - 1 s
   * - workload, seed 1
     - final netlists
     - gate-level simulator
     - 24
     - 400.000
     -
     - 6 s
   * - ppm, seed 2
     - RTL
     - sign-off bench check, top
     - 12
     -
     - 0
     - 1.2 s
   * - ppm, seed 2
     - RTL
     - sign-off bench check, plane level
     - 24
     -
     - 0
     - 1.3 s
   * - ppm, seed 2
     - RTL
     - gate-level simulator
     - 24
     -
     - 0
     - 1 s
   * - ppm, seed 2
     - final netlists
     - gate-level simulator
     - 24
     -
     - 0
     - 8 s

The sign-off rows are from ``signoff run signoff/cresset.toml --only
lock,design,bench`` and the same on ``signoff/plane.toml`` at commit
8dbb3f0, whose bench is that of ef96646, with each run's CPU time as its
wall time. In that check the top's long_stall run fails, as it must on this
RTL, and every other run passes. The workload's latency probe
gives 34 cycles from lane pin to the first egress beat in the gate-level
simulator against 30 in the sign-off's, on the RTL as on the netlist, so the
difference comes from the two simulators' random draws of the clock phases
and not from the netlist.

To see that the runs judge the netlist, we turned the inverter that drives
the plane's ``cell_crc_ok`` into a buffer in a copy of the plane's netlist.
The workload run on that netlist then failed with 77 errors, the first of
them::

   ERROR: 840.4 ns: latency probe on plane 0 did not reach egress within 8 cell times

Not run: the sign-off's gate simulation (``--only gatesim``), which runs
every run of the bench from three random starts and from all ones on the
synthesized and the final netlists. Its long_stall run fails on a netlist of
this RTL, which lacks the aging fix, and its top runs the planes as RTL.
Each run here had one seed and one start, from unknown values.
