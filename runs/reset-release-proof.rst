Reset release proof
===================

Every reset port of both levels (``rst_core_n``, ``rst_cfg_n`` and
``rst_lane*_n``) is released through ``cresset_reset_sync``, two flops that
are reset at once and released through both stages. The constraints bound
each reset path with a 640 ps ``set_max_delay -ignore_clock_latency`` and
leave out its hold check, which at these flops is the removal check. The
ports also carry a zero input delay on the clock of their own domain, so the
exception lies within one clock and needs a proof. We proved that a removal
violation at either flop cannot reach the output.

The model
---------

The proof runs the synchronizer's RTL as frozen at 092dcab in the multiclock
mode of SBY. The clock and ``rst_in_n`` are free inputs that may
change at any time step, so the release can fall anywhere against the clock
edges, and the clock may also stop. Before the proof, every asynchronously
reset flop of the synchronizer is replaced with a model of a removal
violation (``removal_flop.v``). At the first rising edge after the release,
each flop either keeps its old value or takes D, chosen freely and for each
flop on its own. From the next edge on it is a plain flop. We count that
first edge as edge 1.

The proof rests on these assumptions:

* A flop that goes metastable resolves to its old or its new value within
  the cycle, and no unresolved value reaches the next edge.
* The synchronizer has the two flops of the RTL. The proof is of the RTL,
  not of a netlist.
* Both flops see the release in the same time step. Their separate choices
  stand for any skew between them. A release just after an edge, at which a
  flop may already come out of reset, behaves as a release at that edge.
* The proof starts with ``rst_in_n`` low.

Since the release time is free, the proof also holds for the plane's
synchronizers that release one domain's reset into another
(``u_lane_reset_core`` and ``u_core_reset_lane``).

.. list-table::
   :header-rows: 1

   * - property
     - assertion in ``reset_release_check.sv``
   * - low while the input is low
     - ``!rst_in_n`` gives ``!rst_out_n``
   * - output flop resolved at edge 1
     - ``output_resolved``: low after edge 1 for either resolution, which
       holds only if stage 2 has D at 0 there
   * - high from edge 3 on
     - ``rst_out_n`` after edge 3
   * - rises on a clock edge only
     - a rise of ``rst_out_n`` comes with a rising edge of ``clk``
   * - falls only with the input
     - ``rst_out_n`` stays high while ``rst_in_n`` is high

Together they say that the output rises exactly once after a release, at
edge 2 or edge 3, and stays high until ``rst_in_n`` falls. Stage 2 never
takes an unresolved value, because its D is still 0 at edge 1. Two cover
points show that both the rise at edge 2 and the rise at edge 3 can occur.

Results
-------

Run at commit 1faeda5 with ``make formal-reset`` and ``make
formal-reset-bad``. The bad input is a copy of the synchronizer without its
second stage (``rst_out_n = stage1``), which that target writes into the
build folder. The proof uses the property-directed engine, which gives an
unbounded proof. With ``smtbmc z3`` the base case passed to depth 20 but
the induction step failed, because unreachable states can hold with the
clock stopped. We did not add helper invariants for it.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - engine
     - result
     - wall time
   * - ``formal-reset``, prove
     - synchronizer as in the RTL
     - ``abc pdr``
     - PASS, unbounded
     - 1.1 s with the cover task
   * - ``formal-reset``, cover
     - synchronizer as in the RTL
     - ``smtbmc z3``, depth 16
     - both covers reached (steps 4 and 6)
     -
   * - ``formal-reset-bad``
     - second stage removed
     - ``abc pdr``
     - FAIL on ``output_resolved`` at step 2, so the target passes
     - 0.73 s

From the logs::

   engine_0: Property proved.  Time =     0.04 sec
   [build/plane/formal/reset/prove] DONE (PASS, rc=0)
   [build/plane/formal/reset/cover] DONE (PASS, rc=0)
   [build/plane/formal/reset/bad/prove] summary:   failed assertion reset_release_check.output_resolved at reset_release_check.sv:52.7-52.43 step 2
   [build/plane/formal/reset/bad/prove] DONE (FAIL, rc=2)

We also ran the proof by hand on five more changed copies of the
synchronizer, at the same commit. These are not make targets.

.. list-table::
   :header-rows: 1

   * - change to the synchronizer
     - assertion that failed
   * - stage 2 takes a constant 1
     - ``output_resolved``
   * - a third stage
     - high from edge 3 on
   * - output gated by ``clk``
     - falls only with the input
   * - stage 2 reset to 1
     - low while the input is low
   * - output also high from stage 1 while ``clk`` is low
     - rises on a clock edge only, and ``output_resolved``

Without the removal model, the cover of a rise at edge 3 is unreachable.
This shows that the model is applied in the proof.

What the proof does not cover
-----------------------------

* The physical MTBF, which the flop's resolution time and the time left
  until stage 2 samples stage 1 decide. No figure was computed.
* That every reset port reaches only reset synchronizers. The sign-off
  crossing check (scheme ``reset``) checks that structure.
* The 640 ps bound on the release. It is timed, not proven here.
* The timing from ``rst_out_n`` into the logic of its domain.
* The assertion of reset, which the model applies at once to both flops.

``make check`` does not run these targets yet, and the README's table of
targets does not list them.
