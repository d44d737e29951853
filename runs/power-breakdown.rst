Power by group, top and plane (release 1.5)
===========================================

The sign-off gives one power figure a level: 184.64 mW at TT for the top
over its workload window (``test=workload``, seed 1, all eight lanes at
400 Gb/s, 5,120 ns), and 4.72 mW for a plane over its own workload
(``test=ppm``, seed 2, 17,595 ns). ``make power-groups`` (commit 478c182)
splits that figure by group. It reads a level's sign-off report folder as
data: the figures of ``report.json``, the power of every leaf instance in
``power/instances.tsv``, the pin activity of ``activity/activity.tcl`` and
the final netlist of ``layout/final.v``. We ran it on the reports that the
release 1.5 sign-off left (``make signoff`` in a clean checkout of 9edec42),
7 s for the top and 1 s for the plane::

   make power-groups POWER_GROUPS_DIR=<release 1.5 build>/signoff/cresset
   make power-groups POWER_GROUPS_DIR=<release 1.5 build>/signoff/plane

How the groups are formed
-------------------------

Synthesis flattens the hierarchy, so only the flops and clock gates keep
their unit's name (``u_ctx_engine.cam_win[5]$_DFFE_PP_``). The gates between
them are named ``_N_`` whatever unit they belong to, and they all sit in
"rest: synthesized logic". A unit's row (context engine, egress, the
crossbars and so on) therefore holds its registers alone. The clock network
is traced in the netlist from every clock pin back to its port, through
buffers and clock gates, so the clock rows hold the tree buffers and the
integrated clock gates, and a buffer below a gate counts as "after gates".
Tree buffers that drive nothing belong to the tree as well, because the
power report counts them as clock cells (seven in the plane, 0.013 mW).
The hold buffers are the instances named ``hold*``, the name that hold
repair gives its buffers both after the global route and in the ECO stage.
The ECO stage's own ``eco_hold`` buffers on held ends would join them, but
the top has none. Setup repair cells are ``rebuffer*`` and ``remap*``,
slew and wire repair buffers ``load_slew*`` and ``wire*``, and port buffers
``port_buffer*`` and ``port_split_*``.

At the top the four planes are in the list without power of their own.
The sign-off's ``macro_power_mw`` holds the SRAMs' Liberty power, the
SRAMs' power for the drop from the limits (2.0 mW for each
``fakeram_256x64`` and 3.5 mW for each ``fakeram_256x128``, 44.0 mW), and
each plane's power from its own sign-off. The script reads the limits and
gives the drop power and the planes a row each, without a split into
internal, switching and leakage power. Before commit 705613d it gave the
planes the whole remainder, 62.87 mW, which this record first read as the
planes' power at the top's workload. The script fails when the groups do
not add up to ``power_mw`` within 0.1 mW, when the list's internal,
switching or leakage sum differs from the report's by more than that, when
an instance of the netlist is missing from the list, when the traced clock
network differs from ``clock_power_mw``, and on a missing file or figure or
a line that does not parse. Both levels pass every one of these. The clock
network matches the report's clock figure exactly (10.410 mW at the top,
0.983 mW in the plane).

Top
---

.. list-table:: Top, release 1.5, test=workload (seed 1), 5,120 ns at TT
   :header-rows: 1

   * - group
     - instances
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - share %
   * - clock tree, clk_core
     - 533
     - 2.724
     - 5.880
     - 0.002
     - 8.606
     - 4.7
   * - clock tree, clk_core, after gates
     - 785
     - 0.484
     - 0.969
     - 0.004
     - 1.457
     - 0.8
   * - clock gates
     - 187
     - 0.166
     - 0.072
     - 0.000
     - 0.239
     - 0.1
   * - clock trees, clk_cfg and lanes
     - 26
     - 0.068
     - 0.041
     - 0.000
     - 0.109
     - 0.1
   * - SRAMs, cell buffer
     - 8
     - 23.665
     - 0.362
     - 1.031
     - 25.058
     - 13.6
   * - SRAMs, context and reorder
     - 8
     - 23.614
     - 0.849
     - 1.031
     - 25.494
     - 13.8
   * - SRAMs, power for the drop
     - 16
     - -
     - -
     - -
     - 44.000
     - 23.8
   * - planes
     - 4
     - -
     - -
     - -
     - 18.865
     - 10.2
   * - feedthrough flops
     - 2,176
     - 5.615
     - 2.228
     - 0.001
     - 7.844
     - 4.2
   * - feedthrough repeaters
     - 5,440
     - 4.120
     - 11.674
     - 0.001
     - 15.794
     - 8.6
   * - crossbar, cell buffer
     - 1,655
     - 1.898
     - 0.450
     - 0.001
     - 2.349
     - 1.3
   * - crossbar, intakes
     - 5,044
     - 1.786
     - 0.376
     - 0.002
     - 2.164
     - 1.2
   * - context engine
     - 6,724
     - 9.203
     - 0.260
     - 0.002
     - 9.466
     - 5.1
   * - egress
     - 4,578
     - 1.605
     - 0.325
     - 0.002
     - 1.932
     - 1.0
   * - free list
     - 784
     - 1.036
     - 0.010
     - 0.000
     - 1.046
     - 0.6
   * - registers
     - 685
     - 0.822
     - 0.002
     - 0.000
     - 0.825
     - 0.4
   * - hold buffers
     - 7,224
     - 1.047
     - 0.426
     - 0.001
     - 1.474
     - 0.8
   * - rest: fill, tap and end cells
     - 172,410
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - rest: other
     - 26
     - 0.028
     - 0.000
     - 0.000
     - 0.028
     - 0.0
   * - rest: port buffers
     - 3,350
     - 0.685
     - 1.821
     - 0.000
     - 2.507
     - 1.4
   * - rest: scan enable buffers
     - 947
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0
   * - rest: setup repair cells
     - 12,020
     - 0.826
     - 6.124
     - 0.029
     - 6.979
     - 3.8
   * - rest: slew and wire repair buffers
     - 4,416
     - 0.911
     - 3.311
     - 0.024
     - 4.245
     - 2.3
   * - rest: synthesized logic
     - 35,442
     - 1.489
     - 2.632
     - 0.039
     - 4.160
     - 2.3

The planes count 18.87 mW, four times the 4.716 mW of the plane's own
sign-off at its own workload, and the SRAMs' power for the drop 44.0 mW
more. The SRAMs draw 50.55 mW, and 47.07 mW of that
(93%) is the energy that their Liberty charges on every ``clk`` edge
whatever ``ce_in`` is. The feedthrough comes next with 23.64 mW, two thirds
of it in the repeaters and most of that switching. Its ``fwd_in`` data in
the workload is random, each bit toggling on half the cycles, so this figure
follows the testbench's traffic. The hold, repair and port buffers draw
15.21 mW between them, mostly switching on long wires. Listed by the group
that their fanout reaches, 8.09 mW of setup and slew repair sits on the
crossbars' wires, those that lead into the intakes' registers (5.95 mW) and
into the cell buffer's (2.14 mW):

.. list-table:: Top, buffers by the group that their fanout reaches (the largest)
   :header-rows: 1

   * - buffers
     - reach
     - count
     - total mW
   * - setup repair cells
     - crossbar, intakes
     - 2,889
     - 4.173
   * - slew and wire repair buffers
     - crossbar, intakes
     - 1,046
     - 1.774
   * - slew and wire repair buffers
     - crossbar, cell buffer
     - 953
     - 1.289
   * - port buffers
     - port ``fwd_out``
     - 1,085
     - 1.140
   * - setup repair cells
     - crossbar, cell buffer
     - 819
     - 0.855
   * - setup repair cells
     - egress
     - 1,498
     - 0.689
   * - port buffers
     - port ``egress_tdata``
     - 457
     - 0.599
   * - hold buffers
     - feedthrough flops
     - 1,168
     - 0.536

A buffer's reach is the group that most of the first named loads of its
fanout belong to, found by walking through unnamed logic and other buffers
for up to 16 levels.

Plane
-----

.. list-table:: Plane, release 1.5, its own workload test=ppm (seed 2), 17,595 ns at TT
   :header-rows: 1

   * - group
     - instances
     - internal mW
     - switching mW
     - leakage mW
     - total mW
     - share %
   * - lane clock trees
     - 310
     - 0.232
     - 0.267
     - 0.000
     - 0.498
     - 10.6
   * - core clock tree
     - 70
     - 0.209
     - 0.275
     - 0.000
     - 0.485
     - 10.3
   * - lane input registers
     - 138
     - 0.189
     - 0.032
     - 0.000
     - 0.221
     - 4.7
   * - elastic buffers
     - 3,474
     - 1.148
     - 0.081
     - 0.001
     - 1.230
     - 26.1
   * - u_deskew
     - 137
     - 0.161
     - 0.016
     - 0.000
     - 0.177
     - 3.8
   * - u_delineate
     - 139
     - 0.165
     - 0.021
     - 0.000
     - 0.186
     - 3.9
   * - u_crc
     - 161
     - 0.190
     - 0.048
     - 0.000
     - 0.239
     - 5.1
   * - u_header
     - 243
     - 0.233
     - 0.016
     - 0.000
     - 0.248
     - 5.3
   * - u_flush
     - 6
     - 0.008
     - 0.000
     - 0.000
     - 0.008
     - 0.2
   * - hold buffers
     - 1,396
     - 0.265
     - 0.072
     - 0.000
     - 0.338
     - 7.2
   * - rest: fill, tap and end cells
     - 16,155
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - rest: other
     - 40
     - 0.023
     - 0.000
     - 0.000
     - 0.023
     - 0.5
   * - rest: port buffers
     - 7
     - 0.000
     - 0.001
     - 0.000
     - 0.001
     - 0.0
   * - rest: scan enable buffers
     - 198
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - rest: setup repair cells
     - 605
     - 0.039
     - 0.171
     - 0.000
     - 0.211
     - 4.5
   * - rest: synthesized logic
     - 3,973
     - 0.277
     - 0.574
     - 0.000
     - 0.852
     - 18.1

The elastic buffers take a quarter of the plane, and the two lane trees and
the core tree a fifth. Of the 1,396 hold buffers, 1,082 (0.326 mW) lead into
the lane input registers, which the lane ports feed. The plane's list gives
its shares at its own workload only, and the top counts the planes at that
figure.

SRAM clock edges
----------------

The clk pin of both SRAM models charges 1.345 pJ on each rising and each
falling edge (1 pF times 1 V squared is the energy unit of these Liberty
files), 2.69 pJ a cycle. At the 1,093.75 MHz that the activity gives for
every SRAM's ``clk`` this is 2.942 mW an SRAM, of 3.11 to 3.22 mW in the
list. The idle part is that figure times the share of time that ``ce_in``
is low:

.. list-table:: Idle clock edges of the SRAMs, top workload
   :header-rows: 1

   * - SRAMs
     - ``ce_in`` high
     - idle mW each
     - idle mW together
   * - ``u_cell_ram0`` to ``u_cell_ram7``
     - 71.4%
     - 0.841
     - 6.725
   * - ``u_ctx_ram0``, ``u_rob_ram0``
     - 67.7%
     - 0.950
     - 1.900
   * - ``u_ctx_ram1``, ``u_rob_ram1``
     - 50.6%
     - 1.455
     - 2.910
   * - ``u_ctx_ram2``, ``u_ctx_ram3``, ``u_rob_ram2``, ``u_rob_ram3``
     - 50.2%
     - 1.465
     - 5.861
   * - all 16
     -
     -
     - 17.396

Clock-gating candidates
-----------------------

In the context engine, the cell buffer, the intakes and egress, the script
takes the flops whose clock reaches them without a clock gate, groups them
by RTL register (the instance name without its last bit index) and keeps the
registers whose bits' D inputs toggle on fewer than 2% of the clock cycles
on average. That leaves 127 registers of 5,293 bits drawing 6.92 mW. The
15 largest are all in the context engine:

.. list-table:: Ungated registers that rarely change, top workload
   :header-rows: 1

   * - register
     - bits
     - total mW
     - D toggles a cycle, busiest bit
     - D toggles a cycle, all bits
   * - ``u_ctx_engine.cam_win``
     - 1,024
     - 1.355
     - 0
     - 0
   * - ``u_ctx_engine.cam_ctx``
     - 1,008
     - 1.333
     - 0
     - 0
   * - ``u_ctx_engine.wr_ctx``
     - 256
     - 0.342
     - 0.0927
     - 3.482
   * - ``u_ctx_engine.wr_win``
     - 256
     - 0.340
     - 0.0439
     - 0.872
   * - ``u_ctx_engine.data0_win``
     - 256
     - 0.340
     - 0.0611
     - 1.919
   * - ``u_ctx_engine.cam_row0``
     - 128
     - 0.169
     - 0
     - 0
   * - ``u_ctx_engine.bad``
     - 128
     - 0.169
     - 0
     - 0
   * - ``u_ctx_engine.second_head``
     - 75
     - 0.099
     - 0
     - 0
   * - ``u_ctx_engine.u_release.item_ptr[2]``
     - 70
     - 0.091
     - 0.0284
     - 0.525
   * - ``u_ctx_engine.u_release.item_ptr[1]``
     - 70
     - 0.091
     - 0.0291
     - 0.521
   * - ``u_ctx_engine.u_release.item_ptr[0]``
     - 70
     - 0.091
     - 0.0304
     - 0.546
   * - ``u_ctx_engine.u_win``
     - 64
     - 0.087
     - 0.0589
     - 1.186
   * - ``u_ctx_engine.cam_wr_win``
     - 64
     - 0.085
     - 0
     - 0
   * - ``u_ctx_engine.u_camx_win``
     - 64
     - 0.085
     - 0
     - 0
   * - ``u_ctx_engine.cam_wr_ctx``
     - 64
     - 0.085
     - 0
     - 0
   * - top 15
     - 3,597
     - 4.763
     -
     -

The CAM's registers and ``bad`` never change in this window, so their whole
clock power is at stake. Outside the context engine only the intakes'
7-bit pointers and some single flags of the intakes and egress pass the
test, at 0.010 mW or less each. The cell buffer has none, since its
registers are either gated already or change on most cycles.

What each measure would save
----------------------------

Every figure is an estimate at the same workload window, from the same
reports, and no power run was made with any of these changes. A new clock
gate is taken to cost 1.28 uW, the mean of the top's 187 gates in the list.

.. list-table:: Estimated savings at the top, largest first
   :header-rows: 1

   * - measure
     - saving mW
     - how it was computed
   * - a clock gate on ``ce`` in front of each SRAM's ``clk``
     - 17.38 (9.4%)
     - the idle edges above (17.40 mW), less 16 gates
   * - clock gates on the 15 registers above
     - 3.53 to 4.66
     - each register's internal power times the share of cycles it could
       skip, less 15 gates. A register must still be clocked at least as
       often as its busiest bit changes (the upper figure), and at most once
       for each change of any bit, capped at every cycle (the lower
       figure). The eight registers whose D never toggles give
       3.37 mW of it in either case.
   * - 1,000 fewer hold buffers
     - 0.20 at the top, 0.24 in a plane at its own workload
     - the mean power of a hold buffer times 1,000 (7,224 buffers, 1.474 mW
       at the top, 1,396 buffers, 0.338 mW in a plane)

The table shows three more places, for which we have no estimate. The
repair buffers on the crossbars' wires draw 8.09 mW, and shorter wires from
another floorplan would need fewer of them. The feedthrough's 23.64 mW
scales with the toggling of ``fwd_in``, which is random in the workload, so
a real fabric's traffic will move it either way. The seven tree buffers in
each plane that drive nothing cost 0.013 mW a plane at its own workload,
and removing them is a change to the plane's tree.

Failures on bad inputs
----------------------

Each case was run once on a copy of the top's report folder, with the
other files linked to the originals. Every run ended with exit 2 from make:

.. list-table::
   :header-rows: 1

   * - change
     - what it printed
   * - line 100,000 of ``instances.tsv`` cut to three fields
     - ``FAIL power-groups: .../torn/power/instances.tsv:100000: unparsed line``
   * - ``macro_power_mw`` taken out of ``report.json``
     - ``FAIL power-groups: .../nofigure/report.json lacks the figure
       macro_power_mw``
   * - ``power_mw`` raised by 1 mW
     - ``FAIL power-groups: groups add up to 184.640 mW, the report says
       185.640 mW``
   * - the line of ``u_ctx_ram1.u_macro`` left out of ``instances.tsv``
     - ``FAIL power-groups: the power list lacks 1 of the netlist's
       instances, first u_ctx_ram1.u_macro; the list's internal_power_mw is
       78.841, the report says 81.793; the list's switching_power_mw is
       37.673, the report says 37.813; the list's leakage_power_mw is 2.041,
       the report says 2.170``

The last case shows why the sum against ``power_mw`` is not enough at the
top. The planes' row is what the SRAMs leave of the macro power, so a lost
SRAM moves its 3.22 mW into the planes, and the groups still added up to
184.640 mW. The three parts and the netlist caught it.

Not checked
-----------

- The planes' power at the top's own workload, where all eight lanes run
  at 400 Gb/s, is not measured: the top counts each plane at its own
  sign-off's figure.
- Units' rows hold their registers only. The synthesized logic (4.16 mW at
  the top) is not split by unit, and the reach of the repair buffers rests
  on a vote among the first named loads.
- The savings were not confirmed by a power run with the change. The SRAM
  gate's timing was not looked at: it adds delay to the SRAMs' early clock,
  and hold into the cell buffer's SRAMs at FF is the tight side. A real SRAM
  macro may draw far less on an idle edge than this model, and then the
  first saving shrinks with it.
- The candidates' real enable rates were not measured, hence the range.
  The 2% threshold is a choice (at 5%, 150 registers, the largest 15 drawing
  5.02 mW), and the leaf buffers that would move behind the new gates are
  not counted.
- ``make power-groups`` is not among the own checks of ``make signoff``, and
  ``make selftest`` does not run its bad inputs. They were run by hand once.
