Release 1.7: record
===================

Release 1.7 mends five faults of release 1.6 against the interface
specification, adds a test for each to the project's own testbench, and
lays both levels out again by a new run of the flow. No ECO was made on
release 1.6's database, so no ECO or metal-change script belongs to this
release.

The release's figures come from ``make signoff`` run as one piece in a
fresh clone of commit f03c432, with an empty ``HOME``, on eight threads for
the flow and the sign-off runs. It started at 09:11 UTC and ended at
10:57 UTC (106 minutes, with a continuous-integration run of the same
commit beside it for its first 17): both levels built from the sources to
GDS, the sign-off command's whole run on the plane and then on the top,
and every own check, the hand-off included. The figures that the new layouts
move had been recorded in ``runs/signoff.csv`` before the run, from
``signoff run --record`` on both levels of the same layouts built in a
working folder.

Summary lines
-------------

The sign-off runs of ``make signoff``::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures line::

   bench_lane_to_egress_cycles=30 bench_sustained_from_ns=2154.6 bench_sustained_to_ns=7274.6
   bench_sustained_gbps=400 bench_sustained_backlog_growth_beats=-0.2 bench_sustained_held_growth=0
   bench_sustained_latency_growth_cycles=0 bench_cycles=13392 bench_ppm_least_headroom_words=8
   bench_ppm_overflows=0 synth_cells=58744 die_area_um2=86894 core_area_um2=84212 cell_area_um2=14823
   wire_length_um=1.9354e+06 power_mw=162.5 period_ns=0.91429 setup_slack_ns=0.040579
   hold_slack_ns=0.000697 timed_endpoints=95404 exceptions=15 excepted_endpoints=372 max_delays_ns=1.9543

The top's checks give setup +40.6 ps (SS), hold +0.7 ps (FF), IR drop
1.610%, port skew 34.0 ps (limit 45.7), clock-pin slew 46.7 ps (limit 60),
the worst data slew 218.4 ps (limit 228), power 162.5 mW at TT over the
unchanged window (2154.6 to 7274.6 ns), coverage 100% of lines and
branches, 58,564 cells, 0 router violations, DRC and LVS clean. The
``record`` check passed all 29 items. The bench's runs took 59 s of
simulation together, and the mutant check caught 26 of 30 (86.7%) and 19
of 20 in control (95.0%), with survivors 6, 13, 14 and 28, and 100 in
control. The plane's checks give setup +84.4 ps, hold +10.1 ps, IR drop
0.395%, port skew 24.0 ps (limit 64.0), clock-pin slew 36.9 ps and power
4.482 mW; its mutant check caught 96.7% and 95.0% in control with the unit
bench, 93.3% and 85.0% by the design's own bench.

The own checks, each one's last line::

   PASS scan: cresset_plane, 4 chains, 4318 flops, lengths 465 to 1690; cresset, 25 chains, 38969 flops, lengths 87 to 3249; netlists build/plane/final.v and build/cresset/final.v
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS; netlists build/plane/final.v and build/cresset/final.v
   PASS flat: slack (ps) func SS setup 33.91 hold 22.45, func FF hold 0.73, shift SS setup 261.63 hold 22.45, shift FF hold 0.73, no unconstrained endpoint; cresset on build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   PASS clocks: 46 targets met, worst (ps) lane inputs at least 8.6 ahead, lane insertion 179.8 of 350, lane skew 33.4 of 80, core insertion 444.0 of 595, core skew 20.3 of 100; netlists build/signoff/cresset/layout/final.v and build/signoff/plane/layout/final.v
   PASS gray: 16 buses at SS and FF, worst spread 122.5 ps (u_plane1/g_lane[1].u_buffer.u_read_pointer.gray, SS), worst delay 177.7 ps (u_plane0/g_lane[0].u_buffer.u_read_pointer.gray, SS); flat timing of build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   PASS latency: worst 7.40 core cycles after the later lane word (bound 12), 4206.1 ps to spare, with up to 21175.5 ps of skew absorbed
   PASS util: plane 53.14%, top 39.56%, worst region plane_channel_1 49.65%, widest channel 12.000 um; layouts build/plane/final.def and build/cresset/final.def
   PASS vt: SLVT plane 0.03%, top 6.91%, design 4.70% (limit 25%)
   handoff: 71 files in build/handoff/manifest.txt, checks pass

``make signoff`` ended with exit status 0. Both levels' final DEFs equal
byte for byte those of the working build from which ``runs/signoff.csv``
was recorded. On the same build ``signoff run --release`` ended SIGNOFF
PASS on the plane (27 checks). The top's run with ``--release`` was
started beside the clean run's own top run, and ended SIGNOFF FAIL: its
timing audit at SS had not finished after 60 minutes, which failed
``sdc``, ``exceptions``, ``clocks`` and ``constrained``, and the
``record`` check then missed the four figures that they measure. Every
other check passed, mutants included (86.7% and 95.0%). The same audit
ran to the end in the clean run, in 60 minutes on one thread. The top's
``--release`` run passed later on a second clean build (below).

Continuous integration (``.ci/run``, which runs ``make check``) passed on a
fresh clone of f03c432 with an empty ``HOME`` in 991 s.

Second clean run and the release bars
-------------------------------------

After f03c432 a comment in the cell intake was corrected (fc9b04c), and
the top's sign-off configuration was given a patience of 2, which doubles
every time-out of the top's sign-off, because its timing audit at SS had
taken the whole of its 60 minutes (2be5d58). ``make signoff`` ran again as
one piece in a fresh clone of 2be5d58 with an empty ``HOME``, from 12:55
to 14:47 UTC (112 minutes, with continuous-integration runs beside it for
its first 39). It ended with exit status 0, SIGNOFF PASS on both levels (27 and 29
checks, ``record`` included) and every own check passing, with the same
last lines as above. Both levels' synthesized netlists and final DEFs equal
those of the clean run of f03c432 byte for byte, and so do both sign-off
figure lines.

On that build ``signoff run --release`` ended SIGNOFF PASS on both levels::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The plane's ran beside the clean run's top run, and the top's alone, from
14:47 to 15:39 UTC. The top's mutant check caught 26 of 30 (86.7%) and 19
of 20 in control (95.0%) with survivors 6, 13, 14, 28 and 100, as in the
first clean run, and its bench runs took 45 s against the check's 40 s.
The top's timing audit at SS took 44 minutes alone in the release run and
56 minutes in the clean run beside the plane's release run.

Continuous integration passed on a fresh clone of 2be5d58 with an empty
``HOME`` in 1,251 s.

The layout picture ``runs/release-1.7.png`` is drawn from the top's final
DEF of the working build, which equals the clean run's byte for byte.

Faults and tests
----------------

Each test was run on the RTL of release 1.6, where it fails, and on the
mended RTL, where it passes. The top's tests are folded into existing bench
runs, since the sign-off's design check takes at most 12 runs and the bench
has 12, and each can also be run alone by its ``+test=`` name.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test
     - on release 1.6
   * - deskew gives a marker pair up after an earlier give-up, at legal
       skew, and a marker interval of cells is lost
     - the allowance of a waiting marker starts from the two lanes'
       levels, so a backlog does not count as skew, and the waiting lane's
       own level ends the wait only while the other lane still drops words
       (7033f46, c68ee7e)
     - the plane's unit bench: the first marker pair after a lane reset
       released on a marker word and after an overflow with a marker
       unpaired (3dd9a10, 24df452)
     - at depth 24 the plane aligns on cell 88 where the first pair is 84,
       on 116 for 112 after the overflow, and on 208 for 204 (seed 1);
       depths 12 and 16 pass
   * - a register access acknowledged before a core reset is performed
       again after it
     - the request synchronizer and the acknowledge run through the core
       reset (4fdd08f)
     - ``reset_cfg`` run, ``+test=reset_register`` (7b2590b)
     - ``CTRL`` reads 0 after the reset in 7 of 9 acknowledged-write
       timings and ``THRESH`` keeps the written value in 3 of 3, and 2
       writes whose acknowledge had not crossed were performed twice
   * - a lower cell that joins a waiting context restarts its hold timer
     - the hold stamp is written only when ``E`` advances (10db763)
     - ``order`` run, ``+test=hold_lower`` (e01e437)
     - nothing leaves within 6,272 cycles of the first hold, cells 496 to
       500 leave about 9,820 cycles after it, and 496 leaves instead of
       being dropped as late
   * - the aging walk passes over expired windows
     - the skip op leaves the walk alone, a CAM visit during a pending
       skip comes back to its entry, and relocation bursts take slots among
       the four between walk steps (10db763)
     - ``load`` run, ``+test=hold_walk`` (c056b0d, fef8398)
     - a skip 6,410 cycles after the pins against a bound of 5,344 cycles,
       and 10 of 24 held cells (no traffic) and 17 of 24 (full load) not
       out 6,368 cycles after the last hold
   * - a cut cell keeps its pointer and charge
     - the intake drops a cell in progress when the plane's
       ``state_aligned`` falls, and frees its pointer once its staged words
       are written (1c65472)
     - ``reset_lane`` run, ``+test=cut_short`` (4f5b3df)
     - ``FREE`` reads 127 and ``CHARGE`` 0x0000_0001 2,000 cycles after a
       cut on plane 0, and 124 and 0x0101_0101 after one on each plane

The first mend of the deskew counted only the words that the other lane
received after the wait began. The plane's unit bench then overflowed at
depth 12 in its restart cases, because a wait that drains the other lane's
backlog lets the waiting lane fill. The allowance from the difference of
the two levels gives the number of words that the other lane must drop
before its partner marker, and the guard on the waiting lane's own level
(``EB_DEPTH - 4`` words) ends waits that would overflow it. With the guard
always on, the new overflow case saw no overflow, where the interface says
that a silent lane makes the waiting lane overflow, so the guard acts only
while the other lane has a word to drop. The level's Gray decode is
registered, since synthesis put it 0.7 ps inside the clock in front of the
allowance. A running count of arrivals, tried first, was wrong after a
flush, when the synchronized write pointer jumps by every word already
written.

In gate-level simulation of the record run, the ``load`` run failed with
one draw of unreset flop values: its loaded hold-walk phase kept the churn
of the phase before, new flows filled the table while the CAM held the
case's 16 flows, and two new flows were dropped for no room. The phase now
builds 400 flows whose rows avoid the case's two rows, with no churn
(fef8398), and the gate-level check passes on the same netlist.

The walk's figures in the interface and the context engine document come
from the engine's cycle arithmetic: 272 steps of three cycles (816), a
relocation burst of two or three slots between steps with a flow in the
CAM (2,448 or 3,264), and at most four other slots between steps at full
load (4,080). In the engine's unit bench, with the walk's wrap printed,
every walk in the ready mode took 816 to 855 cycles when idle. The bound of
about 6,500 cycles for a walk in which every held window expires is
reasoned and was not measured.

Before and after
----------------

Release 1.6 is the clean run of 05c2f3d (``runs/release-1.6.rst``), release
1.7 the clean run of f03c432. Hold cells are counted by ``make
hold-buffer-causes`` on the working build, whose final DEF equals the clean
run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6
     - release 1.7
   * - top setup at SS
     - +26.9 ps
     - +40.6 ps (``u_ctx_engine.c1_head[73]`` into ``u_age_free[0]``)
   * - top hold at FF
     - +0.8 ps (cell-buffer write data into ``u_cell_ram1``)
     - +0.7 ps (a scan path between egress queue entries 2 and 4)
   * - plane setup at SS, hold at FF
     - +92.4 ps, +11.2 ps
     - +84.4 ps, +10.1 ps
   * - top power at TT, workload window
     - 162.95 mW
     - 162.50 mW
   * - plane power at TT
     - 4.455 mW
     - 4.482 mW
   * - top cells (sign-off), with buffers and ties
     - 58,499 (58,665)
     - 58,564 (58,744)
   * - top IR drop, port skew, clock-pin slew
     - 1.570%, 35.4 ps, 49.5 ps
     - 1.610%, 34.0 ps, 46.7 ps
   * - top hold cells: placement and tree, global route, ECO
     - 461, 298, 52
     - 22, 1,235, 3
   * - global route after the tree, overflow
     - 797 tracks
     - 290 tracks
   * - mutants, top (all, control)
     - 93.3%, 95.0%
     - 86.7%, 95.0%
   * - mutants, plane by its own bench (with the unit bench)
     - 96.7%, 85.0% (96.7%, 90.0%)
     - 93.3%, 85.0% (96.7%, 95.0%)
   * - bench runs, total simulation time
     - 33.1 s
     - 59 s

The top's hold repair moved from the tree stage to the global route. The
tree's setup repair placed 22 hold buffers where release 1.6's placed 461,
and the global route's repair then met 1,199 buffers' worth of ends under
its margin at the stage's start, mostly plane boundary (379), feedthrough
inputs (``fwd_in``, 366) and SRAM inputs (236). Together the repairs placed
1,260 cells against 811, under the aim of 5,000. The cause of the shift was
not looked into.

The top's mutant figure fell to the bar (26 of 30) with the new draw. Two
of the four survivors are drawn in the planes' deskew and elastic buffer,
where the top's bench runs and accepts either outcome of a restart of
deskew. Each, put into a copy of the plane's RTL, fails the plane's unit
bench (specification, section Testbench runs, mutant table).

What was not checked
--------------------

- The five faults' tests were written from the interface and the fault
  descriptions, apart from the mends, and each was run on the RTL of
  release 1.6 to see it fail. The mends that changed after the tests were
  written (the deskew's level and guard, the bench's load phase) were run
  against all the tests again.
- The walk's bound with every held window expiring (about 6,500 cycles) is
  reasoned, not measured.
- The top's tests measure the skip bound from a cell's last word at the
  pins, with 64 cycles allowed for the pins-to-egress latency, since the
  start of a hold cannot be seen at the ports.
- Outside the plane's directed restart cases no check names the marker pair
  that a plane aligns on, so a change that moves the alignment elsewhere
  would pass unseen (one mutant's draw delivered 475 cells instead of 494
  with no check failing).
- The cut by an overflow's flush is tested in the plane's unit bench (the
  plane side) but not at the top, where only the lane reset's cut is.
- The top's bench check took 59 s of simulation against its budget of
  40 s (45 s in the top's release run alone), which slows the gate-level
  and mutant checks. The check notes it and passes.
