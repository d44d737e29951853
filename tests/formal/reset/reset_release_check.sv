// Release of the reset synchronizer at any time against its clock
module reset_release_check (
  input logic clk,
  input logic rst_in_n
);

  logic rst_out_n;

  cresset_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_out_n)
  );

  // Edges since the release, counted as the synchronizer's flops count them.
  // Edge 1 is the one at which a removal violation can occur.
  logic [1:0] edges;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      edges <= '0;
    end else if (edges != 2'd3) begin
      edges <= edges + 1'b1;
    end
  end

  // previous time step
  logic first = 1'b1;
  logic clk_past;
  logic out_past;

  always @($global_clock) begin
    first <= 1'b0;
    clk_past <= clk;
    out_past <= rst_out_n;
  end

  always_comb begin
    if (first) begin
      assume (!rst_in_n);
    end

    // held while the input is low
    if (!rst_in_n) begin
      assert (!rst_out_n);
    end

    // The output must stay low at edge 1 for either resolution, which holds
    // only if the output flop's D is 0 there. A removal violation then
    // cannot change it, and the output never goes metastable.
    if (edges == 2'd1) begin
      output_resolved: assert (!rst_out_n);
    end

    // high from edge 3 on
    if (edges == 2'd3) begin
      assert (rst_out_n);
    end

    // rises on a clock edge only, and falls only with the input
    if (!first && !out_past && rst_out_n) begin
      assert (clk && !clk_past);
    end
    if (!first && out_past && rst_in_n) begin
      assert (rst_out_n);
    end

    // release at edge 2 and at edge 3
    cover (!out_past && rst_out_n && edges == 2'd2);
    cover (!out_past && rst_out_n && edges == 2'd3);
  end

endmodule
