// The fabric side: flows, cell choice per plane, and the word streams of a plane's two lanes
package cresset_stim_pkg;
  import cresset_cell_pkg::*;

  bit key_used [bit [27:0]];

  function automatic bit [27:0] fresh_key();
    bit [27:0] key;
    do begin
      key = 28'($urandom);
    end while (key_used.exists(key));
    key_used[key] = 1'b1;
    return key;
  endfunction

  // The sender's view of one flow
  class sender_flow;
    bit [27:0] key;
    bit [11:0] next_seq;
    bit started;
    longint last_cycle;
    int in_flight;

    function new(bit [27:0] key_value);
      key = key_value;
      next_seq = 12'($urandom);
      started = 1'b0;
      in_flight = 0;
    endfunction
  endclass

  // Chooses the next cell for a plane that asks for one
  class traffic_gen;
    sender_flow active [$];
    sender_flow owner [int];
    bit enabled;
    bit round_robin;
    int visit;
    int burst_max;
    int burst_left;
    sender_flow burst_flow;
    int in_flight_max;
    longint start_idle;
    int crc_permille;
    int churn_permille;
    int retired;
    int added;

    function new();
      enabled = 1'b0;
      round_robin = 1'b0;
      visit = 0;
      burst_max = 1;
      burst_left = 0;
      in_flight_max = 4;
      start_idle = 16 * 1024 - 2048;
      crc_permille = 0;
      churn_permille = 0;
    endfunction

    function void add_flows(int count);
      sender_flow flow;
      bit [27:0] key;
      for (int i = 0; i < count; i++) begin
        key = fresh_key();
        flow = new(key);
        active.push_back(flow);
        added++;
      end
    endfunction

    function void clear();
      active.delete();
      burst_left = 0;
      burst_flow = null;
    endfunction

    // Forget the receiver's state: every flow starts again with flow start
    function void restart();
      foreach (active[i]) begin
        active[i].started = 1'b0;
      end
    endfunction

    function bit eligible(sender_flow flow);
      return flow.in_flight < in_flight_max;
    endfunction

    function sender_flow choose();
      sender_flow flow;
      if (burst_left > 0 && burst_flow != null && eligible(burst_flow)) begin
        burst_left--;
        return burst_flow;
      end
      burst_left = 0;
      for (int tries = 0; tries < 16 && active.size() > 0; tries++) begin
        if (round_robin) begin
          visit = (visit + 1) % active.size();
          flow = active[visit];
        end else begin
          flow = active[$urandom_range(active.size() - 1, 0)];
        end
        if (eligible(flow)) begin
          burst_flow = flow;
          burst_left = $urandom_range(burst_max, 1) - 1;
          return flow;
        end
      end
      return null;
    endfunction

    function cell_rec next(int plane, longint cycle);
      sender_flow flow;
      cell_rec made;
      bit start;
      corrupt_t corrupt;
      int index;
      if (!enabled) begin
        return null;
      end
      flow = choose();
      if (flow == null) begin
        return null;
      end
      start = !flow.started || cycle - flow.last_cycle > start_idle;
      corrupt = CorruptNone;
      if (crc_permille > 0 && $urandom_range(999, 0) < crc_permille) begin
        corrupt = corrupt_t'($urandom_range(3, 1));
      end
      made = make_cell(flow.key, flow.next_seq, start, corrupt);
      made.plane = plane;
      flow.next_seq++;
      flow.started = 1'b1;
      flow.last_cycle = cycle;
      flow.in_flight++;
      owner[made.id] = flow;
      if (churn_permille > 0 && $urandom_range(999, 0) < churn_permille && active.size() > 1) begin
        index = $urandom_range(active.size() - 1, 0);
        if (active[index] != burst_flow) begin
          active.delete(index);
          retired++;
          add_flows(1);
        end
      end
      return made;
    endfunction

    // The cell has left the pins of both lanes
    function void sent(cell_rec made);
      if (owner.exists(made.id)) begin
        owner[made.id].in_flight--;
        owner.delete(made.id);
      end
    endfunction
  endclass

  // The word stream of one plane and how its two lanes send it
  class plane_tx;
    int plane;
    word_t word [$];
    bit am [$];
    cell_rec owner [$];
    int word_number [$];
    realtime lead_time [$];
    int pos [2];
    longint sent_count [2];

    // Skew: the lag side sends each word skew lane periods after the lead side
    int lead;
    int skew;
    realtime lane_period;
    int idle_permille;

    // With pace_lead the lead side stays at most skew words ahead in count,
    // so that a faster lead lane idles instead of stretching the skew
    bit pace_lead;
    int most_ahead;

    // Markers
    int since_marker;
    int marker_gap;
    int marker_min;
    int marker_max;
    bit marker_next;
    bit unframed;
    int cells_fetched;
    realtime marker_at;
    int markers_sent;

    // A queued cell cut short after eight words, with a marker on the next cell
    bit cut_next;
    int cut_count;

    // The cell and word number last sent on the lead lane
    cell_rec lead_cell;
    int lead_word;

    // Sources: cells queued by a test, a late line, then the generator
    cell_rec queue [$];
    cell_rec late_line [$];
    realtime late_ready [$];
    traffic_gen gen;
    bit late_only;
    bit filler;
    bit stopped;
    int sent_cells;
    realtime max_skew;

    function new(int plane_value, traffic_gen gen_value);
      plane = plane_value;
      gen = gen_value;
      lead = 0;
      skew = 0;
      lane_period = 1.28;
      idle_permille = 0;
      pace_lead = 1'b0;
      most_ahead = 0;
      marker_min = 4;
      marker_max = 64;
      marker_gap = 0;
      marker_next = 1'b1;
      since_marker = 0;
      stopped = 1'b0;
    endfunction

    function bit empty();
      return word.size() == 0 && queue.size() == 0;
    endfunction

    function bit fetch(longint cycle, realtime now);
      cell_rec next_cell;
      bit marker;
      bit queued;
      int words;
      next_cell = null;
      queued = 1'b0;
      if (queue.size() > 0) begin
        next_cell = queue.pop_front();
        next_cell.plane = plane;
        queued = 1'b1;
      end else if (late_line.size() > 0 && late_ready[0] <= now && !stopped) begin
        next_cell = late_line.pop_front();
        void'(late_ready.pop_front());
        next_cell.plane = plane;
      end else if (filler && gen != null && gen.enabled) begin
        // While the plane realigns, a fabric's flows wait: single-cell flows keep its markers going
        next_cell = make_cell(fresh_key(), 12'($urandom), 1'b1);
        next_cell.plane = plane;
      end else if (!stopped && gen != null && !late_only) begin
        next_cell = gen.next(plane, cycle);
      end
      if (next_cell == null) begin
        return 0;
      end
      marker = marker_next || since_marker >= marker_gap;
      if (marker) begin
        since_marker = 0;
        marker_next = 1'b0;
        marker_gap = $urandom_range(marker_max, marker_min);
        unframed = 1'b0;
      end
      since_marker++;
      next_cell.unframed = unframed;
      if (!next_cell.format_ok) begin
        unframed = 1'b1;
      end
      // The next marker then comes at least four cells after the last
      words = 16;
      if (queued && cut_next && !marker && since_marker >= 5) begin
        words = 8;
        cut_next = 1'b0;
        marker_next = 1'b1;
        cut_count++;
      end
      for (int w = 0; w < words; w++) begin
        word.push_back(next_cell.word[w]);
        am.push_back(marker && w == 0);
        owner.push_back(next_cell);
        word_number.push_back(w);
        lead_time.push_back(0.0);
      end
      cells_fetched++;
      return 1;
    endfunction

    // One lane edge. Returns 1 with the half word to send; done is the cell
    // whose last word has now left both lanes.
    function bit take(int side, longint cycle, realtime now, output bit [63:0] data, output bit am_out, output cell_rec done);
      int other;
      int index;
      cell_rec item;
      done = null;
      data = 64'd0;
      am_out = 1'b0;
      other = 1 - side;
      index = pos[side];
      if (side == lead) begin
        if (sent_count[side] - sent_count[other] >= skew + (pace_lead ? 0 : 1)) begin
          return 0;
        end
        if (idle_permille > 0 && $urandom_range(999, 0) < idle_permille) begin
          return 0;
        end
        if (index >= word.size() && !fetch(cycle, now)) begin
          return 0;
        end
        lead_time[index] = now;
      end else begin
        if (index >= pos[other]) begin
          return 0;
        end
        if (now < lead_time[index] + (skew - 1) * lane_period + 0.002) begin
          return 0;
        end
        if (now - lead_time[index] > max_skew) begin
          max_skew = now - lead_time[index];
        end
      end
      data = side ? word[index][127:64] : word[index][63:0];
      am_out = am[index];
      if (am_out && side == lead) begin
        marker_at = now;
        markers_sent++;
      end
      item = owner[index];
      if (side == lead) begin
        lead_cell = item;
        lead_word = word_number[index];
      end
      if (word_number[index] == 0 && side == lead) begin
        item.t_first = cycle;
        item.rt_first = now;
      end
      if (word_number[index] == 15 && side != lead) begin
        item.t_last = cycle;
        item.rt_last = now;
        done = item;
        sent_cells++;
        if (gen != null) begin
          gen.sent(item);
        end
      end
      pos[side]++;
      sent_count[side]++;
      if (sent_count[side] - sent_count[other] > most_ahead) begin
        most_ahead = int'(sent_count[side] - sent_count[other]);
      end
      while (pos[0] > 0 && pos[1] > 0) begin
        void'(word.pop_front());
        void'(am.pop_front());
        void'(owner.pop_front());
        void'(word_number.pop_front());
        void'(lead_time.pop_front());
        pos[0]--;
        pos[1]--;
      end
      return 1;
    endfunction
  endclass

endpackage
