Plane hold term proof
=====================

Each lane receiver holds its side of the elastic buffer with
``hold <= !core_rst_n || flush_seen``. The first term comes from
``u_core_reset_lane``, a reset synchronizer of ``rst_core_n`` into the lane
clock, and the second from the flush request through a two-flop
synchronizer. The flush request is 1 during a core reset, so the first term
was thought to be redundant. We compared the plane's hold logic with the term
and without it (the version that leaves out ``u_core_reset_lane`` and the
term), from the same power-up state and with the same inputs.

The result is not a proof. With core resets of the interface's minimum the
property-directed engine ran for more than half an hour without a verdict,
so the redundancy under the interface's rules is undecided. With a core
reset of two ``clk_core`` edges, the plane's own minimum, the two versions
differ, and the plane runs again at a different cycle.

The model
---------

The proof covers the part of the plane that the hold reaches: the flush
control, both lane receivers and both elastic buffers, wired as in the
plane (``hold_slice.sv``). Two copies of it, with and without the term,
share the reset synchronizers ``u_core_reset``, ``u_lane_reset`` and
``u_lane_reset_core`` and every input. The rest of the plane reads only
``run``, ``overflow_event``, ``head_valid`` and ``head_entry`` of this
part, and gives back ``pop``. The proof leaves ``pop`` free and shared, so
equal outputs give the identical rest of the plane equal inputs, step by
step.

.. list-table::
   :header-rows: 1

   * - item
     - model
   * - clocks
     - ``clk_core`` rises every 2 steps. Each lane clock rises 2, 3 or 4
       steps after its last edge, chosen anew in each cycle, with its first
       edge at any step. Every clock is high for one step at its edge.
   * - resets
     - Every reset pin is low in the first step, may fall in any step, and
       rises only after 15 rising edges of its own clock while low
   * - reset synchronizers
     - the removal model of the reset release proof at each flop, so each
       release reaches the logic at edge 2 or edge 3
   * - power-up
     - both copies start in the same state, any state
   * - ``scan_en``
     - 0, as in functional mode
   * - entry width
     - one data bit and the marker instead of 65 bits
   * - buffer depth
     - ``EB_DEPTH`` = 12
   * - flops
     - registers of the proof step, enabled by their clock
       (``step_flops.v``), and a latch model of the clock gate

We chose the clock bounds so that they contain the real clocks. If every
core edge is placed on an even step and every lane edge on the odd step
between the two core edges around it, the order of all edges is kept.
Lane edges are 1.40 core periods apart (1280 ps against 914.286 ps), so
after the move they are 2 or 4 steps apart, at any phase and with any drift
within 100 ppm. The model also allows ratios from 1 to 2 and edges in the
same step, which the real clocks never produce. A pass therefore holds for
the real clocks, and a counterexample may need checking against them.

A low time of 16 cycles holds at least 15 rising edges, so the reset rule
asks for 15.

The receiver and the buffer never read the data bits of an entry. Every data
bit is written into its entry, read out and loaded into ``head_entry`` under
enables and selects that the control derives from valid, hold, the pointers,
``run`` and ``pop`` alone. So the 65 bits are 65 copies of one slice under
the same control, and one data bit stands for all 64. The makefile narrows
copies of the two files with ``sed`` and checks each substitution.

The depth enters only through the pointers and the number of entries. We
ran depth 12 only, and did not run other depths.

Results
-------

The step model rows ran on the files of the commit that adds this record.
The multiclock rows ran on commit a0aff81, which had SBY's multiclock mode in
place of ``step_flops.v`` and one assertion per output. All ran on 3 threads
or fewer.

.. list-table::
   :header-rows: 1

   * - run
     - core reset
     - engine
     - result
     - wall time
   * - ``formal-hold-term``, step model
     - 15 edges
     - ``abc pdr``
     - undecided, stopped at frame 39
     - more than 30 min
   * - same, with the plane's registers at 0 at power-up
     - 15 edges
     - ``abc pdr``
     - undecided at frame 35, time-out
     - 25 min
   * - multiclock mode
     - 15 edges
     - ``abc pdr``
     - undecided at frame 34, stopped
     - 13 min
   * - multiclock mode, full 65-bit entries
     - 15 edges
     - ``abc pdr``
     - undecided at frame 37, stopped
     - 28 min
   * - ``formal-hold-term-bad``, step model
     - 2 edges
     - ``smtbmc yices``, depth 60
     - FAIL at step 26, so the target passes
     - 4.8 s
   * - multiclock mode, lane resets of 2 edges
     - 3 edges
     - ``smtbmc yices``, depth 70
     - FAIL at step 27
     - 7 s
   * - same
     - 4 edges
     - ``smtbmc yices``, depth 70
     - FAIL at step 37
     - 80 s
   * - multiclock mode, ``clk_core`` every 5 steps and lanes every 7
       steps, the nominal ratio at any phase
     - 2 edges
     - ``smtbmc yices``, depth 100
     - FAIL at step 82
     - about 1 min

A frame count of the engine only says that no difference occurs within
that many steps, which is less than one core reset of 15 edges plus the
flush that follows it.

From the log of the bad target::

   summary:   failed assertion hold_term_check.outputs_equal at hold_term_check.sv:202.5-205.63 step 26

The counterexamples at short core resets all start the same way. A flush
ends, and the core side drops the request. A core reset then falls within
about a core cycle, and the request returns to 1. The lanes see the short
drop of the request. Without the term a lane drops its hold for a few lane
cycles, while with the term the lane stays held by the core reset itself.
The core side leaves a short reset while that drop is still on its way
through the hold synchronizers, and it sees a different sequence of holds
in the two versions. With the nominal clock ratio, the version without the
term runs again two core cycles later (``run`` and so ``state_link_down``).
With the wider clock bounds the solver also found a trace where the version
without the term runs again while both lanes are still held. A bounded
check at the nominal ratio, to depth 130 steps (26 core cycles), found no
such trace, and we did not decide whether one exists. We also did not
check whether the data of the cells differ.

We stopped the run at 5 edges before it ended and ran none from 6 to 14
edges, so the shortest core reset at which the versions agree is not
known.

What was not proved
-------------------

* The equality of the outputs with core resets of 16 cycles. Both engines
  stopped without a verdict.
* Depths other than 12.
* The gate-level netlist. The proof is of the RTL.
* Whether the version without the term differs in more than the cycle at
  which the plane runs again, at the plane's own minimum.
* Two first stages of different synchronizers that resolve one edge apart
  at the same transition. The model resolves each crossing by the order of
  the edges alone.

The restart after a core reset is now fixed by the interface and checked by
the plane's unit bench (Runs, Plane restart after a core reset).
