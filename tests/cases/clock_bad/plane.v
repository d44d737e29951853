// Small partition for the clock tree selftest: the lane 0 input register
// sits behind a slow wire, later than the rest of its tree
module clock_case_plane (clk_core, clk_lane0, clk_lane1, rst_core_n, rst_lane0_n, rst_lane1_n,
  lane0_data, lane0_valid, lane0_am, lane1_data, lane1_valid, lane1_am, q);
  input clk_core;
  input clk_lane0;
  input clk_lane1;
  input rst_core_n;
  input rst_lane0_n;
  input rst_lane1_n;
  input [0:0] lane0_data;
  input lane0_valid;
  input lane0_am;
  input [0:0] lane1_data;
  input lane1_valid;
  input lane1_am;
  output q;
  wire lane0_late;
  wire lane0_q;
  wire lane0_rest_q;
  wire lane1_q;
  wire lane1_rest_q;

  BUFx2_ASAP7_75t_R lane0_buf (.A(clk_lane0), .Y(lane0_late));
  DFFHQNx1_ASAP7_75t_R lane0_input (.CLK(lane0_late), .D(lane0_data[0]), .QN(lane0_q));
  DFFHQNx1_ASAP7_75t_R lane0_rest (.CLK(clk_lane0), .D(lane0_q), .QN(lane0_rest_q));
  DFFHQNx1_ASAP7_75t_R lane1_input (.CLK(clk_lane1), .D(lane1_data[0]), .QN(lane1_q));
  DFFHQNx1_ASAP7_75t_R lane1_rest (.CLK(clk_lane1), .D(lane1_q), .QN(lane1_rest_q));
  DFFHQNx1_ASAP7_75t_R core_reg (.CLK(clk_core), .D(lane0_rest_q), .QN(q));
endmodule
