// Reassembly update of one context and its window, for the engine's update
// stage. The window is stored by slot (number mod 8); the logic works on it
// turned to number order from E, so that a slide or a skip is a mask over
// positions and no pointer moves. The result is the new context fields, the
// new window and one job of releases and drops in number order.
module cresset_ctx_window (
  // what to do
  input  logic             lookup,
  input  logic             expire,
  input  logic             flush,
  input  logic             found,

  // context and window
  input  logic             in_seq,
  input  logic             pending,
  input  logic [11:0]      expected,
  input  logic [7:0]       slot_valid,
  input  logic [7:0][6:0]  slot_ptr,

  // arriving cell
  input  logic [11:0]      seq,
  input  logic [11:0]      distance,
  input  logic             arr_start,
  input  logic             arr_crc_ok,
  input  logic             slot_bad,
  input  logic [7:0]       held_bad,

  // new context and window
  output logic             new_in_seq,
  output logic             new_pending,
  output logic [11:0]      new_expected,
  output logic [7:0]       new_slot_valid,
  output logic             arr_held,
  output logic             lowered,
  output logic [11:0]      lost,

  // job, slots in number order from the old E
  output logic [7:0][6:0]  job_slot_ptr,
  output logic [7:0][1:0]  job_slot_act,
  output logic [7:0]       job_slot_gap,
  output logic [2:0]       job_arr_act,
  output logic             job_arr_first,
  output logic             job_arr_gap,
  output logic             job_any
);

  localparam logic [1:0] SLOT_RELEASE = 2'd1;
  localparam logic [1:0] SLOT_LATE = 2'd2;
  localparam logic [1:0] SLOT_DUP = 2'd3;
  localparam logic [2:0] ARR_NONE = 3'd0;
  localparam logic [2:0] ARR_RELEASE = 3'd1;
  localparam logic [2:0] ARR_LATE = 3'd2;
  localparam logic [2:0] ARR_DUP = 3'd3;

  // number order: position i is number E + i
  logic [2:0]      turn;
  logic [7:0]      held;
  logic [7:0][6:0] held_ptr;

  assign turn = expected[2:0];

  logic [7:0]      held_good;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      held[i] = slot_valid[(i + int'(turn)) % 8];
      held_ptr[i] = slot_ptr[(i + int'(turn)) % 8];
      held_good[i] = held[i] & !held_bad[(i + int'(turn)) % 8];
    end
  end

  // distance classes
  logic       d_zero;
  logic       d_near;
  logic       d_slide;
  logic       d_far;
  logic       d_behind;
  logic [2:0] pos;
  logic [7:0] at_pos;
  logic [7:0] below_pos;
  logic [7:0] below_slide;
  logic [11:0] back;

  assign d_zero = (distance == 12'd0);
  assign d_near = (distance[11:3] == 9'd0) & !d_zero;
  assign d_behind = distance[11];
  assign d_slide = !d_behind & (distance[10:3] != 8'd0);
  assign d_far = !d_behind & (distance[10:4] != 7'd0);
  assign pos = distance[2:0];
  assign back = 12'd0 - distance;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      at_pos[i] = (pos == i[2:0]);
      below_pos[i] = (i[2:0] < pos);
      below_slide[i] = d_far | (i[2:0] <= pos);
    end
  end

  // positions below the lowest held good cell, and the highest held
  logic [7:0] lead_zero;
  logic [2:0] highest;
  logic       only_bad;

  assign only_bad = (held_good == 8'd0);

  always_comb begin
    logic none;
    none = 1'b1;
    for (int i = 0; i < 8; i++) begin
      none = none & !held_good[i];
      lead_zero[i] = none;
    end
    highest = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (held[i]) begin
        highest = i[2:0];
      end
    end
  end

  // cases of a lookup that found its context
  logic good;
  logic run_zero;
  logic near_good;
  logic slide;
  logic late;
  logic damaged_hold;
  logic damaged_out;
  logic wait_behind;
  logic start_near;
  logic start_ahead;
  logic start_behind;
  logic behind_fits;
  logic back_one;
  logic jump;

  assign good = arr_crc_ok;
  assign run_zero = found & in_seq & d_zero;
  assign near_good = found & good & (in_seq | !arr_start) & (d_near | (d_zero & !in_seq));
  assign slide = found & good & (in_seq | !arr_start) & d_slide;
  assign damaged_hold = found & in_seq & !good & d_near & !held[pos];
  assign damaged_out = !good & !run_zero & !damaged_hold;
  assign behind_fits = (back[11:3] == 9'd0) & ({1'b0, back[2:0]} + {1'b0, highest} < 4'd8);
  assign wait_behind = found & good & !in_seq & !arr_start & d_behind & behind_fits;
  assign lowered = wait_behind;
  assign late = found & good & (in_seq | !arr_start) & d_behind & !wait_behind;
  assign start_near = found & good & !in_seq & arr_start & (d_zero | d_near);
  assign start_ahead = found & good & !in_seq & arr_start & d_slide;
  assign start_behind = found & good & !in_seq & arr_start & d_behind;
  assign back_one = (back == 12'd1);
  assign jump = start_behind & !back_one & ({1'b0, back} + {9'd0, highest} >= 13'd9);

  // A full slot keeps a good cell, so the newcomer is the duplicate; a held
  // cell with a CRC error gives way to a good copy.
  logic slot_full;
  logic replace;
  logic dup_new;

  assign slot_full = held[pos];
  assign replace = (near_good | start_near) & slot_full & slot_bad;
  assign dup_new = (near_good | start_near) & slot_full & !slot_bad;

  // runs: positions treated as passed, then the leading ones
  logic [7:0] passed;
  logic [7:0] run_base;
  logic [7:0] lead_one;
  logic [7:0] released;
  logic [7:0] dropped_late;
  logic [7:0] skipped;
  logic       extra_gap;
  logic       any_run;

  always_comb begin
    passed = 8'd0;
    run_base = held;
    any_run = 1'b0;
    if (run_zero) begin
      passed = 8'd1;
      any_run = 1'b1;
    end
    if (slide) begin
      passed = below_slide;
      any_run = 1'b1;
    end
    if (start_near) begin
      passed = below_pos | at_pos;
      run_base = held & ~below_pos & ~(replace ? at_pos : 8'd0);
      any_run = 1'b1;
    end
    if (start_behind & (back_one | (jump & (highest == 3'd7)))) begin
      any_run = 1'b1;
    end
    if (expire & !only_bad) begin
      passed = lead_zero;
      any_run = 1'b1;
    end
  end

  always_comb begin
    logic all;
    all = 1'b1;
    for (int i = 0; i < 8; i++) begin
      all = all & (held[i] | passed[i]);
      lead_one[i] = all;
    end
  end

  // Only a slide can release the arrival after the window: at distance 8
  // with positions 1 to 7 all held.
  logic arr_last;

  assign arr_last = slide & (distance == 12'd8) & lead_one[7];

  always_comb begin
    released = 8'd0;
    dropped_late = 8'd0;
    skipped = 8'd0;
    extra_gap = 1'b0;
    if (any_run) begin
      released = lead_one & run_base;
    end
    if (slide) begin
      skipped = below_slide & ~held;
    end
    if (expire & in_seq & !only_bad) begin
      skipped = lead_zero & ~held;
    end
    if (expire & only_bad) begin
      released = held;
    end
    if (flush) begin
      released = held;
      for (int i = 0; i < 8; i++) begin
        skipped[i] = !held[i] & (i[2:0] < highest);
      end
    end
    if (start_near) begin
      dropped_late = held & below_pos;
    end
    if (start_ahead) begin
      dropped_late = held;
    end
    if (jump) begin
      extra_gap = 1'b1;
    end
  end

  // gap flags: the first release after skipped numbers
  always_comb begin
    job_slot_gap[0] = released[0] & (pending | extra_gap) & !(expire & only_bad);
    for (int i = 1; i < 8; i++) begin
      job_slot_gap[i] = released[i] & skipped[i - 1];
    end
  end

  // counts
  logic [3:0] run_count;
  logic [3:0] held_passed;
  logic [3:0] skip_count;

  always_comb begin
    run_count = 4'd0;
    held_passed = 4'd0;
    skip_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      run_count = run_count + {3'd0, lead_one[i]};
      held_passed = held_passed + {3'd0, held[i] & below_slide[i]};
      skip_count = skip_count + {3'd0, skipped[i]};
    end
  end

  always_comb begin
    lost = 12'd0;
    if (slide) begin
      lost = distance - 12'd7 - {8'd0, held_passed};
    end
    if (expire | flush) begin
      lost = {8'd0, skip_count};
    end
    if (jump) begin
      lost = back + {9'd0, highest} - 12'd8;
    end
  end

  // new E
  always_comb begin
    new_expected = expected;
    if (run_zero | (expire & !only_bad) | start_near) begin
      new_expected = expected + {8'd0, run_count};
    end
    if (slide) begin
      if (d_far) begin
        new_expected = seq - 12'd7;
      end else begin
        new_expected = expected + {8'd0, run_count} + {11'd0, arr_last};
      end
    end
    if (wait_behind) begin
      new_expected = seq;
    end
    if (start_ahead) begin
      new_expected = seq + 12'd1;
    end
    if (start_behind) begin
      if (back_one | (jump & (highest == 3'd7))) begin
        new_expected = expected + {8'd0, run_count};
      end else if (jump) begin
        new_expected = expected + {9'd0, highest} - 12'd7;
      end else begin
        new_expected = seq + 12'd1;
      end
    end
    if (lookup & !found) begin
      new_expected = arr_start ? seq + 12'd1 : seq;
    end
  end

  // new flags
  logic top_skipped;

  always_comb begin
    top_skipped = 1'b0;
    for (int i = 0; i < 7; i++) begin
      if (lead_one[i] & !lead_one[i + 1] & skipped[i]) begin
        top_skipped = 1'b1;
      end
    end
    if (lead_one[7] & skipped[7]) begin
      top_skipped = 1'b1;
    end
  end

  always_comb begin
    new_pending = pending;
    new_in_seq = in_seq;
    if (run_zero | (expire & !only_bad) | start_near | start_ahead | start_behind) begin
      new_pending = 1'b0;
    end
    if (slide) begin
      new_pending = !arr_last & (d_far | top_skipped | (pending & (released == 8'd0)));
    end
    if (jump & (highest != 3'd7)) begin
      new_pending = 1'b1;
    end
    if (slide | (expire & !only_bad) | start_near | start_ahead | start_behind) begin
      new_in_seq = 1'b1;
    end
    if (lookup & !found) begin
      new_in_seq = arr_start;
      new_pending = 1'b0;
    end
  end

  // arrival
  logic new_context;

  assign new_context = lookup & !found & good;

  always_comb begin
    arr_held = 1'b0;
    job_arr_act = ARR_NONE;
    job_arr_first = 1'b1;
    job_arr_gap = 1'b0;
    if (lookup) begin
      if (run_zero) begin
        job_arr_act = ARR_RELEASE;
        job_arr_gap = pending;
      end
      if ((near_good & (!slot_full | replace)) | damaged_hold | wait_behind) begin
        arr_held = 1'b1;
      end
      if (dup_new & near_good) begin
        job_arr_act = ARR_DUP;
      end
      if (slide) begin
        if (arr_last) begin
          job_arr_act = ARR_RELEASE;
          job_arr_first = 1'b0;
        end else begin
          arr_held = 1'b1;
        end
      end
      if (late) begin
        job_arr_act = ARR_LATE;
      end
      if (damaged_out) begin
        job_arr_act = ARR_RELEASE;
      end
      if (start_near) begin
        job_arr_act = dup_new ? ARR_DUP : ARR_RELEASE;
      end
      if (start_ahead | start_behind) begin
        job_arr_act = ARR_RELEASE;
      end
      if (new_context) begin
        job_arr_act = arr_start ? ARR_RELEASE : ARR_NONE;
        arr_held = !arr_start;
      end
    end
  end

  // When the start cell is the duplicate, the held copy at its place is
  // released in its stead, and with a CRC error there the held copy goes.
  logic [7:0] dropped_dup;

  assign dropped_dup = replace ? at_pos : 8'd0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      job_slot_ptr[i] = held_ptr[i];
      job_slot_act[i] = 2'd0;
      if (dropped_dup[i]) begin
        job_slot_act[i] = SLOT_DUP;
      end
      if (dropped_late[i]) begin
        job_slot_act[i] = SLOT_LATE;
      end
      if (released[i]) begin
        job_slot_act[i] = SLOT_RELEASE;
      end
    end
  end

  assign job_any = (released != 8'd0) | (dropped_late != 8'd0) | (dropped_dup != 8'd0)
                   | (job_arr_act != ARR_NONE);

  // new window by slot
  logic [7:0] clear_position;
  logic [7:0] clear_slot;

  assign clear_position = released | dropped_late | dropped_dup;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      clear_slot[s] = clear_position[(s + 8 - int'(turn)) % 8];
    end
    new_slot_valid = slot_valid & ~clear_slot;
    if (lookup & !found) begin
      new_slot_valid = 8'd0;
    end
    if (arr_held) begin
      new_slot_valid[seq[2:0]] = 1'b1;
    end
  end

endmodule
