Top: second closure pass
========================

The release run (flow at c5fc333, Top: closure) left three of the top's
sign-off checks open: ``electrical`` (648 pins over their slew limit at SS,
worst 611 ps, on the ``scan_en`` tree), ``slack`` (hold -2.0 ps at FF on two
endpoints behind ``u_plane1/cell_crc_ok``) and ``ir`` (VSS 2.143%). This
record gives the cause found for each, the trials made, and the flow that
closed all three. The figures of the closing flow come from ``make signoff``
run as one piece from a clean checkout (section Clean run).

Slew on the scan_en tree
------------------------

Both modes hold ``scan_en`` at a constant (0 in ``func``, 1 in ``shift``), so
the flow's timer gives the tree's pins no slew of their own, and
``repair_design`` passes them by. Sign-off's ``electrical`` check measures
them against Liberty's 320 ps all the same. On the release run's ECO
database, in a layout session with both modes and corners loaded:

.. list-table::
   :header-rows: 1

   * - session
     - slew at ``scan_enable_buffer_2_25/A``, SS (ps)
   * - as the flow times it (case analysis on the port)
     - 210.7 / 220.2 (rise / fall at the driver: the constant's default)
   * - functional mode's case analysis lifted
     - 600.2 / 627.8
   * - lifted, after ``repair_design`` (61 violations, 51 buffers, 50 cells
       resized)
     - 292.5 / 302.0
   * - case analysis kept, ``repair_design -case_ports``
     - unchanged (4 buffers, none on the tree)

The last record named the setup repair's ``rebuffer`` cells as the likely
cause; that was wrong. The tree has the same nets and the same 685 nets
driven by ``rebuffer`` inverters at every stage from placement on (1,636 nets
at placement and after the tree, 1,764 after global route, 1,766 after the
ECO): the inverters come from the timing-driven global placement, and the
tree's nets were long, not rebuilt. The fix is in the ECO stage:
``repair_design`` there runs with the functional mode's case analysis on
``scan_en`` lifted and put back at once (``repair_design_with_scan_enable``
in ``flow/common/corners.tcl``, asked for by ``ECO_SCAN_ENABLE_SLEW`` at the
top). The plane's tree passes sign-off's slew check and keeps plain repair.

The plane's fast model
----------------------

The two hold misses (``u_plane1/cell_crc_ok`` into
``g_intake[1].u_intake.desc_crc_ok``) read +4 ps or more in the ECO stage and
-2.0 ps at sign-off. The cause: from the tree stage on, the flow's fast
scenes read the plane's slow model, since only the standard cells had a fast
list. The plane's clock to ``cell_crc_ok`` is 221.9 ps in the slow model and
112.0 ps in the fast one (zero load and slew), so every path out of a plane
came about 110 ps late at FF in the flow, and the plane's inputs were held
to its slow hold checks. The ECO stage now times the fast corner with the
plane's fast model (``ECO_FAST_MACRO_LIBS``); in a session on the tree
stage's database, ``u_plane1/cell_crc_ok`` then arrives at 442.3 ps in the
slow scene and 257.4 ps in the fast one, as the two models give.

Trial A gave every stage from the tree on the fast model (below). It moved
the hold misses at FF before repair from ports to the plane boundary (90 to
129 ends, worst -38 to -41 ps), re-drew the placement, and the global route
read -42 ps and the detailed route -135 ps of setup. The fast model now
serves only the ECO stage, where the last hold repair runs, and the stages
before it time the fast corner as before; the hold repair at global route
therefore still reads the plane's slow hold checks.

Slew after the ECO's own route
------------------------------

The ECO stage's new cells get their wires only in its own detailed route,
and the release run ended with five data pins over 228 ps in the flow's
reading (four at sign-off). A 10% slew margin in the one ECO round (trial D)
found 379 violations, put ``BUFx2`` buffers on long nets, and after the route
those took 101.8 and 137.0 ps on the worst path: setup -15.2 ps, with seven
pins still over. The ECO stage now runs in rounds, each on the extraction
of the last round's route, until no pin is over its slew limit or four
rounds have run, the later ones with 20% in hand on the nets that are left
(``ECO_ROUNDS``, ``ECO_LATE_SLEW_MARGIN``). In the closing flow:

.. list-table:: ECO rounds of the closing flow (flow's own extraction, SS)
   :header-rows: 1

   * - round
     - slew violations found before the round (with its margin)
     - buffers added for slew
     - hold buffers
     - pins over after the round's route
     - setup WNS after the route (ps)
     - hold at FF (ps)
   * - 1
     - 162
     - 108
     - 807
     - 7
     - +10.1
     - +5.0
   * - 2
     - 571 (20% margin)
     - 403
     - 44
     - 13
     - +10.5
     - +5.4
   * - 3
     - 73 (20% margin)
     - 61
     - 43
     - 4
     - +16.4
     - +5.4
   * - 4
     - 32 (20% margin)
     - 29
     - 6
     - 0
     - +15.7
     - +5.3

Every round routed with no violation. The second round's margin took in
far more than the seven nets left; a margin on the violating nets alone
would add fewer cells, and was not tried.

Drop at the feedthrough strips
------------------------------

The worst VSS drop of the release run, 15.0 mV at (340.9, 82.6 um), and the
next worst, 14.1 mV at (70.5, 82.1 um), lie at the north ends of the two
feedthrough strips at the planes' outer edges, where the strips meet the
band above the planes. The strips hold a repeater column, clock leaves and
hold buffers, and the 5.4 um pattern of M5 pairs gave the west strip one
pair at its east side and the east strip one pair at its far side: the
pattern's pair at x = 339.8 um lies over ``u_plane3``'s edge and is cut there.
Each strip now gets the feedthrough columns' three pairs at 2.16 um, less
any that would touch a pair of the pattern: new pairs at x = 71.400,
73.560, 340.968 and 343.128 um (``flow/cresset/3_pdn.tcl``). Sign-off's ``ir``
check on the closing flow's layout reads 1.592% on VDD and 1.608% on VSS,
worst at ``u_ctx_ram3`` and ``u_rob_ram1``, where the power grid record put
the next limit.

Trials
------

Each trial built the top from synthesis at eight threads. The columns are
the flow's own figures at SS (hold at FF); hold buffers are those of global
route and of the ECO stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change from the release flow
     - global route WNS / overflow (tracks)
     - detailed route WNS
     - ECO end
     - hold buffers
   * - release (c5fc333)
     - none
     - -8.9 ps / 13,751
     - -13.3 ps
     - +1.6 ps; 5 pins over 228 ps
     - 6,073 + 780
   * - A (3135505)
     - fast model and lifted ``scan_en`` repair in every stage, 10% slew
       margins, strip pairs, ECO setup margin 8 ps
     - -42.4 ps / 19,930
     - -134.9 ps (``u_plane3/cell_word[92]`` into
       ``g_intake[3].u_intake.g_slot[4].data[92]``, placed at (64, 203) um,
       about 280 um west of plane 3)
     - failed: 91 router violations, extraction refused the layout
     - 4,915 + 1,747
   * - B
     - A without the strip pairs
     - -122.7 ps / 15,194
     - stopped
     - not run
     - 6,497 + not run
   * - D
     - fast model, lifted repair and 10% slew margin in the ECO stage only
     - as release
     - as release
     - -15.2 ps; 7 pins over
     - 6,073 + 1,240
   * - D3
     - D with two ECO rounds, no slew margin
     - as release
     - as release
     - +9.8 ps; 2 pins over
     - 6,073 + 1,313
   * - E
     - D with the strip pairs
     - -8.1 ps / 13,838
     - +2.6 ps
     - +10.2 ps; 11 pins over
     - 7,836 + 811
   * - closing flow (E's stages up to the route, ECO in up to four rounds)
     - 01561d3
     - -8.1 ps / 13,838
     - +2.6 ps
     - +15.7 ps; none over
     - 7,836 + 900

The paths that broke trials A and B, and trial H below, are all of one
kind: a plane 3 output (``cell_word``) into a staging slot of
``g_intake[3]``. The placement holds slot m of every intake under SRAM m,
and SRAMs 0, 1, 4 and 5 stand at the west end, so plane 3's slots 0, 1, 4
and 5 stand 200 to 280 um from the plane; the endpoint of trial A's worst
path sat at (64, 203) um. One core cycle holds the plane's 309 ps from
clock to output at SS and that wire. The global route read such paths at
-2 to -13 ps after repair, and wherever the detailed route detoured them
through the crowded east half they lost up to 135 ps more. The plane's fast
model in every stage (A, B) re-drew the placement and the tree; so do the
strip pairs (E against D), since the placer reads the grid's blockages.
E's draw routed these paths well and A's, B's and H's did not; no trial
shows that its figures come from its change rather than from the draw.
The floorplan's plane-to-slot paths are the weak point. The cell-buffer
pairs over the planes do not shorten them, since slots 0, 1, 4 and 5 stay
west of the middle bay in either order, and that order fails the middle
cut (Runs, Top: cell-buffer pairs over the planes).

The closing flow's layout, checked on its own before the clean run
(``signoff run ... --only slack,electrical,ir``): setup +22.8 ps, hold +4.3
ps, no pin over its slew limit in any mode or corner, drop 1.592% / 1.608%.
The three rows left ``signoff/pending``.

A clean build found one more fault: the top's make hands its own settings
to the plane's make through the environment, so a top-only variable such as
the fast model list reached the plane, whose clean build then waited on its
own fast view. The plane's settings now name every top-only variable.

Where the columns' hold buffers go
----------------------------------

In the closing flow's layout the two feedthrough columns hold 4,179 of the
top's hold buffers (a layout session on the final database, each buffer
followed to the first cell that is not a hold buffer):

* west column, 1,593: 1,538 in front of the west flops' ``D`` pins. The
  ``HB4xp67`` port buffer on each ``fwd_in`` bit gives about 42 to 49 ps at
  FF, and the tree stage still read -5.1 ps on ``fwd_in[100]`` (+2.3 ps on
  ``fwd_in[900]``), under the global route's 6 ps margin.
* east column, 2,586: in front of the port buffers of ``fwd_out``. The east
  flops launch early against the mean clock arrival that the ports' budget
  counts from, and the output's hold (0 ps outside) takes two to five
  buffers a bit.

Without them the west column would stand at about 46% and the east at about
37%. Trial G gave the ``fwd_out`` ports a delay cell (``HB4xp67``) as their
port buffer, as ``fwd_in`` has. Global route then needed 6,143 hold buffers
(7,836 in the closing flow), but the delay cell's weak output left 168
``fwd_out`` pins at up to 272 ps against 228 ps, on held nets that no repair
may touch, and with the re-drawn tree the ECO stage ended at -68 ps of setup
after four rounds. Trial H put a plain buffer after the delay cell on each
``fwd_out`` port. Global route then needed 5,669 hold buffers and the ECO
stage 565, 6,234 in all against 8,736, and the global route overflowed by
12,979 tracks; but its re-drawn tree and route missed setup on the plane 3
slot paths (-133.9 ps after the detailed route, -35.6 ps after four ECO
rounds, with two pins still over their slew limit), so it was not taken.

Not closed
----------

* Hold buffers: 8,736 at the top (7,836 + 900), further from the aim of
  5,000 than the release run's 6,853; half of them are in the columns
  (above).
* Region utilization (``make signoff-util`` on the closing flow's layout):
  feed_west 58.40% (73.66% in the release run), plane_channel_3 56.53%,
  feed_east 56.50% (39.52%), channel_2 53.39%, channel_3 52.69%,
  plane_channel_1 52.40%. The hold buffers moved between the two
  feedthrough columns with the re-drawn placement.
* Global route after the tree: 13,838 tracks of overflow (DR-12).
* The plane-to-slot paths that broke trials A, B and H: no fix was tried
  (a register on the way, or slots held near their plane, are the
  candidates).
