// Simulation model of the two-flop synchronizer with late resolution at random
//
// Where the input changed less than WINDOW previous a clock edge, the first stage
// takes the old value in half of the cases, as a metastable flop may, and the
// new one an edge later. Each bit of a bus draws on its own. The unit testbench
// uses this model in place of the wrapper to run the buffer's crossings through
// such cycles, and turns it off with plane_tb.sync_exact where it needs the
// exact two-edge resolution.
`timescale 1ps / 1fs

module cresset_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam realtime WINDOW = 200.0;

  logic    stage1;
  logic    stage2;
  logic    current = RESET_VALUE;
  logic    previous = RESET_VALUE;
  realtime changed = -1.0e9;

  always @(d) begin
    previous = current;
    current = d;
    changed = $realtime;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if (!plane_tb.sync_exact && $realtime - changed < WINDOW && $urandom_range(0, 1) == 1) begin
        stage1 <= previous;
      end else begin
        stage1 <= d;
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
