// Two copies of the cut-down plane, where the check expects three
module gray_case_top (clk_core, clk_lane0, clk_lane2, d0, r0, d1, r1);
  input clk_core;
  input clk_lane0;
  input clk_lane2;
  input [5:0] d0;
  input [5:0] r0;
  input [5:0] d1;
  input [5:0] r1;

  cresset_plane u_plane0 (.clk_lane0(clk_lane0), .clk_core(clk_core), .d(d0), .r(r0));
  cresset_plane u_plane1 (.clk_lane0(clk_lane2), .clk_core(clk_core), .d(d1), .r(r1));
endmodule
