Hold buffer causes
==================

Release 1.5 signs off with 7,092 hold buffers at the top and 1,396 in each
plane. The global route
stage's hold repair put in 6,178 of the top's and 1,299 of the plane's, and
the ECO the rest (914 and 97). The existing table of hold ends by cause
(``reports/7_groute_hold_causes.txt``) lists about 1,036 ends under the
6 ps margin at the top's fast corner, far fewer than the buffers, so we
traced every buffer back to the check that asked for it.

How it was run
--------------

``make hold-buffer-causes`` (``scripts/hold_buffer_causes.*``, commit
5f4a4cc) reads the release database (``9_final.odb``), finds every cell
that the repairs name ``hold<n>`` and follows its output through the chain
of hold buffers, and through any other logic, to the ends it serves: a
register's D or SI pin, an SRAM or plane pin, or an output port. The stage
that placed a buffer is found by name in ``7_1_groute.odb`` (before the
global route repair), ``7_groute.odb`` and ``8_route.odb`` (before the
ECO). Each end is then timed in all four scenes the way the stage that
placed its buffers timed it:

* global route: ``7_1_groute.odb`` with global route parasitics and the
  plane's slow model in the fast scenes, as the stage reads it,
* ECO: ``8_route.odb`` with ``8_eco_before.spef`` and the plane's fast
  model.

A scene counts when the end's hold slack there is under the stage's margin
(6 and 7 ps at the top, 12 and 10 ps in the plane). The class of the path
is that of the existing table, from the worst path into the end, except
that paths into or out of an SRAM form a class of their own. The timer
gives the SRAM cells no ``is_macro`` property, so the existing classifier
counts those paths among the register paths.

The first readings left most buffers on ends that met their margin, so the
script also replays each stage's repairs: the global route from
``6_cts.odb`` (route, slew repair, setup repair), and the ECO's first round
on ``8_route.odb``. It times the ends again just before the hold repair,
then runs the hold repair itself and sorts its new buffers by whether their
ends were under the margin. A first replay of the global route started
from ``7_1_groute.odb`` and did not match: with the routes read back from
the database, the slew repair put in 927 buffers against the stage's 1,162
and the setup repair found 25 ends short against 490. The replay therefore
routes the tree's database again, as the stage did. The replays reproduce
the stages' own runs exactly: at the top 1,162 slew buffers, 490 ends short of setup, 1,898 hold
ends under the margin and 6,042 hold buffers in the global route, and 68
ends and 837 buffers in the ECO's first round; in the plane 256 ends and
1,299 buffers, and 97 ECO buffers. The global route from the tree's
database gives the same hold slack as the saved ``7_1_groute.odb`` on all
19,660 end and scene pairs of the top.

On release 1.5's build (the clean run of 9edec42), four threads in all::

   make LEVEL=cresset hold-buffer-causes HOLD_CAUSES_BUILD=<release 1.5 build folder>
   make LEVEL=plane hold-buffer-causes HOLD_CAUSES_BUILD=<release 1.5 build folder>

The top took 4 min 50 s, with another layout run sharing the machine (4 min
28 s in an earlier run before the SRAM class was added), and the plane
10 s. The
tables go to ``build/own/hold_buffer_causes/LEVEL/table.txt``.

Top
---

.. list-table:: Top, hold buffers by stage and reading
   :header-rows: 1

   * - stage (margin)
     - under the margin at the stage's start
     - only after the stage's slew and setup repair
     - in neither reading
     - total
   * - placement and tree
     - not timed
     -
     -
     - 132
   * - global route (6 ps)
     - 1,718 on 1,027 ends
     - 1,934 on 800 ends
     - 2,526 on 2,016 ends
     - 6,178
   * - ECO (7 ps)
     - 208 on 69 ends
     - none
     - 706 on 608 ends
     - 914

.. list-table:: Top, global route buffers by class and reading
   :header-rows: 1

   * - class
     - at the start
     - after slew and setup repair
     - neither
   * - register to register (core)
     - 134
     - 1,575
     - 721
   * - port
     - 716
     - 59
     - 972
   * - SRAM
     - 609
     - 107
     - 549
   * - scan between leaves
     - 177
     - 190
     - 187
   * - plane boundary
     - 80
     - 3
     - 95
   * - feedthrough
     - 2
     -
     - 2

.. list-table:: Top, ECO buffers by class and reading
   :header-rows: 1

   * - class
     - at the start
     - neither
   * - plane boundary
     - 114
     - 176
   * - SRAM
     - 70
     - 236
   * - scan between leaves
     - 23
     - 54
   * - port
     - 1
     - 190
   * - register to register (core)
     -
     - 50

Buffers by the scenes under the margin at the global route (the union over
a buffer's ends, at the start and after the earlier repairs)::

   none                    none                     2526
   none                    func_fast+shift_fast     1737
   func_fast+shift_fast    func_fast+shift_fast     1473
   none                    all four                  103
   none                    func_slow+shift_slow       94
   all four                all four                   83
   func_slow+shift_slow    func_slow+shift_slow       80
   func_fast+shift_fast    none                       48
   func_fast+shift_fast    all four                   34

The replayed hold repairs, by whether a new buffer's ends were under the
margin as the repair started::

   stage              ends under margin  buffers  on such ends  on others
   global route                    1898     6042          3602       2440
   ECO                               68      837           205        632

The port paths by port, with the worst slack at the global route's start::

   port           buffers   ends  func_slow  func_fast shift_slow shift_fast
   fwd_in            1022    942       28.7       -1.1       28.7       -1.1
   fwd_out            612    612       67.3       19.8       67.3       19.8
   egress_tready       57     14       44.6       15.2       44.6       15.2
   scan_in             56      9      -56.6      -40.8      -56.6      -40.8

The 132 buffers of placement and the tree (10 and 127 placed, 5 taken out
later) are not among the release's 7,092 and were not timed.

Plane
-----

.. list-table:: Plane, hold buffers by class and reading
   :header-rows: 1

   * - stage (margin)
     - class
     - under the margin at the stage's start
     - in neither reading
   * - global route (12 ps)
     - port
     - 1,192 on 168 ends
     -
   * - global route (12 ps)
     - scan between leaves
     - 88 on 88 ends
     - 19 on 19 ends
   * - ECO (10 ps)
     - scan between leaves
     -
     - 91 on 91 ends
   * - ECO (10 ps)
     - port
     -
     - 6 on 6 ends

The replayed reading puts the same ends under the margin as the first, so
the plane has no buffers of the middle kind. The port paths by port, with
the worst slack at the global route's start::

   port          buffers   ends  func_slow  func_fast shift_slow shift_fast
   lane1_data        574     64     -124.6      -47.0      -29.7      -17.5
   lane0_data        476     64     -139.0      -57.3      -37.8      -23.8
   ctl_seed1          48     16      -46.5      -26.7      -46.5      -26.7
   ctl_seed0          48     16      -45.8      -26.2      -45.8      -26.2
   scan_in            14      4      -52.1      -29.9      -52.1      -29.9
   lane1_am            9      1     -124.4      -47.0      -29.5      -17.5
   lane1_valid         9      1     -122.8      -45.8      -27.9      -16.3
   lane0_am            7      1     -137.6      -56.0      -36.4      -22.4
   lane0_valid         7      1     -136.9      -55.5      -35.7      -21.9

Answers
-------

1. The existing table reads the global route's ends once, before the stage's
   own slew and setup repair, and counts ends, not buffers. The 6,178
   buffers split three ways. 1,718 sit on 1,027 ends that table already
   lists, 1.7 an end, up to 12 on one (``u_regs.acc_addr[9]`` SI from
   ``scan_in[18]``). Of these, 1,555 were asked for at FF alone, 80 at SS
   alone and 83 at both corners, and most are port (716) and SRAM (609)
   paths. 1,934 more sit on 800 ends that met the margin at the stage's
   start and fell under it after the slew and setup repair of the same
   stage, which left 1,898 ends under the margin as the hold repair started.
   They are mostly register to register paths in the core domain (1,575),
   and 1,737 of them were asked for at FF alone. The last 2,526 sit on 2,016
   ends that were under the margin in neither reading. The router's hold
   repair pads ends that already meet its margin (Tools, Layout), and the
   replay shows it doing so with 2,440 of its 6,042 buffers. By class these
   are port 972 (mostly ``fwd_in`` and ``fwd_out`` into and out of the
   feedthrough columns), register to register 721, SRAM 549, scan 187 and
   plane boundary 95. No buffer was asked for by the shift mode alone:
   wherever a shift scene is under the margin, the functional scene of the
   same corner is too. Note that 136 of the 6,178 come from the hold step
   inside the setup repair (135 and 1 in the stage's log), not from the hold
   repair itself. They are counted above by their ends.

2. The four buffers on the worst setup path (``hold31663``, ``hold31664``,
   ``hold35076`` and ``hold35077``, a chain of four in front of
   ``u_egress.read_select[28]`` D) come from the global route. They serve
   that D pin alone, and its hold check from ``egress_tready`` put them
   there, in the fast scenes (``func_fast`` and ``shift_fast``). At the
   stage's start that check read +61.6 ps at FF (+103.9 ps at SS). The
   stage's slew and setup repair then sped up this same path, the top's
   worst at SS, and left the hold check at +0.96 ps at FF (+39.6 ps at SS),
   under the 6 ps margin, so the hold repair added the four buffers
   onto it. The same setup path reads +10.7 ps at SS on the release database
   with the ECO's extraction, against +8.9 ps at sign-off. The register's SI
   pin has five hold buffers of its own, for a scan path from
   ``g_intake[2]`` that read -35.5 ps at FF after the earlier repairs, and
   they are not on the setup path.

3. 1,082 of the plane's 1,396 buffers sit behind the 132 lane-input bits
   (``lane0_data`` 476, ``lane1_data`` 574, valid and marker 32), all from
   the global route, about 8 a bit. Every one of these ends was under the
   12 ps margin in all four scenes. The slow functional scene set the
   count: -139.0 ps (``lane0``) and -124.6 ps (``lane1``) at SS, against
   -57.3 and -47.0 ps at FF and -37.8 and -29.7 ps in the shift mode at SS.
   The 50 ps hold budget of these ports counts from the edge at the
   ``clk_lane`` pin, while the input registers' clock comes after the lane
   tree's insertion delay, which is longest at SS. We take that to be the
   cause, but did not measure the insertion delay in this run. The ECO
   added none here.

4. At the top 222 ends have buffers from both stages (294 from the global
   route and 253 from the ECO), and in the plane 10 ends (22 and 10).

In short, at the top about four in ten of the global route's buffers and
three in four of the ECO's are the repair's own padding, and about three in
ten of the global route's mend hold that the same stage's setup repair took
away. In the plane the lane inputs' slow-corner hold accounts for most of
the count. No change to the flow was tried in this run.

Checks of the script
--------------------

Each failure was seen once on a bad input, with the plane's release build
or a copy of its folder of links:

.. list-table::
   :header-rows: 1

   * - bad input
     - printed (exit 2 from make)
   * - ``9_final.odb`` missing
     - ``FAIL hold-buffer-causes: no .../plane/9_final.odb``
   * - ``8_eco_before.spef`` missing
     - ``FAIL hold-buffer-causes: no .../plane/8_eco_before.spef``
   * - ``7_1_groute.odb`` given as the release (no hold buffer)
     - ``FAIL hold-buffer-causes: no hold buffer found in the release database``
   * - ``7_1_groute.odb`` in place of ``7_groute.odb``
     - ``FAIL hold-buffer-causes: hold740 first appears in the detailed route, which repairs no hold``
   * - one end's lines taken out of the global route reading (table step
       alone, exit 1)
     - ``FAIL hold-buffer-causes: hold740 serves no end with a hold check in any scene (g_lane\[0\].u_rx.word_entry\[57\]$_DFF_P_/D)``

What was not checked
--------------------

* A buffer's stage is found by its name in the stage databases. A name
  that a later stage gave again to a new buffer, after the first one was
  taken out, would be read wrongly. The check against the detailed route
  catches only part of that. The counts per stage equal the stages' logs.
* A buffer that serves several ends (1,056 at the top) counts once, at its
  worst end, and 2,102 reach their ends through other logic. The start
  point is that of the worst path into the end. Other start points into
  the same end are not listed.
* The ECO's second and third rounds (67 and 9 buffers, after a route and a
  new extraction) were not replayed. Their buffers are among the 706 that
  were under the margin in neither reading.
* The replays ran at two threads a session, against the stages' eight and
  four. They reproduced the stages' counts, but are not proven equal cell
  for cell.
* The buffers of placement and the tree were not timed, and nothing was
  timed with sign-off's extraction.
* The tree and global route stages' own table of hold ends by cause still
  counts the SRAM paths among the register paths. It was left unchanged
  here.

Release 1.6 candidate
---------------------

Since release 1.5 the global route and the ECO time FF with the plane's
fast model, read the planes' arcs with an early derate of 0.90, read both
modes' constraints again on their wires and repair hold with
``-hold_missed_only``. The plane's hold repair may use the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), and a held ``HB4xp67`` port buffer stands at
each lane input. The script was brought to the same flow, so that every
timing session and both replays load, derate, estimate and repair as the
stages do. The replayed ECO also splits held ends under the margin, as its
stage does. Delay cells placed by a repair (``hold<n>`` of an ``HB`` cell)
are counted apart from the buffers. The port delay cells (``port_buffer<n>``
of an ``HB`` cell) get a line of their own, since the tree stage placed them
and no hold repair did. The cells that the setup repair places in its own
hold step are listed apart from the hold repair's.

The sessions ran with the Tcl and make files of commit 3e6bb7d and the
tables were made at a8dc68e, three threads, one session after another::

   make LEVEL=cresset hold-buffer-causes HOLD_CAUSES_BUILD=<release 1.6 candidate build folder>
   make LEVEL=plane hold-buffer-causes HOLD_CAUSES_BUILD=<release 1.6 candidate build folder>

The candidate's stage stamps give the same scripts, settings and
constraints as main at 7c9c33b, except that the top's views stamp names an
older ``flow/common/init.tcl``. The top took 4 min 28 s (sessions 268 s)
with two layout runs sharing the machine, and the plane 34 s.

Self-checks
~~~~~~~~~~~

The global route replayed from ``6_cts.odb`` gives the same hold slack as
the saved ``7_1_groute.odb``, within 0.00 ps, on all 6,740 end and scene
pairs of the top and all 1,056 of the plane. The replays reproduce the
stages' own logs:

.. list-table:: Replayed repairs against the stages' logs
   :header-rows: 1

   * - level and stage
     - stage log
     - replay
     - same cell names in the release
   * - top, global route
     - 636 slew buffers, 11 ends short of setup, 25 hold buffers in setup
       repair, 206 ends and 273 buffers in hold repair
     - the same
     - 298 of 298
   * - top, ECO first round
     - 48 slew buffers, 50 ends and 51 hold buffers, hold WNS -1.378 ps
     - the same, -1.378 ps
     - 51 of 52
   * - plane, global route
     - 256 ends and 422 delay cells in hold repair
     - the same
     - 422 of 422
   * - plane, ECO
     - 9 hold buffers in setup repair, none in hold repair
     - the same
     - 9 of 9

The one top cell that the replay does not place is ``hold30318``, put in by
the ECO's second round after a route and a new extraction, which is not
replayed.

Top
~~~

.. list-table:: Top, hold cells by stage and reading
   :header-rows: 1

   * - stage (margin)
     - under the margin at the stage's start
     - only after the stage's slew and setup repair
     - in neither reading
     - total
   * - port delay cells (``HB4xp67``)
     - not timed
     -
     -
     - 1,088
   * - placement and tree
     - not timed
     -
     -
     - 461
   * - global route (6 ps)
     - 274 on 175 ends
     - 8 on 6 ends
     - 16 on 13 ends
     - 298
   * - ECO (4 ps)
     - 50 on 50 ends
     - none
     - 2 on 2 ends
     - 52

Every repair cell at the top is a buffer (``BUFx2`` and ``BUFx4``), because
the top's repairs may not use the delay cells. The port delay cells serve
1,088 port ends, the worst at +7.1 ps at the global route's start. Of the
global route's 298 buffers, 25 come from the setup repair's hold step. The
ECO's buffers are mostly SRAM paths (43), then scan between leaves (6) and
plane boundary (3). No end has buffers of both stages.

Plane
~~~~~

.. list-table:: Plane, hold cells by stage and class
   :header-rows: 1

   * - stage (margin)
     - class
     - cells
     - ends
     - reading
   * - port delay cells (``HB4xp67``)
     - port
     - 132
     - 132
     - not timed
   * - global route (12 ps)
     - port
     - 334 delay cells
     - 168
     - under the margin at the start
   * - global route (12 ps)
     - scan between leaves
     - 88 delay cells
     - 88
     - under the margin at the start
   * - ECO (10 ps)
     - scan between leaves
     - 8 buffers
     - 8
     - in neither reading
   * - ECO (10 ps)
     - port
     - 1 buffer
     - 1
     - in neither reading

The global route's 422 cells are all delay cells (122 ``HB1xp67``, 138
``HB3xp67``, 162 ``HB4xp67``). The ECO's 9 buffers come from the setup
repair's own hold step, which the router runs because the tree has skew on
purpose. It counted 9 ends short at 10.77 ps, above the stage's 10 ps
margin, so that step keeps a margin of its own, which we did not look up.
The lane inputs now fall under the margin in the functional scenes alone
(``lane0_data`` -91.3 ps at SS and -62.0 ps at FF, against +59.5 and
+20.1 ps in shift mode).

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Hold cells placed by the repairs, by class, release 1.5 against the candidate
   :header-rows: 1

   * - level and class
     - global route, 1.5
     - global route, 1.6 candidate
     - ECO, 1.5
     - ECO, 1.6 candidate
   * - top, register to register (core)
     - 2,430
     - 108
     - 50
     - 0
   * - top, port
     - 1,747
     - 3
     - 191
     - 0
   * - top, SRAM
     - 1,265
     - 27
     - 306
     - 43
   * - top, scan between leaves
     - 554
     - 100
     - 77
     - 6
   * - top, plane boundary
     - 178
     - 60
     - 290
     - 3
   * - top, feedthrough
     - 4
     - 0
     - 0
     - 0
   * - top, total
     - 6,178
     - 298
     - 914
     - 52
   * - plane, port
     - 1,192
     - 334
     - 6
     - 1
   * - plane, scan between leaves
     - 107
     - 88
     - 91
     - 8
   * - plane, total
     - 1,299
     - 422
     - 97
     - 9

Release 1.5's figures are the sums over the readings in the sections
above. The release 1.5 run did not list port delay cells. The table prints
the scenes under the stage's margin, at the start and after the earlier
repairs, as follows at the top::

   global route  func_fast+shift_fast                       func_fast+shift_fast                       221
   global route  func_fast+shift_fast                       none                                        22
   global route  func_fast                                  func_fast                                   21
   global route  none                                       none                                        16
   global route  none                                       func_fast+shift_fast                         7
   global route  func_fast                                  none                                         3
   global route  func_fast+shift_fast                       func_fast                                    3
   global route  func_slow+func_fast+shift_slow+shift_fast  func_slow+func_fast+shift_slow+shift_fast    2
   global route  func_slow+func_fast+shift_fast             func_slow+func_fast+shift_fast               2
   global route  none                                       func_fast                                    1
   ECO           func_fast+shift_fast                       func_fast+shift_fast                        47
   ECO           func_fast                                  func_fast                                    3
   ECO           none                                       none                                         2

and in the plane::

   global route  func_slow+func_fast                        func_slow+func_fast                        297
   global route  func_fast+shift_fast                       func_fast+shift_fast                        88
   global route  func_slow+func_fast+shift_slow+shift_fast  func_slow+func_fast+shift_slow+shift_fast   37
   ECO           none                                       none                                         9

At the top, FF asks for every repair cell (``func_fast`` is the scene of the
worst slack for all 350), and SS for only 4. The release 1.5 setup path
from ``egress_tready`` to ``u_egress.read_select[28]`` D reads +81.5 ps at
SS on the candidate and carries no hold cell, only the tree stage's
``port_buffer23200`` (a plain buffer).

Checks of the script after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bad input (plane candidate, or a folder of links to it)
     - printed
   * - ``8_eco_before.spef`` missing
     - ``FAIL hold-buffer-causes: no .../plane/8_eco_before.spef`` (exit 2)
   * - ``7_1_groute.odb`` in place of ``7_groute.odb``
     - ``FAIL hold-buffer-causes: hold873 first appears in the detailed
       route, which repairs no hold`` (exit 2)
   * - a port delay cell's lines taken out of the trace (table step alone)
     - ``FAIL hold-buffer-causes: port_buffer715 has no end in the trace``
       (exit 1)
   * - the ECO replay's list of setup repair cells missing (table step
       alone)
     - ``FAIL hold-buffer-causes: no .../replay_setup_eco.txt`` (exit 1)

What was not reproduced or checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ECO's later rounds were not replayed. At the top that leaves
  ``hold30318`` (second round) outside the replay. The plane ran one round.
* 16 of the top's 273 replayed hold repair buffers serve ends that were not
  under the margin as the repair started, although the repair runs with
  ``-hold_missed_only``. The four we looked at met it by less than 0.4 ps
  at FF (6.04 to 6.35 ps), so the repair's own cells nearby probably pushed
  them under. That was not confirmed.
* The top has 461 hold buffers from placement and the tree, against 132 in
  release 1.5. The logs name 12 from placement and 145 and 309 from the
  tree (466 in all). They were not timed.
* The margin of the setup repair's own hold step was not looked up.
* The port delay cells were not timed against a margin, since no repair
  placed them. Their slack is that of the global route's reading.
* As before, nothing was timed with sign-off's extraction.
