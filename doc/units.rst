Unit boundaries
===============

The RTL is split into one module per file under ``rtl/``. This page fixes the
signals between the top's units, so that each unit can be written and tested
on its own. All signals are on ``clk_core`` unless named otherwise, and all
resets inside a clock domain are synchronous, taken from that domain's reset
synchronizer.

Module list
-----------

.. list-table::
   :header-rows: 1

   * - module
     - file
     - contents
   * - ``cresset``
     - ``rtl/top/cresset.sv``
     - top: reset synchronizers, the four planes, the units below and the
       sixteen SRAM wrappers ``u_cell_ram0`` to ``u_cell_ram7``,
       ``u_ctx_ram0`` to ``u_ctx_ram3`` and ``u_rob_ram0`` to ``u_rob_ram3``
   * - ``cresset_plane``
     - ``rtl/plane/cresset_plane.sv``
     - the plane partition, with ``cresset_lane_rx``,
       ``cresset_elastic_buffer``, ``cresset_deskew``, ``cresset_delineate``,
       ``cresset_crc32``, ``cresset_header`` and ``cresset_hash``
   * - ``cresset_ctx_engine``
     - ``rtl/top/cresset_ctx_engine.sv``
     - context engine: descriptor queues, lookup pipeline, CAM with its
       windows, reorder windows, relocation, aging, hold time, drain and clear
       walk (helper modules ``cresset_ctx_*``)
   * - ``cresset_intake``
     - ``rtl/top/cresset_intake.sv``
     - one per plane: pointer take, eight-word staging, descriptor hand-off
   * - ``cresset_free_list``
     - ``rtl/top/cresset_free_list.sv``
     - 128-pointer free list, the per-pointer tags and the per-plane charges
   * - ``cresset_cell_buffer``
     - ``rtl/top/cresset_cell_buffer.sv``
     - write crossbar, read control and address generation for the eight
       cell SRAMs
   * - ``cresset_egress``
     - ``rtl/top/cresset_egress.sv``
     - release queue, beat reads, output FIFO and the AXI4-Stream port
   * - ``cresset_status``
     - ``rtl/top/cresset_status.sv``
     - per-plane status codes
   * - ``cresset_regs``
     - ``rtl/top/cresset_regs.sv``
     - register port handshake across ``clk_cfg`` and ``clk_core``, register
       file and counters
   * - ``cresset_feedthrough``
     - ``rtl/top/cresset_feedthrough.sv``
     - the two register columns of the 1,088-bit bus
   * - ``cresset_sync``, ``cresset_reset_sync``, ``cresset_clock_gate``
     - ``rtl/common/``
     - synchronizer, reset synchronizer and clock gate wrappers
   * - ``cresset_sram_256x64``, ``cresset_sram_256x128``
     - ``rtl/top/``
     - SRAM wrappers around ``fakeram_256x64`` and ``fakeram_256x128``.
       Each macro is clocked through its own clock gate (``u_gate``) only in
       cycles with ``ce`` high, and its read data holds in between as before.

Intake to context engine
------------------------

Each intake hands a descriptor to the engine once all 16 words of its cell
are written to the buffer. The engine keeps one queue of four descriptors per
plane. A descriptor offered while its plane's queue is full is refused
(``desc_full`` high), and the intake then frees the pointer and counts the
cell as dropped for no room.

.. list-table::
   :header-rows: 1

   * - signal (per plane p)
     - direction
     - meaning
   * - ``desc_valid[p]``
     - intake to engine
     - a descriptor this cycle (one cycle)
   * - ``desc_ptr[p][6:0]``
     - intake to engine
     - the cell's pointer
   * - ``desc_group``, ``desc_source``, ``desc_seq``, ``desc_flags``,
       ``desc_h0``, ``desc_h1``
     - intake to engine
     - the header fields and hash indices
   * - ``desc_crc_ok[p]``
     - intake to engine
     - the CRC verdict
   * - ``desc_full[p]``
     - engine to intake
     - the queue has no room this cycle

Context engine to egress and free list
--------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``rel_valid``, ``rel_ptr[6:0]``, ``rel_gap``
     - engine to egress
     - a released cell, in order, with its gap flag
   * - ``rel_ready``
     - egress to engine
     - the release queue can take a pointer this cycle; the engine stalls
       while it is low
   * - ``drop_valid``, ``drop_ptr[6:0]``
     - engine to free list
     - a dropped cell whose pointer is free again
   * - ``eng_ready``
     - engine to status and registers
     - the table is enabled and neither the clear walk nor a drain runs
   * - ``eng_draining``
     - engine to registers
     - a drain or the clear walk runs (``STATE`` bit 1)
   * - ``cnt_late``, ``cnt_dup``, ``cnt_noroom``
     - engine to registers
     - one-cycle count pulses
   * - ``cnt_lost_valid``, ``cnt_lost_amount[11:0]``
     - engine to registers
     - numbers skipped as lost, added to ``CNT_LOST``
   * - ``ctl_table_enable``, ``ctl_age_time[6:0]``, ``ctl_hold_time[6:0]``
     - registers to engine
     - settings
   * - ``busy_any``
     - status to engine
     - some plane reports Busy: aging time stops
   * - ``egress_stalled``
     - egress to engine
     - ``egress_tvalid`` high and ``egress_tready`` low: hold time stops

The engine drives the four context and four reorder SRAM wrappers through
flat ports (``ctx_ram_ce[3:0]``, ``ctx_ram_we[3:0]``,
``ctx_ram_addr[31:0]`` with bank k in bits ``8k+7:8k``,
``ctx_ram_wdata[255:0]`` and ``ctx_ram_rdata[255:0]`` with bank k in bits
``64k+63:64k``, and the same with ``rob_``).

Free list, egress and the cell SRAMs
------------------------------------

The free list hands each intake a prefetched pointer (``alloc_valid[p]``,
``alloc_ptr[p]``, taken by ``alloc_take[p]`` at ``cell_sop``). It takes back
pointers from the engine's drops, from intakes that drop a cell, and from
egress after the last beat of a cell is read (``egress_free_valid``,
``egress_free_ptr``). For each pointer it keeps the plane that holds its
charge and the cell's CRC verdict, which egress reads for ``egress_tuser``,
and it counts the pointers charged to each plane (``charge[p][7:0]``).
