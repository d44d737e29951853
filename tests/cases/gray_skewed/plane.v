// A plane cut down to two Gray buses: bit 5 of the write pointer reaches its
// synchronizer through twelve buffers, and the read pointer crosses on the
// nets far[5:0], to which spef.py gives wires far too long
module cresset_plane (clk_lane0, clk_core, d, r);
  input clk_lane0;
  input clk_core;
  input [5:0] d;
  input [5:0] r;
  wire [5:0] q;
  wire [5:0] s;
  wire [5:0] far;
  wire [5:0] t;
  wire [12:0] chain;

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer.gray[0]$_DFF_P_  (.CLK(clk_lane0), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer.gray[1]$_DFF_P_  (.CLK(clk_lane0), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer.gray[2]$_DFF_P_  (.CLK(clk_lane0), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer.gray[3]$_DFF_P_  (.CLK(clk_lane0), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer.gray[4]$_DFF_P_  (.CLK(clk_lane0), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer.gray[5]$_DFF_P_  (.CLK(clk_lane0), .D(d[5]), .QN(q[5]));

  assign chain[0] = q[5];
  BUFx2_ASAP7_75t_R u_delay0 (.A(chain[0]), .Y(chain[1]));
  BUFx2_ASAP7_75t_R u_delay1 (.A(chain[1]), .Y(chain[2]));
  BUFx2_ASAP7_75t_R u_delay2 (.A(chain[2]), .Y(chain[3]));
  BUFx2_ASAP7_75t_R u_delay3 (.A(chain[3]), .Y(chain[4]));
  BUFx2_ASAP7_75t_R u_delay4 (.A(chain[4]), .Y(chain[5]));
  BUFx2_ASAP7_75t_R u_delay5 (.A(chain[5]), .Y(chain[6]));
  BUFx2_ASAP7_75t_R u_delay6 (.A(chain[6]), .Y(chain[7]));
  BUFx2_ASAP7_75t_R u_delay7 (.A(chain[7]), .Y(chain[8]));
  BUFx2_ASAP7_75t_R u_delay8 (.A(chain[8]), .Y(chain[9]));
  BUFx2_ASAP7_75t_R u_delay9 (.A(chain[9]), .Y(chain[10]));
  BUFx2_ASAP7_75t_R u_delay10 (.A(chain[10]), .Y(chain[11]));
  BUFx2_ASAP7_75t_R u_delay11 (.A(chain[11]), .Y(chain[12]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_write_sync[0].u_sync.stage1$_DFF_P_  (.CLK(clk_core), .D(q[0]), .QN(s[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_write_sync[1].u_sync.stage1$_DFF_P_  (.CLK(clk_core), .D(q[1]), .QN(s[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_write_sync[2].u_sync.stage1$_DFF_P_  (.CLK(clk_core), .D(q[2]), .QN(s[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_write_sync[3].u_sync.stage1$_DFF_P_  (.CLK(clk_core), .D(q[3]), .QN(s[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_write_sync[4].u_sync.stage1$_DFF_P_  (.CLK(clk_core), .D(q[4]), .QN(s[4]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_write_sync[5].u_sync.stage1$_DFF_P_  (.CLK(clk_core), .D(chain[12]), .QN(s[5]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer.gray[0]$_DFF_P_  (.CLK(clk_core), .D(r[0]), .QN(far[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer.gray[1]$_DFF_P_  (.CLK(clk_core), .D(r[1]), .QN(far[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer.gray[2]$_DFF_P_  (.CLK(clk_core), .D(r[2]), .QN(far[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer.gray[3]$_DFF_P_  (.CLK(clk_core), .D(r[3]), .QN(far[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer.gray[4]$_DFF_P_  (.CLK(clk_core), .D(r[4]), .QN(far[4]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer.gray[5]$_DFF_P_  (.CLK(clk_core), .D(r[5]), .QN(far[5]));

  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_read_sync[0].u_sync.stage1$_DFF_P_  (.CLK(clk_lane0), .D(far[0]), .QN(t[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_read_sync[1].u_sync.stage1$_DFF_P_  (.CLK(clk_lane0), .D(far[1]), .QN(t[1]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_read_sync[2].u_sync.stage1$_DFF_P_  (.CLK(clk_lane0), .D(far[2]), .QN(t[2]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_read_sync[3].u_sync.stage1$_DFF_P_  (.CLK(clk_lane0), .D(far[3]), .QN(t[3]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_read_sync[4].u_sync.stage1$_DFF_P_  (.CLK(clk_lane0), .D(far[4]), .QN(t[4]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.g_read_sync[5].u_sync.stage1$_DFF_P_  (.CLK(clk_lane0), .D(far[5]), .QN(t[5]));
endmodule
