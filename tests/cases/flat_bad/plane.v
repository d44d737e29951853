// Small partition for the flat timing selftest: a lane to core crossing, a
// core path too long for its period and a capture clock late enough to fail hold
module flat_case_plane (clk_core, clk_lane0, clk_lane1, rst_core_n, rst_lane0_n, rst_lane1_n, d, q);
  input clk_core;
  input clk_lane0;
  input clk_lane1;
  input rst_core_n;
  input rst_lane0_n;
  input rst_lane1_n;
  input d;
  output q;
  wire lane_q;
  wire sync_q;
  wire chain0;
  wire chain1;
  wire chain2;
  wire chain3;
  wire late0;
  wire late1;
  wire late_clock;
  wire lane1_q;

  DFFHQNx1_ASAP7_75t_R lane_reg (.CLK(clk_lane0), .D(d), .QN(lane_q));
  DFFHQNx1_ASAP7_75t_R lane1_reg (.CLK(clk_lane1), .D(d), .QN(lane1_q));
  DFFHQNx1_ASAP7_75t_R sync_reg (.CLK(clk_core), .D(lane_q), .QN(sync_q));
  INVx1_ASAP7_75t_R chain_inv0 (.A(sync_q), .Y(chain0));
  INVx1_ASAP7_75t_R chain_inv1 (.A(chain0), .Y(chain1));
  INVx1_ASAP7_75t_R chain_inv2 (.A(chain1), .Y(chain2));
  INVx1_ASAP7_75t_R chain_inv3 (.A(chain2), .Y(chain3));
  BUFx2_ASAP7_75t_R late_buf0 (.A(clk_core), .Y(late0));
  BUFx2_ASAP7_75t_R late_buf1 (.A(late0), .Y(late1));
  BUFx2_ASAP7_75t_R late_buf2 (.A(late1), .Y(late_clock));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(late_clock), .D(chain3), .QN(q));
endmodule
