// The part of the plane that the lane hold reaches: the flush control, both
// lane receivers and both elastic buffers, wired as in the plane. WITH_TERM
// selects the receiver with the core reset's direct term, together with its
// reset synchronizer into the lane domain. The receiver and the buffer are
// the narrowed copies, with one data bit and the marker.
module hold_slice #(
  parameter int EB_DEPTH = 12,
  parameter bit WITH_TERM = 1'b1
) (
  input  logic             clk_core,
  input  logic [1:0]       clk_lane,
  input  logic             rst_core_n,
  input  logic             core_rst_n,
  input  logic [1:0]       lane_rst_n,
  input  logic [1:0]       lane_rst_core_n,

  input  logic [1:0]       lane_data,
  input  logic [1:0]       lane_valid,
  input  logic [1:0]       lane_am,
  input  logic [1:0]       pop,
  input  logic             scan_en,

  output logic             run,
  output logic             overflow_event,
  output logic [1:0]       head_valid,
  output logic [1:0][1:0]  head_entry
);

  logic       flush_request;
  logic [1:0] lane_hold;
  logic [1:0] overflow_seen;

  cresset_flush_control u_flush (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .lane_rst_n     (lane_rst_core_n),
    .lane_hold      (lane_hold),
    .overflow_seen  (overflow_seen),
    .flush_request  (flush_request),
    .run            (run),
    .overflow_event (overflow_event)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [1:0] word_entry;
    logic       word_valid;
    logic [1:0] entry;

    if (WITH_TERM) begin : g_rx
      logic core_rst_lane_n;

      cresset_reset_sync u_core_reset_lane (
        .clk       (clk_lane[l]),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_rst_lane_n)
      );

      cresset_lane_rx u_rx (
        .clk_lane      (clk_lane[l]),
        .rst_lane_n    (lane_rst_n[l]),
        .core_rst_n    (core_rst_lane_n),
        .flush_request (flush_request),
        .lane_data     (lane_data[l]),
        .lane_valid    (lane_valid[l]),
        .lane_am       (lane_am[l]),
        .word_entry    (word_entry),
        .word_valid    (word_valid),
        .hold          (lane_hold[l])
      );
    end else begin : g_rx
      cresset_lane_rx_without_term u_rx (
        .clk_lane      (clk_lane[l]),
        .rst_lane_n    (lane_rst_n[l]),
        .flush_request (flush_request),
        .lane_data     (lane_data[l]),
        .lane_valid    (lane_valid[l]),
        .lane_am       (lane_am[l]),
        .word_entry    (word_entry),
        .word_valid    (word_valid),
        .hold          (lane_hold[l])
      );
    end

    cresset_elastic_buffer #(
      .DEPTH (EB_DEPTH)
    ) u_buffer (
      .clk_lane      (clk_lane[l]),
      .lane_hold     (lane_hold[l]),
      .lane_valid    (word_valid),
      .lane_entry    (word_entry),
      .clk_core      (clk_core),
      .core_run      (run),
      .pop           (pop[l]),
      .head_valid    (head_valid[l]),
      .head_entry    (entry),
      .overflow_seen (overflow_seen[l]),
      .scan_en       (scan_en)
    );

    assign head_entry[l] = entry;
  end

endmodule
