SRAM clock gates
================

The top's sign-off gives 184.6 mW at TT over the workload run's sustained
window, in releases 1.4 and 1.5, which share their layouts. In the
per-instance table of release 1.4's power check the sixteen SRAMs draw
50.6 mW, 47.3 mW of it internal. The kit's Liberty for ``fakeram_256x64``
and ``fakeram_256x128`` charges 1.345 pJ on every rise and every fall of
``clk``, with no condition on ``ce_in``, so each macro draws 2.94 mW at
1.09375 GHz whether it is accessed or not. The activity of the same run has ``ce_in`` high in 71.4% of
the window at every cell SRAM, in 67.7% at ``u_ctx_ram0`` and
``u_rob_ram0`` and in 50.2 to 50.6% at the other six.

The change
----------

Each SRAM wrapper now clocks its macro through the project's clock gate
(``u_gate``, an ``ICGx1_ASAP7_75t_R``) enabled by ``ce``, so the macro sees an
edge only in a cycle with ``ce`` high. The gate's test enable is tied low,
because the SRAMs hold no scan flops. The bench's SRAM model does nothing
on an edge with ``ce_in`` low and holds its read data, so the wrapper's
ports behave as before. The gated cells are ``u_cell_ram0.u_gate.u_icg`` to
``u_rob_ram3.u_gate.u_icg``.

We read the RTL around the wrappers before the change. The cell buffer
drives ``ce``, ``we`` and the address from its flops ``ce_n``, ``we_n`` and
``addr_n`` through inverters, and the engine from ``ram_ce``, ``ram_we`` and
``ram_addr``, so ``ce`` settles one flop delay after the edge and is stable
through the low phase, in which the gate's latch is open. Nothing else is
clocked by an SRAM clock, which stays inside its wrapper. Read data is taken
only in the cycle after an access: by the cell buffer's return registers,
whose gate opens on ``read2`` one cycle after the SRAM's edge, and by the
engine's ``data0_*`` and ``data1_*`` registers. The top bench runs with the
kit's SRAM model, which drives the read data unknown on an idle edge, and it
passed before the change, so no logic reads the data after such an edge.

The estimate below takes the fraction of edges with ``ce`` high as the
fraction of time. It leaves out the gates' own power and the short gated
clock nets, which the power check will count on the next layout.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - ``ce_in`` high
     - clock pin now, mW
     - clock pin gated, mW
   * - ``u_cell_ram0`` to ``u_cell_ram7``
     - 71.4%
     - 23.5
     - 16.8
   * - ``u_ctx_ram0``, ``u_rob_ram0``
     - 67.7%
     - 5.9
     - 4.0
   * - ``u_ctx_ram1`` to ``3``, ``u_rob_ram1`` to ``3``
     - 50.2 to 50.6%
     - 17.7
     - 8.9
   * - all sixteen
     -
     - 47.1
     - 29.7

That is about 17.4 mW less, which would take the top from 184.6 mW to about
167 mW.

The unit bench
--------------

The top's bench cannot see the SRAM clocks, and a gate held open would pass
it, so the wrappers have a unit bench of their own
(``tests/unit/sram_gate_tb.sv``, ``make unit-sram_gate``). It drives each
gated wrapper and an ungated SRAM model on the free clock with the same
``ce``, ``we``, address and write data, changed 1 ps after each edge as a
register would change them. A run has five phases:

* every row written and then read, back to back
* ``ce`` toggling every cycle, with the other pins moving while it is low
* eight idle stretches of 100 to 300 cycles, each followed by a read, a
  write and, 50 cycles later, a second read
* 64 writes, each read back at once, after a gap and after a write
  elsewhere
* 6,000 cycles of random traffic, with ``ce`` high in 70 and 50%, 95 and
  10% and then 30 and 68% of the cycles (128-bit and 64-bit)

A seed's run is about 9,650 cycles long. Every cycle the bench checks that
each macro's clock pin has risen exactly as often as ``ce`` was high at an
edge, and from the read-back on that the wrapper's read data equals the
reference's after its last access.

Our first version (460eef4) compared the read data with the reference's as
it stood. It passed with the bench's models and failed in the sign-off's
coverage check, which simulates the kit's model. Built again outside the
repository with the check's models and options, it fails with seeds 1 to 3
at the same cycle. Seed 1 printed::

   ERROR cycle 514 (read back): 128-bit read data 026a06a6156218d9b36f8b67995b6f45, reference 0dbe7f421a704e7bb2cfc9cf0396a880
   ERROR cycle 514 (read back): 64-bit read data 95ccf477a58ff6f7, reference a5576c87985a00f2

Cycle 514 follows the idle cycle after the read-back, where the ungated
reference lost its read data and the gated wrapper kept it. The bench now
holds the reference's read data from each edge with ``ce`` high, and make
runs it with both models.

The bench was run on two copies of the wrappers outside the repository, one
with ``enable`` tied to 1 and one tied to 0, seed 1. Held open, it fails on
the edge count alone with the bench's models (19,298 errors, two a cycle),
and on the read data too with the kit's (29,545)::

   ERROR cycle 1 (fill): 128-bit SRAM clocked 1 times in 0 cycles with ce
   ERROR cycle 1 (fill): 64-bit SRAM clocked 1 times in 0 cycles with ce
   sram_gate seed 1: 9650 cycles; 128-bit 5212 with ce, 9650 clock edges; 64-bit 3837 with ce, 9650 clock edges
   BENCH FAIL: 19298 errors

Held shut, it fails on the edge count and the read data with both models
(37,568 errors)::

   ERROR cycle 2 (fill): 128-bit SRAM clocked 0 times in 1 cycles with ce
   ERROR cycle 2 (fill): 64-bit SRAM clocked 0 times in 1 cycles with ce
   sram_gate seed 1: 9650 cycles; 128-bit 5212 with ce, 0 clock edges; 64-bit 3837 with ce, 0 clock edges
   BENCH FAIL: 37568 errors

The top's sign-off configuration runs the bench as an extra bench, seeds 1
to 3, so that its coverage and mutant checks see it. A release counts the
design's own bench alone.

Runs
----

All on 4 threads, in ``build/`` of the worktree, on the commits of this
change.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make unit-sram_gate``
     - seeds 1 to 3 pass with the bench's models and with the kit's, each
       with as many clock edges as cycles with ``ce`` (seed 1 5,212 and
       3,837, seed 2 5,166 and 3,961, seed 3 5,180 and 3,905)
   * - the same on the two copies with ``enable`` tied to 1 and to 0
     - both fail with both models, as above
   * - ``make -f tests/unit/sram_gate.mk four``, and the same bench with the
       kit's models in the four-state simulator
     - pass, seed 1
   * - ``make unit`` (engine, plane, SRAM gate and cell-buffer unit benches)
     - all pass, in 25 s
   * - target ``four`` of the engine and cell-buffer unit benches, on 4
       threads
     - both pass
   * - ``signoff run -j 4 signoff/cresset.toml --only design,bench,coverage
       --out build/so-func``
     - PASS design (14 of 14), PASS bench (24 of 24), PASS coverage (4 of
       4, lines and branches 100%, and 100% by the design's own bench),
       ``rtl_simulation_s`` 36.4 s
   * - ``signoff run -j 4 signoff/cresset.toml --only mutants --out
       build/so-mutants``
     - PASS mutants (2 of 2), 28 of 30 (93.3%) and 19 of 20 in control
       (95.0%), survivors 13, 28 and 101, in 633 s
   * - ``signoff run -j 4 signoff/plane.toml --only design,bench --out
       build/so-plane``
     - PASS design (14 of 14), PASS bench (13 of 13), 18.1 s of simulation
   * - synthesis of the top (``make LEVEL=cresset synth`` on 4 threads, with
       release 1.4's plane views copied outside the repository)
     - the 16 gates are kept as ``ICGx1_ASAP7_75t_R``, 203 clock gates
       against 187 in release 1.4's synthesis, in 11 s

The mutant check drew the same 51 mutants as release 1.4's sign-off run (one
of them proved equivalent and replaced) and gave each the same verdict. Two
of them lie in the wrappers, on the macros' ``ce_in`` and ``wd_in`` pins,
and the top's bench catches both. None lies on a gate or the gate's enable,
and no survivor is in the new code.

The bench check's time moves by a second or two from run to run on this
machine, so we ran the same checks on a copy of main (107636c) on the same
day.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - main, today
     - with the gates
   * - ``rtl_simulation_s``, ``--only design,bench,coverage``
     - 32.0 s (``make signoff``)
     - 36.0 s
     - 36.4 s
   * - ``rtl_simulation_s``, ``--only bench``
     -
     - 33.9 s
     - 34.8 s
   * - mutants, all and control
     - 93.3%, 95.0%
     -
     - 93.3%, 95.0%
   * - lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - power at TT
     - 184.6 mW
     -
     - about 167 mW, estimated

An earlier ``--only design,bench,coverage`` run with the gates gave 38.8 s,
so the 40 s bound has little room left.

Not checked
-----------

* No layout was run with the gates. The clock tree's sink offsets
  (``CTS_SINK_OFFSETS``) still name the macros' clock pins at -70 ps, and
  those pins now sit behind a gate. The next layout run will show whether
  the tree builder still places the offset there.
* The enable path was not timed. The gate checks ``ce`` against its own
  clock pin, which is ahead of the macro's pin by the gate's delay, with the
  gate's setup in place of the macro's ``ce_in`` setup.
* The power figure is an estimate. The sign-off's power check measures it
  on the next layout.
* Equivalence, gate-level simulation and the own checks (scan, reset) were
  not run on netlists with the gates.
* The mutant draw placed no mutant on a gate, so only the two copies above
  show the unit bench catching a broken gate. A release counts the design's
  own bench alone, and that bench cannot see a gate held open.
* With the kit's model, the read data of an idle SRAM now holds where it
  used to become unknown. We found no logic that reads it, by reading the
  RTL and from the top bench, which passes with that model before and
  after.
* ``make check`` was not run as a whole. Its function part runs both
  levels' sign-off side by side on 5 threads each, above the 4 allowed for
  this work. Its unit part ran (``make unit``), and the ``--only`` runs
  above cover its function part but for the lock and the plane's coverage
  and mutant checks, whose RTL did not change. Its layout part was not run
  beyond the top's synthesis.
* The bench's random stream differs between the two simulators (seed 1
  gives 5,212 cycles with ``ce`` at the 128-bit SRAM in one and 5,166 in
  the other), because the order in which the stimulus calls draw their
  numbers is left to the simulator. Both pass.
