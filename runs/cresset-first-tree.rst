Top: first clock tree
=====================

The top's tree stage (``flow/cresset/6_cts.tcl``) builds one tree a clock
from its port, with the four planes' ``clk_core`` pins as sinks that carry
the insertion delay of the plane's timing model (119.7 to 143.1 ps at the
slow corner), and repairs setup and hold in both modes at both corners, as
the plane's stage does. The SRAMs' clock pins are taken off the tree before
it is built and joined to it afterwards, since the tree builder would give
them a tree of their own. Each figure below is from ``make LEVEL=cresset
cts`` on the working copy as each step was added, with the plane's views
from its routed layout, and from the summary line of the stage
(``build/cresset/reports/6_cts_summary.txt``). The last row is the stage as
committed with this record.

First tree
----------

The first tree (RVT buffers, each SRAM on the leaf of its nearest register)
reached every register between 455 and 556 ps, and the planes' pins at 303
to 350 ps. Hold repair then stopped at its cap of 16,755 buffers with
hold still at -90.8 ps, and the utilization check counted the top's own
cells at 89,314 (69,918 before the tree), with the ``feed_west`` region at
78% and four SRAM channels at 55 to 60%.

The hold misses before repair, sorted by endpoint, showed four causes:

* In the shift mode one scan clock drives ``clk_core`` and ``clk_cfg``, and
  the paths between the register port's registers and the core's are timed
  as paths of one clock. The register port's tree was 73 ps long against the
  core's 470 ps, and ``u_regs.acc_addr[0]`` missed hold by 326.8 ps.
* The feedthrough's ``fwd_in`` ports have a minimum input delay of 0 from
  the core tree's mean arrival, and the west column's registers were
  clocked at or after the mean. With the 5% derates on some 450 ps of tree
  that the port's reference register and the column do not share, every one
  of the 1,088 bits missed by 40 to 65 ps, and took 5 to 7 hold buffers.
* The SRAMs' inputs need 50 ps of hold. Joined to a leaf, an SRAM was
  clocked with its registers, and a leaf's long wire to the SRAM's clock pin
  made it later still (105.5 ps of wire to ``u_cell_ram1``).
* Scan paths (``SI``) between neighbours on different leaves, 1,900 of them
  at the fast corner, most by under 10 ps.

Fixes
-----

Each of these went into the stage, one at a time:

* The register port's tree gets a chain of ``BUFx4f`` at its root until its
  mean arrival is within 20 ps of the core tree's (16 to 18 buffers).
* The west column of the feedthrough is clocked from 32 branches of its own,
  one ``BUFx12f`` a band of rows, each fed from the tree node that brings
  its registers closest to 100 ps ahead of the core tree's mean. The east
  column's leaves get two more buffers in front, for hold at ``fwd_out``.
* Each SRAM is clocked through a buffer beside its clock pin, fed from the
  node that brings it closest to 100 ps ahead of its nearest register on the
  same tree. The twelve best nodes by estimate are each tried on the
  placement's wires, because the estimate leaves out the wire to the node.
* The tree is built of LVT buffers. With RVT it was 500 ps long, and the
  derates on the part of the tree that a launch and a capture do not share
  cost hold margin at every register pair.

.. list-table:: The tree stage, step by step (ps, slow corner unless named)
   :header-rows: 1

   * - step
     - tree latency
     - hold endpoints before repair
     - hold buffers
     - WNS
     - hold slow
     - hold fast
   * - first tree (RVT)
     - 288 to 500
     - 7,199
     - 16,755 (cap)
     - +1.0
     - -90.8
     - -81.7
   * - register port balanced, SRAM on an earlier node
     - 308 to 536
     - 7,296
     - 16,661 (cap)
     - -77.4
     - -92.8
     - -83.7
   * - west column leaves on earlier nodes
     - 308 to 536
     - 6,894
     - 15,729
     - +11.4
     - -30.9
     - -23.2
   * - LVT tree, west column and SRAM branches
     - 254 to 434
     - 6,139
     - 16,333
     - +19.6
     - -33.6
     - -42.5
   * - SRAM branches 100 ps ahead, twelve nodes tried
     - 254 to 434
     - 5,169
     - 11,445
     - -39.9
     - -38.8
     - -28.2

In the last step the SRAMs came 45 to 87 ps ahead of their nearest
registers, and the west column's bands 50 to 100 ps ahead of the core's
mean arrival. Hold still misses by about 30 ps after the tree stage, and the
route stages repair the rest (see Top: first route).

Not done
--------

* The scan chains are stitched by location before the tree, so neighbours
  on a chain often sit on different leaves. Stitching them again by leaf
  after the tree would remove most of the 1,900 scan hold misses. It was not
  tried.
* The tree builder's own skew (``-max_skew`` 60 ps) was not met: it reports
  the core's registers 157 ps apart with the derates. The gated branches
  are balanced against the free ones only coarsely.
