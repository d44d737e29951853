Plane restart after a core reset
================================

Each lane receiver of the plane holds its side of the elastic buffer with
``hold <= !core_rst_n || flush_seen``. The first term is the core reset,
synchronized into the lane clock by ``u_core_reset_lane``, and the second is
the flush request through a two-flop synchronizer. Two mutants on the first
term survived the sign-off's mutant check: the hold's ``core_rst_n`` stuck
at 1 in lane 1 (plane, 105) and the second stage of lane 1's
``u_core_reset_lane`` never reset (top, 13). The hold term proof had shown
that without the term a two-cycle core reset just after a flush makes the
plane run again at another cycle, but the interface left that cycle free, so
no test could hold the plane to it.

The rule
--------

The interface now fixes the restart (Interface, Flush handshake). With C1,
C2 and so on the ``clk_core`` edges after ``rst_core_n`` rises, the core side
drops the request on C5, each lane lets go of its hold on its third edge
after C5, and ``state_link_down`` falls on the third ``clk_core`` edge after
the first one that follows the later lane's release. At the nominal periods
that is C11, C12 or C13, by how late the later lane's first edge comes after
C5 (below 182.9 ps, up to 1097.1 ps, above). We derived it from the RTL of
``cresset_flush_control``, ``cresset_lane_rx``, ``cresset_reset_sync`` and
``cresset_sync``, and the unit bench below confirms it on every case.

The rule rests on the term. With it, both holds are high from the first
lane edge after ``rst_core_n`` falls until the lanes have seen the request
drop after C5, so the core side finds both held on C3. Without it, the
request reaches a running lane two or three lane edges after the first
``clk_core`` edge of the reset, and a drop of it just before the reset is
still on its way, so after a two-cycle reset the core side can find lane 1
unheld on C3 and waits for the hold to rise and fall again.

Late resolution of the core reset's synchronizer, of a lane's request
synchronizer and of the core side's hold synchronizer each moves the restart
later by one edge of its clock. By the same count the restart then lies
between C11 and C16. We did not simulate that bound as a whole.

The test
--------

The plane's unit bench (``tests/unit/plane_tb.sv``) runs 66 restart cases
before its traffic, in each seed's run. A flush is started by a lane reset of
two lane cycles on either lane, or by a first core reset of two core cycles.
The core reset under test lasts two core cycles in 56 cases and 16 in 10,
and falls 0 to 19 core edges after that. A two-cycle reset falls at least 2
edges after a lane reset, so that it is always released last. The cases
thus start in every cycle of the handshake, from the request's rise (or its
second cycle, for two-cycle resets after a lane reset) through run, and in
the running plane after it. The bench records every clock edge, derives the restart edge from the
rule and compares it with the edge on which ``state_link_down`` reads 0
first, and checks that it stays 0 to the end of the case. Any difference is
an error, and the run then ends at once with BENCH FAIL, which keeps mutant
runs short. The lane phases differ with the seed, and they move from case
to case because the cases and the gaps between them are not whole numbers
of the 7 core cycles in which the clocks' pattern repeats.

``make unit-plane`` runs the bench with a synchronizer model that resolves
late at random. The restart cases turn it off (``plane_tb.sync_exact``) and
check the exact edge, because one late resolution moves the restart as far
as the fault does. With the model left on, 14 to 18 of the 66 cases per
seed ran one or two edges late (C12 or C13 where the rule gave C11, C13
where it gave C12), and the term-free hold runs on C14 where the rule gives
C12 or C13. Allowing any late resolution would let both through. The rest of the run keeps the model on.

The cases add about 2.5 us of simulated time to the 19 us of the traffic
run. At depth 24 with the RTL's own synchronizer a run took 0.20 s of wall
time against 0.11 to 0.14 s before.

Runs
----

All on 4 threads or fewer, in ``build/`` of the worktree.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
   * - ``make unit-plane`` (depths 12, 16 and 24, seeds 1 to 3, late-resolving
       model)
     - all 9 pass, restarts on C11 to C13
     - 24 s
   * - ``signoff run -j 4 signoff/plane.toml --only design,bench,coverage
       --out build/so-plane-func``
     - PASS design (14 of 14), PASS bench (13 of 13), PASS coverage (3 of
       3, lines 100%, branches 100%)
     - 128 s
   * - ``signoff run -j 4 signoff/plane.toml --only mutants --out
       build/so-plane-mut``
     - PASS mutants (2 of 2)
     - 239 s
   * - ``make gate-bench`` with ``GATE_BENCH_RUNS=`` (the plane part only),
       ``GATE_BENCH_PLANE_NETLIST=/var/cache/clean-15/build/plane/final.v``
       (release 1.4) and ``GATE_BENCH_DIR=build/gate-bench``
     - seeds 1 to 3 pass on the RTL and on the netlist, with the same restart
       counts as on the RTL
     - 4 s
   * - the same with the release 1.4 synthesized netlist
       (``/var/cache/clean-15/build/plane/synth.v``, ``GATE_BENCH_DIR=build/gate-bench-synth``)
     - seeds 1 to 3 pass on the RTL and on the netlist, same counts
     - 3 s
   * - ``signoff run -j 4 signoff/plane.toml --only gatesim --out
       build/so-plane-gates``, on links in ``build/plane`` to the release 1.4
       ``synth.v``, ``final.v``, ``final.def`` and ``final.gds``
     - PASS gatesim (16 of 16): the top's 8 runs on both netlists, from three
       random starts and from all ones. The check runs the design's own
       bench only, so the unit bench and its restart cases are not among
       them
     - 316 s

The restart line of each seed, the same in every run above that runs the
unit bench::

   restart after a short core reset: 66 cases, restart on C11 1 C12 46 C13 19
   restart after a short core reset: 66 cases, restart on C12 45 C13 21
   restart after a short core reset: 66 cases, restart on C11 8 C12 44 C13 14

The coverage check runs the unit bench as the extra bench at depth 24 with
the RTL's own synchronizer, and prints the same three lines. The sign-off's
bench check runs the top's bench alone, so its 8 runs do not include the
new cases.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - draw
     - main, with the unit bench
     - restart cases, with the unit bench
     - restart cases, by the design's own bench alone
   * - all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 96.7%
   * - control
     - 17 of 20 (85.0%)
     - 18 of 20 (90.0%)
     - 85.0%
   * - survivors
     - 15, 90, 102, 105
     - 15, 90, 102
     - 15, 90, 102, 105
   * - wall time
     - 239 s
     - 239 s
     -

The run on main (``signoff run -j 4 signoff/plane.toml --only mutants`` on
a copy of main outside the repository) gave the same figures and survivors
as the release 1.4 run, and the same draw as the run with the restart
cases, where only 105 changes from survived to caught. Mutant 105 is now
caught in the run ``plane_tb.seed=2``::

   899.657 ns ERROR restart trigger 2 offset 8 length 2: runs on C14, C12 expected
   2141.258 ns ERROR restart trigger 0 offset 17 length 2: runs on C14, C12 expected
   2269.258 ns ERROR restart trigger 1 offset 18 length 2: runs on C14, C12 expected
   2454.858 ns ERROR restart trigger 0 offset 19 length 2: runs on C14, C12 expected
   [2504686000] %Error: plane_tb.sv:646: Assertion failed in plane_tb.unnamedblk13: BENCH FAIL: 4 errors in the restart cases

The check's notes still give 96.7% and 85.0% "by the design's own bench
alone, which is what binds at a release", since only the top's bench counts
there and it cannot see the plane's outputs.

Changes made by hand
--------------------

Both ran on copies of the RTL in the build folder, at depth 24 with the
RTL's own synchronizer, seeds 1 to 3.

Without the core reset in lane 1's hold (``.core_rst_n`` of lane 1's
receiver tied to 1, as mutant 105), every seed fails: 6, 4 and 5 cases, of
which 13 run on C14 where the rule gives C12 and 2 on C14 where it gives
C13. So the version without the term runs two core cycles later in most
cases and one in the rest. The failing cases are core resets just after the
request drops and during running. The first lines of seed 1::

   626.286 ns ERROR restart trigger 1 offset 6 length 2: runs on C14, C12 expected
   658.286 ns ERROR restart trigger 2 offset 6 length 2: runs on C14, C12 expected
   1055.086 ns ERROR restart trigger 2 offset 9 length 2: runs on C14, C12 expected
   1560.686 ns ERROR restart trigger 0 offset 13 length 2: runs on C14, C12 expected

With lane 1's ``u_core_reset_lane`` second stage a plain flop (as mutant 13:
it takes ``stage1`` on every lane edge, so the term reaches the hold one
lane edge late), every seed passes with the same restart lines as the
design. This is a listed miss. By reasoning the change cannot be seen at
the plane's ports: the hold rises on the second lane edge after
``rst_core_n`` falls instead of the first, and the core side first samples
the holds on C3, later than that for any core reset of 0.8 core cycles or
more. A word written in the lane cycle without the hold is never read,
because the read side is cleared from the first ``clk_core`` edge of the
reset. A probe with the tested core reset cut to 400 ps, below the plane's
minimum, gave the same lines with and without the change. In that probe the
design itself ran on C7 in 9, 0 and 8 cases of seeds 1 to 3, which is
outside the interface and was not followed further.

The top's mutant check draws mutant 13 in the top's RTL, where only the
top's bench runs, and at the top a core reset lasts at least 16 cycles. It
will still show 13 as a survivor, and no test of the plane can change that.

What was not run
----------------

* The unit bench in the sign-off's gatesim check, which runs the design's
  own bench alone. The restart cases ran on the release 1.4 netlists
  through ``make gate-bench`` only, from the simulator's start state and
  not from the check's random starts or all ones.
* The top's mutant check.
* The bound C11 to C16 under late resolution, which is derived and not
  simulated as a whole. The late-resolving model showed shifts of up to two
  edges (C11 to C13).
* A lane reset released after ``rst_core_n``, which the rule does not cover
  and the bench does not check.
