// Asynchronously reset flop with a removal violation at its release
(* techmap_celltype = "$adff" *)
module removal_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire window;
  wire [WIDTH-1:0] keep;

  // high until the first edge after the release
  \$adff #(
    .WIDTH (1),
    .CLK_POLARITY (CLK_POLARITY),
    .ARST_POLARITY (ARST_POLARITY),
    .ARST_VALUE (1'b1)
  ) window_reg (
    .CLK (CLK),
    .ARST (ARST),
    .D (1'b0),
    .Q (window)
  );

  \$anyseq #(
    .WIDTH (WIDTH)
  ) resolution (
    .Y (keep)
  );

  // At the first edge after the release each bit may keep its old value
  // instead of taking D. This stands for a flop that goes metastable there
  // and resolves to either value within the cycle.
  \$adff #(
    .WIDTH (WIDTH),
    .CLK_POLARITY (CLK_POLARITY),
    .ARST_POLARITY (ARST_POLARITY),
    .ARST_VALUE (ARST_VALUE)
  ) data_reg (
    .CLK (CLK),
    .ARST (ARST),
    .D (window ? (keep & Q | ~keep & D) : D),
    .Q (Q)
  );
endmodule
