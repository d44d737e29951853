// The plane's netlist behind five more register stages on its outputs, which
// puts every cell word past the latency bound
module cresset_plane (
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

  localparam int STAGES = 5;
  localparam int WIDTH = 128 + 3 + 16 + 12 + 12 + 8 + 8 + 8 + 1 + 5;

  logic [WIDTH-1:0] routed;
  logic [WIDTH-1:0] stage [STAGES];

  cresset_plane_routed u_routed (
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
    .cell_word       (routed[127:0]),
    .cell_valid      (routed[128]),
    .cell_sop        (routed[129]),
    .cell_eop        (routed[130]),
    .cell_group      (routed[146:131]),
    .cell_source     (routed[158:147]),
    .cell_seq        (routed[170:159]),
    .cell_flags      (routed[178:171]),
    .cell_h0         (routed[186:179]),
    .cell_h1         (routed[194:187]),
    .cell_crc_ok     (routed[195]),
    .state_aligned   (routed[196]),
    .state_link_down (routed[197]),
    .state_overflow  (routed[198]),
    .state_hdr_err   (routed[199]),
    .state_resync    (routed[200]),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always_ff @(posedge clk_core) begin
    stage[0] <= routed;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign {state_resync, state_hdr_err, state_overflow, state_link_down, state_aligned, cell_crc_ok,
          cell_h1, cell_h0, cell_flags, cell_seq, cell_source, cell_group,
          cell_eop, cell_sop, cell_valid, cell_word} = stage[STAGES-1];

endmodule
