// Flops as registers of the proof step, enabled by their clock. Every clock
// of the model is high for exactly one step at each rising edge, so a flop
// takes D in that step and shows it from the next.

(* techmap_celltype = "$dff" *)
module step_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH (WIDTH)
  ) state (
    .D (CLK ? D : Q),
    .Q (Q)
  );
endmodule

// The reset acts in its own step, without a clock
(* techmap_celltype = "$adff" *)
module step_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;
  wire reset = ARST == ARST_POLARITY;
  wire [WIDTH-1:0] held;

  \$ff #(
    .WIDTH (WIDTH)
  ) state (
    .D (reset ? ARST_VALUE : CLK ? D : held),
    .Q (held)
  );

  assign Q = reset ? ARST_VALUE : held;
endmodule

(* techmap_celltype = "$dlatch" *)
module step_dlatch (EN, D, Q);
  parameter WIDTH = 1;
  parameter EN_POLARITY = 1'b1;

  input EN;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire open = EN == EN_POLARITY;
  wire [WIDTH-1:0] held;

  \$ff #(
    .WIDTH (WIDTH)
  ) state (
    .D (Q),
    .Q (held)
  );

  assign Q = open ? D : held;
endmodule
