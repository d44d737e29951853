Gray report of every plane copy
===============================

The specification asks for a report of every Gray bus, and the block has
sixteen: the write pointer into the core domain and the read pointer into
the lane domain, for both lanes of each of the four planes. Until now
``make signoff-gray`` timed the routed plane alone and reported its four
buses under the plane's own names. The copies share one layout, but each
sits behind its own branch of the top's clock tree. At SS the core clock
reaches the read pointer flops of ``u_plane0`` 378 to 438 ps after the top's
``clk_core`` port, against 124 to 150 ps after the plane's pin when the
plane is timed alone, so a figure from the plane alone leaves out part of
what a copy sees.

The check now reads the top's final netlist and parasitics with every
plane's netlist and parasitics (``read_spef -path`` for each copy), in the
top's functional constraints, and measures each bus in its own copy. Both
corners take about 25 s together. ``GRAY_LEVEL=plane`` keeps the old
measurement, for use before the top is routed, and then reports the plane's
figures for each copy and says so in the report's header.

Inputs
------

The plane's netlist and SS and FF parasitics come from ``signoff run -j 4
signoff/plane.toml --only slack`` (PASS, setup +90.3 ps, hold +10.2 ps) on
a copy of the routed plane of the first full pass. The top's come from the
top's whole sign-off run of that pass, on a layout whose DEF equals ``build/cresset/final.def`` apart from the order of its GROUPS
section. The kit has one set of RC rules, so the SS and FF parasitics of
each level are the same file. The report gives the path, size and SHA-256
prefix of every file it read.

Results
-------

Run: ``make signoff-gray`` at commit dfe94b9.

::

   plane          lane  pointer  clocks            SS spread  SS delay  FF spread  FF delay  verdict
   u_plane0          0  write    lane0 to core          88.5     154.9       40.6      71.4  ok
   u_plane0          1  write    lane1 to core          85.6     155.4       40.6      71.8  ok
   u_plane0          0  read     core to lane0         105.9     167.2       53.8      77.8  ok
   u_plane0          1  read     core to lane1          95.8     162.9       51.0      76.3  ok
   ...
   u_plane3          0  read     core to lane6         101.5     167.2       49.1      77.8  ok
   u_plane3          1  read     core to lane7          91.3     162.9       46.3      76.3  ok

   PASS gray: 16 buses at SS and FF, worst spread 105.9 ps (u_plane0/g_lane[0].u_buffer.u_read_pointer.gray, SS),
   worst delay 167.2 ps (u_plane0/g_lane[0].u_buffer.u_read_pointer.gray, SS)

.. list-table::
   :header-rows: 1

   * - figure
     - plane alone (before)
     - every copy in the top (after)
   * - buses reported
     - 4, under the plane's names
     - 16, each measured in its copy
   * - worst spread, SS
     - 82.6 ps (lane 0 write pointer)
     - 105.9 ps (``u_plane0``, lane 0 read pointer)
   * - worst spread, FF
     - 37.6 ps (lane 1 write pointer)
     - 53.8 ps (``u_plane0``, lane 0 read pointer)
   * - worst delay, launching flop to synchronizer, SS
     - 167.2 ps
     - 167.2 ps (lane 0 read pointer, every copy)
   * - worst delay, FF
     - 77.8 ps
     - 77.8 ps
   * - worst arrival after the plane's clock pin, SS (the figure judged before)
     - 331.4 ps
     - not judged
   * - time for both corners
     - 4 s
     - 25 s

The read pointers gain the most spread, 30 to 34 ps, because they launch on
the core clock. Spread is the latest late arrival less the earliest early
arrival over a bus's bits, and the 5% derate parts the early and late
launch clocks over the whole core tree, 60 ps apart at ``u_plane0``
(378.3 ps early and 438.1 ps late at SS). The late arrivals alone of that
bus lie within 21.9 ps. The write pointers launch on a lane clock that
reaches the plane about 45 ps after the top's port, and gain 3 to 6 ps. The
delays are the same as the plane's, since the path from the launching flop
to its synchronizer lies inside the plane.

The plane-alone measurement of the new scripts gives the old figures
exactly (82.6 ps and 167.2 ps at SS), so the two methods differ only in
what they read.

The delay that is judged
------------------------

The old report judged each bus's latest arrival counted from the ideal clock
edge at the plane's pin, which includes the plane's launch clock latency.
In flat timing that edge lies behind the top's tree, and a hierarchical pin
does not always report its clock: on the self-test's two-plane top, the
``clk_core`` pins of both planes reported none. The check now judges the
delay as ``set_max_delay -ignore_clock_latency`` counts it, from the
launching flop's clock pin to the synchronizer's D pin, which is how the
architecture states the 640 ps budget. The report still prints each bit's
launch clock and latest arrival, and the old figure stays under 640 ps as
well (331.4 ps worst, plane alone).

Self-test
---------

``make selftest-gray`` now runs three bad inputs, each of which must fail
the check with the right fault. The cut-down plane got a read pointer whose
six nets the test's parasitics make 20 kohm and 50 fF long, beside the write
pointer with one bit behind twelve buffers. Two copies of it sit in a test
top, where the check expects three.

::

   plane alone:     SS: g_lane[0].u_buffer.u_read_pointer.gray delay 705.8 ps
                    SS: g_lane[0].u_buffer.u_write_pointer.gray spread 386.7 ps
   two-plane top:   SS: u_plane1/g_lane[0].u_buffer.u_write_pointer.gray spread 386.7 ps
                    FF: u_plane2/g_lane[0].u_buffer.u_read_pointer.gray missing
   torn line:       SS: build/own/gray/selftest/torn.figures:1: unparsed line

Its first version passed although the check had failed for another reason:
on the two-plane top every core-clocked bit was refused because its plane's
``clk_core`` pin reported no clock, and the test looked only for the faults
it expected. The measurement no longer reads the plane's pins at all.

What failed or was not checked
------------------------------

* The first flat run stopped at the 24th bit with ``path objects do not have
  a pin property``, in the layout tool's path search after many searches in
  one session. The measurement now searches only for paths that end in
  another clock, and turns an error on one bit into a fault of the check.
  Both are in the tools notes.
* Spread compares early with late arrivals on launch clocks that share most
  of their tree, without removing that common path's pessimism, so it
  overstates what silicon can show. We keep the pessimistic figure.
* The functional mode at SS and FF is measured. TT and the shift mode are
  not, since the pointers carry nothing while ``scan_en`` is 1.
* On the self-test's 20 kohm nets the early arrival at FF came out above the
  late one, a negative spread. The check does not treat a negative spread
  as a fault. The routed block has none.
* The whole ``make signoff`` was not run. The plane's inputs come from the
  ``--only slack`` run above, and the top's from its whole sign-off run of
  the first full pass, not from a run of this checkout.
