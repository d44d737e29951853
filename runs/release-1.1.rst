Release 1.1: record
===================

The release's figures come from ``make signoff`` run as one piece in a
fresh clone of commit 01561d3, with an empty ``HOME``, on eight threads for
the flow and the sign-off runs. It started at 17:27 and ended at 18:48 UTC
(81 minutes): both levels built from the sources to GDS, the sign-off
command's whole run on the plane and then on the top, and every own check,
the hand-off included. Its final DEFs equal, byte for byte, those of the
layouts checked on the way (Runs, Top: second closure pass).

Summary lines
-------------

The sign-off runs::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no locked limits beside it, so ``lock`` is not applicable
there; CI's runs compare them. The top's ``record`` check passed all 25
items: its figures lie within 2% of ``runs/signoff.csv``.

The top's figures line::

   synth_cells=58989 die_area_um2=86894 core_area_um2=84212 cell_area_um2=15686
   wire_length_um=2.0409e+06 power_mw=184.43 period_ns=0.91429
   setup_slack_ns=0.022796 hold_slack_ns=0.004336 timed_endpoints=95654
   exceptions=15 excepted_endpoints=372 max_delays_ns=1.9543

The own checks, each one's last line::

   PASS scan: cresset_plane, 4 chains, 4303 flops, lengths 461 to 1690; cresset, 25 chains, 39086 flops, lengths 87 to 3287
   PASS xreset: control outputs known after reset in plane_rtl PASS; top_rtl PASS; plane_netlist PASS; top_netlist PASS
   PASS flat: slack (ps) func SS setup 2.18 hold 29.54, func FF hold 4.43, shift SS setup 255.88 hold 29.54, shift FF hold 4.43, no unconstrained endpoint
   PASS clocks: 23 targets met, worst (ps) lane inputs at least 24.5 ahead, lane insertion 181.6 of 350, lane skew 35.8 of 80, core insertion 492.3 of 595, core skew 48.6 of 100
   PASS gray: 16 buses at SS and FF, worst spread 124.9 ps (u_plane0/g_lane[1].u_buffer.u_read_pointer.gray, SS), worst delay 170.2 ps (u_plane1/g_lane[0].u_buffer.u_read_pointer.gray, SS)
   PASS latency: worst 7.40 core cycles after the later lane word (bound 12), 4206.1 ps to spare, with up to 21175.5 ps of skew absorbed
   FAIL util: region feed_west at 58.40%; region feed_east at 56.50%; region channel_2 at 53.39%; region channel_3 at 52.69%; region plane_channel_1 at 52.40%; region plane_channel_3 at 56.53%
   PASS vt: SLVT plane 0.00%, top 6.74%, design 4.65% (limit 25%)
   handoff: 49 files in build/handoff/manifest.txt, checks pass

``make signoff`` exited with an error, on ``util`` alone. In this run its
summary printed make's error line for ``util`` in place of the check's own
line, which stood in ``build/signoff/own-util.txt`` (quoted above); the
summary now prints each check's last line of its own.

Hand-off
--------

``make handoff`` ran as the last own check, on the signed-off layouts: 49
files in the manifest, the abstracts against the final DEFs, both modes'
constraints, and the timing models of both modes at three corners within
0.43 ps (plane) and 1.35 ps (top) of the routed timing.

Runs with --release
-------------------

After ``make signoff``, each level's whole sign-off run was repeated with
``--release`` on the same build in the same clone (plane at four cores, top
at eight, one after the other)::

   SIGNOFF PASS plane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cresset: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both ``record`` checks passed (21 and 25 items): every main figure lies
within 2% of ``runs/signoff.csv``. The release bars add nothing that fails:
the only open item, ``util`` in ``signoff/pending``, is our own check, which
the sign-off command does not run.

Record
------

The top's moved figures were then written to ``runs/signoff.csv`` by
``signoff run ... --only slack,placement,routing --record`` on the same
build: setup slack 0.012275 to 0.022796 ns, hold slack -0.002042 to
0.004336 ns, cell area 15,487.9 to 15,686.2 um2 and wire length 2.05663e6
to 2.04089e6 um. The top's power figure stays at release 1.0's 184.544 mW,
0.06% from this run's 184.43 mW; the plane's figures did not move.

Not signed off
--------------

The region-utilization check fails on six regions of the top (the line
above), so release 1.1 is not signed off in full. The causes and the
trials are in Runs, Top: second closure pass.
