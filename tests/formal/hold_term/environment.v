// Clocks, reset rules and clock gate model for the hold term proof

// Free-running clock, high for one step at each rising edge. Each period is
// chosen anew from min_period to max_period steps, and the first rising edge
// falls on any step before max_period. The bounds are ports, since the
// SystemVerilog frontend passes no parameters to a module read here.
module free_clock (
  input  [3:0] min_period,
  input  [3:0] max_period,
  output       clk
);

  reg first = 1'b1;
  reg [3:0] age;
  wire rise = $anyseq;

  always @($global_clock) begin
    first <= 1'b0;
    if (age + 4'd1 >= max_period || (rise && age + 4'd1 >= min_period))
      age <= 4'd0;
    else
      age <= age + 4'd1;
  end

  always @* begin
    if (first)
      assume (age != 4'd0 && age < max_period);
  end

  assign clk = age == 4'd0;

endmodule

// Reset pin rules: low in the first step, asserted at any step, and released
// only after min_edges rising edges of clk while low
module reset_rule (
  input [5:0] min_edges,
  input       clk,
  input       rst_n
);

  reg first = 1'b1;
  reg clk_past;
  reg rst_past;
  reg [5:0] edges;

  always @($global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    rst_past <= rst_n;
    if (rst_n)
      edges <= 6'd0;
    else if (clk && !clk_past && edges != 6'd63)
      edges <= edges + 6'd1;
  end

  always @* begin
    if (first)
      assume (!rst_n);
    else if (rst_n && !rst_past)
      assume (edges >= min_edges);
  end

endmodule

// High in the first step only
module first_step (
  output first
);

  reg flag = 1'b1;

  always @($global_clock)
    flag <= 1'b0;

  assign first = flag;

endmodule

// Latch-based clock gate in place of the library cell
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always @*
    if (!CLK)
      open = ENA || SE;

  assign GCLK = CLK && open;

endmodule
