Design review
=============

Before design work began, the plan was reviewed with only the requirements and
the plan in hand. The review worked concrete cases through it, recomputed its
budgets and reported only faults that it could show with a failing case. Each
finding below was fixed in the plan or answered, and the same goes for the
cases of a second review of the revised plan.

A state is one of planned (the test does not exist yet), written (it exists
and has not run, or cannot run yet), passing, failing or open, each with the
make target or run that shows it. The states are those of release 1.4, the
clean ``make signoff`` of 7270daf with its runs with ``--release`` (Runs,
Release 1.4), where both levels end SIGNOFF PASS. Its layouts are byte for
byte those of release 1.3.

The runs of the top testbench (``order``, ``load`` and the others in the
specification, section Verification plan) are those of the sign-off bench
check. In release 1.4 the top's configuration runs all twelve on the RTL at
elastic buffer depth 12 and passes its 24 items, and the plane's runs eight
of them with the plane at depth 24 and passes its 13. The sign-off's
gate-level check runs the same runs on the synthesized and the final
netlists of each level, from three random start states and from all ones,
and every one passes. A run named as passing below is one of these. The
unit benches are those of CI's ``make check`` on b2c3397 (exit 0), whose
RTL and testbench are the release's. The
formal proofs and the models were run again for this table on the same
RTL, the models on three threads with a longer time limit. Layout figures
are those of the routed layouts of release 1.4.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 20 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - Relocation and aging ran in single idle cycles between lookups.
       Relocating a flow while one of its cells sat in the old window wrote
       back a stale window and lost the held pointer. Aging could free a
       flow that came back between its read and its write.
     - serious
     - Each relocation or aging step is one burst during which the engine
       takes no descriptor, and its writes join the forwarding.
     - Engine pipeline model. Load run, relocation while the flows' cells
       keep coming, ending with all 128 pointers free.
     - load run passing (release 1.4), model passing (``make
       model-engine``, no error in any of its four parts when run again for
       this table), and it caught other ops between the relocation steps
       when they were planted (not run again)
   * - DR-2
     - Forwarding matched keys only. Two new flows sharing a candidate row,
       looked up a few cycles apart, both saw the same slot free, and the
       second overwrote the first. The last free CAM entry had the same
       fault.
     - serious
     - Every write in flight is forwarded by bank and row and by CAM entry,
       and the chosen slot is reserved at compare time.
     - Load run, two new flows for one slot at six offsets. Engine pipeline
       model.
     - load run passing (release 1.4), model passing (``make
       model-engine``), and it caught forwarding by key only and no
       forwarding when they were planted (not run again)
   * - DR-3
     - A new flow had no start rule. Cells 0 to 3 sprayed over four planes
       can arrive as 2, 0, 1, 3, so an expected number taken from the first
       cell drops 0 and 1, and a fixed start at 0 kills a flow that resumes
       at 1000 after aging.
     - serious
     - Flow-start flag in the header. A new flow without it holds its cells
       until the flagged cell arrives or the hold time runs out.
     - Order run (arrival 2, 0, 1, 3, no flow start, late flow start).
       Throttle run, a flow back after the aging time at 1000. Reassembly
       model.
     - order and throttle runs passing (release 1.4), model passing
       (``make model-reassembly``, no error in 6,079,825 states when run
       again for this table)
   * - DR-4
     - A lost cell was never skipped. With 10 lost, 11 to 17 were held and
       every later cell dropped, and the flow never went idle. One plane
       without delineation for 64 cells pinned 116 cells in 0.8 us.
     - serious
     - A per-window hold time skips the gap, and a cell eight or more ahead
       slides the window. Aging never frees a flow that holds cells, and it
       stops while a plane is Busy (the hold time got its own time base in
       the second review, R2-2).
     - Order run, one lost cell then 107 more. Errors run, delineation lost
       on plane 1 with 768 flows. Throttle run, egress stalled for twice
       the aging time.
     - order, errors and throttle runs passing (release 1.4)
   * - DR-5
     - Busy came from the one shared free count. Cells held behind a late
       plane, or one that lost cells, made every plane Busy, the fabric
       stopped the late plane too, and nothing was released again.
     - serious
     - Each cell is charged to the plane it arrived on, and each plane's
       Warning and Busy come from its own charge within its share.
     - Throttle run, plane 3 late by 1 us with 768 flows. Cell-buffer unit
       bench, status codes against the charges.
     - throttle run passing (release 1.4), unit bench passing (``make
       unit-top``, CI on b2c3397)
   * - DR-6
     - No reaction time backed the Busy room. 128 cells last about 594 ns
       at full rate, while the throttle loop of the CMS super-fragment
       builder and trigger throttling system, which our throttle follows,
       takes about 1 us.
     - serious
     - The interface specification states the fabric reaction time that the
       block supports, 307.2 ns, and derives the default thresholds from it.
     - Throttle run, the fabric sending for 15 cell times after Busy with
       egress stopped, no cell dropped for room and no plane above its
       share.
     - throttle run passing (release 1.4)
   * - DR-7
     - A duplicate of a held cell overwrote its slot and leaked the first
       copy's pointer. 116 duplicates left the block Busy for good.
     - serious
     - A cell whose slot is full is dropped, freed and counted. A second
       copy of the expected cell is late and is dropped the same way.
     - Order run, 120 copies of a held and of the expected cell, ending with
       all pointers free. Reassembly model.
     - order run passing (release 1.4), model passing (``make
       model-reassembly``)
   * - DR-8
     - One side of an elastic buffer reset alone. A core reset moved the
       read pointer from 23 to 0, and the lane side saw 23 words in 16
       entries, flagged overflow and kept writing. A lane reset made the
       core side read 9 stale words and pair the lanes wrongly.
     - serious
     - Each side's reset reaches the other. Both pointers stay at zero and
       lane words are discarded while either side is in reset. A lane reset
       or overflow flushes both lanes of the plane and restarts deskew.
     - Plane unit bench, each lane reset and the core reset alone in
       mid-cell, all together, and 150 random resets over the flush
       handshake, at depths 12, 16 and 24. Restart cases in the plane unit
       bench: core resets of two and 16 core cycles falling in each cycle of
       the flush handshake and after it, each restart held to the
       interface's rule (Interface, Flush handshake). Top bench, lane and
       core resets stepped across a Gray pointer step.
     - unit bench passing at all three depths (``make unit-plane``, CI on
       9edec42), ``reset_lane``, ``reset_core`` and ``reset_all`` runs
       passing (release 1.5). The restart cases pass on the RTL and on the
       release's plane netlist, and catch the plane without the core
       reset's direct path into the lane hold, which runs again on C14
       where the rule gives C12 or C13 (mutant 105 caught, Runs, Plane
       restart after a core reset). Open: the top's mutant 13, the same
       path's synchronizer without its reset, moves the hold's start by one
       lane edge and no restart, so no test at the minimum reset length
       catches it. The proof of the path (``make formal-hold-term``) ended
       without a verdict at the interface's 16-cycle minimum
   * - DR-9
     - The context and reorder SRAMs kept their contents through a core
       reset while the free list was reset, so old windows released
       pointers that new cells owned. In gate simulation from all ones every
       context looked valid and the 17th new flow failed.
     - serious
     - After a core reset and on table disable, a clear walk writes all 256
       rows of the eight SRAMs, with every plane Busy meanwhile.
     - Sign-off gate simulation from all ones and random starts. Four-state
       reset simulation. Core reset run with held cells.
     - passing in release 1.4: ``reset_core`` run, every run on the
       synthesized and final netlists of both levels from all ones and
       three random starts (sign-off gate-level check), and the four-state
       reset simulation on the RTL and final netlists of both levels
       (``make signoff-xreset``)
   * - DR-10
     - A plain Gray pointer of period 2 x ``EB_DEPTH`` breaks at six of the
       seven allowed depths. At 12 the wrap from 11100 to 00000 changes
       three bits, and a sample in mid-wrap reads entries never written or
       a false overflow.
     - serious
     - Offset Gray code, one bit per step at every even depth from 12 to 24.
     - Proof at depths 12 to 24 against a binary count, and the plain code
       shown to fail at 12. Plane unit bench at 12, 16 and 24 with lanes at
       +-100 ppm and skew at the tolerance. Top bench ppm and skew runs on
       builds of other depths.
     - proof passing at every even depth from 12 to 24 (``make
       formal-gray``), plain code fails at 12 as it should (``make
       formal-gray-plain``), unit bench passing at 12, 16 and 24 (``make
       unit-plane``, CI on b2c3397). Top bench ppm and skew runs passing
       in release 1.4 at depth 12 in the top's bench check, and at 24 in
       the plane's bench check and in the gate-level check on the final
       netlists, the ppm run also in ``make gate-bench``. The ppm run puts
       every pair at -100 and +100 ppm with the skew at the tolerance, with
       no overflow and a least headroom of 8 words at both depths. The Gray report on the routed planes gives 16 buses within
       bounds, worst spread 123.8 ps and delay 170.2 ps (``make
       signoff-gray``). There is no sign-off build at depth 16, and no
       netlist at depth 12.
   * - DR-11
     - Lane input hold failed at the top. The mean-arrival reference leaves
       the hardened planes out, so the 50 ps minimum input delay met up to
       350 ps of lane insertion in the plane's hold arc, about -300 ps on all
       528 lane inputs.
     - serious
     - The plane counts its lane input budgets from its ``clk_lane`` pin and
       repairs hold itself, with its input registers on an early branch of
       the lane tree.
     - The plane's sign-off configuration, lane budgets against the pin.
       Hold on the lane inputs in the plane's and the top's timing after the
       tree. Flat timing.
     - passing in release 1.4: the lane input registers are at least
       24.5 ps ahead of the rest of their tree, lane insertion is at most
       181.6 ps of 350 and lane skew 35.8 ps of 80 across the hierarchy
       (``make signoff-clocks``). The plane's sign-off hold is +16.6 ps and
       the top's +7.0 ps at FF, every lane input meets hold, and flat
       timing gives +5.63 ps (``make signoff-flat``)
   * - DR-12
     - No strip was sized. Every vertical cut carries about 1,900 horizontal
       wires on M6 alone, against about 1,755 usable tracks in a die 150 um
       tall.
     - serious
     - The outline is sized for the middle cut as well as the utilizations,
       and a 12 um strip and a north band of the top's rows add M4 and M2.
       The outline is now 416.88 x 208.44 um, its height set by the worst
       line, with 3,361 usable tracks.
     - Middle-cut count in the floorplan check. Global route of the top over
       the plane views with no overflow, before RTL freeze.
     - passing at placement, open after the tree, and held open in the
       pending list: the worst line carries 3,147 nets for 3,361 tracks and
       the global route after placement has no overflow (``make
       LEVEL=cresset report`` on the routed top's placement). After the tree
       and hold repair the global route overflows by 13,751 to 17,483
       tracks (releases 1.0 to 1.4), mostly M6, in excesses of one to three
       tracks over some 16,000 gcell edges, and the detailed router closes
       with no violation. Three attempts missed it. Soft blockages over both
       ends of every SRAM channel took the detailed router from 58 to 1,414
       violations to none, but not the global route (Runs, Top: closure).
       The opposite SRAM order, with the cell-buffer pairs over the planes,
       put 4,611 nets on the worst line and the global route after the tree
       stopped with congestion (Runs, Top: cell-buffer pairs over the
       planes). Soft blockages over the plane channels' north ends cut the
       overflow to 11,508 tracks and cost 55 to 110 ps at global route, and
       the tree's sink offsets, which took the hold buffers from 8,736 to
       4,799, left it at 15,379 (Runs, Top: third closure pass). The
       outline's height is set by this cut within the die-area goal, and
       over the planes and SRAMs M6 is the only horizontal layer. From
       release 1.6 the global route keeps 95% of M6 at placement and after
       the tree, since the detailed router of release 1.5 filled up to every
       M6 track of a gcell (99th percentile 92%) where 75% had been assumed.
       That left 797 tracks after the tree in release 1.6, at the ends of
       the cell-buffer SRAM columns and at most two over any gcell edge, and
       290 in release 1.7. A model from the
       router's use of every layer left 245 tracks and a flat 0.15 left
       3,761 (Floorplan, Middle cut; Runs, Release 1.6).
   * - DR-13
     - The SRAM channels (12 x 84 um) were given the staging, egress and CAM
       registers, 62% to 89% of their area before any logic, against 52%.
     - serious
     - Staging, CAM and windows go into the strip and the bays, and only last
       stages and hold buffers stay in the channels. Each region has an area
       budget, none above 52%.
     - Region densities in the top's report stage after global placement.
     - closed in release 1.4: every region of the routed top is within
       52%, the worst the channel between planes 0 and 1 at 49.95% (``make
       signoff-util``). Release 1.0 had four regions over and release 1.1
       six; the feedthrough columns were widened to 7.56 um, the tree's
       offsets took most hold buffers out of the columns and channel 3, and
       the egress's release queue got a box of its own at the south band's
       east end (Runs, Top: closure, second and third closure passes).
       Release 1.2 left the channel between planes 0 and 1 at 54.17%. Its
       counters' increment registers held 213 flops that only ever held
       zero, which synthesis kept, and the placer filled the rows around the
       channel's fixed repeater column to its density. The registers now
       have their real width, and one row in twelve of each plane channel
       is kept from global placement (Floorplan, Regions; Runs, Top: fourth
       closure pass).
   * - DR-14
     - Planes sized at 58% from their first synthesis end at 67% to 72% once
       scan flops, the tree and repair are in.
     - serious
     - Utilization is measured on the routed plane, which is sized from its
       scan netlist plus 8 to 24% growth.
     - Utilization in the floorplan check of the placed plane. The routed
       plane's utilization in the README.
     - passing routed: 53.97% in release 1.4, against 58% (``make
       signoff-util`` and the sign-off's figure ``utilisation_pct``)
   * - DR-15
     - The IR split missed the drop along the plane's M5 straps. Fed at all
       its M5 pins, the plane's run sees none of it, nor does the top's. With
       M8 every 20 um that is about 0.6% beyond both shares.
     - serious
     - The M8 and M9 pitch over the planes is fixed at 10.8 um, and the
       plane's IR run is fed only where the top's via stacks land. The
       plane's M5 straps repeat every 5.4 um, so that each crosses every M8
       strap of its net.
     - The plane's sign-off IR run with those sources, within 0.5%.
       ``scripts/plane_ir_sources.py`` writes the sources from the top's DEF
       and checks the configuration against it.
     - passing in release 1.4: 0.307% on VDD and 0.431% on VSS in the
       plane's sign-off IR run. The first whole runs gave 0.405% with 96
       VDD and 84 VSS feed points, and 0.82% with the straps every 10.8 um,
       which failed (Runs, Plane: first whole sign-off runs)
   * - DR-16
     - A core reset in mid-cell leaves egress without ``tlast``, and the
       receiver joins the next cell to the cut one.
     - minor
     - The egress receiver is reset with ``rst_core_n``, as the integration
       notes require.
     - Core reset run, a reset during an egress cell. Cell-buffer unit bench,
       ``egress_tvalid`` low through a core reset.
     - ``reset_core`` run passing (release 1.4), which also checks
       ``egress_tvalid`` low in the first core cycle after the reset, unit
       bench passing (``make unit-top``, CI on b2c3397)
   * - DR-17
     - The cell figures in the limits (42,000 and 38,000) are twice the
       planned sizes, and the size check allows half as much again, so a
       plane of 50,000 cells would pass.
     - minor
     - No change, because synthesis settings alone move the count by about
       half. ``EB_DEPTH`` and our own count at first synthesis hold the
       planned size.
     - Cell count at first synthesis in the run records and the README.
     - passing in release 1.4, the sign-off size check: the plane 8,367
       cells against at most 25,200 (16,800 planned), the top's own cells
       58,554 against at most 177,000 (118,000 planned), buffers and ties
       aside. At first synthesis the plane had 5,862, 6,838 and 8,373 cells
       at depths 12, 16 and 24 (Runs, Plane: the top's outline at elastic
       buffer depth 24), so depth 24 without added logic. Release 1.4's
       synthesis gives the top 58,713 cells with 21,665 registers

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 25 20 15

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - R2-1
     - One bit error in a sequence number made a flow drop hundreds of good
       cells. The CRC-error cell, taken at its false number, slid the
       window, and the good cells behind it were then late.
     - serious
     - A CRC-error cell never creates a context, changes the expected number
       or slides a window. It fills only an empty slot within the window,
       where a good copy may replace it, and is otherwise sent on at once
       with its error flag.
     - Order run, a CRC error in the number on four flows with the rest of
       each flow behind it, and CRC errors at every position. Reassembly
       model with damaged numbers.
     - order run passing (release 1.4), model passing (``make
       model-reassembly``)
   * - R2-2
     - Busy stopped the one time base that had to release the held cells
       causing Busy, so a plane could hang.
     - serious
     - Hold time has its own stamp and time base, which stops only while
       egress holds a beat that is not taken. Aging still stops during Busy.
     - Throttle run, hold time while every plane is Busy, and egress
       stalled for twice the aging time. Cell-buffer unit bench,
       ``egress_stalled`` against the port.
     - throttle run passing (release 1.4), unit bench passing (``make
       unit-top``, CI on b2c3397)
   * - R2-3
     - Disabling the context table lost the pointers of held cells and left
       stale CAM entries and queued descriptors.
     - serious
     - Disable drains first. The descriptor queues are worked off, every
       held cell leaves through egress, and then the rows and the CAM are
       cleared. Seeds may change only after that.
     - Errors run, disable with at least 16 held cells, ending with all
       pointers free. Load run, two seed changes. Engine pipeline model.
     - errors and load runs passing (release 1.4), model's drain part
       passing (``make model-engine``)
   * - R2-4
     - With one plane stopped, a flow ran eight ahead of its cell waiting
       there, the window slid, and good cells were dropped as late.
     - serious
     - No change in the block. The interface specification (section
       Reassembly) requires the fabric to stall a flow on every plane while
       one of its cells waits on a stopped or late plane.
     - The bench's fabric keeps at most four cells of a flow in flight.
       Throttle run, plane 3 late by 1 us with 768 flows.
     - throttle run passing (release 1.4)
   * - R2-5
     - Deskew could pair markers of different cells and stay wrongly paired
       for good.
     - serious
     - Markers on a lane are at least four cells apart, so a wrong pairing
       always overflows. Deskew also restarts when a marker is read on one
       lane only.
     - Plane unit bench, a stray marker that pairs wrongly and overflows
       once. Skew run, lane resets with markers four cells apart.
     - unit bench passing (``make unit-plane``, CI on b2c3397), skew run
       passing (release 1.4)
   * - R2-6
     - A registered ``egress_tready`` reaches the port logic a cycle late.
       Either a beat moves on while ready is low, which AXI4-Stream forbids,
       or the port sends only every other cycle.
     - serious
     - ``egress_tready`` advances an output FIFO directly, and the FIFO's
       registers drive the port. Only the credit back to the buffer reads is
       registered. The FIFO has six entries, since the throttle run showed
       an idle cycle after ready rose over a backlog with five.
     - Cell-buffer unit bench, one beat in every cycle at full rate and
       beats held while stalled under random ready. Throttle run, full rate
       over a backlog. Port timing at 457 ps on the routed top.
     - passing: unit bench (CI on b2c3397) and throttle run (release 1.4).
       In release 1.4's sign-off the top's worst setup path at SS is the
       port's own, ``egress_tready`` into ``u_egress.read_select[28]`` at
       +8.9 ps against the 457 ps budget, and the egress outputs meet their
       411 ps with +59.9 ps. At placement the port had missed by 18.9 ps
       (Runs, Top: placement of the trial netlist).
