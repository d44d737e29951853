// Marker deskew of the two lanes into 128-bit core words
//
// While searching, each lane drops head words up to its next marker, and the
// two lanes lock when both heads hold a marker. Locked, both heads are popped
// together into one core word {lane 1, lane 0}. A marker on one lane only
// unlocks without a pop, so the marker waits at its head for the next search.
// A marker that waits while the other lane drops SKEW_LIMIT words more than
// the two lanes' levels differ by is dropped too, because it cannot belong
// to the same cell as the other lane's next one.
module cresset_deskew #(
  parameter int SKEW_LIMIT = 10,
  parameter int FULL_LEVEL = 12,
  parameter int LEVEL_WIDTH = 5
) (
  input  logic         clk_core,
  input  logic         run,

  input  logic [1:0]   head_valid,
  input  logic [64:0]  head_entry0,
  input  logic [64:0]  head_entry1,
  input  logic [LEVEL_WIDTH-1:0] level0,
  input  logic [LEVEL_WIDTH-1:0] level1,
  output logic [1:0]   pop,
  output logic         emit,

  output logic         word_valid,
  output logic         word_am,
  output logic [127:0] word,
  output logic         locked,
  output logic         restart,

  input  logic         scan_en
);

  logic                   am0;
  logic                   am1;
  logic                   both_valid;
  logic                   mismatch;
  logic [1:0]             waiting;
  logic                   give_up;
  logic                   dropped;
  logic                   wait_start;
  logic [1:0]             nearly_full;
  logic signed [LEVEL_WIDTH+1:0] allowance;
  logic signed [LEVEL_WIDTH+1:0] allowance_now;

  assign am0 = head_entry0[64];
  assign am1 = head_entry1[64];
  assign both_valid = head_valid[0] && head_valid[1];
  assign mismatch = both_valid && (am0 != am1);

  // one lane holds a marker and the other does not
  assign waiting[0] = head_valid[0] && am0 && !(head_valid[1] && am1);
  assign waiting[1] = head_valid[1] && am1 && !(head_valid[0] && am0);
  assign give_up = (|waiting) && !wait_start
                   && (allowance <= 0 || |(waiting & nearly_full & {head_valid[0], head_valid[1]}));

  always_comb begin
    if (locked) begin
      emit = both_valid && (am0 == am1);
      pop[0] = emit;
      pop[1] = emit;
    end else begin
      emit = both_valid && am0 && am1;
      pop[0] = head_valid[0] && (!am0 || emit || give_up);
      pop[1] = head_valid[1] && (!am1 || emit || give_up);
    end
  end

  // words dropped by the other lane while a marker waits
  assign dropped = (waiting[0] && pop[1]) || (waiting[1] && pop[0]);

  // The words that the other lane must drop before its partner marker are
  // the skew plus its level less the waiting lane's level at the start of
  // the wait, so the allowance starts from the two levels. A backlog left
  // in one lane by an earlier give-up then counts as backlog, not as skew.
  always_comb begin
    allowance_now = allowance;
    if (wait_start) begin
      allowance_now = (LEVEL_WIDTH+2)'(SKEW_LIMIT);
      if (waiting[0]) begin
        allowance_now = allowance_now + $signed({2'b00, level1}) - $signed({2'b00, level0});
      end else begin
        allowance_now = allowance_now + $signed({2'b00, level0}) - $signed({2'b00, level1});
      end
    end
  end

  // A marker is also dropped when its own lane is about to overflow while
  // the other lane still drops words. A silent other lane drops nothing, so
  // the waiting lane overflows and the plane restarts deskew.
  assign nearly_full = {level1 >= LEVEL_WIDTH'(FULL_LEVEL), level0 >= LEVEL_WIDTH'(FULL_LEVEL)};

  always_ff @(posedge clk_core) begin
    if (!run || locked || !(|waiting) || give_up) begin
      wait_start <= 1'b1;
      allowance <= '0;
    end else begin
      wait_start <= 1'b0;
      allowance <= dropped ? allowance_now - 1'b1 : allowance_now;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!run) begin
      locked <= 1'b0;
      restart <= 1'b0;
    end else begin
      locked <= locked ? !mismatch : emit;
      restart <= locked && mismatch;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!run) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  logic word_clk;

  cresset_clock_gate u_word_gate (
    .clk         (clk_core),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= {head_entry1[63:0], head_entry0[63:0]};
    word_am <= am0;
  end

endmodule
