// Reference model of reassembly by sequence number
//
// Each flow keeps a set of candidate states. A new candidate is made wherever
// the specification leaves the outcome open: cells of one flow that reach the
// pins of different planes within ambig core cycles of each other may be
// taken in either order, a hold-time skip or an aging step may fall anywhere
// in its allowed interval, and a cell marked optional may or may not be taken.
// Cells seen at egress prune the set; a flow whose set runs empty is an error.
// Candidates with equal states are merged, but each keeps up to max_orders
// other recent take orders. Orders beyond that are dropped, which can only
// make the model stricter.
package cresset_ref_pkg;
  import cresset_cell_pkg::*;

  localparam int CountLate = 0;
  localparam int CountDup = 1;
  localparam int CountLost = 2;
  localparam int CountNoroom = 3;
  localparam int CountKinds = 4;

  class out_rec;
    cell_rec arrival;
    bit gap;

    function new(cell_rec cell_value, bit gap_value);
      arrival = cell_value;
      gap = gap_value;
    endfunction
  endclass

  class obs_rec;
    int id;
    word_t word [16];
    bit [51:0] user;
    longint t;
  endclass

  class flow_cand;
    bit exists;
    bit in_seq;
    bit [11:0] e;
    cell_rec slot [8];
    bit pending_gap;
    longint hold_lo;
    longint hold_hi;
    longint act_lo;
    longint act_hi;
    out_rec pend [$];
    longint consumed;
    int count_lo [CountKinds];
    int count_hi [CountKinds];
    cell_rec hist_cell [$];
    flow_cand hist_state [$];

    // Other recent take orders that led to this same state. Only their
    // history is used, because a later cell can be moved back into one
    // order where it cannot in another.
    flow_cand alt [$];

    function flow_cand copy(bit with_history);
      flow_cand other;
      other = new();
      other.exists = exists;
      other.in_seq = in_seq;
      other.e = e;
      other.slot = slot;
      other.pending_gap = pending_gap;
      other.hold_lo = hold_lo;
      other.hold_hi = hold_hi;
      other.act_lo = act_lo;
      other.act_hi = act_hi;
      other.pend = pend;
      other.consumed = consumed;
      other.count_lo = count_lo;
      other.count_hi = count_hi;
      if (with_history) begin
        other.hist_cell = hist_cell;
        other.hist_state = hist_state;
      end
      return other;
    endfunction

    function int held();
      int count;
      count = 0;
      for (int i = 0; i < 8; i++) begin
        if (slot[i] != null) begin
          count++;
        end
      end
      return count;
    endfunction

    // Distance from e of the nearest (first = 1) or farthest (first = 0) held cell, or -1
    function int held_offset(bit first);
      int best;
      int distance;
      best = -1;
      for (int i = 0; i < 8; i++) begin
        if (slot[i] != null) begin
          distance = int'(12'(slot[i].seq - e));
          if (best < 0 || (first ? distance < best : distance > best)) begin
            best = distance;
          end
        end
      end
      return best;
    endfunction

    function void count(int kind, int amount = 1);
      count_lo[kind] += amount;
      count_hi[kind] += amount;
    endfunction

    function bit same(flow_cand other);
      if (exists != other.exists || in_seq != other.in_seq || e != other.e || pending_gap != other.pending_gap) begin
        return 0;
      end
      if (consumed != other.consumed || pend.size() != other.pend.size()) begin
        return 0;
      end
      if (exists && (act_lo != other.act_lo || act_hi != other.act_hi)) begin
        return 0;
      end
      if (held() > 0 && (hold_lo != other.hold_lo || hold_hi != other.hold_hi)) begin
        return 0;
      end
      for (int i = 0; i < 8; i++) begin
        if (slot[i] != other.slot[i]) begin
          return 0;
        end
      end
      for (int i = 0; i < pend.size(); i++) begin
        if (pend[i].arrival != other.pend[i].arrival || pend[i].gap != other.pend[i].gap) begin
          return 0;
        end
      end
      for (int k = 0; k < CountKinds; k++) begin
        if (count_lo[k] != other.count_lo[k] || count_hi[k] != other.count_hi[k]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit same_history(flow_cand other);
      if (hist_cell.size() != other.hist_cell.size()) begin
        return 0;
      end
      for (int i = 0; i < hist_cell.size(); i++) begin
        if (hist_cell[i] != other.hist_cell[i] || !hist_state[i].same(other.hist_state[i])) begin
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  typedef flow_cand cand_q [$];

  class flow_t;
    bit [27:0] key;
    flow_cand cands [$];
    obs_rec obs [$];
    longint obs_base;
    bit broken;

    function longint obs_total();
      return obs_base + obs.size();
    endfunction
  endclass

  class ref_model;
    flow_t flows [bit [27:0]];
    int errors;
    int notes;
    int max_candidates;

    // Every order kept is replayed for each later cell of its flow
    int max_orders;
    longint orders_dropped;

    // Take order is open for cells of different planes whose last words
    // reach the pins fewer than this many core cycles apart. A plane passes
    // a word on at most 12 core cycles after the later lane's pin (interface,
    // Plane partition ports), a staged word waits at most eight cycles for
    // its SRAM's write slot (specification, Top units), and the bench counts
    // pin times in whole core cycles, which adds one.
    longint ambig;

    // Allowed timing of a hold-time skip and of aging, around the programmed
    // time, in cycles of the respective time base
    longint tolerance;
    longint hold_early;
    longint hold_late;
    longint age_early;
    longint age_late;

    longint hold_time_at [$];
    int hold_time_value [$];
    longint age_time_at [$];
    int age_time_value [$];

    function new();
      ambig = 12 + 8 + 1;
      tolerance = 32;
      hold_early = 64;
      hold_late = 64 + 4096;
      age_early = 1024;
      age_late = 1024 + 4096;
      max_candidates = 256;
      max_orders = 4;
      orders_dropped = 0;
      hold_time_at.push_back(0);
      hold_time_value.push_back(32 * 64);
      age_time_at.push_back(0);
      age_time_value.push_back(16 * 1024);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 30) begin
        $display("ERROR: reassembly: %s", text);
      end
    endfunction

    // Settings ------------------------------------------------------------

    function void set_hold_time(longint base_time, int cycles);
      hold_time_at.push_back(base_time);
      hold_time_value.push_back(cycles);
    endfunction

    function void set_age_time(longint base_time, int cycles);
      age_time_at.push_back(base_time);
      age_time_value.push_back(cycles);
    endfunction

    function void reset_settings();
      hold_time_at.delete();
      hold_time_value.delete();
      age_time_at.delete();
      age_time_value.delete();
      hold_time_at.push_back(0);
      hold_time_value.push_back(32 * 64);
      age_time_at.push_back(0);
      age_time_value.push_back(16 * 1024);
    endfunction

    // The smallest and largest setting in force between two times
    function void setting_range(ref longint at [$], ref int value [$], input longint from_time, input longint to_time,
                                output int low, output int high);
      low = -1;
      high = -1;
      for (int i = 0; i < at.size(); i++) begin
        if (at[i] <= to_time && (i + 1 >= at.size() || at[i + 1] > from_time)) begin
          if (low < 0 || value[i] < low) begin
            low = value[i];
          end
          if (high < 0 || value[i] > high) begin
            high = value[i];
          end
        end
      end
      if (low < 0) begin
        low = value[value.size() - 1];
        high = low;
      end
    endfunction

    // Flows -----------------------------------------------------------------

    function flow_t flow_of(bit [27:0] key);
      flow_t flow;
      flow_cand first;
      if (!flows.exists(key)) begin
        flow = new();
        flow.key = key;
        first = new();
        flow.cands.push_back(first);
        flows[key] = flow;
      end
      return flows[key];
    endfunction

    function string cell_text(cell_rec arrival);
      string marks;
      marks = "";
      if (!arrival.crc_ok) begin
        marks = {marks, " crc-error"};
      end
      if (arrival.flow_start()) begin
        marks = {marks, " start"};
      end
      return $sformatf("cell %0d (flow %07h seq %0d plane %0d%s)", arrival.id, arrival.key(), arrival.seq, arrival.plane, marks);
    endfunction

    function string cand_text(flow_cand cand);
      string text;
      if (!cand.exists) begin
        text = "no context {";
      end else if (cand.in_seq) begin
        text = $sformatf("E=%0d held {", cand.e);
      end else begin
        text = $sformatf("lowest=%0d, not in sequence, held {", cand.e);
      end
      for (int i = 0; i < 8; i++) begin
        if (cand.slot[i] != null) begin
          text = {text, $sformatf(" %0d", cand.slot[i].seq)};
        end
      end
      text = {text, " }"};
      if (cand.pend.size() > 0) begin
        text = {text, $sformatf(" next out seq %0d gap %0d", cand.pend[0].arrival.seq, cand.pend[0].gap)};
      end
      return text;
    endfunction

    // Reassembly rules ------------------------------------------------------

    function void emit(flow_cand s, cell_rec arrival, bit gap);
      out_rec out;
      out = new(arrival, gap);
      s.pend.push_back(out);
    endfunction

    function void release_run(flow_cand s);
      int index;
      index = s.e % 8;
      while (s.slot[index] != null && s.slot[index].seq == s.e) begin
        emit(s, s.slot[index], s.pending_gap);
        s.pending_gap = 1'b0;
        s.slot[index] = null;
        s.e = s.e + 12'd1;
        index = s.e % 8;
      end
    endfunction

    function void restart_hold(flow_cand s, longint low, longint high);
      if (s.held() > 0) begin
        s.hold_lo = low;
        s.hold_hi = high;
      end
    endfunction

    function void hold_cell(flow_cand s, cell_rec arrival);
      if (s.held() == 0) begin
        s.hold_lo = arrival.t_hold;
        s.hold_hi = arrival.t_hold;
      end
      s.slot[arrival.seq % 8] = arrival;
    endfunction

    // A number eight or more ahead: the window moves to end at it
    function void slide(flow_cand s, cell_rec arrival);
      bit [11:0] new_e;
      int index;
      new_e = arrival.seq - 12'd7;
      while (s.e != new_e) begin
        index = s.e % 8;
        if (s.slot[index] != null && s.slot[index].seq == s.e) begin
          emit(s, s.slot[index], s.pending_gap);
          s.pending_gap = 1'b0;
          s.slot[index] = null;
        end else begin
          s.count(CountLost);
          s.pending_gap = 1'b1;
        end
        s.e = s.e + 12'd1;
      end
      s.in_seq = 1'b1;
      s.slot[arrival.seq % 8] = arrival;
      release_run(s);
      restart_hold(s, arrival.t_hold, arrival.t_hold);
    endfunction

    // Hold time: a waiting context starts at E; one in sequence moves E to
    // the lowest held good cell, releasing held CRC-error cells on the way.
    // A window of CRC-error cells alone sends them out of sequence.
    function void skip_gap(flow_cand s, longint low, longint high);
      int target;
      int distance;
      int index;
      if (!s.in_seq) begin
        s.in_seq = 1'b1;
        release_run(s);
        restart_hold(s, low, high);
        return;
      end
      target = -1;
      for (int i = 0; i < 8; i++) begin
        if (s.slot[i] != null && s.slot[i].crc_ok) begin
          distance = int'(12'(s.slot[i].seq - s.e));
          if (target < 0 || distance < target) begin
            target = distance;
          end
        end
      end
      if (target < 0) begin
        for (int k = 1; k < 8; k++) begin
          index = (s.e + 12'(k)) % 8;
          if (s.slot[index] != null) begin
            emit(s, s.slot[index], 1'b0);
            s.slot[index] = null;
          end
        end
        return;
      end
      for (int k = 0; k < target; k++) begin
        index = s.e % 8;
        if (s.slot[index] != null && s.slot[index].seq == s.e) begin
          emit(s, s.slot[index], s.pending_gap);
          s.pending_gap = 1'b0;
          s.slot[index] = null;
        end else begin
          s.count(CountLost);
          s.pending_gap = 1'b1;
        end
        s.e = s.e + 12'd1;
      end
      release_run(s);
      restart_hold(s, low, high);
    endfunction

    function void apply_good(flow_cand s, cell_rec arrival);
      int distance;
      int index;
      if (!s.exists) begin
        s.exists = 1'b1;
        s.pending_gap = 1'b0;
        s.act_lo = arrival.t_age;
        s.act_hi = arrival.t_age;
        s.e = arrival.seq;
        if (arrival.flow_start()) begin
          s.in_seq = 1'b1;
          emit(s, arrival, 1'b0);
          s.e = arrival.seq + 12'd1;
        end else begin
          s.in_seq = 1'b0;
          hold_cell(s, arrival);
        end
        return;
      end
      s.act_lo = arrival.t_age;
      s.act_hi = arrival.t_age;
      distance = int'(12'(arrival.seq - s.e));
      index = arrival.seq % 8;
      if (s.in_seq) begin
        if (distance == 0) begin
          emit(s, arrival, s.pending_gap);
          s.pending_gap = 1'b0;
          s.e = s.e + 12'd1;
          release_run(s);
          restart_hold(s, arrival.t_hold, arrival.t_hold);
        end else if (distance <= 7) begin
          if (s.slot[index] == null) begin
            hold_cell(s, arrival);
          end else if (!s.slot[index].crc_ok) begin
            s.slot[index] = arrival;
            s.count(CountDup);
          end else begin
            s.count(CountDup);
          end
        end else if (distance < 2048) begin
          slide(s, arrival);
        end else begin
          s.count(CountLate);
        end
      end else if (arrival.flow_start()) begin
        for (int i = 0; i < 8; i++) begin
          if (s.slot[i] != null && int'(12'(s.slot[i].seq - arrival.seq)) >= 2048) begin
            s.count(CountLate);
            s.slot[i] = null;
          end
        end
        s.in_seq = 1'b1;
        s.e = arrival.seq;

        // A good copy already held leaves first, and the flow-start copy is the duplicate
        if (s.slot[index] != null && s.slot[index].seq == arrival.seq) begin
          s.count(CountDup);
        end else begin
          emit(s, arrival, 1'b0);
          s.e = arrival.seq + 12'd1;
        end
        release_run(s);

        // Below the held span: E moves on until the highest held cell is at E + 7
        distance = s.held_offset(0);
        while (distance > 7) begin
          s.count(CountLost);
          s.pending_gap = 1'b1;
          s.e = s.e + 12'd1;
          release_run(s);
          distance = s.held_offset(0);
        end
        restart_hold(s, arrival.t_hold, arrival.t_hold);
      end else begin
        // Not in sequence: e is the lowest number held
        if (distance <= 7) begin
          if (s.slot[index] == null) begin
            hold_cell(s, arrival);
          end else if (!s.slot[index].crc_ok) begin
            s.slot[index] = arrival;
            s.count(CountDup);
          end else begin
            s.count(CountDup);
          end
        end else if (distance >= 2048) begin
          if (int'(12'(s.e - arrival.seq)) + s.held_offset(0) + 1 <= 8) begin
            hold_cell(s, arrival);
            s.e = arrival.seq;
          end else begin
            s.count(CountLate);
          end
        end else begin
          slide(s, arrival);
        end
      end
    endfunction

    function void apply_crc_error(flow_cand s, cell_rec arrival);
      int distance;
      int index;
      if (!s.exists) begin
        emit(s, arrival, 1'b0);
        return;
      end
      s.act_lo = arrival.t_age;
      s.act_hi = arrival.t_age;
      distance = int'(12'(arrival.seq - s.e));
      index = arrival.seq % 8;
      if (s.in_seq && distance == 0) begin
        emit(s, arrival, s.pending_gap);
        s.pending_gap = 1'b0;
        s.e = s.e + 12'd1;
        release_run(s);
        restart_hold(s, arrival.t_hold, arrival.t_hold);
      end else if (s.in_seq && distance >= 1 && distance <= 7 && s.slot[index] == null) begin
        hold_cell(s, arrival);
      end else begin
        emit(s, arrival, 1'b0);
      end
    endfunction

    // Empty every window in order, as a drain does
    function void drain_cand(flow_cand s);
      while (s.exists && s.held() > 0) begin
        skip_gap(s, 0, 0);
      end
      s.exists = 1'b0;
      s.in_seq = 1'b0;
      s.pending_gap = 1'b0;
    endfunction

    // Hold-time skips and aging that are due by the given times. A step whose
    // interval holds the time gives two candidates, one on each side.
    function cand_q advance(flow_cand start, longint hold_base, longint age_base);
      cand_q work;
      cand_q done;
      flow_cand s;
      flow_cand other;
      int low;
      int high;
      longint earliest;
      longint latest;
      int guard;
      work.push_back(start.copy(1));
      guard = 0;
      while (work.size() > 0) begin
        s = work.pop_front();
        guard++;
        if (guard > 64) begin
          done.push_back(s);
        end else if (s.exists && s.held() > 0) begin
          setting_range(hold_time_at, hold_time_value, s.hold_lo, hold_base, low, high);
          earliest = s.hold_lo + low - hold_early;
          latest = s.hold_hi + high + hold_late;
          if (hold_base > latest + tolerance) begin
            skip_gap(s, earliest, latest);
            work.push_back(s);
          end else if (hold_base >= earliest - tolerance) begin
            other = s.copy(1);
            skip_gap(other, earliest, hold_base);
            work.push_back(other);
            done.push_back(s);
          end else begin
            done.push_back(s);
          end
        end else if (s.exists) begin
          setting_range(age_time_at, age_time_value, s.act_lo, age_base, low, high);
          earliest = s.act_lo + low - age_early;
          latest = s.act_hi + high + age_late;
          if (age_base > latest + tolerance) begin
            s.exists = 1'b0;
            s.in_seq = 1'b0;
            s.pending_gap = 1'b0;
            done.push_back(s);
          end else if (age_base >= earliest - tolerance) begin
            other = s.copy(1);
            other.exists = 1'b0;
            other.in_seq = 1'b0;
            other.pending_gap = 1'b0;
            done.push_back(other);
            done.push_back(s);
          end else begin
            done.push_back(s);
          end
        end else begin
          done.push_back(s);
        end
      end
      return done;
    endfunction

    // One cell on one candidate
    function cand_q step(flow_cand start, cell_rec arrival);
      cand_q timed;
      cand_q results;
      flow_cand snapshot;
      flow_cand skipped;
      snapshot = start.copy(0);
      timed = advance(start, arrival.t_hold, arrival.t_age);
      foreach (timed[i]) begin
        if (arrival.optional) begin
          skipped = timed[i].copy(1);
          skipped.count_hi[CountNoroom]++;
          results.push_back(skipped);
        end
        if (arrival.expect_noroom) begin
          timed[i].count(CountNoroom);
        end else if (arrival.crc_ok) begin
          apply_good(timed[i], arrival);
        end else begin
          apply_crc_error(timed[i], arrival);
        end
        results.push_back(timed[i]);
      end
      foreach (results[i]) begin
        results[i].hist_cell.push_back(arrival);
        results[i].hist_state.push_back(snapshot);
        while (results[i].hist_cell.size() > 8 || arrival.t_last - results[i].hist_cell[0].t_last >= ambig) begin
          void'(results[i].hist_cell.pop_front());
          void'(results[i].hist_state.pop_front());
        end
      end
      return results;
    endfunction

    // Matching against egress -------------------------------------------

    function bit agrees(out_rec out, obs_rec seen);
      cell_rec arrival;
      bit [51:0] user;
      arrival = out.arrival;
      if (seen.id != arrival.id) begin
        return 0;
      end
      for (int w = 0; w < 16; w++) begin
        if (seen.word[w] != arrival.word[w]) begin
          return 0;
        end
      end
      user = {out.gap, 2'(arrival.plane), !arrival.crc_ok, arrival.flags, arrival.seq, arrival.source, arrival.group};
      return seen.user == user;
    endfunction

    function bit same_as_sent(cell_rec arrival, obs_rec seen);
      for (int w = 0; w < 16; w++) begin
        if (seen.word[w] != arrival.word[w]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit sync(flow_t flow, flow_cand cand);
      while (cand.pend.size() > 0 && cand.consumed < flow.obs_total()) begin
        if (!agrees(cand.pend[0], flow.obs[cand.consumed - flow.obs_base])) begin
          return 0;
        end
        void'(cand.pend.pop_front());
        cand.consumed++;
      end
      return 1;
    endfunction

    function void add_unique(flow_t flow, ref cand_q list, input flow_cand cand);
      if (!sync(flow, cand)) begin
        return;
      end
      foreach (list[i]) begin
        if (list[i].same(cand)) begin
          if (list[i].same_history(cand)) begin
            return;
          end
          foreach (list[i].alt[j]) begin
            if (list[i].alt[j].same_history(cand)) begin
              return;
            end
          end
          if (list[i].alt.size() < max_orders) begin
            list[i].alt.push_back(cand);
          end else begin
            orders_dropped++;
          end
          return;
        end
      end
      list.push_back(cand);
    endfunction

    function void trim(flow_t flow);
      longint oldest;
      oldest = flow.obs_total();
      foreach (flow.cands[i]) begin
        if (flow.cands[i].consumed < oldest) begin
          oldest = flow.cands[i].consumed;
        end
        foreach (flow.cands[i].hist_state[j]) begin
          if (flow.cands[i].hist_state[j].consumed < oldest) begin
            oldest = flow.cands[i].hist_state[j].consumed;
          end
        end
        foreach (flow.cands[i].alt[a]) begin
          foreach (flow.cands[i].alt[a].hist_state[j]) begin
            if (flow.cands[i].alt[a].hist_state[j].consumed < oldest) begin
              oldest = flow.cands[i].alt[a].hist_state[j].consumed;
            end
          end
        end
      end
      while (flow.obs_base < oldest) begin
        void'(flow.obs.pop_front());
        flow.obs_base++;
      end
    endfunction

    function void lose_flow(flow_t flow, cand_q previous, string what);
      string text;
      text = $sformatf("flow %07h: %s", flow.key, what);
      for (int i = 0; i < previous.size() && i < 3; i++) begin
        text = {text, "\n    candidate: ", cand_text(previous[i])};
      end
      error(text);
      flow.broken = 1'b1;
      flow.cands.delete();
    endfunction


    // A cell taken by reassembly, in the order of its last word at the pins
    function void feed(cell_rec arrival);
      flow_t flow;
      cand_q next;
      cand_q current;
      cand_q stepped;
      flow_cand cand;
      flow_cand base;
      int depth;
      int movable;
      flow = flow_of(arrival.key());
      if (flow.broken) begin
        return;
      end
      foreach (flow.cands[ci]) begin
        for (int order = -1; order < flow.cands[ci].alt.size(); order++) begin
          if (order < 0) begin
            cand = flow.cands[ci];
          end else begin
            cand = flow.cands[ci].copy(0);
            cand.hist_cell = flow.cands[ci].alt[order].hist_cell;
            cand.hist_state = flow.cands[ci].alt[order].hist_state;
          end
          depth = cand.hist_cell.size();
          movable = 0;
          while (movable < depth && cand.hist_cell[depth - 1 - movable].plane != arrival.plane
                 && arrival.t_last - cand.hist_cell[depth - 1 - movable].t_last < ambig) begin
            movable++;
          end
          for (int k = 0; k <= movable; k++) begin
            current.delete();
            if (k == 0) begin
              current.push_back(cand);
            end else begin
              base = cand.hist_state[depth - k].copy(0);
              for (int j = 0; j < depth - k; j++) begin
                base.hist_cell.push_back(cand.hist_cell[j]);
                base.hist_state.push_back(cand.hist_state[j]);
              end
              current.push_back(base);
            end
            stepped.delete();
            foreach (current[x]) begin
              stepped = {stepped, step(current[x], arrival)};
            end
            for (int j = depth - k; j < depth; j++) begin
              current = stepped;
              stepped.delete();
              foreach (current[x]) begin
                stepped = {stepped, step(current[x], cand.hist_cell[j])};
              end
            end
            foreach (stepped[x]) begin
              add_unique(flow, next, stepped[x]);
            end
          end
        end
      end
      if (next.size() == 0) begin
        lose_flow(flow, flow.cands, {"no outcome of ", cell_text(arrival), " agrees with the cells already seen at egress"});
        return;
      end
      if (next.size() > max_candidates) begin
        error($sformatf("flow %07h: more than %0d open outcomes; the stimulus is too ambiguous to judge", flow.key, max_candidates));
        flow.broken = 1'b1;
        flow.cands.delete();
        return;
      end
      flow.cands = next;
      trim(flow);
    endfunction

    function void observe(bit [27:0] key, obs_rec seen);
      flow_t flow;
      cand_q alive;
      cell_rec arrival;
      string what;
      if (!flows.exists(key)) begin
        error($sformatf("egress cell of flow %07h (id %0d) that the bench never sent or never expected", key, seen.id));
        return;
      end
      flow = flows[key];
      if (flow.broken) begin
        return;
      end
      flow.obs.push_back(seen);
      foreach (flow.cands[i]) begin
        if (sync(flow, flow.cands[i])) begin
          alive.push_back(flow.cands[i]);
        end
      end
      if (alive.size() == 0) begin
        if (!cell_by_id.exists(seen.id)) begin
          what = "an unknown cell";
        end else begin
          arrival = cell_by_id[seen.id];
          what = cell_text(arrival);
          if (!same_as_sent(arrival, seen)) begin
            what = {what, " with data that differ from what was sent"};
          end
        end
        lose_flow(flow, flow.cands, $sformatf("egress at cycle %0d gave %s, seq %0d, gap %0d, crc-error %0d, plane %0d, which no outcome allows",
                                              seen.t, what, seen.user[39:28], seen.user[51], seen.user[48], seen.user[50:49]));
        return;
      end
      flow.cands = alive;
      trim(flow);
    endfunction

    // Checkpoints -----------------------------------------------------------

    // Bring every flow to the given times. With drained set the block has
    // released everything, so only candidates with nothing held or owed stay.
    function void settle(longint hold_base, longint age_base, bit drained);
      cand_q kept;
      cand_q timed;
      foreach (flows[key]) begin
        flow_t flow;
        flow = flows[key];
        if (!flow.broken) begin
          kept.delete();
          foreach (flow.cands[i]) begin
            timed = advance(flow.cands[i], hold_base, age_base);
            foreach (timed[j]) begin
              timed[j].hist_cell.delete();
              timed[j].hist_state.delete();
              if (sync(flow, timed[j]) && (!drained || (timed[j].held() == 0 && timed[j].pend.size() == 0
                                                         && timed[j].consumed == flow.obs_total()))) begin
                add_unique(flow, kept, timed[j]);
              end
            end
          end
          if (kept.size() == 0) begin
            lose_flow(flow, flow.cands, "after the drain, no outcome accounts for every cell seen at egress with nothing left held or owed");
          end else begin
            flow.cands = kept;
            trim(flow);
          end
        end
      end
    endfunction

    // Lowest and highest count over the open outcomes, summed over flows
    function void counts(int kind, output longint low, output longint high);
      int flow_low;
      int flow_high;
      low = 0;
      high = 0;
      foreach (flows[key]) begin
        if (!flows[key].broken && flows[key].cands.size() > 0) begin
          flow_low = flows[key].cands[0].count_lo[kind];
          flow_high = flows[key].cands[0].count_hi[kind];
          foreach (flows[key].cands[i]) begin
            if (flows[key].cands[i].count_lo[kind] < flow_low) begin
              flow_low = flows[key].cands[i].count_lo[kind];
            end
            if (flows[key].cands[i].count_hi[kind] > flow_high) begin
              flow_high = flows[key].cands[i].count_hi[kind];
            end
          end
          low += flow_low;
          high += flow_high;
        end
      end
    endfunction

    function void clear_counts();
      foreach (flows[key]) begin
        foreach (flows[key].cands[i]) begin
          for (int k = 0; k < CountKinds; k++) begin
            flows[key].cands[i].count_lo[k] = 0;
            flows[key].cands[i].count_hi[k] = 0;
          end
        end
      end
    endfunction

    // Cells released but not yet seen, in the outcome that owes the fewest
    function int owed();
      int total;
      int least;
      total = 0;
      foreach (flows[key]) begin
        if (!flows[key].broken && flows[key].cands.size() > 0) begin
          least = flows[key].cands[0].pend.size();
          foreach (flows[key].cands[i]) begin
            if (flows[key].cands[i].pend.size() < least) begin
              least = flows[key].cands[i].pend.size();
            end
          end
          total += least;
        end
      end
      return total;
    endfunction

    // Disabling the table: every window is emptied in order, then cleared
    function void drain_table(longint hold_base, longint age_base);
      settle(hold_base, age_base, 1'b0);
      foreach (flows[key]) begin
        if (!flows[key].broken) begin
          cand_q kept;
          foreach (flows[key].cands[i]) begin
            drain_cand(flows[key].cands[i]);
            add_unique(flows[key], kept, flows[key].cands[i]);
          end
          if (kept.size() == 0) begin
            lose_flow(flows[key], flows[key].cands, "the drain released cells that do not agree with egress");
          end else begin
            flows[key].cands = kept;
          end
        end
      end
    endfunction

    // A core reset: whatever was seen must be explained, the rest is lost
    function void core_reset(longint hold_base, longint age_base);
      cand_q kept;
      cand_q timed;
      foreach (flows[key]) begin
        flow_t flow;
        flow = flows[key];
        if (!flow.broken) begin
          kept.delete();
          foreach (flow.cands[i]) begin
            timed = advance(flow.cands[i], hold_base, age_base);
            foreach (timed[j]) begin
              if (sync(flow, timed[j]) && timed[j].consumed == flow.obs_total()) begin
                kept.push_back(timed[j]);
              end
            end
          end
          if (kept.size() == 0) begin
            lose_flow(flow, flow.cands, "before the core reset, egress gave cells that no outcome accounts for");
          end
        end
      end
      flows.delete();
    endfunction

  endclass

endpackage
