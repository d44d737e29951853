// Top of the flat timing selftest: one partition and an output port that
// has no output delay
module flat_case_top (clk_core, clk_lane0, clk_lane1, rst_core_n, rst_lane0_n, rst_lane1_n, d, q, spare);
  input clk_core;
  input clk_lane0;
  input clk_lane1;
  input rst_core_n;
  input rst_lane0_n;
  input rst_lane1_n;
  input d;
  output q;
  output spare;
  wire plane_q;

  flat_case_plane u_plane0 (.clk_core(clk_core), .clk_lane0(clk_lane0), .clk_lane1(clk_lane1),
    .rst_core_n(rst_core_n), .rst_lane0_n(rst_lane0_n), .rst_lane1_n(rst_lane1_n), .d(d), .q(plane_q));
  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk_core), .D(plane_q), .QN(q));
  DFFHQNx1_ASAP7_75t_R spare_reg (.CLK(clk_core), .D(plane_q), .QN(spare));
endmodule
