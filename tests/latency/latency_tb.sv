// Lane pin to cell_word latency of the plane, for its final netlist
`timescale 1ps / 1fs

module latency_tb;

  // The lanes run at the two ends of +-100 ppm, the sender spaces words a
  // little wider than the slower lane clock, and one lane is held back by
  // +skew=N words from the start, so deskew absorbs that skew for the whole run.
  localparam real CORE_PS = 914.286;
  localparam real LANE_PS [2] = '{1280.128, 1279.872};
  localparam real WORD_PS = 1281.0;
  localparam real BOUND_CYCLES = 12.0;
  localparam int CELLS = 80;
  localparam int WORDS = CELLS * 16;
  localparam int MIN_CELLS = 60;

  int skew_words = 0;
  int late_lane = 1;
  int seed = 1;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_lane0 = 1'b0;
  logic clk_lane1 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_lane0_n = 1'b0;
  logic rst_lane1_n = 1'b0;

  always #(CORE_PS / 2.0) clk_core = !clk_core;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(real'((seed * 317) % 1280));
    forever #(LANE_PS[0] / 2.0) clk_lane0 = !clk_lane0;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(real'((seed * 771) % 1280) + 0.25);
    forever #(LANE_PS[1] / 2.0) clk_lane1 = !clk_lane1;
  end

  // Device

  logic [63:0]  lane_data [2];
  logic         lane_valid [2];
  logic         lane_am [2];
  logic [127:0] cell_word;
  logic         cell_valid;
  logic         cell_sop;
  logic         cell_eop;
  logic [15:0]  cell_group;
  logic [11:0]  cell_source;
  logic [11:0]  cell_seq;
  logic [7:0]   cell_flags;
  logic [7:0]   cell_h0;
  logic [7:0]   cell_h1;
  logic         cell_crc_ok;
  logic         state_aligned;
  logic         state_link_down;
  logic         state_overflow;
  logic         state_hdr_err;
  logic         state_resync;
  logic [3:0]   scan_out;

  cresset_plane u_plane (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_lane0       (clk_lane0),
    .rst_lane0_n     (rst_lane0_n),
    .clk_lane1       (clk_lane1),
    .rst_lane1_n     (rst_lane1_n),
    .lane0_data      (lane_data[0]),
    .lane0_valid     (lane_valid[0]),
    .lane0_am        (lane_am[0]),
    .lane1_data      (lane_data[1]),
    .lane1_valid     (lane_valid[1]),
    .lane1_am        (lane_am[1]),
    .ctl_seed0       (16'h5A5A),
    .ctl_seed1       (16'h0000),
    .cell_word       (cell_word),
    .cell_valid      (cell_valid),
    .cell_sop        (cell_sop),
    .cell_eop        (cell_eop),
    .cell_group      (cell_group),
    .cell_source     (cell_source),
    .cell_seq        (cell_seq),
    .cell_flags      (cell_flags),
    .cell_h0         (cell_h0),
    .cell_h1         (cell_h1),
    .cell_crc_ok     (cell_crc_ok),
    .state_aligned   (state_aligned),
    .state_link_down (state_link_down),
    .state_overflow  (state_overflow),
    .state_hdr_err   (state_hdr_err),
    .state_resync    (state_resync),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // Cells: format code 0x5C, the cell's number as its sequence number, a
  // marker on every fourth cell, and random words elsewhere

  logic [127:0] cells [CELLS][16];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CELLS; c++) begin
      for (int w = 0; w < 16; w++) begin
        cells[c][w] = {$urandom, $urandom, $urandom, $urandom};
      end
      cells[c][0][7:0] = 8'h5C;
      cells[c][0][59:48] = c[11:0];
    end
  end

  // Lane senders

  real     start_time;
  bit      sending = 1'b0;
  int      next_word [2] = '{0, 0};
  int      sent_index [2];
  real     capture [2][WORDS];

  function automatic bit due(int l);
    real delay;
    delay = l == late_lane ? skew_words * WORD_PS : 0.0;
    return sending && next_word[l] < WORDS && $realtime >= start_time + next_word[l] * WORD_PS + delay;
  endfunction

  task automatic send(int l);
    if (due(l)) begin
      lane_valid[l] <= 1'b1;
      lane_data[l] <= l == 0 ? cells[next_word[l] / 16][next_word[l] % 16][63:0]
                             : cells[next_word[l] / 16][next_word[l] % 16][127:64];
      lane_am[l] <= next_word[l] % 64 == 0;
      sent_index[l] <= next_word[l];
      next_word[l] <= next_word[l] + 1;
    end else begin
      lane_valid[l] <= 1'b0;
      lane_data[l] <= {$urandom, $urandom};
      lane_am[l] <= 1'b0;
    end
  endtask

  always @(negedge clk_lane0) send(0);
  always @(negedge clk_lane1) send(1);

  // A word is at the plane's pins at the lane clock edge that takes it
  always @(posedge clk_lane0) begin
    if (lane_valid[0] === 1'b1) begin
      capture[0][sent_index[0]] = $realtime;
    end
  end

  always @(posedge clk_lane1) begin
    if (lane_valid[1] === 1'b1) begin
      capture[1][sent_index[1]] = $realtime;
    end
  end

  // Checker

  int  errors = 0;
  int  current = -1;
  int  expected = 0;
  int  word_count = 0;
  int  cells_seen = 0;
  real worst_latency = 0.0;
  real worst_over = -1.0e9;
  real worst_skew = 0.0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("%0.3f ns ERROR %s", $realtime / 1000.0, text);
    end
  endtask

  // Latency from the earlier lane's word of the pair, against 12 core cycles
  // plus the time by which the later word came after it
  task automatic check_word(input int c, input int w);
    int  g;
    real first;
    real last;
    real latency;
    real allowed;
    g = 16 * c + w;
    if (cell_word !== cells[c][w]) begin
      fail($sformatf("cell %0d word %0d differs", c, w));
    end
    first = capture[0][g] < capture[1][g] ? capture[0][g] : capture[1][g];
    last = capture[0][g] > capture[1][g] ? capture[0][g] : capture[1][g];
    latency = $realtime - CORE_PS / 2.0 - first;
    allowed = BOUND_CYCLES * CORE_PS + (last - first);
    worst_latency = latency > worst_latency ? latency : worst_latency;
    worst_over = latency - allowed > worst_over ? latency - allowed : worst_over;
    worst_skew = last - first > worst_skew ? last - first : worst_skew;
    if (latency > allowed) begin
      fail($sformatf("cell %0d word %0d took %0.1f ps, %0.1f allowed", c, w, latency, allowed));
    end
  endtask

  always @(negedge clk_core) begin
    if (sending && cell_valid === 1'b1) begin
      if (cell_sop === 1'b1) begin
        current = -1;
        for (int c = expected; c < CELLS; c++) begin
          if (current < 0 && cells[c][0] === cell_word) begin
            current = c;
          end
        end
        if (current < 0) begin
          fail("start of an unknown cell");
        end else begin
          expected = current + 1;
          word_count = 1;
          check_word(current, 0);
        end
      end else if (current >= 0) begin
        check_word(current, word_count);
        word_count++;
        if (word_count == 16) begin
          cells_seen++;
          current = -1;
        end
      end else begin
        fail("word outside a cell");
      end
    end
    if (sending && (state_overflow === 1'b1 || state_resync === 1'b1)) begin
      fail("overflow or resync while the skew was steady");
    end
  end

  // Run

  initial begin
    void'($value$plusargs("skew=%d", skew_words));
    void'($value$plusargs("late_lane=%d", late_lane));
    lane_valid = '{1'b0, 1'b0};
    lane_am = '{1'b0, 1'b0};
    lane_data = '{64'd0, 64'd0};
    repeat (20) @(posedge clk_core);
    rst_lane0_n = 1'b1;
    rst_lane1_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);
    start_time = $realtime;
    sending = 1'b1;
    wait (next_word[0] == WORDS && next_word[1] == WORDS);
    repeat (60) @(posedge clk_core);
    if (cells_seen < MIN_CELLS) begin
      fail($sformatf("only %0d whole cells seen", cells_seen));
    end
    $display("LATENCY skew_words=%0d late_lane=%0d seed=%0d cells=%0d worst_ps=%0.1f worst_cycles=%0.3f skew_ps=%0.1f margin_ps=%0.1f errors=%0d",
             skew_words, late_lane, seed, cells_seen, worst_latency, worst_latency / CORE_PS, worst_skew, -worst_over, errors);
    if (errors == 0) begin
      $display("PASS latency_tb");
    end else begin
      $display("FAIL latency_tb");
    end
    $finish;
  end

endmodule
