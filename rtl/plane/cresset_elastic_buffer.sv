// Elastic buffer from one lane clock into the core clock
//
// Lane words are written on the lane clock into DEPTH entries, each behind its
// own clock gate, and read on the core clock into a head register that deskew
// pops. The pointers cross as offset Gray codes through two-flop synchronizers.
// While lane_hold is high the write side is cleared and discards words, and
// while core_run is low the read side is cleared. Each side also clears its
// synchronizers of the other side's pointer, so that after a flush it only
// ever sees pointer values of the new run.
module cresset_elastic_buffer #(
  parameter int DEPTH = 16
) (
  // lane side
  input  logic        clk_lane,
  input  logic        lane_hold,
  input  logic        lane_valid,
  input  logic [64:0] lane_entry,

  // core side
  input  logic        clk_core,
  input  logic        core_run,
  input  logic        pop,
  output logic        head_valid,
  output logic [64:0] head_entry,
  output logic [$clog2(DEPTH+2)-1:0] level,
  output logic        overflow_seen,

  input  logic        scan_en
);

  localparam int PERIOD = 2 * DEPTH;
  localparam int WIDTH = $clog2(PERIOD);
  localparam int OFFSET = (2 ** WIDTH - PERIOD) / 2;
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(OFFSET);
  localparam logic [WIDTH-1:0] CODE_ZERO = BIAS ^ (BIAS >> 1);

  logic [64:0] storage [DEPTH];

  // Write side

  logic             lane_active;
  logic             write_enable;
  logic             full;
  logic             overflow;
  logic [DEPTH-1:0] write_select;
  logic [WIDTH-1:0] write_gray;
  logic [WIDTH-1:0] full_gray;
  logic [WIDTH-1:0] read_gray_lane;
  logic [WIDTH-1:0] read_gray;

  assign lane_active = !lane_hold;

  // The buffer is full when the read pointer seen here is DEPTH behind the
  // write pointer, which is half the period. That read pointer lags the true
  // one, so full comes early, never late.
  assign full = read_gray_lane == full_gray;
  assign write_enable = lane_valid && lane_active && !overflow && !full;

  cresset_gray_pointer #(
    .PERIOD (PERIOD)
  ) u_write_pointer (
    .clk   (clk_lane),
    .clear (lane_hold),
    .step  (write_enable),
    .index (),
    .gray  (write_gray)
  );

  cresset_gray_pointer #(
    .PERIOD (PERIOD),
    .START  (DEPTH)
  ) u_full_pointer (
    .clk   (clk_lane),
    .clear (lane_hold),
    .step  (write_enable),
    .index (),
    .gray  (full_gray)
  );

  always_ff @(posedge clk_lane) begin
    if (lane_hold) begin
      write_select <= DEPTH'(1);
    end else if (write_enable) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  always_ff @(posedge clk_lane) begin
    if (lane_hold) begin
      overflow <= 1'b0;
    end else if (lane_valid && full) begin
      overflow <= 1'b1;
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_read_sync
    cresset_sync #(
      .RESET_VALUE (CODE_ZERO[b])
    ) u_sync (
      .clk   (clk_lane),
      .rst_n (lane_active),
      .d     (read_gray[b]),
      .q     (read_gray_lane[b])
    );
  end

  // Storage

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    cresset_clock_gate u_gate (
      .clk         (clk_lane),
      .enable      (write_enable && write_select[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= lane_entry;
    end

    assign storage[e] = entry;
  end

  // Read side

  logic             available;
  logic             load;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] write_gray_core;
  logic [64:0]      read_entry;

  for (genvar b = 0; b < WIDTH; b++) begin : g_write_sync
    cresset_sync #(
      .RESET_VALUE (CODE_ZERO[b])
    ) u_sync (
      .clk   (clk_core),
      .rst_n (core_run),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );
  end

  assign available = core_run && (read_gray != write_gray_core);
  assign load = available && (!head_valid || pop);

  logic [WIDTH-1:0] read_index;

  cresset_gray_pointer #(
    .PERIOD (PERIOD)
  ) u_read_pointer (
    .clk   (clk_core),
    .clear (!core_run),
    .step  (load),
    .index (read_index),
    .gray  (read_gray)
  );

  // Words held on the core side, the head included, with the write pointer
  // decoded a cycle late to keep the Gray decode off the deskew's paths
  logic [WIDTH-1:0] write_biased;
  logic [WIDTH-1:0] write_index_core;
  logic [WIDTH:0]   stored;

  always_comb begin
    write_biased[WIDTH-1] = write_gray_core[WIDTH-1];
    for (int b = WIDTH - 2; b >= 0; b--) begin
      write_biased[b] = write_biased[b+1] ^ write_gray_core[b];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      write_index_core <= '0;
    end else begin
      write_index_core <= write_biased - BIAS;
    end
  end

  always_comb begin
    stored = {1'b0, write_index_core} - {1'b0, read_index};
    if (stored[WIDTH]) begin
      stored = stored + (WIDTH+1)'(PERIOD);
    end
  end

  assign level = $bits(level)'(stored) + $bits(level)'(head_valid);

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      read_select <= DEPTH'(1);
    end else if (load) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // An entry is read two core cycles or more after its write, when the write
  // pointer has passed the synchronizer, so this path is bounded by a max delay.
  always_comb begin
    read_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_entry = read_entry | (storage[e] & {65{read_select[e]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_run) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= load || (head_valid && !pop);
    end
  end

  logic head_clk;

  cresset_clock_gate u_head_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= read_entry;
  end

  // overflow flag to the core
  cresset_sync u_overflow_sync (
    .clk   (clk_core),
    .rst_n (core_run),
    .d     (overflow),
    .q     (overflow_seen)
  );

endmodule
