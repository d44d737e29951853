Integration notes
=================

Cresset-RAS is delivered as one hard block per 400G port group, so the chip
carries four copies. Each copy is a top (``cresset``, 416.88 x 208.44 um)
built on four copies of one hardened plane partition (``cresset_plane``)
and sixteen SRAMs. Lane words come in on the south edge, the reassembled
cells leave on the north edge, the plane status goes east, the register port
sits on the west edge, and the 1,088-bit feedthrough crosses from west to
east. This page lists what the chip around each copy must provide and
respect. Port formats and registers are in the interface specification, and
the derivations of the constraints are in the timing constraints document.

Pins
----

The positions below are from the floorplan document (section Pins), which
gives the exact coordinates.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
     - layers
   * - south
     - ``lane{i}_data[63:0]``, ``lane{i}_valid``, ``lane{i}_am``,
       ``clk_lane{i}``, ``rst_lane{i}_n`` (i = 0 to 7)
     - under the plane that each lane feeds, lanes 2p and 2p+1 under plane p,
       west to east
     - M3, M5
   * - south
     - ``clk_core``, ``rst_core_n``
     - middle channel between planes 1 and 2, x 202.608 to 214.272
     - M3, M5
   * - north
     - ``egress_tdata[128j+127:128j]``
     - above cell-buffer pair j, west to east
     - M3, M5
   * - north
     - ``egress_tvalid``, ``egress_tlast``, ``egress_tuser[51:0]``,
       ``egress_tready``
     - above the middle bay
     - M3, M5
   * - west
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - y 84.24 to 206.28
     - M4, M6
   * - west
     - ``fwd_in[1087:0]``
     - bit 0 at the south end, 0.18761 um apart
     - M6
   * - west
     - ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - spread over the edge, each beside its chain's end
     - M4, M6
   * - east
     - ``status0[3:0]`` to ``status3[3:0]``
     - y 84.24 to 206.28
     - M4, M6
   * - east
     - ``fwd_out[1087:0]``
     - each bit at the height of its ``fwd_in`` bit
     - M6
   * - top
     - ``VDD``, ``VSS``
     - 38 straps of each net on M9 (see Power)
     - M9

The block routes signals on M1 to M7 over its whole area, and its M8 and M9
carry only its power mesh, so the chip routes nothing over the block below
M8.

Clocks
------

All clocks are asynchronous to each other, and every crossing between them
has its synchronizers inside the block. The chip needs to hold no phase
relation between the clocks of one copy, nor between copies.

.. list-table::
   :header-rows: 1

   * - clock port
     - source
     - frequency
     - insertion delay in the block, limit (measured)
   * - ``clk_core``
     - chip PLL
     - 1.09375 GHz
     - 595 ps from the pin to every sink, planes included (480.7 ps); 100 ps
       skew across the planes (35.4 ps)
   * - ``clk_lane0`` to ``clk_lane7``
     - SerDes clock recovery of the lane
     - 781.25 MHz, +-100 ppm
     - 350 ps from the plane's pin (181.6 ps); 80 ps skew in each lane
       domain (35.8 ps)
   * - ``clk_cfg``
     - control fabric
     - 250 MHz
     - no limit; a tree of its own, not balanced with the core tree (mean
       arrival 77.1 ps at SS)
   * - every clock port
     - tester, scan shift only
     - 100 MHz
     -

The measured ``clk_core`` and lane figures come from ``make
signoff-clocks``, and the ``clk_cfg`` mean arrival from the sign-off
command's ``clocks`` check, both in the clean run of ``make signoff`` at
7270daf (release 1.4, on the layouts of release 1.3). The tree builder builds one tree for each clock and
balances none against another, so ``clk_cfg`` reaches its registers far
earlier than ``clk_core`` reaches the core registers (407.8 ps at SS in the
same check). That is harmless because every path between the two clocks
goes through the register port's synchronizers. A lane clock must keep
running while its lane reset is asserted, because the lane side of the
plane answers the flush handshake on that clock.

Constraints
-----------

The block was closed against the SDC files in ``constraints/``, one for each
level and mode, in ps and fF, so the chip must keep its own part of each
port path within these budgets. The tables give the budgets as the chip sees
them at the block's ports, and where each counts from.

A chip flow reads the constraints that ``make handoff`` writes, one file
for each level, mode and corner (``sdc/LEVEL_MODE_CORNER.sdc`` in the
hand-off folder), and not the files in ``constraints/``. Each is resolved on
the routed level at its corner and stands alone. It holds no ``source``
command, helper call, variable or loop, and the hand-off check reads it in
OpenSTA with the hand-off netlist and models and nothing else.

A budget "from the mean arrival" counts from the clock as it reaches the
block's registers, not from the clock port. In the written files such a
budget names the register clock pin nearest the mean arrival as its
``-reference_pin``, chosen with that corner alone loaded, as sign-off
chooses it. The nearest register is a different one at each corner (three
different core registers at SS, TT and FF), so a chip flow must read the
file of the corner that it times. The head of each file lists its reference
pins with their offset from the mean, at most 0.02 ps. Both figures are from
``make handoff`` on the layouts of the clean run of ``make signoff`` at
7270daf. The pins need not be those of sign-off's own resolved constraints,
because the hand-off reads the flow's extraction and no drivers, but each
stands at the mean of its own reading.

The written files set no port driving cells, because the timing models are
written without them too. The model writer counts a port's driver into
every arc, so a driver in the constraints would be counted twice. The chip
drives the block's ports with its own cells, and its timing gives the
transitions at the ports.

.. list-table:: Clocks by mode (top)
   :header-rows: 1

   * - mode
     - clock
     - port
     - period (ps)
     - uncertainty setup / hold (ps)
   * - func
     - ``core``
     - ``clk_core``
     - 914.286
     - 27 / 8
   * - func
     - ``lane0`` to ``lane7``
     - ``clk_lane0`` to ``clk_lane7``
     - 1279.872 (+100 ppm)
     - 38 / 8
   * - func
     - ``cfg``
     - ``clk_cfg``
     - 4000
     - 120 / 8
   * - shift
     - ``scan_core``, ``scan_cfg``, ``scan_lane0`` to ``scan_lane7``, one
       waveform
     - ``clk_core``, ``clk_cfg``, ``clk_lane0`` to ``clk_lane7``
     - 10000
     - 100 / 8

In both modes every cell and net delay gets a 5% derate early and late, and
the SRAMs 10%. The block was closed and signed off with its inputs driven by
``BUFx4f_ASAP7_75t_R``, its clock ports by ``BUFx8_ASAP7_75t_R`` and 5 fF on
every output. The hand-off files keep the loads and leave the drivers out, as
said above. Data transitions are limited to 228 ps, a quarter of the core
period, in both modes (``set_max_transition -data_path``). ``scan_en`` is
held at 0 in func and at 1 in shift.

.. list-table:: Port budgets of the top, func
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
     - counted from
   * - ``lane{i}_data``, ``lane{i}_valid``, ``lane{i}_am``
     - ``lane{i}``
     - 512 / 50
     -
     - the ideal ``lane{i}`` edge at the ``clk_lane{i}`` port
   * - ``egress_tdata``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``
     - ``core``
     -
     - 411 / 0
     - mean ``core`` arrival at the top's registers
   * - ``egress_tready``
     - ``core``
     - 457 / 0
     -
     - mean ``core`` arrival
   * - ``status0`` to ``status3``
     - ``core``
     -
     - 457 / 0
     - mean ``core`` arrival
   * - ``fwd_in``, ``fwd_out``
     - ``core``
     - 320 / 0
     - 320 / 0
     - mean ``core`` arrival
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg``
     - 2000 / 0
     - 2000 / 0
     - mean ``cfg`` arrival
   * - ``scan_in[k]``, ``scan_out[k]`` (idle in func)
     - the chain's clock
     - 100 / 0
     - 100 / 0
     - lane chains from the ideal lane edge, core and cfg chains from the
       mean arrival
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_lane{i}_n``
     - the reset's own clock
     - 0
     -
     - see the reset bounds below

.. list-table:: Port budgets of the top, shift
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
     - counted from
   * - lane ports, ``rst_lane{i}_n`` and the lane chains' ports
     - ``scan_lane{i}``
     - 4000 / 0
     - 4000 / 0
     - the ideal ``scan_lane{i}`` edge at ``clk_lane{i}``
   * - register port, ``rst_cfg_n``, chain 24's ports
     - ``scan_cfg``
     - 4000 / 0
     - 4000 / 0
     - mean ``scan_cfg`` arrival
   * - every other input and output
     - ``scan_core``
     - 4000 / 0
     - 4000 / 0
     - mean ``scan_core`` arrival

The feedthrough's registers are clocked off the mean on purpose. The tree
is asked to build the west column (``fwd_in``) 15 ps ahead of its own target
and the east column (``fwd_out``) 15 ps behind it, so that both ports keep
their 0 ps hold budget inside the block. The ``fwd_in`` budget rests on the
latest west register, which is clocked 9.3 ps before the mean arrival at SS
and 4.8 ps before it at FF. The table gives both columns against the mean
arrival that their budgets count from, with each register's arrival taken
midway between early and late, as the mean is.

.. list-table:: Feedthrough columns against the core mean arrival (``make signoff-clocks`` on the layouts of the clean run of ``make signoff`` at 7270daf)
   :header-rows: 1

   * - column
     - SS
     - FF
   * - west (``fwd_in``)
     - 20.3 to 9.3 ps before, 14.9 ps on average
     - 12.8 to 4.8 ps before, 8.4 ps on average
   * - east (``fwd_out``)
     - 1.7 to 13.3 ps after, 6.3 ps on average
     - 0.9 ps before to 9.0 ps after, 3.1 ps after on average

Both columns stay inside the 45.7 ps from the mean that sign-off's
``clocks`` check allows every port register. The worst port register of
the top is an egress register, 28.9 ps from the mean at SS, in that check in
the clean run of ``make signoff`` at 7270daf. The timing models carry each
port's real clock arrival, so a chip flow that times them needs nothing
more.

The lane inputs are the one budget that counts from the clock port. The top
has no lane register, only a port buffer and a wire to the plane, so there
is no mean arrival to count from. At the top the budget starts at the ideal
``lane{i}`` edge on ``clk_lane{i}`` and ends in the plane's timing model,
whose arcs carry the plane's own lane insertion delay. The plane's own
constraints give its lane pins the same 512 ps and 50 ps, counted from its
own ``clk_lane`` pin (``against = "pin"`` in its sign-off configuration),
and its input registers sit on an early branch of the lane tree with hold
repair behind them. So both levels count from the lane clock as it arrives
with the data. For the chip this means that a lane word must reach the
block's pins no later than 512 ps after the lane clock edge reaches
``clk_lane{i}``, and the word before it must stay until at least 50 ps after
that edge.

.. list-table:: Port budgets of the plane, func (inside the block)
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
     - counted from
   * - ``lane0_*``, ``lane1_*``
     - ``lane0``, ``lane1``
     - 512 / 50
     -
     - the plane's ``clk_lane`` pin
   * - ``ctl_*``
     - ``core``
     - 550 / 0
     -
     - mean ``core`` arrival at the plane's registers
   * - ``cell_*``, ``state_*``
     - ``core``
     -
     - 640 / 0
     - mean ``core`` arrival

.. list-table:: Reset and crossing bounds, func
   :header-rows: 1

   * - paths
     - bound
     - where
     - reason
   * - from ``rst_core_n`` and ``rst_cfg_n`` to the top's reset
       synchronizers
     - 640 ps, no hold check
     - top
     - asynchronous reset, released through a synchronizer in its domain
   * - from the reset ports to the planes' ``rst_*`` pins
     - 400 ps, no hold check
     - top
     - the same, for the planes' synchronizers: the top's share
   * - from the plane's ``rst_*`` pins to its reset synchronizers
     - 240 ps, no hold check
     - plane
     - the same, inside the plane: the plane's share
   * - between ``cfg`` and ``core``, both ways
     - 914.286 ps, no hold check
     - top
     - four-phase register port handshake through two-flop synchronizers
   * - between each lane clock and ``core``, both ways
     - 640 ps, no hold check
     - plane
     - Gray pointers, the flush handshake and buffer words behind the
       synchronized pointer

A reset path from a top port to a plane's synchronizer therefore has 400 ps
at the top and 240 ps inside the plane, 640 ps in all, the same bound as
the top's own synchronizers. The reset release proof in the runs folder
shows that a removal violation at a synchronizer cannot reach its output,
which is why no hold check is timed on these paths. In shift mode the
register port's crossings between ``scan_cfg`` and ``scan_core`` keep the
functional bound of one core period and no hold check, since no chain crosses between
domains. The chip must treat every reset input as asynchronous, and its
timing must apply the exceptions under Resets at the chip.

Resets
------

Each clock domain has its own active-low reset, which may be asserted
asynchronously and is released inside the block through a synchronizer of
its own domain. The minimum length of each reset, and what a reset of one
domain alone does to the block and its ports, are given in the interface
specification (section Clocks and resets). The resets may be applied in any
order and may overlap in any way.

The chip must:

* reset the egress receiver together with ``rst_core_n``. A core reset can
  cut a cell short on the egress port, and a receiver that is not reset
  would join the rest of the next cell to it, because ``egress_tlast`` of
  the cut cell never comes.
* reset the PCS that drives a lane, or assert its lane reset, whenever its
  link drops. The plane then flushes both lanes and waits for the next
  marker on both lanes.
* keep every lane clock running through its lane reset.

Resets at the chip
~~~~~~~~~~~~~~~~~~

The reset bounds above are path exceptions, which a Liberty timing model
cannot express, and the model writer leaves them out. The top's timing
models therefore carry each reset pin as a plain setup check against every
clock whose synchronizers it reaches, and a chip that times the models as
they are reports those paths, across clocks too.

.. list-table:: Setup checks on the reset pins in the top's ``func`` models
   :header-rows: 1

   * - pin
     - checked against
   * - ``rst_core_n``
     - ``clk_core``, ``clk_lane0`` to ``clk_lane7``
   * - ``rst_lane{i}_n``
     - ``clk_core``, ``clk_lane{i}``
   * - ``rst_cfg_n``
     - ``clk_cfg``

The models have no hold check on these pins, and the ``shift`` models have
no check on them at all, since the tester holds every reset inactive while
the chains shift. For each copy of the block, the chip's timing must apply
the following exception, here for an instance named ``u_block``:

.. code-block:: tcl

   set_false_path -through [get_pins u_block/rst_*_n]

It covers exactly the ten reset pins, ``rst_core_n``, ``rst_cfg_n`` and
``rst_lane0_n`` to ``rst_lane7_n``. Its reason is that of the bounds above.
Every reset is asserted asynchronously and released inside the block through
a synchronizer of its own domain, and the 640 ps from each pin to its
synchronizers is signed off with the block. The chip may still bound its own
reset tree up to the block's pins, and the block asks for no such bound.

``make handoff`` checks this with each of the top's six timing models. It
builds a chip netlist around one copy from the model's clock and reset pins,
creates the block's clocks at their functional periods, drives each reset
port from the clock of its own domain, applies the exception above and fails
if any path starts at a reset port. It also reads the same chip without the
exception, and its report gives what that reading times and the checks
that the model gives each reset pin, as in the table above. In the hand-off on
the layouts of the clean run of ``make signoff`` at 7270daf, no path was
found with any model and the exception. Without it, each ``func`` model gave
26 paths, the worst ``rst_core_n`` against ``clk_lane6`` at -266.3 ps at SS,
and the ``shift`` models none.

Fabric and throttle
-------------------

The status outputs ``status0`` to ``status3`` follow the priority and codes
of the interface specification (section Status and throttle). With the
default thresholds (Warning at 10 charged cells, Busy at 15), the fabric
must stop sending to a plane within 307.2 ns of the first cycle in which
that plane's status shows Busy. A slower fabric must lower the Busy
threshold, as that section explains.

The fabric must also stall a flow on every plane while one of its cells
waits on a stopped or late plane, so that no flow runs eight numbers ahead
of a missing cell. Otherwise the block slides the window past the missing
cell and counts it as lost.

Lane markers must come at least once every 64 cells, and two markers on one
lane must be at least four cells (64 words) apart, on both lanes of a plane
at the same cell (interface specification, section Lane words). Closer
markers could be paired wrongly by deskew without exceeding its skew
tolerance.

The aging time programmed in the block and in the senders must be longer
than the longest time that a cell can take from its sender to the block,
including a wait behind a stopped plane. A cell that arrives after its
flow's context has aged out opens a new context, and its number can leave a
second time. The default aging time is 16 units of 1,024 core cycles, about
15.0 us.

Software
--------

After a core reset the block clears its context memories (256 cycles) and is
then ready, with the table enabled and the default thresholds and times. To
change the hash seeds, software writes ``CTRL.table_enable`` to 0, waits until
``STATE`` bit 1 reads 0, writes ``SEED`` and writes ``table_enable`` to 1.
Cells sent while the table is disabled are dropped and counted, and the planes
report Busy meanwhile, so the fabric holds its traffic.

Scan
----

In scan shift, ``scan_en`` is 1, every reset is held inactive, and the scan
clock is applied on every clock port with one waveform. There are 25 chains,
each inside one clock domain, so no lockup latches are needed. Chains 4p to
4p+3 run through plane p (lane 2p, lane 2p+1 and two core chains), chains
16 to 21 through the top's core logic, chain 22 through the west
feedthrough column and chain 23 through the east column (with one core flop
at its end), each in column order, and chain 24 through the register port.
The longest chain holds 3,255 flops (``make signoff-scan`` in the clean run
of ``make signoff`` at 7270daf). ``scan_en`` must be 0 in functional mode.

Power
-----

Each copy has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. Its supply
pins are the straps of its M9 mesh, 1.6 um wide, running the full height of
the block every 10.8 um: ``VDD`` at x = 4.86 + 10.8k and ``VSS`` at
x = 10.26 + 10.8k (k = 0 to 37), 38 straps of each net, counted from the
block's west edge when it is placed unmirrored. The M8 straps of the mesh
run across at the same pitch. The chip's grid must meet every M9 strap, at
the mirrored positions for a mirrored copy.

.. list-table:: Power of one copy, typical corner, sustained workload run
   :header-rows: 1

   * - part
     - power (mW)
   * - the top's own cells
     - 68.8
   * - the sixteen SRAMs, from their Liberty views
     - 32.3
   * - the SRAMs' power for the IR drop (2.0 mW for each ``fakeram_256x64``,
       3.5 mW for each ``fakeram_256x128``), which sign-off adds on top
     - 44.0
   * - the four planes, 4.46 mW each from the plane's own power run
     - 17.8
   * - total
     - 163.0

That is about 233 mA on each rail of a copy, and about 0.93 A for the four
copies. The figures come from the sign-off command's power check on
release 1.6's layouts (run record Release 1.6), with every pin of the top
annotated from the workload run. Each SRAM is clocked through a clock gate
on ``ce`` from release 1.6, which took 18.2 mW off the SRAMs' Liberty power
(50.6 mW in release 1.5). Note that the plane's 4.46 mW comes from the
plane's own run of the bench, whose workload is the ``ppm`` run seen at
``u_plane0``, and not the sustained run that gives the top's activity.

The specification allows 2.5% of static drop on each rail. We give 2.0% to
the top and 0.5% to each plane, since their drops add.

.. list-table:: IR drop (sign-off ``ir``, clean run of ``make signoff`` at 7270daf)
   :header-rows: 1

   * - level
     - share
     - fed at
     - measured (VDD, VSS)
   * - top
     - 2.0%
     - its 38 M9 straps of each net, held at the supply along their whole
       length
     - 1.591%, 1.609% (worst at ``u_rob_ram1``)
   * - plane
     - 0.5%
     - only where the top's via stacks land on its M5 straps: 96 ``VDD``
       and 84 ``VSS`` points, from ``scripts/plane_ir_sources.py``
     - 0.307%, 0.431%

The top's figure assumes that the chip holds every M9 strap at the supply
along its length. The chip's own drop up to the block's M9 therefore counts
in the chip's budget and not in the block's 2.5%.

Hand-off views
--------------

``make handoff`` writes every view below into ``build/handoff`` from the
final routed databases of both levels, and checks them (Cresset-RAS README,
section Hand-off). LEVEL is ``cresset`` or ``cresset_plane``, MODE is
``func`` or ``shift``, and CORNER is ``slow`` (SS), ``typical`` (TT) or
``fast`` (FF).

.. list-table::
   :header-rows: 1

   * - view
     - how it is built
     - what it rests on
   * - GDS (``gds/LEVEL.gds``)
     - the routed level streamed out; the top's has the planes' own GDS
       merged in
     - the kit's SRAMs have no layout, so their cells are empty and the
       chip must merge the SRAMs' layout
   * - netlists (``netlist/LEVEL.v``, ``netlist/LEVEL_supply.v``)
     - written from the routed level, without and with supply pins; the
       planes are instances of ``cresset_plane``
     -
   * - wires (``spef/LEVEL_CORNER.spef``)
     - extracted from the routed level in the hand-off sessions
     - the kit's one set of RC rules, used at every corner, without the
       sign-off's via resistances
   * - constraints (``sdc/LEVEL_MODE_CORNER.sdc``)
     - the project's SDC of the mode, read on the routed level at the corner
       with propagated clocks and extracted wires, and written out resolved
       (see Constraints)
     - the routed clock trees, for the reference pins
   * - abstracts (``lef/LEVEL.lef``)
     - the top's from its routed database, with its M8 and M9 straps as
       supply pins; the plane's is the abstract that the top was built with
     -
   * - timing models (``lib/LEVEL_MODE_CORNER.lib``)
     - one session a mode and corner on the routed database, with
       propagated clocks and extracted wires, from constraints without the
       port drivers; the top's are timed with the plane's model of the same
       mode and corner
     - the SRAMs' typical view; the models leave out the block's path
       exceptions (see Resets at the chip)
   * - Gray report (``reports/gray.txt``)
     - ``make signoff-gray``
     - flat timing of the top with every plane's netlist and parasitics

Every timing figure through an SRAM rests on the kit's typical-only view,
used at every corner with a 10% derate, and is an estimate. The top's
sign-off timing, clock and electrical figures see each plane only through
its timing model and abstract: paths inside the planes are judged in the
plane's own sign-off run and in the flat timing of the whole block, and the
top's IR run counts each plane's current from the plane's own power run.

Gray report
-----------

Every Gray-coded bus of the block is an elastic buffer pointer crossing into
its synchronizer: the write pointer into the core domain and the read
pointer into the lane domain, for both lanes of each of the four planes, 16
buses in all. Each was measured in its own plane copy, in flat timing of
the routed top with every plane's netlist and parasitics.

.. list-table:: Gray buses, all 16 (``make signoff-gray`` in the clean run of ``make signoff`` at 7270daf)
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - worst bit spread at the synchronizer
     - under 200 ps
     - 123.8 ps (``u_plane1``, lane 1, read pointer)
     - 62.3 ps (the same bus)
   * - worst delay, launching flop to synchronizer
     - under 640 ps
     - 170.2 ps (lane 0 read pointer, every plane)
     - 78.4 ps (the same buses)

The write pointers spread 84 to 87 ps at SS and the read pointers 113 to
124 ps: the read pointers launch on the core clock, and the 5% derates on
the top's longer core tree pull their bits' early and late arrivals apart.
The report gives every bus and every bit at both corners, with the layout
files that it read.
