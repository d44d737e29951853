Top: first route
================

The top now goes from its tree (Top: first clock tree) through global route
(``7_groute``), detailed route (``8_route``), an ECO stage on the routed
database (``8_eco``) and the final DEF and GDS, with the planes' own GDS
merged in and the SRAMs as abstracts (``make LEVEL=cresset final``, eight
threads). Signal routing stays within M2 to M7, with pin access on M1, and
M8 and M9 carry the supply mesh.

Global route
------------

With the layer adjustment of 0.3 that the plane uses, the first global
route over the tree left 15,020 overflowing tracks, 14,762 of them on M6,
the only horizontal layer over the planes and SRAMs. The overflow sat at the
ends of the SRAM columns (y 95 and 178) and in the SRAM channels at x 80 to
100, 140 to 180 and 300 to 340. Taking the tree's nets off the non-default
rule and using the platform's own adjustment of 0.25 brought the first
route to 10,513 to 15,563 tracks, and detailed routing then closed every
time (14,260 violations in the first pass, none after the fifth). DR-12
asked for a global route with no overflow; that is met after placement
(3,147 nets for 3,361 tracks on the worst line, no overflow without
adjustment) and not after the tree and hold repair.

Detailed route
--------------

The first detailed route left six violations at the reorder SRAMs' top pin
(``u_rob_ram0`` to ``3``), 12 nm below the context SRAM stacked on it: a
metal spacing fault against the upper SRAM's obstruction and a short. The
extraction then refused the layout (RCX-0577). The two SRAMs of a column now
stand 0.576 um apart (12 M4 tracks). A first gap of 0.54 um put the upper
SRAM's pins off the M4 tracks, and 556 pins had no access point (DRT-0073).

ECO stage
---------

``8_eco`` repairs setup and hold once more on the extracted route, splits
hold endpoints off nets that the flow holds (such as a scan input on a
feedthrough wire, which repair may not change) behind a buffer of their own,
routes the changed nets again and puts the fill back. On the first route it
took setup from -97.4 to -2.2 ps, and the split mended the last 19 hold
endpoints (-32.4 ps at the fast corner to +0.8 ps).

First sign-off run and what followed
------------------------------------

The first whole sign-off run of the top (on that layout) passed routing,
macros, grid, LVS, gate simulation, bench, coverage and equivalence, and
failed these:

::

   fail cells: 58315 cells (at most 57000), buffers and ties aside; 38000 planned
   fail slew/func/SS: 1012 pins over; worst feed_repeater_899/A 0.7451 ns (at most 0.32)
   fail port_buffers: 1623 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.000635 ns, u_plane3/cell_h1[6] to g_intake[3].u_intake.head_h1[6]
   fail drop/VDD: 2.739 % (at most 2), 19.2 mV at hold24542 (3.051, 75.33)
   fail drop/VSS: 3.9814 % (at most 2), 27.9 mV at hold23127 (7.695, 2.7)

Two of these were mended in the flow before the next run:

* Every port that switches now gets a buffer beside its pin in the tree
  stage (2,872 of them). Placed where the tool chose, next to the logic, the
  same buffers had doubled the first global route's overflow.
* The feedthrough had one repeater a bit in the middle channel, so each half
  was 200 um of M6. It now has one in each of the three channels between the
  planes. Releasing the held feedthrough wires to the repair instead cost
  5,400 buffers and doubled the overflow (27,087 tracks), and the global
  route stopped (GRT-0116).

.. list-table:: Summary lines of the stages (ps, after each stage's repair)
   :header-rows: 1

   * - layout
     - stage
     - WNS slow
     - hold slow
     - hold fast
   * - first route
     - ``8_route``
     - -97.4
     - -29.5
     - -32.4
   * - first route
     - ``8_eco``
     - -0.3
     - +14.6
     - +0.8
   * - port buffers, three repeater columns
     - ``6_cts``
     - +4.9
     - -101.5
     - -74.6
   * - port buffers, three repeater columns
     - ``8_route``
     - -5.8
     - -80.9
     - -56.4
   * - port buffers, three repeater columns
     - ``8_eco``
     - +2.5
     - +23.3
     - +3.5

In the last layout the tree and route stages leave hold misses of up to
101.5 ps, and the ECO stage's split mends them (18 endpoints on held nets);
which endpoints they were was not looked at stage by stage. Hold
repair added about 19,000 buffers over the stages of that layout (11,728 at
the tree, 4,381 at global route, 2,908 after detailed route, 119 in the
ECO), which is most of the growth of the top's own cells.

Whole sign-off run of the final layout
--------------------------------------

With the lane ports buffered too and slew repair in the ECO stage (commit
22b3a41), the top ended its ECO stage at WNS +0.8 ps, hold +6.8 ps slow and
+0.2 ps fast, with no routing violation. Its whole sign-off run (one hour
at eight threads, most of it in the clock audit and DRC) ended SIGNOFF FAIL
on these items, each now in ``signoff/pending``:

::

   fail cells: 58571 cells (at most 57000), buffers and ties aside; 38000 planned
   fail slew/func/SS: 89 pins over; worst feed_repeater_468/A 0.4721 ns (at most 0.32)
   fail hold/func/FF: -0.001529 ns, u_feedthrough.west[474]$_DFF_P_/QN to u_regs.rdata_core[12]$_DFFE_PP_/SI
   fail drop/VDD: 2.5767 % (at most 2), 18 mV at port_buffer17171 (2.403, 54.27)
   fail drop/VSS: 3.0499 % (at most 2), 21.3 mV at port_buffer18901 (2.403, 2.7)
   fail port_skew/func/SS/core: 0.10089 ns (at most 0.045714), u_feedthrough.west[1071]$_DFF_P_/CLK at 0.291, mean 0.3919
   fail slew/func/TT: 85.583 ps (at most 60), u_feedthrough.west[102]$_DFF_P_/CLK; 273 of 21878 pins over

Setup passes (+11.9 ps at SS), and so do routing, DRC, LVS, equivalence,
the RTL and structure checks, crossings, gate simulation, the grid, power
(175.6 mW), coverage (100% of lines and branches) and mutants (93.3%, 95.0%
in control logic). The port buffers cleared the 1,623 ports of the first
run. What the items point to:

* The clocks items come from the early branches of the west feedthrough
  column (Top: first clock tree): sign-off holds port registers to 5% of the
  period around the mean arrival. The port buffers now give ``fwd_in`` its
  hold, so the branches can go.
* The slew misses are all on the feedthrough's outer wires, about 130 um
  from a flop to the first repeater and from the last repeater to a flop.
* The IR drop is worst at the west edge, among the feedthrough column's
  flops and buffers.
* The two hold ends are scan inputs behind a feedthrough flop, where the
  layout tool read +0.2 ps and sign-off -1.5 ps.

Pictures: ``cresset-first-route.png`` (top) and ``plane-signoff.png``
(plane), from ``make LEVEL=cresset build/cresset/picture_final.png`` and
the same for the plane.

Rebuilt in a clean clone of commit 77361bb with ``make LEVEL=cresset final
netlist views`` (which builds the plane first), both levels' final DEFs came
out identical to the ones signed off here, byte for byte; the GDS files
differ only in their header's date. ``make signoff`` as one run, from a
clean checkout through both sign-off runs and the own checks, has not been
made: its parts were run one after another in the working tree.
