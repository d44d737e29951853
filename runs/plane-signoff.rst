Plane: first whole sign-off runs
================================

The plane was taken from its sources to GDS with ``make LEVEL=plane final
netlist views`` and signed off with ``signoff run signoff/plane.toml``, in
full, both modes and all three corners. It took three runs.

First run: IR drop
------------------

The first whole run (commit 98dd08b) fed the plane's IR run only where the
top's via stacks land on its M5 pins (DR-15). Those points come from the
top's DEF (``scripts/plane_ir_sources.py``, which also checks them against
the configuration): 56 for VDD and 49 for VSS, since each M8 strap of the
top crosses one M5 strap pair of the plane every 10.8 um.

::

   OPEN  ir  0 of 2 items passed
     fail drop/VDD: 0.81886 % (at most 0.5), 5.73 mV at lane1_inputs484 (40.554, 6.75)
     fail drop/VSS: 0.71786 % (at most 0.5), 5.03 mV at lane1_inputs484 (40.554, 6.48)

The worst point is the lane 1 input branch buffer (``BUFx16f``), 4.2 um
from the nearest VDD strap and 4 um from the nearest landing point. Most of
the drop is along the M1 and M2 rails between straps, so the plane's M5
straps now repeat every 5.4 um, half the top's M8 pitch. Every strap still
crosses each M8 strap of its net, and the top's stacks land on 96 VDD and
84 VSS points. The M6 tracks that the stacks block lie under the M8 straps
either way. ``--only ir`` then passed. Everything else in this run passed
apart from the open items that were still listed in ``signoff/pending``.

Second run: a bench under edit
------------------------------

The second whole run passed every check but ``gatesim``, whose bench did
not build: it ran while a testbench file was being edited. Bench, coverage
and mutants, built earlier in the same run, passed.

Third and fourth runs: SIGNOFF PASS
-----------------------------------

The third run (commit b432137, with the route stage timing extracted wires
and the ECO stage in the flow) ended ``SIGNOFF PASS plane``. The fourth (at
commit 22b3a41, with slew repair in the ECO stage and the scan-out port
buffers beside their pins) passed again with the figures below, within
0.1 ps of the third's: 26 checks
passed, seven not applicable (no macros, no antenna rules on ASAP7, nothing
frozen or rebuilt, no goals or faults).

.. list-table:: Plane sign-off figures (fourth run)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +90.3 ps
   * - hold slack, worst (func and shift FF)
     - +10.2 ps (SS +32.4)
   * - clock latency, skew
     - 152.0 ps (lane, SS), 28.7 ps
   * - IR drop
     - 0.406% (2.84 mV), limit 0.5%
   * - power (typical, bench workload)
     - 4.09 mW
   * - utilization
     - 56.0% (limit 58%)
   * - cells
     - 8,367 logic cells, 4,317 registers, cell area 2,429.5 um2
   * - DRC, router violations
     - 0, 0 (12,706 markers in rules that stock blocks break too)
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 96.7% of 30, 85% of 20 in control logic

The run's figures are in ``runs/signoff.csv``.
