// Plane partition: two lanes into checked 128-bit cells on the core clock
//
// Each lane is registered on its own clock and written into an elastic buffer,
// whose core side deskews the two lanes on their markers into core words. The
// words are delineated into cells of 16, checked by CRC and header format, and
// leave through registers with the unpacked header and two hash indices. A
// lane reset or an overflow flushes both buffers through one handshake.
module cresset_plane #(
`ifdef CRESSET_EB_DEPTH
  parameter int EB_DEPTH = `CRESSET_EB_DEPTH
`else
  parameter int EB_DEPTH = 24
`endif
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_lane0,
  input  logic         rst_lane0_n,
  input  logic         clk_lane1,
  input  logic         rst_lane1_n,

  input  logic [63:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_am,
  input  logic [63:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_am,

  input  logic [15:0]  ctl_seed0,
  input  logic [15:0]  ctl_seed1,

  output logic [127:0] cell_word,
  output logic         cell_valid,
  output logic         cell_sop,
  output logic         cell_eop,
  output logic [15:0]  cell_group,
  output logic [11:0]  cell_source,
  output logic [11:0]  cell_seq,
  output logic [7:0]   cell_flags,
  output logic [7:0]   cell_h0,
  output logic [7:0]   cell_h1,
  output logic         cell_crc_ok,

  output logic         state_aligned,
  output logic         state_link_down,
  output logic         state_overflow,
  output logic         state_hdr_err,
  output logic         state_resync,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  if (EB_DEPTH < 12 || EB_DEPTH > 24 || EB_DEPTH % 2 != 0) begin : g_depth_check
    $error("EB_DEPTH must be even and from 12 to 24");
  end

  // Chains are stitched in the layout.
  assign scan_out = 4'd0;

  // Reset synchronizers

  logic       core_rst_n;
  logic [1:0] lane_rst_n;
  logic [1:0] lane_rst_core_n;
  logic [1:0] core_rst_lane_n;
  logic [1:0] clk_lane;
  logic [1:0] rst_lane_pin_n;

  assign clk_lane = {clk_lane1, clk_lane0};
  assign rst_lane_pin_n = {rst_lane1_n, rst_lane0_n};

  cresset_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane_reset
    cresset_reset_sync u_lane_reset (
      .clk       (clk_lane[l]),
      .rst_in_n  (rst_lane_pin_n[l]),
      .rst_out_n (lane_rst_n[l])
    );

    cresset_reset_sync u_lane_reset_core (
      .clk       (clk_core),
      .rst_in_n  (rst_lane_pin_n[l]),
      .rst_out_n (lane_rst_core_n[l])
    );

    cresset_reset_sync u_core_reset_lane (
      .clk       (clk_lane[l]),
      .rst_in_n  (rst_core_n),
      .rst_out_n (core_rst_lane_n[l])
    );
  end

  // Flush control

  logic       flush_request;
  logic       run;
  logic       overflow_event;
  logic [1:0] lane_hold;
  logic [1:0] overflow_seen;

  cresset_flush_control u_flush (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .lane_rst_n     (lane_rst_core_n),
    .lane_hold      (lane_hold),
    .overflow_seen  (overflow_seen),
    .flush_request  (flush_request),
    .run            (run),
    .overflow_event (overflow_event)
  );

  // Lanes and elastic buffers

  logic [63:0] lane_data [2];
  logic [1:0]  lane_valid;
  logic [1:0]  lane_am;
  logic [1:0]  head_valid;
  logic [64:0] head_entry [2];
  logic [$clog2(EB_DEPTH+2)-1:0] level [2];
  logic [1:0]  pop;

  assign lane_data[0] = lane0_data;
  assign lane_data[1] = lane1_data;
  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_am = {lane1_am, lane0_am};

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [64:0] word_entry;
    logic        word_valid;

    cresset_lane_rx u_rx (
      .clk_lane      (clk_lane[l]),
      .rst_lane_n    (lane_rst_n[l]),
      .core_rst_n    (core_rst_lane_n[l]),
      .flush_request (flush_request),
      .lane_data     (lane_data[l]),
      .lane_valid    (lane_valid[l]),
      .lane_am       (lane_am[l]),
      .word_entry    (word_entry),
      .word_valid    (word_valid),
      .hold          (lane_hold[l])
    );

    cresset_elastic_buffer #(
      .DEPTH (EB_DEPTH)
    ) u_buffer (
      .clk_lane      (clk_lane[l]),
      .lane_hold     (lane_hold[l]),
      .lane_valid    (word_valid),
      .lane_entry    (word_entry),
      .clk_core      (clk_core),
      .core_run      (run),
      .pop           (pop[l]),
      .head_valid    (head_valid[l]),
      .head_entry    (head_entry[l]),
      .level         (level[l]),
      .overflow_seen (overflow_seen[l]),
      .scan_en       (scan_en)
    );
  end

  // Deskew

  logic         head_pop;
  logic         word_valid;
  logic         word_am;
  logic [127:0] word;
  logic         locked;
  logic         deskew_restart;

  // Legal skew is at most EB_DEPTH - 8 words, and a marker paired wrongly is
  // 64 words or more away. Deskew gives up on a marker two words above the
  // legal skew, or when its own buffer holds EB_DEPTH - 4 words, since the
  // lane side sees the pops that follow a give-up a few words late.
  cresset_deskew #(
    .SKEW_LIMIT  (EB_DEPTH - 6),
    .FULL_LEVEL  (EB_DEPTH - 4),
    .LEVEL_WIDTH ($clog2(EB_DEPTH + 2))
  ) u_deskew (
    .clk_core    (clk_core),
    .run         (run),
    .head_valid  (head_valid),
    .head_entry0 (head_entry[0]),
    .head_entry1 (head_entry[1]),
    .level0      (level[0]),
    .level1      (level[1]),
    .pop         (pop),
    .emit        (head_pop),
    .word_valid  (word_valid),
    .word_am     (word_am),
    .word        (word),
    .locked      (locked),
    .restart     (deskew_restart),
    .scan_en     (scan_en)
  );

  // Delineation

  logic         framed_valid;
  logic         framed_sop;
  logic         framed_eop;
  logic [127:0] framed_word;
  logic         word_start;
  logic         in_cell;
  logic         header_error;
  logic         delineate_restart;

  cresset_delineate u_delineate (
    .clk_core     (clk_core),
    .run          (run),
    .locked       (locked),
    .word_valid   (word_valid),
    .word_am      (word_am),
    .word         (word),
    .cell_valid   (framed_valid),
    .cell_sop     (framed_sop),
    .cell_eop     (framed_eop),
    .cell_word    (framed_word),
    .start        (word_start),
    .in_cell      (in_cell),
    .header_error (header_error),
    .restart      (delineate_restart),
    .scan_en      (scan_en)
  );

  // CRC check

  cresset_crc32 u_crc (
    .clk_core   (clk_core),
    .rst_core_n (core_rst_n),
    .head_pop   (head_pop),
    .head_word  ({head_entry[1][63:0], head_entry[0][63:0]}),
    .word_valid (word_valid),
    .word_start (word_start),
    .cell_valid (framed_valid),
    .cell_eop   (framed_eop),
    .crc_ok     (cell_crc_ok),
    .scan_en    (scan_en)
  );

  // Header and output

  cresset_header u_header (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .word_valid  (framed_valid),
    .word_sop    (framed_sop),
    .word_eop    (framed_eop),
    .word        (framed_word),
    .seed0       (ctl_seed0),
    .seed1       (ctl_seed1),
    .cell_word   (cell_word),
    .cell_valid  (cell_valid),
    .cell_sop    (cell_sop),
    .cell_eop    (cell_eop),
    .cell_group  (cell_group),
    .cell_source (cell_source),
    .cell_seq    (cell_seq),
    .cell_flags  (cell_flags),
    .cell_h0     (cell_h0),
    .cell_h1     (cell_h1),
    .scan_en     (scan_en)
  );

  // State

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      state_aligned <= 1'b0;
      state_link_down <= 1'b1;
      state_overflow <= 1'b0;
      state_hdr_err <= 1'b0;
      state_resync <= 1'b0;
    end else begin
      state_aligned <= locked && in_cell;
      state_link_down <= !run;
      state_overflow <= overflow_event;
      state_hdr_err <= header_error;
      state_resync <= deskew_restart || delineate_restart;
    end
  end

endmodule
