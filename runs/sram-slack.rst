Top: slack into and out of the SRAMs
====================================

The constraints document used to say that the slack on the SRAM paths at
SS covers a 47% slowdown of the SRAMs, the move of the kit's flop from TT
to SS, but no run gave the figure. ``make sram-slack`` (commit 6b18c05) now
measures it on a routed build. It reads the routed database of the top,
the sign-off's parasitics and the functional constraints with the tree
built, so the clocks are propagated and the SRAMs get their early clock. It
times setup at SS and hold at FF, each corner in a session of its own with
the plane's model of that corner, and prints the worst slack into and out of
each SRAM with its clock arrival against the core registers' mean.

We ran it on release 1.3's build (the clean run of cddcd1d), three threads,
16 s for both sessions::

   make sram-slack SRAM_SLACK_BUILD=<release 1.3 build folder>

On release 1.4's build (the clean run of 7270daf, the same layouts) ``make
sram-slack`` in the clean checkout printed the same table, line for line.

The table of all 16 SRAMs is in the constraints document (Timing
constraints, SRAM views). The worst of each column, and what it leaves for
the SRAM's own figures, were::

   clock to output may rise from 239.8 to 631.6 ps (+190% on 218), worst u_cell_ram6.u_macro
   clock to output may fall from 196.2 to 74.1 ps (-66% on 218), worst u_rob_ram2.u_macro
   setup may rise from 55.0 to 323.2 ps (+546% on 50), worst u_ctx_ram2.u_macro
   hold may rise from 55.0 to 69.9 ps (+40% on 50), worst u_cell_ram7.u_macro

The SRAMs' clocks arrive 4.2 to 50.8 ps before the core registers' mean of
407.7 ps at SS, from the tree's sink offset of -70 ps. The tight side is
hold into the cell buffer's SRAMs at FF (14.9 to 24.9 ps). The worst paths
there run from the cell buffer's write data registers (``g_ram[7].wdata_n``
into ``u_cell_ram7``), so a real SRAM whose hold time at FF is more than
40% above the typical view's would need more hold repair on those pins.

The same script on the sign-off's own database, with the open timer
(``SRAM_SLACK_RUN='$(OPENROAD_RUN)'``, 3 min 45 s), gave every figure within
0.8 ps of the layout tool's.

The script stops on a missing file or SRAM. Each case was run once on the
same build:

.. list-table::
   :header-rows: 1

   * - change
     - what it printed
   * - ``SRAM_SLACK_SPEF`` pointing at a file that does not exist
     - ``SRAM-SLACK-FAULT: missing input .../parasitics/SS.spef.missing``,
       then ``FAIL sram-slack: the setup session at SS stopped``, exit 2
   * - ``u_cell_ram8.u_macro`` listed in place of ``u_cell_ram7.u_macro``
     - ``SRAM-SLACK-FAULT: SRAM u_cell_ram8.u_macro not found in
       .../cresset/9_final.odb``, exit 2
   * - ``u_cell_ram7.u_macro`` left out of the list
     - ``SRAM-SLACK-FAULT: SRAM u_cell_ram7.u_macro (fakeram_256x128) is not
       listed``, exit 2

Not checked: the figures rest on the SRAMs' typical views with the SDC's
10% derate, so they are estimates. The session's check of the parasitics
(no loaded net without them) was not seen to fail, since no build with a
missing net was at hand. The script is not part of ``make signoff``.
