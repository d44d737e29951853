Top bench: the checkpoint's verdict
===================================

Every run of the top bench stops its traffic at checkpoints and judges the
registers, the counters and the status there. The checkpoint then prints a
note with its verdict. Up to release 1.4 the checkpoint took its error count
when it started, after the traffic, resets and first-cycle checks of its
phase had already run. An error in that part of the phase, such as one from
``first_core_cycles`` in a core reset trial or a cell error in traffic, failed
the run but still let the checkpoint print that it passed the register
checks. A reader of the log looking for the failing phase was pointed at the
wrong one.

The checkpoint now counts from the end of the previous checkpoint, or from
the start of the run for the first one, so its note covers the whole phase
(bench of commit 2aafa81). The run's verdict does not change, since every
error counts in the final ``BENCH FAIL`` line as before.

The failing case
----------------

To show the difference we made a copy of the bench in the build folder, not
in the repository, which adds one error right after the first-cycle access
of core reset trial 3. The reset_core run (seed 8, depth 12) was built with
the sign-off's simulator options. With the bench of release 1.4 it printed::

   ERROR: 9697.2 ns: injected: one error in core reset trial 3
   NOTE: 11489.2 ns: checkpoint core reset trial 3 passed the register checks
   BENCH FAIL: 1 errors in test reset_core

With the fix it printed::

   ERROR: 9697.2 ns: injected: one error in core reset trial 3
   NOTE: 11489.2 ns: checkpoint core reset trial 3 failed, 1 errors since the last checkpoint
   NOTE: 13525.2 ns: checkpoint core reset trial 4 passed, no errors since the last checkpoint
   BENCH FAIL: 1 errors in test reset_core

.. list-table::
   :header-rows: 1

   * - bench
     - note of the checkpoint after the error
     - note of the next checkpoint
     - run
   * - release 1.4
     - passed the register checks
     - passed the register checks
     - BENCH FAIL, 1 error
   * - 2aafa81
     - failed, 1 errors since the last checkpoint
     - passed, no errors since the last checkpoint
     - BENCH FAIL, 1 error

The copy that moves the core reset's first-cycle access back to the next
falling edge (Runs, Top bench: sustained throughput at egress and the ppm
run at its extremes, section The first cycle after a reset) gives a second
example from a real check. Its errors in trials 2 and 3 are charged to the
checkpoints of those trials, and trial 4's checkpoint passes.

Only the reset_core run was tried with an injected error. The other runs
use the same checkpoint code.
