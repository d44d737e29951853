Top: trials without the core reset's direct path into the lane hold
===================================================================

Two trials built both levels with the plane's direct path from the core
reset into each lane's hold left out (``u_core_reset_lane`` and the OR term
in ``cresset_lane_rx``), to see what the layout would give if that path
proved redundant. The proof did not show it redundant
(``runs/plane-hold-term-proof.rst``), so neither trial is taken and release
1.4 keeps the layout of release 1.3. The trials are recorded for what they
showed about the flow's port budgets. Both built the plane at four threads
and the top at eight, each in a working copy of its own.

Trial T18: the path left out
----------------------------

The plane came out with setup +92.8 ps and hold +16.5 ps in its sign-off,
which passed every check but ``record``. The top's flow read setup +8.3 ps
and hold +7.8 ps at the end of its ECO stage, but the sign-off's ``slack``
check failed:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.001544 ns (at least 0), egress_tready to u_egress.read_select[18]$_DFFE_PP_/D; 2 of 45890 endpoints miss

The flow's own timing on the same database read that path at +18.4 ps.
Nearly all of the 20 ps lies in the port budget's reference. The budget of
``egress_tready`` counts from the register nearest the core tree's mean
arrival, which the constraints pick when they are read. The flow's stages
after the tree read them before the wires, so the flow counted from
``u_ctx_engine.bad[17]`` at 427.2 ps, while the sign-off, which reads them
on its extracted wires, counted from ``u_egress.queue[829]`` at 445.7 ps.
The data path differed by under 1 ps.

.. list-table::
   :header-rows: 1

   * - reading
     - reference register
     - its clock arrival at SS
     - slack to ``read_select[18]``
   * - flow, constraints read before the wires
     - ``u_ctx_engine.bad[17]``
     - 427.2 ps
     - +18.4 ps
   * - flow, constraints read again on the extracted wires
     - ``u_cell_buffer.g_ram[3].addr_n[6]``
     - 441.2 ps
     - +4.4 ps
   * - sign-off
     - ``u_egress.queue[829]``
     - 445.7 ps
     - -1.5 ps

Read again on the extracted wires, the flow's worst setup of the core group
fell from +8.34 ps to -0.80 ps. The 4.5 ps left come from the choice over
both corners, since the flow picks the register nearest the mean at SS and
at FF together and the sign-off at each corner alone.

Trial T19: the ECO stage reads the constraints on its wires
-----------------------------------------------------------

The ECO stage read the constraints again after each extraction, so that its
repairs count from the routed mean. The change reached the plane's ECO
stage as well, so both levels were laid out afresh. The top's flow ended at
setup +8.0 ps and hold +8.4 ps, after four ECO rounds (31, 23, 22 and 0 pins
over their slew limit). The sign-off, run with ``--only
slack,electrical``, passed both: setup +11.0 ps at SS, hold +6.7 ps at FF
(``u_plane0`` into a staging slot). The plane's sign-off passed every check
but ``record``.

What is taken
-------------

Neither change is taken. The RTL change waits on the proof, and the ECO
stage's change is not needed by release 1.3's layout, which the sign-off
passed with +8.9 ps, so release 1.4 keeps the flow as it is. The gap between
the flow's port budgets and the sign-off's stays listed as a weakness: on a
re-drawn layout the flow can read a port path up to 20 ps better than the
sign-off. The trial's change is small: after each extraction in the ECO
stage, both modes' constraints are read again (``read_sdc -mode func`` and
``-mode shift``).
