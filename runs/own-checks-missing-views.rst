Own checks on missing final views
=================================

In release 1.3 the utilization, scan and reset checks chose the top's
layout when make read their fragments. They took the final DEF or netlist
if it existed, and otherwise the placed DEF or a netlist written from the
placed database. With the top's final view gone they measured the placed
top and passed, and only the report body named the file. The plane's views
had no such fallback. A missing plane netlist failed scan and xreset with a
FAIL line, but a missing plane DEF stopped util on the layout tool's error,
with no verdict line at all.

The checks now read the final views unless ``TOP_VIEW=placed`` is given,
test every input before they start, and name the layouts or netlists that
they measured in the verdict line. ``make signoff`` runs them with
``TOP_VIEW=final``, so a setting left in the environment cannot reach the
sign-off. A placed run passed with figures that differ from the final
ones (top utilization 37.50% against 41.01%, longest top chain 2,697 flops
against 3,255), which is why its verdict must say what it measured.

We also went through the other own checks. Flat, clocks, Gray, latency and
vt already fail on a missing input. Flat and Gray have modes for layout
work behind variables (``FLAT_LEVEL=plane``, ``GRAY_LEVEL=plane`` and the
netlist of ``make flat-estimate``) whose verdict was the same line as on
the routed top, so the flat, clock and Gray verdicts now name their
netlists too. The hand-off builds its views from the final database through
make and checks them against that database, so it has no fallback and was
left as it is.

How it was run
--------------

The runs used a copy of release 1.3's build with the files that these
checks read: the plane's build folder, and the top's final DEF, final
netlist and placed database. The release build has no placed DEF of the
top, so for the run before the fix we wrote one from the placed database
with the layout tool, since that is what the old util check fell back to.
Each view was moved aside for one run and put back. Before the fix the
checks ran at 088f7a8, after it at c7ee4ce, on two threads::

   make signoff-util THREADS=2
   mv build/cresset/final.def build/cresset/final.def.kept
   make signoff-util THREADS=2
   mv build/cresset/final.def.kept build/cresset/final.def

   mv build/cresset/final.v build/cresset/final.v.kept
   make signoff-scan THREADS=2
   make signoff-xreset THREADS=2
   mv build/cresset/final.v.kept build/cresset/final.v

The plane's ``final.def`` and ``final.v`` were removed in the same way. The
placed runs after the fix had both of the top's final views moved aside::

   make signoff-util signoff-scan signoff-xreset TOP_VIEW=placed THREADS=2

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - view removed
     - 088f7a8
     - c7ee4ce
   * - util
     - none
     - PASS
     - PASS, both DEFs named
   * - util
     - top ``final.def``
     - PASS on the placed DEF (top 37.50%)
     - FAIL, no layout
   * - util
     - plane ``final.def``
     - exit 2, no verdict line
     - FAIL, no layout
   * - scan
     - none
     - PASS
     - PASS, both netlists named
   * - scan
     - top ``final.v``
     - PASS on the placed netlist (chains 87 to 2,697)
     - FAIL, no netlist
   * - scan
     - plane ``final.v``
     - FAIL, no netlist
     - FAIL, no netlist
   * - xreset
     - none
     - PASS
     - PASS, both netlists named
   * - xreset
     - top ``final.v``
     - PASS on the placed netlist
     - FAIL, no netlist
   * - xreset
     - plane ``final.v``
     - FAIL, no netlist
     - FAIL, no netlist

The verdict lines at 088f7a8 with the top's final views removed::

   PASS util: plane 53.97%, top 37.50%, worst region plane_channel_1 47.71%, widest channel 12.000 um
   PASS scan: cresset_plane, 4 chains, 4303 flops, lengths 461 to 1690; cresset, 25 chains, 38873 flops, lengths 87 to 2697
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS

With the plane's DEF removed, util ended on ``util: measuring
build/plane/final.def failed``. The same bare message ended it on any
layout that the layout tool could not read, because the measurement's exit
left the shell before the FAIL line was written. Since 0ecc8db such a run
ends in a FAIL line as well. We gave it a text file as the layout::

   make signoff-util UTIL_PLANE_DEF=README.rst THREADS=2
   FAIL util: the plane's layout README.rst could not be measured
   make signoff-util UTIL_TOP_DEF=README.rst THREADS=2
   FAIL util: the top's layout README.rst could not be measured

The util runs below were repeated at 0ecc8db with the same verdict lines.

At c7ee4ce on the full build::

   PASS util: plane 53.97%, top 41.01%, worst region plane_channel_1 49.95%, widest channel 12.000 um; layouts build/plane/final.def and build/cresset/final.def
   PASS scan: cresset_plane, 4 chains, 4303 flops, lengths 461 to 1690; cresset, 25 chains, 38873 flops, lengths 87 to 3255; netlists build/plane/final.v and build/cresset/final.v
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS; netlists build/plane/final.v and build/cresset/final.v

With each final view removed in turn::

   FAIL util: no layout build/cresset/final.def
   FAIL util: no layout build/plane/final.def
   FAIL scan: no netlist build/cresset/final.v
   FAIL scan: no netlist build/plane/final.v
   FAIL xreset: no netlist build/cresset/final.v
   FAIL xreset: no netlist build/plane/final.v

With ``TOP_VIEW=placed``::

   PASS util: plane 53.97%, top 37.50%, worst region plane_channel_1 47.71%, widest channel 12.000 um; layouts build/plane/final.def and build/cresset/5_place.odb
   PASS scan: cresset_plane, 4 chains, 4303 flops, lengths 461 to 1690; cresset, 25 chains, 38873 flops, lengths 87 to 2697; netlists build/plane/final.v and build/own/scan/cresset_layout.v (written from build/cresset/5_place.odb)
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS; netlists build/plane/final.v and build/own/scan/cresset_layout.v (written from build/cresset/5_place.odb)

Any other value of ``TOP_VIEW`` stops make before a check runs.

The other checks at c7ee4ce failed as follows. Vt and latency had the
final netlist removed. Flat, clocks and Gray ran without the sign-off's
folder, so every input of theirs was missing at once::

   FAIL vt: cannot read a netlist ([Errno 2] No such file or directory: 'build/cresset/final.v')
   FAIL vt: cannot read a netlist ([Errno 2] No such file or directory: 'build/plane/final.v')
   FAIL latency: no netlist build/plane/final.v
   FAIL flat: missing input build/signoff/plane/layout/final.v build/signoff/cresset/layout/final.v ...
   FAIL clocks: plane SS did not run; plane FF did not run; ...
   FAIL gray: missing input build/signoff/plane/layout/final.v

For the new flat, clock and Gray verdict lines we ran only their report
step, on release 1.3's session figures. The report bodies came out as in
the release, apart from the Gray report's constraints path, and the
verdicts now end::

   ... no unconstrained endpoint; cresset on build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v
   ... core skew 35.4 of 100; netlists build/signoff/cresset/layout/final.v and build/signoff/plane/layout/final.v
   ... (u_plane3/g_lane[0].u_buffer.u_read_pointer.gray, SS); flat timing of build/signoff/plane/layout/final.v and build/signoff/cresset/layout/final.v

``make selftest`` passed at c7ee4ce and again at 0ecc8db, with every
check failing its bad input. The util, flat, clock and Gray self-tests now
print the measured files at the end of their FAIL lines. ``make selftest
THREADS=2`` still runs the hand-off self-test at the plane's own four
threads, because the plane's make takes no settings from its caller, so we
held the run to two cores with ``taskset``.

Not run
-------

* The flat, clock and Gray sessions themselves, which need the sign-off's
  folder. Their missing-input runs removed all of their inputs at once,
  not one view at a time.
* ``make handoff`` and ``signoff-handoff``, which rebuild the views and
  measure them again. By reading, the hand-off has no fallback, but it
  copies whatever Gray report it finds without checking its verdict. That
  stands in the plan's known weaknesses.
* ``make signoff``. The change to its own-check loop, which adds
  ``TOP_VIEW=final``, was tested only on a small makefile, where a value
  given to the sub-make overrides one from the environment or the caller's
  command line.
