// Four-state reset bench of the plane: X start, minimum resets, idle inputs
`timescale 1ps/1ps
module xreset_plane_tb;

  localparam int CORE_HALF = 457;
  // The plane's own minimum, two cycles of each reset
  localparam int CORE_RESET_CYCLES = 2;
  localparam int LANE_RESET_CYCLES = 2;
  localparam int CORE_SAMPLES = 600;

  logic clk_core = 0;
  logic [1:0] clk_lane = '0;
  logic rst_core_n;
  logic [1:0] rst_lane_n;

  wire [127:0] cell_word;
  wire cell_valid;
  wire cell_sop;
  wire cell_eop;
  wire [15:0] cell_group;
  wire [11:0] cell_source;
  wire [11:0] cell_seq;
  wire [7:0] cell_flags;
  wire [7:0] cell_h0;
  wire [7:0] cell_h1;
  wire cell_crc_ok;
  wire state_aligned;
  wire state_link_down;
  wire state_overflow;
  wire state_hdr_err;
  wire state_resync;
  wire [3:0] scan_out;

  // Clocks
  always #(CORE_HALF) clk_core = !clk_core;
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_clock
    initial begin
      #(37 + 113 * lane);
      forever #(638 + lane * 2) clk_lane[lane] = !clk_lane[lane];
    end
  end

  // Design
  cresset_plane dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_lane0(clk_lane[0]),
    .rst_lane0_n(rst_lane_n[0]),
    .clk_lane1(clk_lane[1]),
    .rst_lane1_n(rst_lane_n[1]),
    .lane0_data('0),
    .lane0_valid(1'b0),
    .lane0_am(1'b0),
    .lane1_data('0),
    .lane1_valid(1'b0),
    .lane1_am(1'b0),
    .ctl_seed0(16'h0000),
    .ctl_seed1(16'h5A5A),
    .cell_word(cell_word),
    .cell_valid(cell_valid),
    .cell_sop(cell_sop),
    .cell_eop(cell_eop),
    .cell_group(cell_group),
    .cell_source(cell_source),
    .cell_seq(cell_seq),
    .cell_flags(cell_flags),
    .cell_h0(cell_h0),
    .cell_h1(cell_h1),
    .cell_crc_ok(cell_crc_ok),
    .state_aligned(state_aligned),
    .state_link_down(state_link_down),
    .state_overflow(state_overflow),
    .state_hdr_err(state_hdr_err),
    .state_resync(state_resync),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Resets
  // Every reset pin starts unknown and falls at 1 ps, before any clock edge,
  // so that the reset synchronizers see an asynchronous assertion.
  logic core_released = 0;

  initial begin
    #1;
    rst_core_n = 0;
    rst_lane_n = '0;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_HALF / 2) rst_core_n = 1;
    core_released = 1;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET_CYCLES) @(posedge clk_lane[lane]);
      #(300) rst_lane_n[lane] = 1;
    end
  end

  // Sampling
  // Every output is on clk_core and is sampled at its falling edge, from
  // the first cycle after rst_core_n has risen, with the lanes possibly
  // still in reset.

  int core_samples = 0;
  int unknown_count [string];
  time first_unknown [string];
  string first_value [string];
  string last_value [string];
  bit is_control [string];

  function automatic void note(string name, logic [127:0] value, int width, bit control);
    logic unknown;
    string text;
    unknown = 0;
    text = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown = 1;
      end
      text = {text, $sformatf("%b", value[bit_index])};
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_value[name] = control ? text : "-";
    end
    is_control[name] = control;
    last_value[name] = control ? text : "-";
    if (unknown) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = $time;
      end
      unknown_count[name]++;
      if (control && unknown_count[name] <= 3) begin
        $display("XRESET unknown %s = %s at %0t ps", name, text, $time);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_released && core_samples < CORE_SAMPLES) begin
      core_samples++;
      note("cell_valid", cell_valid, 1, 1);
      note("cell_sop", cell_sop, 1, 1);
      note("cell_eop", cell_eop, 1, 1);
      note("cell_crc_ok", cell_crc_ok, 1, 1);
      note("state_aligned", state_aligned, 1, 1);
      note("state_link_down", state_link_down, 1, 1);
      note("state_overflow", state_overflow, 1, 1);
      note("state_hdr_err", state_hdr_err, 1, 1);
      note("state_resync", state_resync, 1, 1);
      note("cell_word", cell_word, 128, 0);
      note("cell_group", cell_group, 16, 0);
      note("cell_source", cell_source, 12, 0);
      note("cell_seq", cell_seq, 12, 0);
      note("cell_flags", cell_flags, 8, 0);
      note("cell_h0", cell_h0, 8, 0);
      note("cell_h1", cell_h1, 8, 0);
      note("scan_out", scan_out, 4, 0);
    end
  end

  // Summary
  initial begin
    wait (core_samples == CORE_SAMPLES);
    foreach (unknown_count[name]) begin
      $display("XRESET port %s %s samples %0d unknown %0d first %0t values %s %s",
               name, is_control[name] ? "control" : "data", core_samples, unknown_count[name], unknown_count[name] > 0 ? first_unknown[name] : 0,
               first_value[name], last_value[name]);
    end
    $display("XRESET done");
    $finish;
  end

endmodule
