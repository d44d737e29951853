Plane: the top's outline at elastic buffer depth 24
===================================================

The top's floorplan now takes a plane of 57.024 x 82.080 um, sized from the
plane's netlist at ``EB_DEPTH`` = 24, and the plane's flow places it at
exactly that outline. This run (commit e725825, with the hash seeds in flops
at the plane's edge) is the source of the plane's figures in the floorplan
document.

The depth was chosen by the cell count at first synthesis, which the flow
gives for any depth with a macro definition on make's command line::

   make LEVEL=plane BUILD_DIR=build/flowdev2/eb12 SYNTH_DEFINES=CRESSET_EB_DEPTH=12 synth

.. list-table:: First synthesis of the plane (the synthesis log's summary line, see Tools, Synthesis)
   :header-rows: 1

   * - ``EB_DEPTH``
     - cells
     - registers
     - cell area um2
   * - 12
     - 5,862
     - 2,687
     - 1,146.3
   * - 16
     - 6,838
     - 3,224
     - 1,354.4
   * - 24
     - 8,373
     - 4,317
     - 1,746.9

Every allowed depth stays far below the 21,000 cells that the architecture
plans, so 24, the nearest, is the depth of the RTL. An earlier synthesis
outside the flow, with RVT and LVT cells only, simpler constraints and the RTL
before the seed registers, gave 5,946, 6,740 and 8,618 cells and the same
choice. The flow's figures are the ones to compare with.

Placed at the new outline, the plane lands in the band that the floorplan
document derives: 58% once routed, with 8 to 24% growth from the placed
cells, is 46.8 to 53.7% placed::

   scan netlist area 2060.6 um2, core goal 4121.2 um2
   die 57.024 x 82.080 um, core 54.864 x 79.920 um, 296 rows, planned utilization 47.0%
   PASS utilization      48.4% of 4385 um2 placed, 46.8 to 53.7% leaves 8 to 24% growth to 58%
   8 checks, 0 failed

The scan chains now run out from their ports on the north edge and back, and
the ports move beside their first and last flop. The lane chains start 25 to
27 um from the edge, since the lane flops stand in the south half, and the
core chains 1.5 to 4.9 um.

In a first run of this outline the last flop of chain 2,
``u_header.cell_word[41]``, also drove the output ``cell_word[41]``. Its
timing model then gave that output two clock-to-output arcs, 89 ps early and
354 ps late at the smallest load, since the late arc counts the scan output's
load on the same net. The top read it as a 607 ps output::

   0.0    0.0 ^ u_plane0/clk_core (cresset_plane)
   606.8  606.8 v u_plane0/cell_word[41] (cresset_plane)
   ...
   -9.9   slack (VIOLATED)   g_intake[0].u_intake.g_slot[3].data[41]$_DFF_P_/D

No chain ends on a flop that drives a port now (201 such flops in the plane,
kept off the ends beside the 160 that take data across domains), and every
output's two arcs agree within 5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis run (81.216 um wide, depth 16)
     - this run (57.024 um wide, depth 24)
   * - cells after synthesis
     - 6,817
     - 8,373
   * - placed cell area um2
     - 1,649
     - 2,149.0
   * - placed utilization (floorplan check)
     - 25.6%, fails
     - 48.4%, passes
   * - WNS ps
     - +94.8
     - +91.9 (``cell_word`` outputs)
   * - TNS ps
     - 0
     - 0
   * - hold ps, before repair
     - -2.6
     - -10.7
   * - global placement overflow
     - 0.100
     - 0.099

The equivalence of the placed netlist with the RTL passed in 5 s, and
``make ci-flow`` took 11 to 25 s.

The plane's views for the top (``make LEVEL=plane views``) are written from
this placed database into ``build/plane/views``: the abstract and one timing
model for each of the slow, typical and fast corners, each in a session of
its own and from the constraints without port drivers. They are estimates
from placement: clocks are ideal, so the arcs carry no clock tree, and wires
are estimated, not extracted. The clock-to-output of ``cell_word[0]`` at the
smallest load is 94, 62 and 43 ps at the three corners. Each session warns
that the model leaves out the exceptions between clocks, which are all inside
the plane.

Not done: hold repair, the clock tree and routing, so the routed utilization
and the growth are still the planning figures.
