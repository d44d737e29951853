// Unit testbench of the gated SRAM wrappers against ungated SRAM models
module sram_gate_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Clock and seed
  logic        clk = 1'b0;
  real         period_ns = 0.914286;
  int unsigned seed = 1;
  int unsigned state;
  time         half_period;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ seed;
    if (state == 0) state = 1;
    half_period = time'(period_ns * 500.0);
    forever #(half_period) clk = !clk;
  end

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // True with a chance of percent in 100
  function automatic logic chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Wide pair
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;
  logic [127:0] wide_expected;

  cresset_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  fakeram_256x128 u_wide_reference (
    .clk     (clk),
    .ce_in   (wide_ce),
    .we_in   (wide_we),
    .addr_in (wide_addr),
    .wd_in   (wide_wdata),
    .rd_out  (wide_expected)
  );

  // Narrow pair
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [63:0]  narrow_wdata = '0;
  logic [63:0]  narrow_rdata;
  logic [63:0]  narrow_expected;

  cresset_sram_256x64 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  fakeram_256x64 u_narrow_reference (
    .clk     (clk),
    .ce_in   (narrow_ce),
    .we_in   (narrow_we),
    .addr_in (narrow_addr),
    .wd_in   (narrow_wdata),
    .rd_out  (narrow_expected)
  );

  // Edge counts
  int unsigned cycles;
  int unsigned wide_enabled;
  int unsigned narrow_enabled;
  int unsigned wide_edges;
  int unsigned narrow_edges;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (wide_ce) wide_enabled <= wide_enabled + 1;
    if (narrow_ce) narrow_enabled <= narrow_enabled + 1;
  end

  always @(posedge u_wide.u_macro.clk) wide_edges <= wide_edges + 1;
  always @(posedge u_narrow.u_macro.clk) narrow_edges <= narrow_edges + 1;

  // Checks, half a period after each edge. The read data is compared once
  // every row of both SRAMs has been written and read back once, so that
  // the models' start contents cannot part the pairs.
  //
  // The kit's SRAM model drives its read data unknown on an edge with ce
  // low, where the bench's model holds it. A gated macro sees no such edge,
  // so the gated read data is compared with the reference's read data as of
  // its last edge with ce high, which both models define.
  logic         armed = 1'b0;
  int unsigned  errors;
  string        phase = "fill";
  logic         wide_read;
  logic         narrow_read;
  logic [127:0] wide_held;
  logic [63:0]  narrow_held;

  always @(posedge clk) begin
    wide_read <= wide_ce;
    narrow_read <= narrow_ce;
  end

  task automatic report(string what);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d (%s): %s", cycles, phase, what);
  endtask

  always @(negedge clk) begin
    if (wide_read) wide_held = wide_expected;
    if (narrow_read) narrow_held = narrow_expected;
    if (wide_edges != wide_enabled) begin
      report($sformatf("128-bit SRAM clocked %0d times in %0d cycles with ce", wide_edges, wide_enabled));
    end
    if (narrow_edges != narrow_enabled) begin
      report($sformatf("64-bit SRAM clocked %0d times in %0d cycles with ce", narrow_edges, narrow_enabled));
    end
    if (armed && wide_rdata !== wide_held) begin
      report($sformatf("128-bit read data %h, reference %h", wide_rdata, wide_held));
    end
    if (armed && narrow_rdata !== narrow_held) begin
      report($sformatf("64-bit read data %h, reference %h", narrow_rdata, narrow_held));
    end
  end

  // Stimulus, applied 1 ps after an edge as a register would. A delay
  // rather than a nonblocking assignment, because the simulator may let the
  // edge's own processes see a nonblocking update from a resumed task.
  task automatic drive(logic ce_wide, logic we_wide, logic [7:0] addr_wide,
                       logic ce_narrow, logic we_narrow, logic [7:0] addr_narrow);
    @(posedge clk);
    #1;
    wide_ce = ce_wide;
    wide_we = we_wide;
    wide_addr = addr_wide;
    wide_wdata = random_word();
    narrow_ce = ce_narrow;
    narrow_we = we_narrow;
    narrow_addr = addr_narrow;
    narrow_wdata = random_word();
  endtask

  task automatic idle(int count);
    repeat (count) begin
      drive(1'b0, next_random() % 2, next_random(), 1'b0, next_random() % 2, next_random());
    end
  endtask

  task automatic random_mix(int count, int wide_percent, int narrow_percent);
    repeat (count) begin
      drive(chance(wide_percent), chance(40), next_random(),
            chance(narrow_percent), chance(40), next_random());
    end
  endtask

  initial begin : main
    int unsigned row;

    // Fill both SRAMs back to back, then read every row back to back
    for (int r = 0; r < 256; r++) begin
      drive(1'b1, 1'b1, r, 1'b1, 1'b1, 8'(255 - r));
    end
    phase = "read back";
    for (int r = 0; r < 256; r++) begin
      drive(1'b1, 1'b0, r, 1'b1, 1'b0, r);
    end
    drive(1'b0, 1'b0, 0, 1'b0, 1'b0, 0);
    @(posedge clk);
    armed = 1'b1;
    for (int r = 0; r < 256; r++) begin
      drive(1'b1, 1'b0, r, 1'b1, 1'b0, 8'(r + 128));
    end

    // ce every other cycle, the other pins changing while it is low
    phase = "ce toggling";
    for (int i = 0; i < 512; i++) begin
      drive(i % 2 == 0, next_random() % 4 == 0, next_random(),
            i % 2 == 1, next_random() % 4 == 0, next_random());
    end

    // Long idle stretches, each followed by one read and one write
    phase = "idle stretches";
    for (int i = 0; i < 8; i++) begin
      idle(100 + next_random() % 200);
      row = next_random();
      drive(1'b1, 1'b0, row, 1'b1, 1'b0, row);
      idle(1);
      drive(1'b1, 1'b1, row, 1'b1, 1'b1, row);
      idle(50);
      drive(1'b1, 1'b0, row, 1'b1, 1'b0, row);
    end

    // A write, then reads of the same row at once, after a gap and after a
    // write elsewhere
    phase = "write then read";
    for (int i = 0; i < 64; i++) begin
      row = next_random();
      drive(1'b1, 1'b1, row, 1'b1, 1'b1, row);
      drive(1'b1, 1'b0, row, 1'b1, 1'b0, row);
      idle(1 + next_random() % 3);
      drive(1'b1, 1'b1, row ^ 8'h01, 1'b1, 1'b1, row ^ 8'h80);
      drive(1'b1, 1'b0, row, 1'b1, 1'b0, row);
      drive(1'b0, 1'b0, row, 1'b1, 1'b0, row ^ 8'h80);
    end

    // Random traffic at three loads, close to those of the block
    phase = "random";
    random_mix(2000, 70, 50);
    random_mix(2000, 95, 10);
    random_mix(2000, 30, 68);
    drive(1'b0, 1'b0, 0, 1'b0, 1'b0, 0);
    idle(4);
    @(negedge clk);

    $display("sram_gate seed %0d: %0d cycles; 128-bit %0d with ce, %0d clock edges; 64-bit %0d with ce, %0d clock edges",
             seed, cycles, wide_enabled, wide_edges, narrow_enabled, narrow_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd50_000_000);
    $display("BENCH FAIL: watchdog at cycle %0d", cycles);
    $finish;
  end

endmodule
