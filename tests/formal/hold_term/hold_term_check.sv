// The plane's hold logic with and without the core reset's term, from the
// same power-up state and with the same inputs
module hold_term_check #(
  parameter int EB_DEPTH = 12,
  parameter int CORE_PERIOD = 2,
  parameter int LANE_MIN_PERIOD = 2,
  parameter int LANE_MAX_PERIOD = 4,
  parameter int CORE_RESET_EDGES = 15,
  parameter int LANE_RESET_EDGES = 15
) (
  input logic             rst_core_n,
  input logic [1:0]       rst_lane_n,
  input logic [1:0]       lane_data,
  input logic [1:0]       lane_valid,
  input logic [1:0]       lane_am,
  input logic [1:0]       pop,
  input logic             scan_en
);

  // Clocks and reset rules

  logic       clk_core;
  logic [1:0] clk_lane;

  free_clock u_core_clock (
    .min_period (4'(CORE_PERIOD)),
    .max_period (4'(CORE_PERIOD)),
    .clk        (clk_core)
  );

  reset_rule u_core_rule (
    .min_edges (6'(CORE_RESET_EDGES)),
    .clk       (clk_core),
    .rst_n     (rst_core_n)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    free_clock u_lane_clock (
      .min_period (4'(LANE_MIN_PERIOD)),
      .max_period (4'(LANE_MAX_PERIOD)),
      .clk        (clk_lane[l])
    );

    reset_rule u_lane_rule (
      .min_edges (6'(LANE_RESET_EDGES)),
      .clk       (clk_lane[l]),
      .rst_n     (rst_lane_n[l])
    );
  end

  // Shared reset synchronizers

  logic       core_rst_n;
  logic [1:0] lane_rst_n;
  logic [1:0] lane_rst_core_n;

  cresset_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane_reset
    cresset_reset_sync u_lane_reset (
      .clk       (clk_lane[l]),
      .rst_in_n  (rst_lane_n[l]),
      .rst_out_n (lane_rst_n[l])
    );

    cresset_reset_sync u_lane_reset_core (
      .clk       (clk_core),
      .rst_in_n  (rst_lane_n[l]),
      .rst_out_n (lane_rst_core_n[l])
    );
  end

  // Both versions

  logic             run [2];
  logic             overflow_event [2];
  logic [1:0]       head_valid [2];
  logic [1:0][1:0]  head_entry [2];

  hold_slice #(
    .EB_DEPTH  (EB_DEPTH),
    .WITH_TERM (1'b1)
  ) with_term (
    .clk_core        (clk_core),
    .clk_lane        (clk_lane),
    .rst_core_n      (rst_core_n),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .lane_rst_core_n (lane_rst_core_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_am         (lane_am),
    .pop             (pop),
    .scan_en         (scan_en),
    .run             (run[0]),
    .overflow_event  (overflow_event[0]),
    .head_valid      (head_valid[0]),
    .head_entry      (head_entry[0])
  );

  hold_slice #(
    .EB_DEPTH  (EB_DEPTH),
    .WITH_TERM (1'b0)
  ) without_term (
    .clk_core        (clk_core),
    .clk_lane        (clk_lane),
    .rst_core_n      (rst_core_n),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .lane_rst_core_n (lane_rst_core_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .lane_am         (lane_am),
    .pop             (pop),
    .scan_en         (scan_en),
    .run             (run[1]),
    .overflow_event  (overflow_event[1]),
    .head_valid      (head_valid[1]),
    .head_entry      (head_entry[1])
  );

  // Same power-up state

  logic first;

  first_step u_first (
    .first (first)
  );

`define SAME(path) assume (with_term.path == without_term.path)

  always_comb begin
    if (first) begin
      `SAME(u_flush.flush_request);
      `SAME(u_flush.run);
      `SAME(u_flush.g_hold_sync[0].u_sync.stage1);
      `SAME(u_flush.g_hold_sync[0].u_sync.stage2);
      `SAME(u_flush.g_hold_sync[1].u_sync.stage1);
      `SAME(u_flush.g_hold_sync[1].u_sync.stage2);
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_same_lane
    localparam int WIDTH = $clog2(2 * EB_DEPTH);

    always_comb begin
      if (first) begin
        `SAME(g_lane[l].g_rx.u_rx.word_entry);
        `SAME(g_lane[l].g_rx.u_rx.word_valid);
        `SAME(g_lane[l].g_rx.u_rx.hold);
        `SAME(g_lane[l].g_rx.u_rx.u_flush_sync.stage1);
        `SAME(g_lane[l].g_rx.u_rx.u_flush_sync.stage2);
        `SAME(g_lane[l].u_buffer.u_write_pointer.index);
        `SAME(g_lane[l].u_buffer.u_write_pointer.gray);
        `SAME(g_lane[l].u_buffer.u_full_pointer.index);
        `SAME(g_lane[l].u_buffer.u_full_pointer.gray);
        `SAME(g_lane[l].u_buffer.write_select);
        `SAME(g_lane[l].u_buffer.overflow);
        `SAME(g_lane[l].u_buffer.read_select);
        `SAME(g_lane[l].u_buffer.u_read_pointer.index);
        `SAME(g_lane[l].u_buffer.u_read_pointer.gray);
        `SAME(g_lane[l].u_buffer.head_valid);
        `SAME(g_lane[l].u_buffer.head_entry);
        `SAME(g_lane[l].u_buffer.u_overflow_sync.stage1);
        `SAME(g_lane[l].u_buffer.u_overflow_sync.stage2);
      end
    end

    for (genvar b = 0; b < WIDTH; b++) begin : g_same_bit
      always_comb begin
        if (first) begin
          `SAME(g_lane[l].u_buffer.g_read_sync[b].u_sync.stage1);
          `SAME(g_lane[l].u_buffer.g_read_sync[b].u_sync.stage2);
          `SAME(g_lane[l].u_buffer.g_write_sync[b].u_sync.stage1);
          `SAME(g_lane[l].u_buffer.g_write_sync[b].u_sync.stage2);
        end
      end
    end

    for (genvar e = 0; e < EB_DEPTH; e++) begin : g_same_entry
      always_comb begin
        if (first) begin
          `SAME(g_lane[l].u_buffer.g_entry[e].entry);
        end
      end
    end
  end

  // Functional mode. A scan shift opens every clock gate of the buffers, and
  // its contents are not the plane's function.
  always_comb begin
    assume (!scan_en);
  end

  // Outputs to the rest of the plane, in one assertion so that the
  // property-directed engine works on a single property
  always_comb begin
    outputs_equal: assert (run[0] == run[1]
                           && overflow_event[0] == overflow_event[1]
                           && head_valid[0] == head_valid[1]
                           && head_entry[0] == head_entry[1]);
  end

endmodule
