// Top of the clock tree selftest: two partitions, the second one far down a
// slow core clock wire
module clock_case_top (clk_core, clk_lane0, clk_lane1, clk_lane2, clk_lane3,
  rst_core_n, lane0_data, lane0_valid, lane0_am, lane1_data, lane1_valid, lane1_am,
  lane2_data, lane2_valid, lane2_am, lane3_data, lane3_valid, lane3_am, q0, q1);
  input clk_core;
  input clk_lane0;
  input clk_lane1;
  input clk_lane2;
  input clk_lane3;
  input rst_core_n;
  input [0:0] lane0_data;
  input lane0_valid;
  input lane0_am;
  input [0:0] lane1_data;
  input lane1_valid;
  input lane1_am;
  input [0:0] lane2_data;
  input lane2_valid;
  input lane2_am;
  input [0:0] lane3_data;
  input lane3_valid;
  input lane3_am;
  output q0;
  output q1;

  clock_case_plane u_plane0 (.clk_core(clk_core), .clk_lane0(clk_lane0), .clk_lane1(clk_lane1),
    .rst_core_n(rst_core_n), .rst_lane0_n(rst_core_n), .rst_lane1_n(rst_core_n),
    .lane0_data(lane0_data), .lane0_valid(lane0_valid), .lane0_am(lane0_am),
    .lane1_data(lane1_data), .lane1_valid(lane1_valid), .lane1_am(lane1_am), .q(q0));
  clock_case_plane u_plane1 (.clk_core(clk_core), .clk_lane0(clk_lane2), .clk_lane1(clk_lane3),
    .rst_core_n(rst_core_n), .rst_lane0_n(rst_core_n), .rst_lane1_n(rst_core_n),
    .lane0_data(lane2_data), .lane0_valid(lane2_valid), .lane0_am(lane2_am),
    .lane1_data(lane3_data), .lane1_valid(lane3_valid), .lane1_am(lane3_am), .q(q1));
endmodule
