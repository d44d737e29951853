// Cresset-RAS top: four planes, the cell buffer side, the context engine and the SRAMs
module cresset (
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           clk_lane0,
  input  logic           rst_lane0_n,
  input  logic [63:0]    lane0_data,
  input  logic           lane0_valid,
  input  logic           lane0_am,
  input  logic           clk_lane1,
  input  logic           rst_lane1_n,
  input  logic [63:0]    lane1_data,
  input  logic           lane1_valid,
  input  logic           lane1_am,
  input  logic           clk_lane2,
  input  logic           rst_lane2_n,
  input  logic [63:0]    lane2_data,
  input  logic           lane2_valid,
  input  logic           lane2_am,
  input  logic           clk_lane3,
  input  logic           rst_lane3_n,
  input  logic [63:0]    lane3_data,
  input  logic           lane3_valid,
  input  logic           lane3_am,
  input  logic           clk_lane4,
  input  logic           rst_lane4_n,
  input  logic [63:0]    lane4_data,
  input  logic           lane4_valid,
  input  logic           lane4_am,
  input  logic           clk_lane5,
  input  logic           rst_lane5_n,
  input  logic [63:0]    lane5_data,
  input  logic           lane5_valid,
  input  logic           lane5_am,
  input  logic           clk_lane6,
  input  logic           rst_lane6_n,
  input  logic [63:0]    lane6_data,
  input  logic           lane6_valid,
  input  logic           lane6_am,
  input  logic           clk_lane7,
  input  logic           rst_lane7_n,
  input  logic [63:0]    lane7_data,
  input  logic           lane7_valid,
  input  logic           lane7_am,
  output logic [511:0]   egress_tdata,
  output logic           egress_tvalid,
  output logic           egress_tlast,
  output logic [51:0]    egress_tuser,
  input  logic           egress_tready,

  output logic [3:0]     status0,
  output logic [3:0]     status1,
  output logic [3:0]     status2,
  output logic [3:0]     status3,

  input  logic           clk_cfg,
  input  logic           rst_cfg_n,
  input  logic           cfg_req,
  input  logic           cfg_we,
  input  logic [15:0]    cfg_addr,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_ack,
  output logic [31:0]    cfg_rdata,

  input  logic [1087:0]  fwd_in,
  output logic [1087:0]  fwd_out,

  input  logic           scan_en,
  input  logic [24:0]    scan_in,
  output logic [24:0]    scan_out
);

  // Reset synchronizers of the top. The planes take the raw pins and
  // synchronize them themselves.
  logic core_rst_n;
  logic cfg_rst_n;

  cresset_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  cresset_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  // Planes, west to east
  logic [15:0]       ctl_seed0;
  logic [15:0]       ctl_seed1;
  logic [3:0][127:0] cell_word;
  logic [3:0]        cell_valid;
  logic [3:0]        cell_sop;
  logic [3:0]        cell_eop;
  logic [3:0][15:0]  cell_group;
  logic [3:0][11:0]  cell_source;
  logic [3:0][11:0]  cell_seq;
  logic [3:0][7:0]   cell_flags;
  logic [3:0][7:0]   cell_h0;
  logic [3:0][7:0]   cell_h1;
  logic [3:0]        cell_crc_ok;
  logic [3:0]        state_aligned;
  logic [3:0]        state_link_down;
  logic [3:0]        state_overflow;
  logic [3:0]        state_hdr_err;
  logic [3:0]        state_resync;

  cresset_plane u_plane0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_lane0       (clk_lane0),
    .rst_lane0_n     (rst_lane0_n),
    .clk_lane1       (clk_lane1),
    .rst_lane1_n     (rst_lane1_n),
    .lane0_data      (lane0_data),
    .lane0_valid     (lane0_valid),
    .lane0_am        (lane0_am),
    .lane1_data      (lane1_data),
    .lane1_valid     (lane1_valid),
    .lane1_am        (lane1_am),
    .ctl_seed0       (ctl_seed0),
    .ctl_seed1       (ctl_seed1),
    .cell_word       (cell_word[0]),
    .cell_valid      (cell_valid[0]),
    .cell_sop        (cell_sop[0]),
    .cell_eop        (cell_eop[0]),
    .cell_group      (cell_group[0]),
    .cell_source     (cell_source[0]),
    .cell_seq        (cell_seq[0]),
    .cell_flags      (cell_flags[0]),
    .cell_h0         (cell_h0[0]),
    .cell_h1         (cell_h1[0]),
    .cell_crc_ok     (cell_crc_ok[0]),
    .state_aligned   (state_aligned[0]),
    .state_link_down (state_link_down[0]),
    .state_overflow  (state_overflow[0]),
    .state_hdr_err   (state_hdr_err[0]),
    .state_resync    (state_resync[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  cresset_plane u_plane1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_lane0       (clk_lane2),
    .rst_lane0_n     (rst_lane2_n),
    .clk_lane1       (clk_lane3),
    .rst_lane1_n     (rst_lane3_n),
    .lane0_data      (lane2_data),
    .lane0_valid     (lane2_valid),
    .lane0_am        (lane2_am),
    .lane1_data      (lane3_data),
    .lane1_valid     (lane3_valid),
    .lane1_am        (lane3_am),
    .ctl_seed0       (ctl_seed0),
    .ctl_seed1       (ctl_seed1),
    .cell_word       (cell_word[1]),
    .cell_valid      (cell_valid[1]),
    .cell_sop        (cell_sop[1]),
    .cell_eop        (cell_eop[1]),
    .cell_group      (cell_group[1]),
    .cell_source     (cell_source[1]),
    .cell_seq        (cell_seq[1]),
    .cell_flags      (cell_flags[1]),
    .cell_h0         (cell_h0[1]),
    .cell_h1         (cell_h1[1]),
    .cell_crc_ok     (cell_crc_ok[1]),
    .state_aligned   (state_aligned[1]),
    .state_link_down (state_link_down[1]),
    .state_overflow  (state_overflow[1]),
    .state_hdr_err   (state_hdr_err[1]),
    .state_resync    (state_resync[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  cresset_plane u_plane2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_lane0       (clk_lane4),
    .rst_lane0_n     (rst_lane4_n),
    .clk_lane1       (clk_lane5),
    .rst_lane1_n     (rst_lane5_n),
    .lane0_data      (lane4_data),
    .lane0_valid     (lane4_valid),
    .lane0_am        (lane4_am),
    .lane1_data      (lane5_data),
    .lane1_valid     (lane5_valid),
    .lane1_am        (lane5_am),
    .ctl_seed0       (ctl_seed0),
    .ctl_seed1       (ctl_seed1),
    .cell_word       (cell_word[2]),
    .cell_valid      (cell_valid[2]),
    .cell_sop        (cell_sop[2]),
    .cell_eop        (cell_eop[2]),
    .cell_group      (cell_group[2]),
    .cell_source     (cell_source[2]),
    .cell_seq        (cell_seq[2]),
    .cell_flags      (cell_flags[2]),
    .cell_h0         (cell_h0[2]),
    .cell_h1         (cell_h1[2]),
    .cell_crc_ok     (cell_crc_ok[2]),
    .state_aligned   (state_aligned[2]),
    .state_link_down (state_link_down[2]),
    .state_overflow  (state_overflow[2]),
    .state_hdr_err   (state_hdr_err[2]),
    .state_resync    (state_resync[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  cresset_plane u_plane3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_lane0       (clk_lane6),
    .rst_lane0_n     (rst_lane6_n),
    .clk_lane1       (clk_lane7),
    .rst_lane1_n     (rst_lane7_n),
    .lane0_data      (lane6_data),
    .lane0_valid     (lane6_valid),
    .lane0_am        (lane6_am),
    .lane1_data      (lane7_data),
    .lane1_valid     (lane7_valid),
    .lane1_am        (lane7_am),
    .ctl_seed0       (ctl_seed0),
    .ctl_seed1       (ctl_seed1),
    .cell_word       (cell_word[3]),
    .cell_valid      (cell_valid[3]),
    .cell_sop        (cell_sop[3]),
    .cell_eop        (cell_eop[3]),
    .cell_group      (cell_group[3]),
    .cell_source     (cell_source[3]),
    .cell_seq        (cell_seq[3]),
    .cell_flags      (cell_flags[3]),
    .cell_h0         (cell_h0[3]),
    .cell_h1         (cell_h1[3]),
    .cell_crc_ok     (cell_crc_ok[3]),
    .state_aligned   (state_aligned[3]),
    .state_link_down (state_link_down[3]),
    .state_overflow  (state_overflow[3]),
    .state_hdr_err   (state_hdr_err[3]),
    .state_resync    (state_resync[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[24:16] = '0;

  // Intakes
  logic              eng_ready;
  logic              eng_draining;
  logic [3:0]        alloc_valid;
  logic [3:0][6:0]   alloc_ptr;
  logic [3:0]        alloc_take;
  logic [3:0]        tag_valid;
  logic [3:0][6:0]   tag_ptr;
  logic [3:0]        tag_crc_ok;
  logic [3:0]        intake_free_valid;
  logic [3:0][6:0]   intake_free_ptr;
  logic [3:0][7:0]   grant;
  logic [3:0][7:0]   stage_valid;
  logic [3:0][7:0][7:0]   stage_row;
  logic [3:0][7:0][127:0] stage_data;
  logic [3:0]        desc_valid;
  logic [3:0]        desc_full;
  logic [3:0][6:0]   desc_ptr;
  logic [3:0][15:0]  desc_group;
  logic [3:0][11:0]  desc_source;
  logic [3:0][11:0]  desc_seq;
  logic [3:0][7:0]   desc_flags;
  logic [3:0][7:0]   desc_h0;
  logic [3:0][7:0]   desc_h1;
  logic [3:0]        desc_crc_ok;
  logic [7:0]        intake_noroom;

  for (genvar p = 0; p < 4; p++) begin : g_intake
    cresset_intake u_intake (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .cell_word     (cell_word[p]),
      .cell_valid    (cell_valid[p]),
      .cell_sop      (cell_sop[p]),
      .cell_group    (cell_group[p]),
      .cell_source   (cell_source[p]),
      .cell_seq      (cell_seq[p]),
      .cell_flags    (cell_flags[p]),
      .cell_h0       (cell_h0[p]),
      .cell_h1       (cell_h1[p]),
      .cell_crc_ok   (cell_crc_ok[p]),
      .aligned       (state_aligned[p]),
      .alloc_valid   (alloc_valid[p]),
      .alloc_ptr     (alloc_ptr[p]),
      .alloc_take    (alloc_take[p]),
      .tag_valid     (tag_valid[p]),
      .tag_ptr       (tag_ptr[p]),
      .tag_crc_ok    (tag_crc_ok[p]),
      .free_valid    (intake_free_valid[p]),
      .free_ptr      (intake_free_ptr[p]),
      .grant         (grant[p]),
      .stage_valid   (stage_valid[p]),
      .stage_row     (stage_row[p]),
      .stage_data    (stage_data[p]),
      .eng_ready     (eng_ready),
      .desc_full     (desc_full[p]),
      .desc_valid    (desc_valid[p]),
      .desc_ptr      (desc_ptr[p]),
      .desc_group    (desc_group[p]),
      .desc_source   (desc_source[p]),
      .desc_seq      (desc_seq[p]),
      .desc_flags    (desc_flags[p]),
      .desc_h0       (desc_h0[p]),
      .desc_h1       (desc_h1[p]),
      .desc_crc_ok   (desc_crc_ok[p]),
      .noroom_arrive (intake_noroom[2*p]),
      .noroom_refuse (intake_noroom[2*p + 1])
    );
  end

  // Free list
  logic              drop_valid;
  logic [6:0]        drop_ptr;
  logic              egress_free_valid;
  logic [6:0]        egress_free_ptr;
  logic [6:0]        look_ptr;
  logic [1:0]        look_plane;
  logic              look_crc_ok;
  logic [7:0]        free_count;
  logic [3:0][7:0]   charge;

  cresset_free_list u_free_list (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_ptr         (alloc_ptr),
    .alloc_take        (alloc_take),
    .tag_valid         (tag_valid),
    .tag_ptr           (tag_ptr),
    .tag_crc_ok        (tag_crc_ok),
    .drop_valid        (drop_valid),
    .drop_ptr          (drop_ptr),
    .intake_free_valid (intake_free_valid),
    .intake_free_ptr   (intake_free_ptr),
    .egress_free_valid (egress_free_valid),
    .egress_free_ptr   (egress_free_ptr),
    .look_ptr          (look_ptr),
    .look_plane        (look_plane),
    .look_crc_ok       (look_crc_ok),
    .free_count        (free_count),
    .charge            (charge)
  );

  // Cell buffer and its SRAMs
  logic              read_half;
  logic              rd_en;
  logic [7:0]        rd_row;
  logic [511:0]      rd_data;
  logic [7:0]        cell_ram_ce;
  logic [7:0]        cell_ram_we;
  logic [7:0][7:0]   cell_ram_addr;
  logic [7:0][127:0] cell_ram_wdata;
  logic [7:0][127:0] cell_ram_rdata;

  cresset_cell_buffer u_cell_buffer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .stage_row   (stage_row),
    .stage_data  (stage_data),
    .grant       (grant),
    .read_half   (read_half),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .rd_data     (rd_data),
    .ram_ce      (cell_ram_ce),
    .ram_we      (cell_ram_we),
    .ram_addr    (cell_ram_addr),
    .ram_wdata   (cell_ram_wdata),
    .ram_rdata   (cell_ram_rdata)
  );

  cresset_sram_256x128 u_cell_ram0 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[0]),
    .we    (cell_ram_we[0]),
    .addr  (cell_ram_addr[0]),
    .wdata (cell_ram_wdata[0]),
    .rdata (cell_ram_rdata[0])
  );

  cresset_sram_256x128 u_cell_ram1 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[1]),
    .we    (cell_ram_we[1]),
    .addr  (cell_ram_addr[1]),
    .wdata (cell_ram_wdata[1]),
    .rdata (cell_ram_rdata[1])
  );

  cresset_sram_256x128 u_cell_ram2 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[2]),
    .we    (cell_ram_we[2]),
    .addr  (cell_ram_addr[2]),
    .wdata (cell_ram_wdata[2]),
    .rdata (cell_ram_rdata[2])
  );

  cresset_sram_256x128 u_cell_ram3 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[3]),
    .we    (cell_ram_we[3]),
    .addr  (cell_ram_addr[3]),
    .wdata (cell_ram_wdata[3]),
    .rdata (cell_ram_rdata[3])
  );

  cresset_sram_256x128 u_cell_ram4 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[4]),
    .we    (cell_ram_we[4]),
    .addr  (cell_ram_addr[4]),
    .wdata (cell_ram_wdata[4]),
    .rdata (cell_ram_rdata[4])
  );

  cresset_sram_256x128 u_cell_ram5 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[5]),
    .we    (cell_ram_we[5]),
    .addr  (cell_ram_addr[5]),
    .wdata (cell_ram_wdata[5]),
    .rdata (cell_ram_rdata[5])
  );

  cresset_sram_256x128 u_cell_ram6 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[6]),
    .we    (cell_ram_we[6]),
    .addr  (cell_ram_addr[6]),
    .wdata (cell_ram_wdata[6]),
    .rdata (cell_ram_rdata[6])
  );

  cresset_sram_256x128 u_cell_ram7 (
    .clk   (clk_core),
    .ce    (cell_ram_ce[7]),
    .we    (cell_ram_we[7]),
    .addr  (cell_ram_addr[7]),
    .wdata (cell_ram_wdata[7]),
    .rdata (cell_ram_rdata[7])
  );

  // Egress
  logic              rel_valid;
  logic [6:0]        rel_ptr;
  logic              rel_gap;
  logic              rel_ready;
  logic              egress_stalled;
  logic              cell_sent;

  cresset_egress u_egress (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rel_valid      (rel_valid),
    .rel_ptr        (rel_ptr),
    .rel_gap        (rel_gap),
    .rel_ready      (rel_ready),
    .read_half      (read_half),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .look_ptr       (look_ptr),
    .look_plane     (look_plane),
    .look_crc_ok    (look_crc_ok),
    .free_valid     (egress_free_valid),
    .free_ptr       (egress_free_ptr),
    .egress_tdata   (egress_tdata),
    .egress_tvalid  (egress_tvalid),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tready  (egress_tready),
    .egress_stalled (egress_stalled),
    .cell_sent      (cell_sent)
  );

  // Context engine and its SRAMs
  logic              cnt_late;
  logic              cnt_dup;
  logic              cnt_noroom;
  logic              cnt_lost_valid;
  logic [11:0]       cnt_lost_amount;
  logic              ctl_table_enable;
  logic [6:0]        ctl_age_time;
  logic [6:0]        ctl_hold_time;
  logic              busy_any;
  logic [3:0]        ctx_ram_ce;
  logic [3:0]        ctx_ram_we;
  logic [31:0]       ctx_ram_addr;
  logic [255:0]      ctx_ram_wdata;
  logic [255:0]      ctx_ram_rdata;
  logic [3:0]        rob_ram_ce;
  logic [3:0]        rob_ram_we;
  logic [31:0]       rob_ram_addr;
  logic [255:0]      rob_ram_wdata;
  logic [255:0]      rob_ram_rdata;

  cresset_ctx_engine u_ctx_engine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .desc_valid       (desc_valid),
    .desc_ptr         (desc_ptr),
    .desc_group       (desc_group),
    .desc_source      (desc_source),
    .desc_seq         (desc_seq),
    .desc_flags       (desc_flags),
    .desc_h0          (desc_h0),
    .desc_h1          (desc_h1),
    .desc_crc_ok      (desc_crc_ok),
    .desc_full        (desc_full),
    .rel_valid        (rel_valid),
    .rel_ptr          (rel_ptr),
    .rel_gap          (rel_gap),
    .rel_ready        (rel_ready),
    .drop_valid       (drop_valid),
    .drop_ptr         (drop_ptr),
    .eng_ready        (eng_ready),
    .eng_draining     (eng_draining),
    .cnt_late         (cnt_late),
    .cnt_dup          (cnt_dup),
    .cnt_noroom       (cnt_noroom),
    .cnt_lost_valid   (cnt_lost_valid),
    .cnt_lost_amount  (cnt_lost_amount),
    .ctl_table_enable (ctl_table_enable),
    .ctl_age_time     (ctl_age_time),
    .ctl_hold_time    (ctl_hold_time),
    .busy_any         (busy_any),
    .egress_stalled   (egress_stalled),
    .ctx_ram_ce       (ctx_ram_ce),
    .ctx_ram_we       (ctx_ram_we),
    .ctx_ram_addr     (ctx_ram_addr),
    .ctx_ram_wdata    (ctx_ram_wdata),
    .ctx_ram_rdata    (ctx_ram_rdata),
    .rob_ram_ce       (rob_ram_ce),
    .rob_ram_we       (rob_ram_we),
    .rob_ram_addr     (rob_ram_addr),
    .rob_ram_wdata    (rob_ram_wdata),
    .rob_ram_rdata    (rob_ram_rdata)
  );

  cresset_sram_256x64 u_ctx_ram0 (
    .clk   (clk_core),
    .ce    (ctx_ram_ce[0]),
    .we    (ctx_ram_we[0]),
    .addr  (ctx_ram_addr[7:0]),
    .wdata (ctx_ram_wdata[63:0]),
    .rdata (ctx_ram_rdata[63:0])
  );

  cresset_sram_256x64 u_ctx_ram1 (
    .clk   (clk_core),
    .ce    (ctx_ram_ce[1]),
    .we    (ctx_ram_we[1]),
    .addr  (ctx_ram_addr[15:8]),
    .wdata (ctx_ram_wdata[127:64]),
    .rdata (ctx_ram_rdata[127:64])
  );

  cresset_sram_256x64 u_ctx_ram2 (
    .clk   (clk_core),
    .ce    (ctx_ram_ce[2]),
    .we    (ctx_ram_we[2]),
    .addr  (ctx_ram_addr[23:16]),
    .wdata (ctx_ram_wdata[191:128]),
    .rdata (ctx_ram_rdata[191:128])
  );

  cresset_sram_256x64 u_ctx_ram3 (
    .clk   (clk_core),
    .ce    (ctx_ram_ce[3]),
    .we    (ctx_ram_we[3]),
    .addr  (ctx_ram_addr[31:24]),
    .wdata (ctx_ram_wdata[255:192]),
    .rdata (ctx_ram_rdata[255:192])
  );

  cresset_sram_256x64 u_rob_ram0 (
    .clk   (clk_core),
    .ce    (rob_ram_ce[0]),
    .we    (rob_ram_we[0]),
    .addr  (rob_ram_addr[7:0]),
    .wdata (rob_ram_wdata[63:0]),
    .rdata (rob_ram_rdata[63:0])
  );

  cresset_sram_256x64 u_rob_ram1 (
    .clk   (clk_core),
    .ce    (rob_ram_ce[1]),
    .we    (rob_ram_we[1]),
    .addr  (rob_ram_addr[15:8]),
    .wdata (rob_ram_wdata[127:64]),
    .rdata (rob_ram_rdata[127:64])
  );

  cresset_sram_256x64 u_rob_ram2 (
    .clk   (clk_core),
    .ce    (rob_ram_ce[2]),
    .we    (rob_ram_we[2]),
    .addr  (rob_ram_addr[23:16]),
    .wdata (rob_ram_wdata[191:128]),
    .rdata (rob_ram_rdata[191:128])
  );

  cresset_sram_256x64 u_rob_ram3 (
    .clk   (clk_core),
    .ce    (rob_ram_ce[3]),
    .we    (rob_ram_we[3]),
    .addr  (rob_ram_addr[31:24]),
    .wdata (rob_ram_wdata[255:192]),
    .rdata (rob_ram_rdata[255:192])
  );

  // Status
  logic [3:0][3:0] status;
  logic [5:0]      warn_threshold;
  logic [5:0]      busy_threshold;

  cresset_status u_status (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .plane_link_down (state_link_down),
    .plane_aligned   (state_aligned),
    .charge          (charge),
    .warn_threshold  (warn_threshold),
    .busy_threshold  (busy_threshold),
    .eng_ready       (eng_ready),
    .status          (status),
    .busy_any        (busy_any)
  );

  assign status0 = status[0];
  assign status1 = status[1];
  assign status2 = status[2];
  assign status3 = status[3];

  // Register port
  cresset_regs u_regs (
    .clk_core         (clk_core),
    .rst_core_n       (core_rst_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .ctl_table_enable (ctl_table_enable),
    .ctl_seed0        (ctl_seed0),
    .ctl_seed1        (ctl_seed1),
    .ctl_age_time     (ctl_age_time),
    .ctl_hold_time    (ctl_hold_time),
    .warn_threshold   (warn_threshold),
    .busy_threshold   (busy_threshold),
    .eng_ready        (eng_ready),
    .eng_draining     (eng_draining),
    .plane_aligned    (state_aligned),
    .plane_overflow   (state_overflow),
    .plane_resync     (state_resync),
    .plane_hdr_err    (state_hdr_err),
    .plane_cell       (cell_valid & cell_eop),
    .plane_crc_err    (cell_valid & cell_eop & ~cell_crc_ok),
    .cell_sent        (cell_sent),
    .cnt_late         (cnt_late),
    .cnt_dup          (cnt_dup),
    .cnt_noroom       (cnt_noroom),
    .cnt_lost_valid   (cnt_lost_valid),
    .cnt_lost_amount  (cnt_lost_amount),
    .intake_noroom    (intake_noroom),
    .free_count       (free_count),
    .charge           (charge)
  );

  // Feedthrough
  cresset_feedthrough u_feedthrough (
    .clk     (clk_core),
    .fwd_in  (fwd_in),
    .fwd_out (fwd_out)
  );

endmodule
