// Four-state reset bench of the top: X start, minimum resets, idle inputs
`timescale 1ps/1ps
module xreset_cresset_tb;

  localparam int CORE_HALF = 457;
  localparam int CFG_HALF = 2000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CORE_SAMPLES = 1200;
  localparam int CFG_SAMPLES = 250;

  logic clk_core = 0;
  logic clk_cfg = 0;
  logic [7:0] clk_lane = '0;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [7:0] rst_lane_n;

  wire [511:0] egress_tdata;
  wire egress_tvalid;
  wire egress_tlast;
  wire [51:0] egress_tuser;
  wire [3:0] status0;
  wire [3:0] status1;
  wire [3:0] status2;
  wire [3:0] status3;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [1087:0] fwd_out;
  wire [24:0] scan_out;

  // Clocks
  // Each lane runs a little off 781.25 MHz and at its own phase, so the
  // crossings see no fixed relation to the core clock.
  always #(CORE_HALF) clk_core = !clk_core;
  always #(CFG_HALF) clk_cfg = !clk_cfg;
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      #(37 + 113 * lane);
      forever #(638 + lane % 3 * 2) clk_lane[lane] = !clk_lane[lane];
    end
  end

  // Design
  cresset dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_lane0(clk_lane[0]), .rst_lane0_n(rst_lane_n[0]), .lane0_data('0), .lane0_valid(1'b0), .lane0_am(1'b0),
    .clk_lane1(clk_lane[1]), .rst_lane1_n(rst_lane_n[1]), .lane1_data('0), .lane1_valid(1'b0), .lane1_am(1'b0),
    .clk_lane2(clk_lane[2]), .rst_lane2_n(rst_lane_n[2]), .lane2_data('0), .lane2_valid(1'b0), .lane2_am(1'b0),
    .clk_lane3(clk_lane[3]), .rst_lane3_n(rst_lane_n[3]), .lane3_data('0), .lane3_valid(1'b0), .lane3_am(1'b0),
    .clk_lane4(clk_lane[4]), .rst_lane4_n(rst_lane_n[4]), .lane4_data('0), .lane4_valid(1'b0), .lane4_am(1'b0),
    .clk_lane5(clk_lane[5]), .rst_lane5_n(rst_lane_n[5]), .lane5_data('0), .lane5_valid(1'b0), .lane5_am(1'b0),
    .clk_lane6(clk_lane[6]), .rst_lane6_n(rst_lane_n[6]), .lane6_data('0), .lane6_valid(1'b0), .lane6_am(1'b0),
    .clk_lane7(clk_lane[7]), .rst_lane7_n(rst_lane_n[7]), .lane7_data('0), .lane7_valid(1'b0), .lane7_am(1'b0),
    .egress_tdata(egress_tdata),
    .egress_tvalid(egress_tvalid),
    .egress_tlast(egress_tlast),
    .egress_tuser(egress_tuser),
    .egress_tready(1'b1),
    .status0(status0),
    .status1(status1),
    .status2(status2),
    .status3(status3),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .fwd_in('0),
    .fwd_out(fwd_out),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Resets
  // Every reset pin starts unknown and falls at 1 ps, before any clock edge,
  // so that the reset synchronizers see an asynchronous assertion. Each rises
  // a little after the last edge of its minimum length.
  logic core_released = 0;
  logic cfg_released = 0;

  initial begin
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    rst_lane_n = '0;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_HALF / 2) rst_core_n = 1;
    core_released = 1;
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    #(CFG_HALF / 2) rst_cfg_n = 1;
    cfg_released = 1;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET_CYCLES) @(posedge clk_lane[lane]);
      #(300) rst_lane_n[lane] = 1;
    end
  end

  // Sampling
  // Each output is sampled at the falling edge of its own clock, from the
  // first cycle after its own domain's reset pin has risen, while the lanes
  // may still be in reset.

  int core_samples = 0;
  int cfg_samples = 0;
  int unknown_count [string];
  time first_unknown [string];
  string first_value [string];
  string last_value [string];
  bit is_control [string];

  function automatic void note(string name, logic [1087:0] value, int width, bit control);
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
      note("egress_tvalid", egress_tvalid, 1, 1);
      note("egress_tlast", egress_tlast, 1, 1);
      note("status0", status0, 4, 1);
      note("status1", status1, 4, 1);
      note("status2", status2, 4, 1);
      note("status3", status3, 4, 1);
      note("egress_tdata", egress_tdata, 512, 0);
      note("egress_tuser", egress_tuser, 52, 0);
      note("fwd_out", fwd_out, 1088, 0);
      note("scan_out", scan_out, 25, 0);
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_released && cfg_samples < CFG_SAMPLES) begin
      cfg_samples++;
      note("cfg_ack", cfg_ack, 1, 1);
      note("cfg_rdata", cfg_rdata, 32, 0);
    end
  end

  // Summary
  initial begin
    wait (core_samples == CORE_SAMPLES && cfg_samples == CFG_SAMPLES);
    foreach (unknown_count[name]) begin
      $display("XRESET port %s %s samples %0d unknown %0d first %0t values %s %s",
               name, is_control[name] ? "control" : "data",
               name == "cfg_ack" || name == "cfg_rdata" ? cfg_samples : core_samples,
               unknown_count[name], unknown_count[name] > 0 ? first_unknown[name] : 0,
               first_value[name], last_value[name]);
    end
    $display("XRESET done");
    $finish;
  end

endmodule
