Timing constraints
==================

Both levels are timed in two modes. In ``func`` the core, lane and cfg clocks
run at their own rates and every crossing between them is bounded. In
``shift`` the tester's slow scan clock reaches every clock port, each port
has a clock of its own with that one waveform, and only the scan chains
matter. Each level and mode has its own SDC, in ps and fF:

.. list-table::
   :header-rows: 1

   * - file
     - level and mode
   * - ``constraints/plane_func.sdc``
     - ``cresset_plane``, func
   * - ``constraints/plane_shift.sdc``
     - ``cresset_plane``, shift
   * - ``constraints/cresset_func.sdc``
     - ``cresset``, func
   * - ``constraints/cresset_shift.sdc``
     - ``cresset``, shift
   * - ``constraints/drivers.tcl``
     - port drivers, sourced by all four

The SDC names only ports, leaf pins and the planes' pins at the top, because
sign-off reads the layout flat and treats each plane as a macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period (ps)
     - setup / hold uncertainty (ps)
     - mode, level
   * - ``core``
     - ``clk_core``
     - 914.286
     - 27 / 8
     - func, both
   * - ``lane0`` to ``lane7`` (top), ``lane0``, ``lane1`` (plane)
     - ``clk_lane{i}``
     - 1279.872
     - 38 / 8
     - func, both
   * - ``cfg``
     - ``clk_cfg``
     - 4000
     - 120 / 8
     - func, top
   * - ``scan_core``, ``scan_cfg`` (top), ``scan_lane{i}``
     - ``clk_core``, ``clk_cfg``, ``clk_lane{i}``
     - 10000
     - 100 / 8
     - shift, both

The lane period is the +100 ppm end of 781.25 MHz, the fastest a lane can
run. All cells and nets get a 5% derate, early and late. Inputs are driven by ``BUFx4f_ASAP7_75t_R``, clock
ports by ``BUFx8_ASAP7_75t_R``, and outputs load 5 fF.

Before the clock tree exists, the clocks are ideal. Once the flow sets
``::clock_tree_built``, the clocks are propagated and the port delays count
from the mean clock arrival at the registers (``at_mean_arrival`` of the
sign-off helper, which adds a ``-reference_pin``). The flow therefore sources
the SDC again after the tree.

The plane's timing model carries the plane's own core insertion delay in
its arcs (120 to 150 ps at SS in ``cresset_plane_slow.lib``, 135 ps in the
middle), and the top's tree later clocks the planes' pins that much ahead of
the top's registers. With ideal clocks at 0 everywhere, synthesis and
placement would see the paths from the planes 135 ps too long and the paths
into them 135 ps too short. So before the tree the top gives ``core`` (and
``scan_core``) an ideal latency of 135 ps, and the planes' ``clk_core`` pins
0. The lane clocks have no register at the top and stay at 0. The plane
itself keeps 0 on every clock.

In both modes' constraints the query for the planes' ``clk_core`` pins has
no ``-quiet``, and the constraints stop with an error unless it finds four
pins. A pattern that matches nothing is only a warning to synthesis and the
timer, so the count is what stops them. It stands outside the part that is
read before the tree, so the sign-off meets it in every run, CI's early runs
included.

SRAM views
~~~~~~~~~~

The SRAMs (``fakeram_256x64``, ``fakeram_256x128``) come with one typical
view whose tables are flat: 218 ps clock to output, 50 ps setup and 50 ps
hold at every slew and load. The same view stands in at SS and FF. We derate
the SRAMs' delays by 10% either way (``set_timing_derate -cell_delay``, early
0.90 and late 1.10) and make their setup and hold times 10% longer
(``-cell_check`` 1.10, early and late, since an early factor under 1 would
shorten the hold time), the sign-off command's rule for an instance with a
typical view only.
For comparison, the kit's ``DFFHQNx1`` moves from 46.9 ps clock to output at
TT to 68.9 ps at SS (+47%) and 33.8 ps at FF (-28%). A real 256-word memory
would move about as much, so the 10% is a floor, not a corner model. Every
SRAM input comes straight from a register and every SRAM output is
registered on return, so what matters is how far the slack on those paths
lets the SRAM's own figures move.

``make sram-slack`` measures it on a routed build. It times the routed top
with propagated clocks and the sign-off's parasitics, setup at SS and hold
at FF, each corner in a session of its own, and prints the worst slack into
and out of each of the 16 SRAMs. The tree clocks the SRAMs early (a sink
offset of -70 ps in the tree stage), which costs setup into them and hold
out of them, and the table gives each SRAM's clock arrival against the mean
of the core registers at SS (407.7 ps). It stops on a missing input, on a
listed SRAM that the layout lacks and on an SRAM that is not listed. On
release 1.4's build (the clean run of 7270daf, whose layouts are those of
release 1.3) it gives, in ps, the same table as on release 1.3's:

.. list-table::
   :header-rows: 1

   * - SRAM
     - view
     - clock at SS
     - setup in
     - setup out
     - hold in (FF)
     - hold out (FF)
   * - ``u_cell_ram0``
     - 256x128
     - -4.2
     - 341.4
     - 429.0
     - 21.3
     - 177.0
   * - ``u_cell_ram1``
     - 256x128
     - -14.4
     - 408.5
     - 568.1
     - 18.6
     - 148.4
   * - ``u_cell_ram2``
     - 256x128
     - -42.4
     - 422.6
     - 397.3
     - 22.8
     - 158.7
   * - ``u_cell_ram3``
     - 256x128
     - -33.1
     - 376.7
     - 468.2
     - 23.3
     - 164.6
   * - ``u_cell_ram4``
     - 256x128
     - -4.6
     - 360.6
     - 425.3
     - 20.5
     - 175.5
   * - ``u_cell_ram5``
     - 256x128
     - -34.1
     - 478.4
     - 573.5
     - 15.9
     - 123.1
   * - ``u_cell_ram6``
     - 256x128
     - -39.2
     - 295.0
     - 391.8
     - 24.9
     - 159.7
   * - ``u_cell_ram7``
     - 256x128
     - -33.7
     - 360.7
     - 479.3
     - 14.9
     - 162.6
   * - ``u_ctx_ram0``
     - 256x64
     - -31.7
     - 333.1
     - 493.5
     - 29.8
     - 130.7
   * - ``u_rob_ram0``
     - 256x64
     - -45.3
     - 309.4
     - 539.7
     - 44.1
     - 140.3
   * - ``u_ctx_ram1``
     - 256x64
     - -43.0
     - 312.9
     - 536.9
     - 28.2
     - 125.7
   * - ``u_rob_ram1``
     - 256x64
     - -46.6
     - 348.5
     - 530.9
     - 40.4
     - 133.4
   * - ``u_ctx_ram2``
     - 256x64
     - -50.2
     - 268.2
     - 509.8
     - 29.3
     - 122.2
   * - ``u_rob_ram2``
     - 256x64
     - -48.3
     - 378.9
     - 542.0
     - 29.0
     - 122.1
   * - ``u_ctx_ram3``
     - 256x64
     - -50.8
     - 275.8
     - 518.1
     - 28.3
     - 125.6
   * - ``u_rob_ram3``
     - 256x64
     - -46.2
     - 283.5
     - 442.4
     - 29.2
     - 133.2

The open timer, run by the same script on the sign-off's own database,
gave every figure within 0.8 ps. The worst of each column is the room that
the SRAM's view had on release 1.4's build before a path fails:

.. list-table::
   :header-rows: 1

   * - figure of the view
     - corner
     - as timed (derated)
     - the worst path fails at
     - against the view's typical value
     - worst SRAM
   * - clock to output, late
     - SS
     - 239.8 ps
     - 631.6 ps
     - +190% on 218 ps
     - ``u_cell_ram6``
   * - setup time
     - SS
     - 55.0 ps
     - 323.2 ps
     - +546% on 50 ps
     - ``u_ctx_ram2``
   * - clock to output, early
     - FF
     - 196.2 ps
     - 74.1 ps
     - -66% on 218 ps
     - ``u_rob_ram2``
   * - hold time
     - FF
     - 55.0 ps
     - 69.9 ps
     - +40% on 50 ps
     - ``u_cell_ram7``

On release 1.4's build the SRAMs could be 47% slower at SS, as the flop
is, in clock to output and in setup with a wide margin, and 28% faster at FF
in clock to output. The hold time into the SRAMs was the tight side, and the
14.9 ps of slack into ``u_cell_ram7`` covered a hold time up to 40% above
the typical view's.

Release 1.6 clocks each SRAM through a clock gate on ``ce``, and its
sign-off (``make signoff`` in a clean checkout of 05c2f3d) reads hold
+0.8 ps at FF into ``u_cell_ram1``, on the cell buffer's write data. With
the hold time timed at 55.0 ps, that path fails at 55.8 ps, which is 1.5%
above the derated view and 12% above the typical view's 50 ps. So a real
SRAM's hold time at FF may be only about a tenth above the typical view's.
The two tables above are release 1.4's and were not measured again on
release 1.6. All these figures are estimates, because they rest on the
typical-only views with the 10% derate, and a real SRAM's hold time at FF
is not known from them.

Slew
~~~~

Liberty's own limit of 320 ps is the last point of the kit's tables, so it
bounds nothing that the tables can still describe. We limit data
transitions to a quarter of the core period, 228 ps, in every mode at both
levels (``set_max_transition -data_path 228``). At that slew a receiving
``BUFx4f_ASAP7_75t_R`` with 5 fF of load takes about 71 ps at SS against
28 ps for a sharp input, so one slow edge costs at most about 5% of the
cycle, and a wire that needs more than that gets a repeater. Clock paths are not given an
SDC limit. The sign-off command holds clock-pin slew to 60 ps at TT, and the
tree is built to that.

The drivers sit in ``drivers.tcl``, which the SDC sources unless the
environment holds ``SDC_NO_DRIVERS``. The plane's timing views are written
with it set, because the model writer adds the clock port's driving cell to
every arc (about 25 ps on ASAP7), which the top would then count twice.

Port budgets at the top
-----------------------

The top's budgets are the specification's. Each counts from the mean clock
arrival at the top's registers of that clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
   * - ``lane{i}_data``, ``lane{i}_valid``, ``lane{i}_am``
     - ``lane{i}``
     - 512 / 50
     -
   * - ``egress_tdata``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``
     - ``core``
     -
     - 411 / 0
   * - ``egress_tready``
     - ``core``
     - 457 / 0
     -
   * - ``status0`` to ``status3``
     - ``core``
     -
     - 457 / 0
   * - ``fwd_in``, ``fwd_out``
     - ``core``
     - 320 / 0
     - 320 / 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``cfg``
     - 2000 / 0
     - 2000 / 0
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 100 / 0
     - 100 / 0

The lane inputs are the exception to the mean arrival. The top has no lane
register, so there is nothing to take a mean over. At the top the 512 ps and
50 ps count from the ideal edge of ``clk_lane{i}`` at the block's port
(``-clock lane{i}`` with no reference pin). The paths run through the top's
port buffer and wire to the plane's pin and end in the plane's timing
model, whose setup and hold arcs carry the plane's own lane insertion delay
from its ``clk_lane`` pin. Inside the plane the same budgets count from the
edge at the plane's ``clk_lane`` pin. The two levels meet at the plane's
pins: at the top the clock's own path from the block's port to the plane's
``clk_lane`` pin is propagated like any clock path, so its delay counts for
the lane input's setup and against its hold.

Plane budgets
-------------

The plane's budgets are kept in ``signoff/plane.toml``, since they are ours
to choose and not part of the specification. They follow from the top's.

The lane inputs keep the top's 512 ps maximum and 50 ps minimum, but count
from the ``clk_lane`` pin (``against = "pin"``) rather than from the mean
arrival. That is the same edge from which the top times them, so the two
levels agree. With up to 350 ps of lane insertion behind the pin, the 50 ps
minimum leaves a hold shortfall of about 300 ps at the input registers, which
the plane repairs itself. Its input registers sit on an early branch of the
lane tree for that reason.

The core-side ports split one core cycle between the plane and the top at
the plane's north edge. The outputs (``cell_*``, ``state_*``) leave boundary
registers, and the ``ctl_*`` seeds come from the top's register file. Of the
914.3 ps cycle, 27 ps go to uncertainty, which leaves 887.3 ps for both sides.
The distances come from the floorplan document (sections Planes, Regions and
Clock), and the wire delays from the kit's M6 values of 11.9 ohm/um and
0.176 fF/um.

.. list-table:: Plane outputs to the top's intake (``cell_*``, ``state_*``)
   :header-rows: 1

   * - part
     - estimate (ps)
   * - plane: clock to output of a boundary register, with the port buffer
     - 115
   * - plane: boundary register later than the mean arrival
     - 40
   * - top: wire from ``u_plane0`` to the east staging (about 310 um with repeaters)
     - 150
   * - top: ``cell_valid`` through the intake's cell control (8 gates in our synthesis of the top)
     - 315
   * - top: clock skew across planes (requirement)
     - 100
   * - top: setup of a slot clock gate or register
     - 40

The data bits need 150 + 100 + 40 = 290 ps at the top, and the valid and
start of a cell need 315 + 100 + 40 plus about 100 ps of wire to the intake's
control, about 555 ps. The plane itself needs 155 ps. We give the top 640 ps
as the output delay, which leaves the plane 887.3 - 640 = 247 ps. The margins
are then about 90 ps on each side, before the 5% derate takes about 30 ps at
the top. The minimum output delay is 0: the plane keeps its outputs steady
until its own mean clock arrival, and the top repairs any hold beyond that
on its side of the pin.

.. list-table:: Seeds from the top's register file (``ctl_*``)
   :header-rows: 1

   * - part
     - estimate (ps)
   * - top: clock to output of ``u_regs``
     - 75
   * - top: wire from the register port (west end) to ``u_plane3`` (about 350 um with repeaters)
     - 180
   * - top: clock skew across planes
     - 100
   * - plane: port buffer, the seed hash (four levels of XOR) and setup
     - 230

The top needs about 355 ps, or 375 ps with the derate, and the plane about
230 ps. We set the input delay to 550 ps, which leaves the plane 337 ps. The
seeds only change while the context table is disabled, but they are still
timed as ordinary single-cycle inputs. The minimum is again 0.

The top is routed now, but these estimates have not been replaced by the
measured arrival at each plane pin. The budgets are unchanged, and both
levels meet them at sign-off (Checks run below).

Exceptions
----------

Every exception stands in the SDC with its reason right above it. There is
no multicycle path, no clock group and no disabled arc. The one false path
inside a clock is the hold check of each reset port, which carries an input
delay on its own domain's clock, and a formal proof covers it (Resets
below).

.. list-table::
   :header-rows: 1

   * - exception
     - where
     - reason
     - proof or test
   * - ``set_case_analysis 0 scan_en``
     - both levels, func
     - the chains shift only in shift mode
     - the interface specification requires ``scan_en`` low in functional mode
   * - ``set_case_analysis 1 scan_en``
     - both levels, shift
     - every scan flop takes its scan input
     - the scan shift simulation through every chain
   * - ``set_case_analysis 1`` on every reset port
     - both levels, shift
     - the tester holds the resets inactive while the chains shift
     - the scan shift simulation, which shifts every chain with the resets
       (and every other functional input) unknown
   * - ``set_max_delay 240 -ignore_clock_latency`` and ``set_false_path -hold``
       from ``rst_core_n``, ``rst_lane0_n``, ``rst_lane1_n``
     - plane, func
     - asynchronous reset pins that reach only reset synchronizers; the
       plane's share of the 640 ps release bound
     - sign-off crossings, scheme reset; the reset release proof
       (``make formal-reset``, with ``formal-reset-bad`` as its bad input)
   * - ``set_max_delay 640`` from ``rst_core_n``, ``rst_cfg_n`` to the top's
       own synchronizers, ``set_max_delay 400`` from ``rst_core_n`` and
       ``rst_lane*_n`` to the planes' ``rst_*`` pins, each with
       ``set_false_path -hold`` on the same ``-from`` (and, into the planes,
       the same ``-to``)
     - top, func
     - asynchronous reset pins into the top's reset synchronizers and into the
       planes; the top's share of the bound into the planes
     - sign-off crossings, schemes reset and other; the reset release proof
   * - ``set_max_delay -ignore_clock_latency`` (640 ps in the plane, 914.286
       ps at the top, as in func) and ``set_false_path -hold`` between each
       lane's scan clock and ``scan_core`` (plane), and between ``scan_cfg``
       and ``scan_core`` (top), both ways
     - both levels, shift
     - the functional crossings, which carry no shift data: every chain stays
       in one domain and ``scan_en`` at 1 selects the scan input at every
       scan flop
     - the scan shift simulation through every chain (``make signoff-scan``);
       the crossings are timed in func
   * - ``set_max_delay 640 -ignore_clock_latency`` and ``set_false_path -hold``
       between ``lane0`` and ``core``, and between ``lane1`` and ``core``, both ways
     - plane, func
     - Gray pointers, the flush handshake and the overflow flag through
       two-flop synchronizers, and elastic buffer words read behind the
       synchronized write pointer
     - sign-off crossings (synchroniser and qualified); the formal proof of
       the offset Gray code at every depth from 12 to 24
   * - ``set_max_delay 914.286 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``cfg`` and ``core``, both ways
     - top, func
     - the register port's four-phase handshake through two-flop
       synchronizers, with address, data and read data held for the whole
       handshake
     - sign-off crossings (synchroniser and qualified); the bench's register
       port runs

The bounds are set between clocks, not on named registers, so that they hold
whatever names synthesis gives the synchronizers. Between a lane and the core
only the structures in the table cross (the crossings check lists every
crossing and fails on one without an entry). The 640 ps bound is the
specification's limit for a Gray bus and the plane's longest
``set_max_delay``. It is short enough that an elastic buffer word has settled
before the pointer that covers it has passed its synchronizer, which takes at
least one full core cycle. The register port uses one core period, because
the request needs at least one core cycle through its synchronizer before the
core takes the held address and data, and the read data waits for the
acknowledge in the same way on the cfg side.

Resets
~~~~~~

A release must reach every reset synchronizer of the block within 640 ps of
the block's reset port, well within a core cycle. The bound is shared between
the levels so that the two shares add up to it: the top takes 400 ps from
its ports to the planes' reset pins, and the plane 240 ps from its pins to
its synchronizers. The top's own synchronizers have the whole 640 ps. The
routed plane needs far less than its share (the plane's sign-off run gives
the figure).

Each reset pin also has a zero input delay on the clock of its own domain
(``rst_core_n`` on ``core``, ``rst_cfg_n`` on ``cfg``, ``rst_lane{i}_n`` on
``lane{i}``), because the planes' timing models turn their reset recovery
checks into setup checks, which count as unconstrained behind a port
without a delay. The bounds above still decide every reset path. The hold
(removal) check of these paths is left out. Assertion is asynchronous, and
at the release a removal violation can only make the first stage of a
synchronizer take the release one edge later. The reset release proof
(``tests/formal/reset``, record in the runs folder) shows that the
synchronizer's output then still rises once, on a clock edge, two or three
edges after the release, and is never unresolved, because the second stage
still has 0 at its input at the first edge. The sign-off crossings check
shows that every reset port reaches only reset synchronizers.

Each hold exception names the same start points as its bound. Into the
planes this matters: ``set_false_path -hold -to`` the planes' reset pins
alone would also take the hold check from any later driver of those pins
(a reset gate or a test multiplexer, say) without a word. The top's hold
exception therefore has the ``-from`` of its 400 ps bound, ``rst_core_n``
and ``rst_lane*_n``, so that only the paths from those ports lose their
hold check.

In shift mode
the tester holds every reset inactive (``set_case_analysis 1``), so no
reset path is timed there; timed with the 4 ns shift budget, a lane reset
into the plane's core-side synchronizer ran into the 640 ps crossing
bound.

Scan
----

In shift mode the tester drives one scan clock at every clock port, so the
chains of all domains shift together, and ``scan_en`` is held at 1. Each
clock port has a clock of its own (``scan_core``, ``scan_cfg``,
``scan_lane{i}``), all with a period of 10 ns and the same waveform, so
that every domain's chains are timed against their own tree and the
functional crossings between domains can be left out. Before these clocks
were split, one clock ``scan`` timed the register port's paths into the
core as paths within one clock, and the top's tree stage had to chain 16 to
18 buffers at the ``clk_cfg`` root to give them hold. Every input and output
has a budget of 4.0 ns maximum and 0 minimum against the mean arrival of its
own domain's scan clock, and the lane ports and lane chains at the top count
from the ideal edge of their lane's scan clock, as in func. The scan ports are declared in the RTL, and the
chains are stitched in the layout, so they are listed under ``[[inserted]]``
with ``scan_en`` held at 0 for the functional comparisons.

In functional mode the chain ports are idle but still timed, each against the
clock of its own chain with a nominal budget of 100 ps. That needs no
exception and keeps arcs for them in the plane's timing views, which the
top's shift mode times through.

.. list-table::
   :header-rows: 1

   * - chain
     - clock in func
   * - plane 0, top ``4p``
     - ``lane0`` of the plane, ``lane{2p}`` at the top
   * - plane 1, top ``4p+1``
     - ``lane1`` of the plane, ``lane{2p+1}`` at the top
   * - plane 2 and 3, top ``4p+2``, ``4p+3``, 16 to 23
     - ``core``
   * - top 24
     - ``cfg``

Sign-off configurations
-----------------------

``signoff/plane.toml`` and ``signoff/cresset.toml`` include the locked limits
and add what follows the implementation: the two modes, the plane's port
budgets, the crossings, the scan ports and the flow's results.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - final layout
     - GDS
     - views for the top
   * - plane
     - ``build/plane/synth.v``
     - ``build/plane/final.def``
     - ``build/plane/final.gds``
     - ``build/plane/views/cresset_plane.lef`` and
       ``cresset_plane_{slow,typical,fast}.lib``
   * - top
     - ``build/cresset/synth.v``
     - ``build/cresset/final.def``
     - ``build/cresset/final.gds``
     -

The views folder is the variable ``plane_views``, so an early run of the top
can be pointed at views written from any plane database
(``-D plane_views=FOLDER``).

Checks run
----------

The sign-off judges the constraints in its sdc, constrained, exceptions,
crossings and slack checks, at both levels, in both modes and at three
corners. In release 1.4's clean run of 7270daf (``make signoff``, record in
Runs, Release 1.4), on the layouts of release 1.3, every one of them passed
at both levels. The figures
below are those of each level's report (``build/signoff/LEVEL/report.json``),
under the check and item or figure named in the first column.

.. list-table::
   :header-rows: 1

   * - check (item or figure)
     - plane
     - top
   * - ``sdc``
     - 24 items pass, the periods of ``clk_core`` and both lanes at their
       targets
     - 29 items pass, with ``clk_cfg`` and all eight lanes
   * - ``constrained`` (``timed_endpoints``)
     - 19 items pass on 17,762 endpoints; the reset ports are timed by
       their ``set_max_delay`` alone
     - 19 items pass on 95,228 endpoints, with the same note for all ten
       reset ports
   * - ``exceptions`` (``exceptions``, ``excepted_endpoints``)
     - 17 exceptions on 684 endpoints, each with its reason and matching
       paths, no blanket exception
     - 15 exceptions on 372 endpoints, the same
   * - ``crossings``, functional mode
     - 3,164 crossings, none unlisted: 14 reset (``rst_core_n``), 24
       through the Gray write pointers' synchronizers, 6 through the flush
       request's, 3,120 qualified (the elastic buffer entries)
     - 99 crossings, none unlisted: 4 reset and 12 other from
       ``rst_core_n``, 2 through the register port's request synchronizer,
       81 qualified by the register port's handshake. The crossings inside
       the planes are not seen here.
   * - ``slack``, worst setup (SS) and hold (FF) in the functional mode
     - +88.4 ps (output ``cell_word[127]``) and +16.6 ps
     - +8.9 ps (``egress_tready`` into ``u_egress.read_select[28]``) and
       +7.0 ps (``u_plane3/cell_word[60]`` into staging slot 2 of intake 3)
   * - ``slack``, reset recovery (SS)
     - +229.2 ps (``rst_lane1_n``)
     - +472.7 ps (``rst_core_n``)
   * - ``slack``, worst setup (SS) and hold (FF) in the shift mode
     - +255.9 ps and +16.6 ps
     - +465.2 ps and +7.0 ps

The crossings check searches the functional mode only, since the shift mode
only shifts the chains. Flat timing across the hierarchy (``make
signoff-flat`` in the same run) gives +8.63 ps of setup at SS and +5.63 ps
of hold at FF in the functional mode, with no unconstrained endpoint. The
SRAM figures of ``make sram-slack`` are in SRAM views above.

Hold margins
------------

Hold is repaired twice: on the global route's wires and again on the
extracted route, in the ECO stage. The tree stage repairs setup only, and
sorts its hold ends by cause for the run records. Each margin is the gap
that the next reading was measured to take away, so the global route's is
the larger, and an end that its repair meets is not repaired again in the
ECO:

.. list-table::
   :header-rows: 1

   * - level
     - global route
     - ECO (extracted)
     - plane outputs, both stages
   * - top
     - 6 ps
     - 4 ps
     - 5% more early derate on the plane's arcs, about 5.6 ps at FF
   * - plane
     - 12 ps
     - 10 ps
     - (no blocks)

At the top, sign-off read hold ends up to 2.7 ps worse than the ECO stage
left them in the first layout with these margins (``u_egress.g_entry[2]
.value[101]`` into ``g_entry[5]``, +3.6 ps in the stage and +0.9 ps at
sign-off), and 1.7 ps worse in release 1.2 (-1.5 against +0.2 ps), so the
ECO keeps 4 ps. From the global route's wires to the extraction, hold
moved by under 2 ps, so the global route keeps 2 ps more. Flat timing read the worst end from a plane into a staging
slot 5.1 ps worse than the ECO stage had left it (-0.65 against +4.4 ps) in
trial T14 of the fourth closure pass, and 2.8 ps worse in release 1.2's
layout. That gap is in the plane's timing model, so only the ends behind
the planes get it. Both repairs read the planes' arcs with an early derate
of 0.90 in place of the constraints' 0.95, which takes about 5.6 ps from
the 112 ps clock to ``cell_crc_ok`` at FF. Until release 1.5 the ECO kept
7 ps at every end and the global route 6 ps, so every end between the two
was repaired twice. In the plane, hold inside a block reads 4 to 6 ps worse
in flat timing than in the block's own run, so the plane keeps that much on
top of the sign-off gap.

Both repairs time the fast corner with the plane's fast model. With the
slow model at FF, the plane's outputs come about 110 ps late (clock to
``cell_crc_ok`` 221.9 ps against 112.0 ps), which hid the plane-to-staging
ends from the global route's repair until release 1.5. Placement and the
tree still read the slow model at both corners. With the fast model in
every stage, the placement and tree changed so much that the top no longer
met setup after routing (Runs, Top: second closure pass).

The layout tool's hold repair also pads ends that meet the margin, against
coupling and variation. The flow turns that off (``tools/layout.tcl``),
because the margins above are measured against sign-off. In the plane's
ECO stage the padding had put in 105 buffers with no end under the margin.

Since both modes hold ``scan_en`` at a constant, the layout tool gives its
tree no slew and no repair sees it, while sign-off's slew check measures it
against Liberty's 320 ps (611 ps in the release run). The ECO stage
therefore repairs slew and load with the functional mode's case analysis on
``scan_en`` lifted, and puts it back before any timing repair.

At the top, hold repair keeps to the cells that every other repair may use.
With the kit's delay cells (``HB3xp67``, ``HB4xp67``) it needed fewer cells,
but the router then left 40 to 100 violations at the SRAM channels' ends,
most on the repair's own nets (Runs, Top: closure). At the top,
``HB4xp67`` serves only as the port buffer of ``fwd_in``, whose 0 ps hold
budget it covers without an added cell. The plane has no SRAMs, and its
hold repair uses ``HB1xp67`` to ``HB4xp67``.

The repair stages read both modes' constraints again after each new
reading of the wires (global route, extraction). The port budgets count
from the register nearest the mean clock arrival, which the constraints
pick when they are read. Read before the wires, the flow counted the
``egress_tready`` paths 20 ps better than sign-off did (Runs, Top: fifth
closure pass, trial T18).

Open points
-----------

* The plane's views are written in functional mode, where ``scan_en`` is a
  constant, so the top's shift mode has no arc for ``scan_en`` into the
  planes.
* The budgets between the planes and the top are still the estimates of
  Plane budgets. The measured arrivals at the plane pins have not been
  compared with them.
* Hold into the SRAMs at FF covers a hold time only 12% above the typical
  view's in release 1.6 (+0.8 ps into ``u_cell_ram1``, SRAM views), and the
  views say nothing of a real SRAM's hold.
* The count check on the planes' ``clk_core`` pins holds the number of
  planes, not their names. A renamed instance that still matches
  ``u_plane*`` passes it (Runs, Top constraints: the planes' clock pins on
  a renamed plane).
* The port budgets that count from the mean clock arrival name a register
  when the constraints are read. The flow's stages after the tree read them
  before the wires, so the flow can count from another register than the
  sign-off does. In trial T18 that put the ``egress_tready`` paths 20 ps
  apart (Runs, Top: trials without the core reset's direct path into the
  lane hold). The release's layout passes at sign-off, and the flow is
  unchanged.
