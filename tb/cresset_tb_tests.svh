// Runs of the top testbench, included into cresset_tb

  // Helpers -------------------------------------------------------------------

  function automatic cell_rec send(int plane, bit [27:0] key, int seq, bit flow_start, corrupt_t corrupt = CorruptNone);
    cell_rec item;
    item = make_cell(key, 12'(seq), flow_start, corrupt);
    item.plane = plane;
    tx[plane].queue.push_back(item);
    return item;
  endfunction

  task automatic cells(real count);
    #(count * CellTime);
  endtask

  // One flow's numbers first to first + count - 1 over all planes, four at a time
  task automatic spray(bit [27:0] key, int first, int count, bit start_first);
    for (int i = 0; i < count; i++) begin
      void'(send(i % 4, key, first + i, start_first && i == 0));
      if (i % 4 == 3) begin
        cells(1.0);
      end
    end
  endtask

  task automatic drain_queues();
    while (tx[0].queue.size() > 0 || tx[1].queue.size() > 0 || tx[2].queue.size() > 0 || tx[3].queue.size() > 0) begin
      cells(0.5);
    end
    cells(2.0);
  endtask

  task automatic traffic_start(int flows, int burst_max = 2);
    gen.clear();
    gen.add_flows(flows);
    gen.burst_max = burst_max;
    gen.enabled = 1'b1;
  endtask

  task automatic bring_up(string label);
    initial_reset();
    wait_cfg(4);
    lanes_on = 1'b1;
    wait_table_ready(label);
  endtask

  // Until a plane has seen a marker after reset, the bench cannot tell
  // whether its cells are taken, so the model accepts either. Short traffic
  // aligns every plane before a directed case whose cells must all count.
  task automatic align_planes(string label);
    traffic_start(16, 2);
    cells(10.0);
    wait_aligned(label);
    checkpoint({label, ": planes aligned"});
  endtask

  // The mutant check builds the RTL at its default depth, 24, under a bench
  // defined for a smaller one, and the bench may not look inside the DUT. So
  // a run that needs the depth brings the planes up at the tolerance of 24.
  // A plane built at 24 must align there. A plane of depth 20 or less must
  // not, because deskew gives a marker up after EB_DEPTH - 6 dropped words.
  // All four planes are built at one depth, so one plane aligned is enough,
  // and any other plane that does not align has failed.
  task automatic find_depth();
    bit [31:0] data;
    int skew;
    int waited;
    int aligned;
    if (DefinedDepth == DeepestDepth) begin
      eb_depth = DeepestDepth;
      return;
    end
    if (DefinedDepth > DeepestDepth - 4) begin
      fail($sformatf("the depth probe cannot tell %0d from %0d", DefinedDepth, DeepestDepth));
    end

    skew = DeepestDepth - 8;
    for (int p = 0; p < 4; p++) begin
      tx[p].skew = skew;
      tx[p].marker_min = 4;
      tx[p].marker_max = 8;
    end
    traffic_start(16, 2);
    waited = 0;
    while (waited < 1000 && (disturbed[0] || disturbed[1] || disturbed[2] || disturbed[3])) begin
      wait_core(8);
      waited += 8;
    end

    aligned = 0;
    for (int p = 0; p < 4; p++) begin
      aligned += !disturbed[p];
    end
    if (aligned > 0) begin
      eb_depth = DeepestDepth;
      for (int p = 0; p < 4; p++) begin
        if (disturbed[p]) begin
          fail($sformatf("plane %0d is not aligned at %0d words of skew, the tolerance of depth %0d, while %0d planes are",
                         p, skew, DeepestDepth, aligned));
        end
      end
    end else begin
      // Overflows and failed searches count in PLANE_SYNC.
      eb_depth = DefinedDepth;
      for (int p = 0; p < 4; p++) begin
        tx[p].skew = eb_depth - 8;
        plane_sync_slack[p] += 1000;
      end
      wait_aligned($sformatf("skew cut to %0d words", eb_depth - 8));

      // The first marker can overflow a shallow buffer before the lagging
      // lane sends a word, so overflows of the search are cleared once the
      // planes are aligned at their own tolerance.
      cfg_read(RegState, data);
      if (data[11:8] != 0) begin
        cfg_write(RegState, {20'd0, data[11:8], 8'd0});
      end
    end
    note($sformatf("elastic buffer depth %0d, found with %0d words of skew after %0d core cycles", eb_depth, skew, waited));
    checkpoint("depth probe");

    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 4;
      tx[p].marker_max = 64;
      tx[p].max_skew = 0.0;
    end
  endtask

  // Lane pin to egress with nothing else in flight, per plane
  task automatic measure_latency();
    cell_rec probe [4];
    longint worst;
    bit [27:0] key;
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      key = fresh_key();
      probe[p] = send(p, key, 0, 1'b1);
      cells(8.0);
      if (!probe[p].delivered) begin
        fail($sformatf("latency probe on plane %0d did not reach egress within 8 cell times", p));
      end else if (probe_out_cycle(probe[p]) - probe[p].t_last > worst) begin
        worst = probe_out_cycle(probe[p]) - probe[p].t_last;
      end
    end
    $display("FIGURE lane_to_egress_cycles %0d", worst);
  endtask

  function automatic longint probe_out_cycle(cell_rec item);
    return first_beat_cycle.exists(item.id) ? first_beat_cycle[item.id] : 0;
  endfunction

  // Registers after reset -------------------------------------------------------

  task automatic check_reset_values(string label);
    expect_reg(RegId, 32'hFFFF_FFFF, 32'hC2E5_0001, {label, ": ID"});
    expect_reg(RegCtrl, 32'h0000_0001, 32'h1, {label, ": CTRL"});
    expect_reg(RegSeed, 32'hFFFF_FFFF, 32'h5A5A_0000, {label, ": SEED"});
    expect_reg(RegThresh, 32'h0000_3F3F, 32'h0000_0F0A, {label, ": THRESH"});
    expect_reg(RegTimes, 32'h0000_7F7F, 32'h0000_2010, {label, ": TIMES"});
    expect_reg(RegFree, 32'h0000_00FF, 32'd128, {label, ": FREE"});
    expect_reg(RegCharge, 32'hFFFF_FFFF, 32'd0, {label, ": CHARGE"});
    expect_reg(RegCntOut, 32'hFFFF_FFFF, 32'd0, {label, ": CNT_OUT"});
    expect_reg(RegCntNoroom, 32'hFFFF_FFFF, 32'd0, {label, ": CNT_NOROOM"});
  endtask

  // The register port: read-only, unused, clear on write, write 1 to clear, seeds
  task automatic test_registers();
    bit [31:0] data;
    bit [15:0] unused_addresses [$];
    unused_addresses = '{16'h0018, 16'h001C, 16'h007C, 16'h0080, 16'h00FC, 16'h0100, 16'h8000, 16'hFFFC, 16'h0002, 16'h0061};
    foreach (unused_addresses[i]) begin
      cfg_write(unused_addresses[i], $urandom);
      expect_reg(unused_addresses[i], 32'hFFFF_FFFF, 32'd0, $sformatf("unused address 0x%04h", unused_addresses[i]));
    end
    cfg_write(RegId, 32'h1234_5678);
    expect_reg(RegId, 32'hFFFF_FFFF, 32'hC2E5_0001, "ID after a write");
    cfg_write(RegFree, 32'd5);
    expect_reg(RegFree, 32'h0000_00FF, 32'd128, "FREE after a write");
    cfg_write(RegCharge, 32'hFFFF_FFFF);
    expect_reg(RegCharge, 32'hFFFF_FFFF, 32'd0, "CHARGE after a write");

    // Seeds are ignored while the table is enabled
    cfg_write(RegSeed, 32'h1111_2222);
    expect_reg(RegSeed, 32'hFFFF_FFFF, {seed1, seed0}, "SEED written while the table is enabled");

    // Thresholds and times read back in their fields
    cfg_write(RegThresh, 32'hFFFF_FFFF);
    expect_reg(RegThresh, 32'h0000_3F3F, 32'h0000_3F3F, "THRESH all ones");
    set_thresholds(warn_threshold, busy_threshold);
    expect_reg(RegThresh, 32'h0000_3F3F, {18'd0, 6'(busy_threshold), 2'd0, 6'(warn_threshold)}, "THRESH restored");
    cfg_write(RegTimes, 32'hFFFF_FFFF);
    expect_reg(RegTimes, 32'h0000_7F7F, 32'h0000_7F7F, "TIMES all ones");
    set_times(age_units, hold_units);
    expect_reg(RegTimes, 32'h0000_7F7F, {17'd0, 7'(hold_units), 1'b0, 7'(age_units)}, "TIMES restored");
  endtask

  // Disable, drain, new seeds, enable
  task automatic change_seeds(bit [15:0] new_seed0, bit [15:0] new_seed1, string label);
    bit [31:0] data;
    int polls;
    close_from = cyc;
    close_until = 64'h7FFF_FFFF_FFFF;
    open_from = 64'h7FFF_FFFF_FFFF;
    open_until = 64'h7FFF_FFFF_FFFF;
    cfg_write(RegCtrl, 32'd0);
    close_until = cyc;
    flush_pending(1'b1);
    model.drain_table(hold_base, age_base);
    cfg_read(RegState, data);
    if (data[1] !== 1'b1) begin
      fail({label, ": STATE bit 1 is not high right after the table is disabled"});
    end
    for (int p = 0; p < 4; p++) begin
      if (status[p] !== StatusBusy) begin
        fail($sformatf("%s: status%0d is %b during the drain, not Busy", label, p, status[p]));
      end
    end
    polls = 0;
    do begin
      cfg_read(RegState, data);
      polls++;
    end while (data[1] !== 1'b0 && polls < 400);
    if (data[1] !== 1'b0) begin
      fail({label, ": STATE bit 1 never falls after the table is disabled"});
    end
    if (data[0] !== 1'b0) begin
      fail({label, ": STATE shows the table ready while it is disabled"});
    end
    cfg_write(RegSeed, {new_seed1, new_seed0});
    expect_reg(RegSeed, 32'hFFFF_FFFF, {new_seed1, new_seed0}, {label, ": SEED written while disabled"});
    seed0 = new_seed0;
    seed1 = new_seed1;
    solver = new(seed0, seed1);
    open_from = cyc;
    cfg_write(RegCtrl, 32'd1);
    open_until = cyc;
    wait_table_ready(label);
  endtask

  // Run: sustained workload -----------------------------------------------------

  // The window is 250 cell times, 5,600 core cycles and 4,000 lane cycles,
  // so that both of its ends fall at the same phase of every clock. The
  // figures are means over the windows that start one core cycle apart in
  // the first 100 cell times (StartCycles).
  localparam int WindowCells = 250;
  localparam int WindowCycles = 5600;
  localparam int StartCycles = 2240;
  localparam int EdgeCycles = 112;
  localparam int BacklogGrowth = 2;
  localparam int OccupancyGrowth = 4;
  localparam int LatencyGrowth = 12;

  // Worst latency from the pins to egress of the cells whose last word left
  // the pins in the EdgeCycles cycles from cycle from on
  function automatic longint worst_latency(longint from);
    longint worst;
    worst = -1;
    foreach (cell_by_id[id]) begin
      if (cell_by_id[id].t_last >= from && cell_by_id[id].t_last < from + EdgeCycles) begin
        if (!first_beat_cycle.exists(id)) begin
          return 64'h7FFF_FFFF;
        end
        if (first_beat_cycle[id] - cell_by_id[id].t_last > worst) begin
          worst = first_beat_cycle[id] - cell_by_id[id].t_last;
        end
      end
    end
    return worst;
  endfunction

  task automatic test_workload();
    bit [31:0] data;
    realtime window_start;
    realtime window_end;
    longint first_cycle;
    longint departed;
    longint arrived;
    real mean_beats;
    real mean_arrived;
    real growth;
    int held [2];
    longint latency [2];
    int entered;
    int intact;
    real gbps;
    watchdog_ns = 30000.0;
    bring_up("workload");
    check_reset_values("workload reset");
    measure_latency();
    traffic_start(64, 2);
    cells(40.0);

    // Lane words and egress beats at every falling core edge of all the windows
    words_log.delete();
    beats_log.delete();
    @(posedge clk_core);
    log_counts = 1'b1;
    @(negedge clk_core);
    first_cycle = cyc;
    window_start = $realtime;
    window_end = window_start + WindowCells * CellTime;
    cfg_read(RegFree, data);
    held[0] = 128 - data[7:0];
    while (words_log.size() <= WindowCycles) begin
      @(negedge clk_core);
    end
    cfg_read(RegFree, data);
    held[1] = 128 - data[7:0];
    while (words_log.size() < WindowCycles + StartCycles) begin
      @(negedge clk_core);
    end
    log_counts = 1'b0;
    $display("FIGURE sustained_from_ns %0.1f", window_start);
    $display("FIGURE sustained_to_ns %0.1f", window_end);

    cells(10.0);
    checkpoint("workload");

    // What left at egress, in beats of 512 bits, and what entered at the
    // pins, eight lane words a beat. Their difference is the growth of the
    // backlog inside the block.
    departed = 0;
    arrived = 0;
    for (int k = 0; k < StartCycles; k++) begin
      departed += beats_log[k + WindowCycles] - beats_log[k];
      arrived += words_log[k + WindowCycles] - words_log[k];
    end
    mean_beats = real'(departed) / StartCycles;
    mean_arrived = real'(arrived) / (8.0 * StartCycles);
    growth = mean_arrived - mean_beats;
    gbps = 512.0 * mean_beats / (WindowCells * CellTime);
    $display("FIGURE sustained_gbps %0.0f", gbps);
    $display("FIGURE sustained_backlog_growth_beats %0.1f", growth);
    if (gbps < 399.5) begin
      fail($sformatf("egress took %0.2f beats on average in %0d cell times, %0.2f Gb/s, below 400 Gb/s", mean_beats, WindowCells, gbps));
    end

    // A block that keeps up ends the window with the backlog it began with,
    // to within half a beat, so an egress 0.05% short fails here
    if (growth > BacklogGrowth) begin
      fail($sformatf("the backlog grew by %0.1f beats across the window: %0.2f beats entered and %0.2f left, %0.2f Gb/s", growth,
                     mean_arrived, mean_beats, gbps));
    end

    latency[0] = worst_latency(first_cycle);
    latency[1] = worst_latency(first_cycle + WindowCycles - EdgeCycles);
    note($sformatf("window: %0.2f beats in and %0.2f out on average, %0.2f Gb/s, %0d out in the first window, %0d cells held at its start and %0d at its end, worst latency %0d and %0d cycles",
                   mean_arrived, mean_beats, gbps, beats_log[WindowCycles] - beats_log[0], held[0], held[1], latency[0], latency[1]));
    $display("FIGURE sustained_held_growth %0d", held[1] - held[0]);
    $display("FIGURE sustained_latency_growth_cycles %0d", latency[1] - latency[0]);
    if (held[1] > held[0] + OccupancyGrowth) begin
      fail($sformatf("the cell buffer held %0d cells at the window's end against %0d at its start", held[1], held[0]));
    end
    if (latency[0] < 0 || latency[1] > latency[0] + LatencyGrowth) begin
      fail($sformatf("the worst latency grew from %0d cycles at the window's start to %0d at its end", latency[0], latency[1]));
    end

    // The lanes were kept full, and every cell of the window left intact
    entered = 0;
    intact = 0;
    foreach (cell_by_id[id]) begin
      if (cell_by_id[id].rt_first >= window_start && cell_by_id[id].rt_first < window_end) begin
        entered++;
        if (cell_by_id[id].delivered) begin
          intact++;
        end
      end
    end
    if (entered < 4 * WindowCells) begin
      fail($sformatf("the lanes carried %0d cells in the window, not %0d: the bench did not keep them full", entered, 4 * WindowCells));
    end
    if (intact != entered) begin
      fail($sformatf("%0d of the %0d cells that entered in the window left egress intact", intact, entered));
    end
  endtask

  // Run: +-100 ppm lanes ----------------------------------------------------------

  // Every pair 200 ppm apart, the even lane slow in phase 0 and fast in phase 1
  task automatic set_ppm_phase(int phase);
    for (int p = 0; p < 4; p++) begin
      lane_half[2 * p] = LanePeriod * (1.0 + (phase == 0 ? 100.0 : -100.0) * 1.0e-6) / 2.0;
      lane_half[2 * p + 1] = LanePeriod * (1.0 + (phase == 0 ? -100.0 : 100.0) * 1.0e-6) / 2.0;
    end
  endtask

  // 320 cell times are 5,120 words, in which a pair 200 ppm apart slips by
  // 1.02 words against each other
  localparam int PpmPhaseCells = 320;

  task automatic test_ppm();
    int extra;
    int most;
    realtime tolerance;
    watchdog_ns = 50000.0;
    extra = 0;
    void'($value$plusargs("ppm_extra_skew=%d", extra));
    set_ppm_phase(0);
    for (int p = 0; p < 4; p++) begin
      tx[p].lead = p % 2;
      tx[p].pace_lead = 1'b1;
    end
    bring_up("ppm");
    find_depth();
    for (int p = 0; p < 4; p++) begin
      tx[p].skew = eb_depth - 8 + extra;
      tx[p].most_ahead = 0;
      tx[p].max_skew = 0.0;
    end
    if (extra != 0) begin
      note($sformatf("skew %0d words, %0d past the tolerance", eb_depth - 8 + extra, extra));
    end

    // Full lanes, then the fast and slow lanes swapped in traffic. One
    // checkpoint judges both phases, and the one at the end of the run the
    // idle words, since each checkpoint costs about 1.5 us.
    traffic_start(48, 2);
    for (int phase = 0; phase < 2; phase++) begin
      set_ppm_phase(phase);
      cells(PpmPhaseCells);
    end
    checkpoint("ppm, both phases");

    // Idle words on the leading lanes
    for (int p = 0; p < 4; p++) begin
      tx[p].idle_permille = 60;
    end
    traffic_start(48, 3);
    cells(60.0);

    most = 0;
    tolerance = (eb_depth - 8) * LanePeriod;
    for (int p = 0; p < 4; p++) begin
      if (tx[p].most_ahead > most) begin
        most = tx[p].most_ahead;
      end
      if (extra == 0 && (tx[p].max_skew < tolerance - 0.010 || tx[p].max_skew > tolerance + 0.010)) begin
        fail($sformatf("the bench gave plane %0d a skew of %0.3f ns at most, not the tolerance of %0.3f ns", p, tx[p].max_skew,
                       tolerance));
      end
    end
    note($sformatf("skew reached %0.3f, %0.3f, %0.3f and %0.3f ns on planes 0 to 3, at most %0d words ahead", tx[0].max_skew,
                   tx[1].max_skew, tx[2].max_skew, tx[3].max_skew, most));
    $display("FIGURE ppm_least_headroom_words %0d", eb_depth - most);
    $display("FIGURE ppm_overflows %0d", overflows_seen);
  endtask

  // Run: lane skew at the tolerance -------------------------------------------------

  task automatic test_skew();
    bit [31:0] data;
    watchdog_ns = 40000.0;
    for (int p = 0; p < 4; p++) begin
      int ppm;
      ppm = $urandom_range(200, 0);
      pair_locked[p] = 1'b1;
      tx[p].lead = p % 2;
      lane_half[2 * p] = LanePeriod * (1.0 + (ppm - 100) * 1.0e-6) / 2.0;
    end
    bring_up("skew");
    find_depth();
    for (int p = 0; p < 4; p++) begin
      tx[p].skew = eb_depth - 8;
    end

    traffic_start(48, 2);
    cells(150.0);
    checkpoint("skew at the tolerance");
    for (int p = 0; p < 4; p++) begin
      $display("FIGURE lane_skew_plane%0d_ns %0.3f", p, tx[p].max_skew);
      if (tx[p].max_skew < (eb_depth - 8) * LanePeriod - 0.005 || tx[p].max_skew > (eb_depth - 8) * LanePeriod + 0.005) begin
        fail($sformatf("the bench gave plane %0d a skew of %0.3f ns, not the tolerance of %0.3f ns", p, tx[p].max_skew,
                       (eb_depth - 8) * LanePeriod));
      end
    end

    // Markers as close as allowed
    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 4;
      tx[p].marker_max = 4;
      tx[p].lead = 1 - tx[p].lead;
    end
    traffic_start(48, 2);
    cells(150.0);
    checkpoint("skew, markers four cells apart");

    // A lane reset with markers four cells apart: a wrong pairing must overflow and restart
    traffic_start(48, 2);
    for (int trial = 0; trial < 4; trial++) begin
      int lane;
      lane = 2 * trial + $urandom_range(1, 0);
      cells(4.0 + $urandom_range(40, 0) / 10.0);
      pulse_lane_reset(lane, 16 + $urandom_range(40, 0));
      plane_sync_slack[trial] += 8;
      wait_aligned($sformatf("skew, lane %0d reset", lane), 20000);
    end
    cells(40.0);
    stop_traffic();
    cfg_read(RegState, data);
    checkpoint("skew, lane resets", data[11:8]);

    // Skew beyond the depth overflows planes 0 and 2 until the skew is back.
    // The skew is set past the deepest buffer built (24), because the design
    // may be built at its default depth under a bench of a smaller one. The
    // lead lane's buffer overflows, lane 0 on plane 0 and lane 5 on plane 2.
    for (int p = 0; p < 4; p += 2) begin
      tx[p].lead = p / 2;
    end
    traffic_start(48, 2);
    cells(20.0);
    for (int p = 0; p < 4; p += 2) begin
      tx[p].skew = DeepestDepth + 6;
      disturb(p, 0.0);
      blind_end(p, 0.0);
      keep_disturbed[p] = 1'b1;
    end
    cells(60.0);
    cfg_read(RegState, data);
    for (int p = 0; p < 4; p += 2) begin
      if (status[p] !== StatusError && status[p] !== StatusOutSync) begin
        fail($sformatf("status%0d is %b with skew beyond the elastic buffer, not Error or Out-of-Sync", p, status[p]));
      end
      if (data[8 + p] !== 1'b1) begin
        fail($sformatf("STATE bit %0d does not show the overflow of plane %0d", 8 + p, p));
      end
    end
    for (int p = 0; p < 4; p += 2) begin
      tx[p].skew = eb_depth - 8;
      keep_disturbed[p] = 1'b0;
      plane_sync_slack[p] += 1000;
      plane_sync_least[p] += 1;
    end
    wait_aligned("skew back within the tolerance", 20000);
    cells(40.0);
    stop_traffic();
    expect_reg_nonzero(RegPlaneBase + 12, "PLANE_SYNC 0 after the overflow");
    expect_reg_nonzero(RegPlaneBase + 16 * 2 + 12, "PLANE_SYNC 2 after the overflow");
    checkpoint("skew beyond the tolerance", 4'b0101);
  endtask

  task automatic expect_reg_nonzero(input bit [15:0] addr, input string what);
    bit [31:0] data;
    cfg_read(addr, data);
    if (data == 0) begin
      fail({what, " reads 0"});
    end
  endtask

  // Run: reassembly rules, directed ---------------------------------------------------

  task automatic test_order();
    bit [27:0] key [16];
    cell_rec item;
    watchdog_ns = 60000.0;
    bring_up("order");
    set_times(16, 8);
    align_planes("order");
    for (int i = 0; i < 16; i++) begin
      key[i] = fresh_key();
    end

    // A new flow whose cells arrive 2, 0 (flow start), 1, 3
    void'(send(2, key[0], 2, 1'b0));
    cells(2.0);
    void'(send(0, key[0], 0, 1'b1));
    cells(2.0);
    void'(send(1, key[0], 1, 1'b0));
    cells(2.0);
    void'(send(3, key[0], 3, 1'b0));

    // Without flow start: held until the hold time, then from the lowest number
    void'(send(1, key[1], 41, 1'b0));
    cells(2.0);
    void'(send(3, key[1], 40, 1'b0));
    cells(2.0);
    void'(send(0, key[1], 43, 1'b0));

    // Held cells behind a late flow-start cell are late
    void'(send(0, key[2], 10, 1'b0));
    cells(2.0);
    void'(send(1, key[2], 11, 1'b0));
    cells(2.0);
    void'(send(2, key[2], 12, 1'b1));
    cells(2.0);
    void'(send(3, key[2], 13, 1'b0));

    // One lost cell, then 100 more: the window slides once
    spray(key[3], 0, 10, 1'b1);
    spray(key[3], 11, 107, 1'b0);

    // Duplicates of a held cell and of the expected cell, 120 of them
    void'(send(0, key[4], 0, 1'b1));
    cells(2.0);
    void'(send(1, key[4], 2, 1'b0));
    cells(2.0);
    for (int i = 0; i < 120; i++) begin
      void'(send(i % 4, key[4], (i % 3 == 0) ? 0 : 2, 1'b0));
      if (i % 4 == 3) begin
        cells(1.0);
      end
    end
    cells(2.0);
    void'(send(2, key[4], 1, 1'b0));
    checkpoint("order: start, loss, duplicates");

    // Late cells and a window that slides over held cells and gaps
    spray(key[5], 100, 8, 1'b1);
    cells(4.0);
    void'(send(0, key[5], 110, 1'b0));
    cells(2.0);
    void'(send(1, key[5], 112, 1'b0));
    cells(2.0);
    void'(send(2, key[5], 125, 1'b0));
    cells(2.0);
    void'(send(3, key[5], 101, 1'b0));
    cells(2.0);
    void'(send(0, key[5], 100 + 2048 + 30, 1'b0));
    cells(2.0);
    void'(send(1, key[5], 118, 1'b0));
    cells(2.0);
    spray(key[5], 119, 8, 1'b0);

    // CRC errors: at E, held then replaced, ahead, behind, without a context
    spray(key[6], 0, 4, 1'b1);
    cells(3.0);
    void'(send(0, key[6], 4, 1'b0, CorruptPayload));
    cells(2.0);
    void'(send(1, key[6], 6, 1'b0, CorruptCrc));
    cells(2.0);
    void'(send(2, key[6], 6, 1'b0));
    cells(2.0);
    void'(send(3, key[6], 7, 1'b0, CorruptPayload));
    cells(2.0);
    void'(send(0, key[6], 20, 1'b0, CorruptPayload));
    cells(2.0);
    void'(send(1, key[6], 1, 1'b0, CorruptPayload));
    cells(2.0);
    void'(send(2, key[6], 5, 1'b0));
    cells(2.0);
    void'(send(3, key[7], 9, 1'b1, CorruptPayload));

    // A CRC error in the sequence number costs one flagged cell
    for (int f = 8; f < 12; f++) begin
      spray(key[f], 50, 4, 1'b1);
      cells(2.0);
      void'(send(f % 4, key[f], 54, 1'b0, CorruptSeq));
      cells(2.0);
      spray(key[f], 55, 8, 1'b0);
    end

    // Take order open: one number on two planes at once, and a slide racing a held cell
    void'(send(0, key[12], 0, 1'b1));
    cells(2.0);
    void'(send(0, key[12], 2, 1'b0));
    void'(send(1, key[12], 2, 1'b0));
    cells(2.0);
    void'(send(2, key[12], 1, 1'b0));
    void'(send(3, key[12], 12, 1'b0));
    cells(2.0);
    spray(key[12], 5, 8, 1'b0);
    checkpoint("order: late, slides, CRC errors, open order");

    // Counterexamples of the reassembly model, at full size
    for (int i = 0; i < 16; i++) begin
      key[i] = fresh_key();
    end

    // start-below-span: 10 waits, flow start on 1 releases 1 and passes 2
    void'(send(0, key[0], 10, 1'b0));
    cells(2.0);
    void'(send(1, key[0], 1, 1'b1));

    // crc-hold-skip: with E at 2, a CRC-error cell numbered 8 is held and later sent out of sequence
    spray(key[1], 0, 2, 1'b1);
    cells(2.0);
    void'(send(2, key[1], 8, 1'b0, CorruptPayload));

    // number-alias: distance 2047 slides, 2048 is late
    void'(send(3, key[2], 99, 1'b1));
    void'(send(0, key[3], 99, 1'b1));
    cells(2.0);
    void'(send(1, key[2], 2147, 1'b0));
    void'(send(2, key[3], 2148, 1'b0));

    // crc-at-start: 11 waits, a CRC-error 12 leaves at once, 12 with flow start drops 11
    void'(send(3, key[4], 11, 1'b0));
    cells(2.0);
    void'(send(0, key[4], 12, 1'b0, CorruptPayload));
    cells(2.0);
    void'(send(1, key[4], 12, 1'b1));

    // same-cycle-order: n and n + 8 on two planes at once, in both plane orders
    void'(send(2, key[5], 29, 1'b1));
    void'(send(3, key[6], 29, 1'b1));
    cells(2.0);
    void'(send(1, key[5], 30, 1'b0));
    void'(send(0, key[5], 38, 1'b0));
    void'(send(0, key[6], 30, 1'b0));
    void'(send(1, key[6], 38, 1'b0));

    // gap-flag: E at 10, 11 and 13 held, then 20
    void'(send(2, key[7], 9, 1'b1));
    cells(2.0);
    void'(send(3, key[7], 11, 1'b0));
    cells(2.0);
    void'(send(0, key[7], 13, 1'b0));
    cells(2.0);
    void'(send(1, key[7], 20, 1'b0));

    // seq-bit-flip: 13 arrives as 2061 with a CRC error; in a second flow as 12 before 12
    void'(send(2, key[8], 10, 1'b1));
    void'(send(3, key[9], 10, 1'b1));
    cells(2.0);
    for (int i = 11; i <= 30; i++) begin
      if (i == 13) begin
        void'(send(i % 4, key[8], 2061, 1'b0, CorruptPayload));
      end else begin
        void'(send(i % 4, key[8], i, 1'b0));
      end
      if (i % 4 == 3) begin
        cells(1.0);
      end
    end
    void'(send(0, key[9], 11, 1'b0));
    cells(2.0);
    void'(send(1, key[9], 12, 1'b0, CorruptPayload));
    cells(2.0);
    void'(send(2, key[9], 12, 1'b0));
    cells(2.0);
    spray(key[9], 14, 9, 1'b0);

    // eight-ahead: n waits on plane 3 while n + 1 to n + 8 arrive
    void'(send(3, key[10], 49, 1'b1));
    cells(2.0);
    for (int i = 1; i <= 8; i++) begin
      void'(send(i % 3, key[10], 50 + i, 1'b0));
      if (i % 3 == 2) begin
        cells(1.0);
      end
    end
    cells(4.0);
    void'(send(3, key[10], 50, 1'b0));

    // wide-behind: 20 waits, then 12 would widen the span to nine and is late,
    // while in a second flow 13 makes it exactly eight and is held
    void'(send(0, key[11], 20, 1'b0));
    void'(send(1, key[12], 20, 1'b0));
    cells(2.0);
    void'(send(2, key[11], 12, 1'b0));
    void'(send(3, key[12], 13, 1'b0));

    // Flow start far ahead of a waiting context: 10 waits, flow start on 30
    // releases 30 and drops 10 as late
    void'(send(0, key[14], 10, 1'b0));
    cells(2.0);
    void'(send(1, key[14], 30, 1'b1));
    cells(2.0);
    void'(send(2, key[14], 31, 1'b0));

    // After the hold time: the late 2, and 2 to 7 behind the CRC-error 8
    wait_core(8 * 64 + 4160 + 200);
    void'(send(2, key[0], 2, 1'b0));
    spray(key[1], 2, 6, 1'b0);
    checkpoint("order: counterexamples of the reassembly model");

    // Numbers skipped as lost stop at 0xFFFF
    void'(send(0, key[13], 0, 1'b1));
    for (int i = 1; i <= 34; i++) begin
      cells(2.0);
      void'(send(i % 4, key[13], (i * 2040) % 4096, 1'b0));
    end
    checkpoint("order: lost count stops at 0xFFFF");
    start_copy_case();
    hold_lower_case();
  endtask

  // Flow start on a number that a waiting context already holds. The held
  // copy leaves and the flow-start copy is counted as a duplicate.
  task automatic start_copy_case();
    bit [27:0] key [2];
    key[0] = fresh_key();
    key[1] = fresh_key();

    // The two copies of a number reach the pins three cell times apart, well
    // beyond the take-order window of the model. Closer, the model may take
    // the flow-start copy first, and then either copy leaving would pass.

    // 20 and 21 wait, then 21 again with flow start: 20 is late
    void'(send(3, key[0], 20, 1'b0));
    cells(1.0);
    void'(send(0, key[0], 21, 1'b0));
    cells(3.0);
    void'(send(1, key[0], 21, 1'b1));
    cells(2.0);
    void'(send(2, key[0], 22, 1'b0));
    cells(2.0);

    // 40 waits alone, then 40 again with flow start
    void'(send(2, key[1], 40, 1'b0));
    cells(3.0);
    void'(send(3, key[1], 40, 1'b1));
    cells(2.0);
    void'(send(0, key[1], 41, 1'b0));
    cells(4.0);
    checkpoint("order: flow start on a held number");
  endtask

  // Run: egress stalled for longer than the aging stamps can count ---------------

  // Two flows go idle just before egress_tready falls, and a third flow's
  // cell then waits at the port for 300,000 core cycles, more than the 256
  // aging units (262,144 cycles) that a stamp can tell apart. Aging counts
  // only the cycles in which its time base runs, so the first flow must
  // still have its context after the stall: a flow-start copy of its last
  // number is dropped as late. The second flow's context must be gone once
  // the aging time, one unit and the walk's 4,096 cycles have run after the
  // stall: the same probe then opens a new context and leaves.
  task automatic test_long_stall();
    bit [27:0] key [3];
    cell_rec probe [2];
    longint stall_from;
    longint idle_from;
    watchdog_ns = 300000.0;

    // All lanes on one phase: the stall then costs a third of the wall time
    for (int i = 1; i < 8; i++) begin
      lane_phase[i] = lane_phase[0];
    end
    bring_up("long_stall");
    set_times(2, 8);
    align_planes("long_stall");
    for (int f = 0; f < 3; f++) begin
      key[f] = fresh_key();
    end

    // Two flows go idle, and a cell of the third holds the port
    spray(key[0], 100, 4, 1'b1);
    spray(key[1], 200, 4, 1'b1);
    drain_queues();
    idle_from = age_base;
    ready_mode = 2;
    void'(send(0, key[2], 0, 1'b1));
    stall_from = cyc;
    while (egress_tvalid !== 1'b1 && cyc - stall_from < 400) begin
      wait_core(1);
    end
    if (egress_tvalid !== 1'b1) begin
      fail("long_stall: the third flow's cell never reached the egress port");
    end

    stall_from = cyc;
    wait_core(300000);
    note($sformatf("long_stall: egress stalled for %0d core cycles, of which aging counted %0d", cyc - stall_from,
                   age_base - idle_from));
    ready_mode = 0;

    // Probes: the first flow at once, the second after its aging time
    probe[0] = send(1, key[0], 103, 1'b1);
    cells(4.0);
    while (age_base < idle_from + 2 * 1024 + 1024 + 4096 + 256) begin
      wait_core(64);
    end
    probe[1] = send(2, key[1], 203, 1'b1);
    cells(4.0);
    checkpoint("long_stall: contexts after the stall");
    if (probe[0].delivered) begin
      fail("long_stall: the first flow lost its context during the stall, before its aging time had run");
    end
    if (!probe[1].delivered) begin
      fail("long_stall: the second flow kept its context past its aging time, counted in running cycles after the stall");
    end

    traffic_start(48, 2);
    cells(100.0);
    checkpoint("long_stall: traffic after the stall");
  endtask

  // Run: 75% context load ---------------------------------------------------------

  // Rows chosen by the bench: a flow for (row0, row1) under the current seeds
  function automatic bit [27:0] key_for(bit [7:0] row0, bit [7:0] row1);
    bit [27:0] keys [$];
    solver.find(row0, row1, 1, key_used, keys);
    if (keys.size() == 0) begin
      fail($sformatf("no key found for rows %0d and %0d", row0, row1));
      return fresh_key();
    end
    return keys[0];
  endfunction

  // The next row from start on that can pair with row, and that can hold
  // single-row flows of its own when single is set
  function automatic bit [7:0] partner(bit [7:0] row, bit [7:0] start, bit single = 1'b1);
    bit [7:0] other;
    other = start;
    for (int tries = 0; tries < 256; tries++) begin
      if (other != row && solver.reachable(row, other) && (!single || solver.reachable(other, other))) begin
        return other;
      end
      other++;
    end
    fail($sformatf("no row pairs with row %0d under the current seeds", row));
    return start;
  endfunction

  // Relocation while the flows' cells keep coming (rows r and s full, flow F in the CAM)
  task automatic relocation_case(bit [7:0] base_row);
    bit [7:0] r;
    bit [7:0] s;
    bit [7:0] alt [3];
    bit [27:0] key [$];
    bit [27:0] single;
    int seq [$];
    r = base_row;
    s = partner(r, r + 8'd1);
    alt[0] = partner(r, s + 8'd1);
    alt[1] = partner(r, alt[0] + 8'd1);
    alt[2] = partner(r, alt[1] + 8'd1);

    // Alternate rows with one free slot each, then three residents of r and a single-row flow
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        key.push_back(key_for(alt[i], alt[i]));
      end
    end
    for (int i = 0; i < 3; i++) begin
      key.push_back(key_for(r, alt[i]));
    end
    key.push_back(key_for(r, r));
    for (int j = 0; j < 4; j++) begin
      key.push_back(key_for(s, s));
    end
    key.push_back(key_for(r, s));
    foreach (key[i]) begin
      seq.push_back(0);
      void'(send(i % 4, key[i], 0, 1'b1));
      cells(0.5);
    end
    cells(4.0);

    // Every flow at full rate, out of order within its window
    for (int round = 0; round < 12; round++) begin
      foreach (key[i]) begin
        if (i >= 9) begin
          for (int k = 0; k < 4; k++) begin
            seq[i]++;
            void'(send((k + round) % 4, key[i], seq[i] + ((k % 2 == 0) ? 1 : -1) * ((round % 3 == 0) ? 1 : 0), 1'b0));
          end
        end
      end
      cells(7.0);
    end
  endtask

  // Two new flows for one free slot, sent close together at several offsets
  task automatic forwarding_case(bit [7:0] base_row, int offset);
    bit [7:0] shared;
    bit [7:0] full_a;
    bit [7:0] full_b;
    bit [27:0] key_a;
    bit [27:0] key_b;
    shared = base_row;
    full_a = partner(shared, shared + 8'd1);
    full_b = partner(shared, full_a + 8'd1);
    for (int j = 0; j < 3; j++) begin
      void'(send(j, key_for(shared, shared), 0, 1'b1));
    end
    for (int j = 0; j < 4; j++) begin
      void'(send(j, key_for(full_a, full_a), 0, 1'b1));
      void'(send(j, key_for(full_b, full_b), 0, 1'b1));
    end
    drain_queues();
    key_a = key_for(shared, full_a);
    key_b = key_for(shared, full_b);
    void'(send(0, key_a, 7, 1'b1));
    #(offset * LanePeriod);
    void'(send(1, key_b, 9, 1'b1));
    drain_queues();
    for (int i = 1; i <= 8; i++) begin
      void'(send(i % 4, key_a, 7 + i, 1'b0));
      void'(send((i + 1) % 4, key_b, 9 + 9 - i, 1'b0));
      cells(1.0);
    end
  endtask

  // Row 150 and the CAM hold the 20 single-row flows of the first load
  // case (the first four in the row). Two residents of the row and two CAM
  // flows hold a cell behind a lost number, so that both row windows expire
  // on one visit of the walk and the CAM windows are skipped as well. Then
  // every context ages out, the CAM ones included, and 20 new flows of the
  // same row fit again while the 21st finds no room.
  task automatic cam_timeout_case(bit [27:0] single_keys [$]);
    bit [27:0] fresh_keys [$];
    bit [31:0] data;
    cell_rec item;
    int polls;
    void'(send(0, single_keys[0], 42, 1'b0));
    void'(send(1, single_keys[1], 42, 1'b0));
    void'(send(2, single_keys[4], 42, 1'b0));
    void'(send(3, single_keys[5], 42, 1'b0));
    cells(3.0);
    set_times(1, 4);

    // CNT_LOST reaches 4 once all four windows are skipped
    polls = 0;
    do begin
      wait_core(256);
      cfg_read(RegCntLost, data);
      polls++;
    end while (data[15:0] < 4 && polls < 40);
    if (data[15:0] != 4) begin
      fail($sformatf("load: CNT_LOST reads %0d after the hold time of four windows in row 150 and the CAM, not 4", data[15:0]));
    end
    wait_core(2 * 1024 + 4096 + 256);
    set_times(5, 32);

    solver.find(8'd150, 8'd150, 21, key_used, fresh_keys);
    foreach (fresh_keys[i]) begin
      item = send(i % 4, fresh_keys[i], 7, 1'b1);
      if (i == 20) begin
        item.expect_noroom = 1'b1;
      end
      cells(1.0);
    end
    cells(4.0);
    checkpoint("load: windows and contexts of the CAM time out");
  endtask

  // A CAM flow moves to its second row once that row has room. Rows A and
  // B are full of single-row flows and flow F (h0 = A, h1 = B) goes to the
  // CAM. The flows of A and F keep sending while those of B age out, so
  // relocation must place F in B. Then a row C and the CAM take 20 new
  // single-row flows, which fit only if F has left the CAM.
  task automatic second_row_case();
    bit [7:0] row_a;
    bit [7:0] row_b;
    bit [7:0] row_c;
    bit [27:0] keys_a [$];
    bit [27:0] keys_b [$];
    bit [27:0] keys_c [$];
    bit [27:0] key_f;
    cell_rec item;
    row_a = 8'd200;
    while (!solver.reachable(row_a, row_a)) begin
      row_a++;
    end
    row_b = partner(row_a, row_a + 8'd1);
    row_c = partner(row_b, row_b + 8'd1);
    if (row_c == row_a) begin
      row_c = partner(row_b, row_c + 8'd1);
    end
    set_times(2, 32);
    solver.find(row_a, row_a, 4, key_used, keys_a);
    solver.find(row_b, row_b, 4, key_used, keys_b);
    key_f = key_for(row_a, row_b);
    for (int i = 0; i < 4; i++) begin
      void'(send(i, keys_a[i], 0, 1'b1));
      cells(0.5);
    end
    for (int i = 0; i < 4; i++) begin
      void'(send(i, keys_b[i], 0, 1'b1));
      cells(0.5);
    end
    void'(send(0, key_f, 0, 1'b1));
    cells(2.0);

    // About 1,000 cycles a round, within the aging time of 2,048 cycles
    for (int round = 1; round <= 8; round++) begin
      for (int i = 0; i < 4; i++) begin
        void'(send(i, keys_a[i], round, 1'b0));
      end
      void'(send(round % 4, key_f, round, 1'b0));
      cells(44.0);
    end
    for (int round = 9; round <= 11; round++) begin
      void'(send(round % 4, key_f, round, 1'b0));
      cells(1.0);
    end

    solver.find(row_c, row_c, 21, key_used, keys_c);
    foreach (keys_c[i]) begin
      item = send(i % 4, keys_c[i], 3, 1'b1);
      if (i == 20) begin
        item.expect_noroom = 1'b1;
      end
      cells(1.0);
    end
    cells(4.0);
    set_times(5, 32);
    checkpoint("load: a CAM flow moves to its second row");
  endtask

  task automatic test_load();
    bit [27:0] full_keys [$];
    bit [27:0] single_keys [$];
    int live;
    watchdog_ns = 130000.0;
    bring_up("load");
    set_times(5, 32);
    align_planes("load");

    // Single-row flows fill their row and the CAM, and the 21st finds no
    // room. A wrong seed moves every row by a constant, which turns these
    // into two-row flows that would all fit.
    begin
      cell_rec item;
      solver.find(8'd150, 8'd150, 21, key_used, single_keys);
      foreach (single_keys[i]) begin
        item = send(i % 4, single_keys[i], 40, 1'b1);
        if (i == 20) begin
          item.expect_noroom = 1'b1;
        end
        cells(1.0);
      end
      cells(4.0);
    end
    checkpoint("load: single-row flows fill the CAM");
    cam_timeout_case(single_keys);
    change_seeds(16'h0000, 16'h5A5A, "load: table cleared");

    // Relocation and forwarding cases on an empty table
    relocation_case(8'd40);
    for (int offset = 0; offset < 6; offset++) begin
      forwarding_case(8'd60 + 8'(6 * offset), offset);
    end
    checkpoint("load: relocation and forwarding");
    second_row_case();

    // The hash decides the rows: 24 flows fill two rows and the CAM, the 25th finds no room
    change_seeds(16'($urandom), 16'($urandom), "load seeds");
    solver.find(8'd200, partner(8'd200, 8'd13, 1'b0), 25, key_used, full_keys);
    foreach (full_keys[i]) begin
      cell_rec item;
      item = send(i % 4, full_keys[i], 100, 1'b1);
      if (i == 24) begin
        item.expect_noroom = 1'b1;
      end
      cells(1.0);
    end
    cells(4.0);
    checkpoint("load: full CAM");
    change_seeds(16'($urandom), 16'($urandom), "load reseed");

    // 768 flows with churn, visited in turn so that none ages while live.
    // One round takes 768 cell slots (3.9 us), within the aging time of
    // 5,120 cycles, and the churn replaces more flows than the table and CAM
    // hold beyond the 768, so retired flows must age out.
    gen.clear();
    gen.add_flows(768);
    gen.round_robin = 1'b1;
    gen.burst_max = 1;
    gen.churn_permille = 85;
    gen.enabled = 1'b1;
    cells(1000.0);
    if (gen.added < 768 + 16 + 256) begin
      fail($sformatf("only %0d flows were used, too few to need aging", gen.added));
    end
    checkpoint("load: 768 flows with churn");
    note($sformatf("load: %0d flows retired and %0d added", gen.retired, gen.added));
    change_seeds(seed0, seed1, "load: table cleared for the hold-time skips");
    hold_walk_case();
  endtask

  // Egress_tready rises over a backlog: from the first beat on, one beat a
  // cycle for the whole backlog
  task automatic resume_egress(string label, int least);
    int owed_cells;
    longint from_cycle;
    longint first_cycle;
    int run_beats;
    int beats_before;
    flush_pending(1'b1);
    flush_seen(1'b1);
    owed_cells = model.owed();
    beats_before = beats_taken;
    ready_mode = 0;
    from_cycle = cyc;
    while (beats_taken == beats_before && cyc - from_cycle < 64) begin
      wait_core(1);
    end
    first_cycle = cyc;
    run_beats = 0;
    while (beats_taken - beats_before > run_beats) begin
      run_beats = beats_taken - beats_before;
      wait_core(1);
    end
    if (owed_cells < least) begin
      fail($sformatf("%s: the backlog is only %0d cells, too small to judge the rate", label, owed_cells));
    end else if (first_cycle - from_cycle > 16) begin
      fail($sformatf("%s: the first beat came %0d cycles after egress_tready rose over a backlog", label, first_cycle - from_cycle));
    end else if (run_beats < 4 * (owed_cells - 2)) begin
      fail($sformatf("%s: with egress_tready high, egress gave %0d beats back to back over a backlog of %0d cells", label, run_beats,
                     owed_cells));
    end
  endtask

  // Run: throttle, late plane, egress back-pressure ---------------------------------

  task automatic test_throttle();
    bit [27:0] key [4];
    bit [31:0] data;
    bit [31:0] free_count;
    watchdog_ns = 80000.0;
    bring_up("throttle");

    // Egress stopped; the fabric reacts 307.2 ns after Busy, and no cell may lack room
    for (int p = 0; p < 4; p++) begin
      reaction_ns[p] = 15.0 * CellTime - 0.5;
    end
    traffic_start(64, 2);
    cells(20.0);
    ready_mode = 2;
    cells(80.0);
    cfg_read(RegCharge, data);
    cfg_read(RegFree, free_count);
    for (int p = 0; p < 4; p++) begin
      if (status[p] !== StatusBusy) begin
        fail($sformatf("status%0d is %b with egress stopped for 80 cell times, not Busy (CHARGE 0x%08h, FREE %0d)", p, status[p],
                       data, free_count[7:0]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (data[8 * p +: 8] > 32) begin
        fail($sformatf("plane %0d holds %0d charged cells, more than its share of 32", p, data[8 * p +: 8]));
      end
    end
    expect_reg(RegCntNoroom, 32'hFFFF_FFFF, 32'd0, "throttle: no cell dropped for room with the fabric's reaction");

    // Full rate when egress_tready rises again over a backlog
    gen.enabled = 1'b0;
    wait_core(600);
    resume_egress("after the long stall", 32);
    for (int p = 0; p < 4; p++) begin
      reaction_ns[p] = 0.0;
    end
    checkpoint("throttle: reaction time");

    // Stalls of several lengths under traffic, each followed by a check of the rate
    traffic_start(64, 2);
    for (int episode = 0; episode < 8; episode++) begin
      cells(6.0);
      ready_mode = 2;
      wait_core(120 + 13 * episode);
      gen.enabled = 1'b0;
      wait_core(40);
      resume_egress($sformatf("stall %0d", episode), 12);
      gen.enabled = 1'b1;
    end
    checkpoint("throttle: egress_tready back after stalls");

    // Random egress_tready under full traffic
    ready_mode = 1;
    ready_permille = 600;
    traffic_start(64, 3);
    cells(100.0);
    ready_permille = 200;
    cells(60.0);
    ready_mode = 0;
    checkpoint("throttle: random egress_tready");

    // hold-while-busy: a flow on plane 3 holds cells behind a lost number up to
    // the Busy threshold, the fabric stops, and only the hold time can release
    // them. On the way up each charge is held long enough to read the status.
    set_thresholds(3, 7);
    set_times(16, 64);
    key[0] = fresh_key();
    void'(send(3, key[0], 0, 1'b1));
    for (int i = 2; i <= 8; i++) begin
      bit [3:0] expected;
      void'(send(3, key[0], i, 1'b0));
      cells(3.0);
      cfg_read(RegCharge, data);
      expected = data[31:24] >= 7 ? StatusBusy : data[31:24] >= 3 ? StatusWarning : StatusReady;
      if (data[31:24] != i - 1) begin
        fail($sformatf("CHARGE shows %0d cells on plane 3 with %0d held", data[31:24], i - 1));
      end
      if (status[3] !== expected) begin
        fail($sformatf("status3 is %b with %0d cells charged and thresholds 3 and 7", status[3], data[31:24]));
      end
    end
    set_times(16, 4);
    set_thresholds(10, 15);
    checkpoint("throttle: hold time while Busy");

    // crc-number-reuse and age-in-flight, with short hold and aging times
    set_times(1, 4);
    for (int f = 0; f < 4; f++) begin
      key[f] = fresh_key();
    end
    void'(send(0, key[0], 7, 1'b0));
    spray(key[1], 0, 4, 1'b1);
    spray(key[2], 0, 5, 1'b1);
    wait_core(4 * 64 + 4160 + 200);
    void'(send(1, key[0], 8, 1'b0, CorruptPayload));
    wait_core(1024 + 5120 + 400);
    void'(send(2, key[0], 8, 1'b1));
    void'(send(3, key[1], 2, 1'b0));

    // A flow back after the aging time with a new number starts afresh
    void'(send(0, key[2], 1000, 1'b1));
    cells(2.0);
    void'(send(1, key[2], 1001, 1'b0));
    cells(4.0);
    set_times(16, 32);
    checkpoint("throttle: a number twice after aging, a flow back with a new number");

    // Aging stops while a plane is Busy: an idle flow must keep its context.
    // Each plane in turn is the only one Busy for longer than the aging time,
    // and the next one becomes Busy before the last is let go. The aging time
    // is two units, because a context may go one unit early.
    set_times(2, 127);
    for (int f = 0; f < 4; f++) begin
      key[f] = fresh_key();
    end
    for (int f = 0; f < 2; f++) begin
      spray(key[f], 0, 4, 1'b1);
    end
    cells(4.0);
    set_thresholds(1, 1);
    begin
      bit [27:0] busy_key [4];
      for (int p = 0; p < 4; p++) begin
        busy_key[p] = fresh_key();
        void'(send(p, busy_key[p], 0, 1'b1));
        cells(1.0);
        void'(send(p, busy_key[p], 2, 1'b0));
        cells(2.0);
        if (status[p] !== StatusBusy) begin
          fail($sformatf("status%0d is %b with a held cell and a Busy threshold of 1", p, status[p]));
        end
        if (p > 0) begin
          void'(send(p - 1, busy_key[p - 1], 1, 1'b0));
        end
        wait_core(3400);
      end
      void'(send(1, key[0], 9, 1'b0));
      void'(send(2, key[1], 4, 1'b0));
      cells(4.0);
      set_thresholds(10, 15);
      void'(send(3, busy_key[3], 1, 1'b0));
    end
    set_times(1, 4);
    checkpoint("throttle: aging stops while Busy");

    set_times(16, 4);

    // Egress stalled for twice the aging time: held cells stay, nothing is lost
    set_times(2, 8);
    traffic_start(32, 2);
    cells(30.0);
    ready_mode = 2;
    cells(2.0 * 2.0 * 1024.0 * CorePeriod / CellTime + 10.0);
    ready_mode = 0;
    cells(30.0);
    checkpoint("throttle: egress stalled for twice the aging time");

    // One plane 1 us late, with 768 flows
    set_times(16, 32);
    gen.clear();
    gen.add_flows(768);
    gen.round_robin = 1'b1;
    gen.enabled = 1'b1;
    tx[3].late_only = 1'b1;
    fork
      late_plane(3, 1000.0, 250);
    join_none
    cells(270.0);
    checkpoint("throttle: plane 3 one microsecond late");
    tx[3].late_only = 1'b0;
  endtask

  // Plane p sends what the generator gives it delay ns later
  task automatic late_plane(int p, realtime delay, int count);
    cell_rec item;
    for (int i = 0; i < count; i++) begin
      item = null;
      while (item == null && gen.enabled) begin
        item = gen.next(p, cyc);
        if (item == null) begin
          cells(0.25);
        end
      end
      if (item == null) begin
        break;
      end
      tx[p].late_line.push_back(item);
      tx[p].late_ready.push_back($realtime + delay);
      cells(1.0);
    end
  endtask

  // A fresh single-cell flow on plane p whose cell the next cell's marker cuts
  // short. Delineation restarts at that marker, which PLANE_SYNC counts once.
  task automatic cut_cell(int p);
    int cuts;
    int waited;
    cuts = tx[p].cut_count;
    waited = 0;
    while (tx[p].cut_count == cuts && waited < 4000) begin
      if (tx[p].queue.size() == 0 && tx[p].since_marker >= 4 && tx[p].since_marker + 1 < tx[p].marker_gap) begin
        tx[p].cut_next = 1'b1;
        void'(send(p, fresh_key(), 0, 1'b1));
      end
      wait_core(4);
      waited += 4;
    end
    tx[p].cut_next = 1'b0;
    if (tx[p].cut_count == cuts) begin
      fail($sformatf("the bench found no place to cut a cell on plane %0d", p));
    end
    plane_cells_hi[p]++;
    plane_sync_slack[p]++;
    plane_sync_least[p]++;
  endtask

  // Run: errors, delineation, registers and the drain --------------------------------

  task automatic test_errors();
    bit [27:0] key [8];
    bit [31:0] data;
    cell_rec item;
    watchdog_ns = 70000.0;
    bring_up("errors");
    check_reset_values("errors reset");
    test_registers();

    // Bad format codes: the cell is dropped and delineation waits for the next marker
    traffic_start(48, 2);
    for (int i = 0; i < 3; i++) begin
      int p;
      p = $urandom_range(3, 0);
      cells(10.0);
      item = make_cell(fresh_key(), 0, 1'b1, CorruptNone, 1'b1);
      tx[p].queue.push_back(item);
      plane_sync_slack[p] += 1;
    end
    cells(140.0);
    checkpoint("errors: format codes");

    // CRC errors among random traffic
    traffic_start(48, 2);
    gen.crc_permille = 40;
    cells(120.0);
    gen.crc_permille = 0;
    checkpoint("errors: CRC errors in traffic");

    // Loss of delineation on one plane for up to 64 cells, with 768 flows
    tx[1].marker_min = 64;
    tx[1].marker_max = 64;
    gen.clear();
    gen.add_flows(768);
    gen.round_robin = 1'b1;
    gen.enabled = 1'b1;
    cells(30.0);
    item = make_cell(fresh_key(), 0, 1'b1, CorruptNone, 1'b1);
    tx[1].queue.push_back(item);
    plane_sync_slack[1] += 1;
    while (tx[1].queue.size() > 0 || !tx[1].unframed) begin
      cells(0.25);
    end
    cells(3.0);
    if (tx[1].unframed && status[1] !== StatusOutSync) begin
      fail($sformatf("status1 is %b after a bad format code and before the next marker, not Out-of-Sync", status[1]));
    end
    cells(200.0);
    tx[1].marker_min = 4;
    tx[1].marker_max = 64;
    checkpoint("errors: delineation lost on plane 1");

    // A cell cut short by the next cell's marker restarts delineation once
    traffic_start(48, 2);
    cells(10.0);
    for (int p = 0; p < 4; p++) begin
      cut_cell(p);
    end
    cells(20.0);
    checkpoint("errors: a marker inside a cell");

    // Disabling the table while windows hold cells returns every pointer
    for (int f = 0; f < 8; f++) begin
      key[f] = fresh_key();
      void'(send(f % 4, key[f], 0, 1'b1));
      cells(0.5);
      void'(send((f + 1) % 4, key[f], 2, 1'b0));
      void'(send((f + 2) % 4, key[f], 5, 1'b0));
      cells(1.0);
    end
    for (int f = 0; f < 4; f++) begin
      void'(send(f, fresh_key(), 7, 1'b0));
    end
    cells(4.0);
    cfg_read(RegFree, data);
    if (data[7:0] > 128 - 16) begin
      fail($sformatf("the windows should hold at least 16 cells before the drain, FREE reads %0d", data[7:0]));
    end
    change_seeds(16'h3C96, 16'hA5F0, "errors: drain");
    for (int f = 0; f < 4; f++) begin
      void'(send(f, key[f], 3, 1'b1));
    end
    cells(4.0);
    checkpoint("errors: drain returns every pointer");
    drain_backlog_case("errors: drain over a backlog of descriptors");

    // Under the new seeds, single-row flows on plane 0 fill their row and
    // the CAM, and the 21st finds no room. A wrong row index on that plane
    // gives these flows a second row, where the 21st would fit.
    begin
      bit [27:0] single_keys [$];
      solver.find(8'd77, 8'd77, 21, key_used, single_keys);
      foreach (single_keys[i]) begin
        item = send(0, single_keys[i], 40, 1'b1);
        if (i == 20) begin
          item.expect_noroom = 1'b1;
        end
        cells(1.0);
      end
      cells(4.0);
    end
    checkpoint("errors: single-row flows on plane 0 fill the CAM");
    change_seeds(seed0, seed1, "errors: table cleared");

    // Thresholds and times written during traffic
    traffic_start(48, 2);
    cells(30.0);
    set_thresholds(4, 9);
    cells(30.0);
    set_times(8, 16);
    cells(30.0);
    set_thresholds(10, 15);
    checkpoint("errors: settings during traffic");
  endtask

  // Disabling the table over a backlog of descriptors. Twelve flows hold
  // seven cells each behind a missing number, and the twelve missing cells
  // come three to a plane, so that each lookup releases a run of eight and
  // the release jobs hold the engine back. With traffic behind them,
  // descriptors queue up, and the table is disabled while they wait: the
  // drain must judge every queued one before it empties the windows. The
  // traffic stops once the planes show Busy, so that the table is empty
  // again after the drain.
  task automatic drain_backlog_case(string label);
    bit [27:0] key [12];
    cell_rec gate [12];
    set_thresholds(40, 48);
    for (int f = 0; f < 12; f++) begin
      key[f] = fresh_key();
      void'(send(f % 4, key[f], 0, 1'b1));
    end
    for (int n = 2; n <= 8; n++) begin
      for (int f = 0; f < 12; f++) begin
        void'(send((f + n) % 4, key[f], n, 1'b0));
      end
    end
    drain_queues();
    for (int f = 0; f < 12; f++) begin
      gate[f] = send(f % 4, key[f], 1, 1'b0);
    end
    traffic_start(32, 2);
    while (gate[0].t_last == 0) begin
      wait_core(1);
    end

    // About 60 cycles after the first run reaches the engine
    wait_core(88);
    fork
      change_seeds(seed0, seed1, label);
      begin
        while (status[0] !== StatusBusy) begin
          wait_core(1);
        end
        gen.enabled = 1'b0;
      end
    join
    set_thresholds(10, 15);
    checkpoint(label);
  endtask

  // Run: core reset ----------------------------------------------------------------

  task automatic test_reset_core();
    bit [31:0] data;
    watchdog_ns = 90000.0;
    bring_up("reset_core");
    set_times(16, 6);
    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 4;
      tx[p].marker_max = 12;
    end

    // Mid-traffic, stepped across a lane period and a core period
    for (int trial = 0; trial < 8; trial++) begin
      traffic_start(32, 2);
      cells(8.0 + trial);
      @(posedge clk_lane[trial]);
      #(trial * LanePeriod / 8.0 + trial * CorePeriod / 8.0);
      pulse_core_reset(16);
      first_cycle_access(trial);
      wait_aligned($sformatf("core reset trial %0d", trial), 6000);
      cells(6.0);
      checkpoint($sformatf("core reset trial %0d", trial));
      if (trial == 0 || trial == 7) begin
        check_reset_values($sformatf("core reset trial %0d", trial));
      end
      set_times(16, 6);
    end

    // During an egress cell, and while windows hold cells
    traffic_start(32, 2);
    cells(20.0);
    wait (beat == 2);
    @(negedge clk_core);
    pulse_core_reset(16);
    first_cycle_access(1);
    wait_aligned("core reset in an egress cell", 6000);
    cells(10.0);
    checkpoint("core reset in an egress cell");
    set_times(16, 127);
    for (int f = 0; f < 12; f++) begin
      bit [27:0] key;
      key = fresh_key();
      void'(send(f % 4, key, 0, 1'b1));
      void'(send((f + 1) % 4, key, 3, 1'b0));
      void'(send((f + 2) % 4, key, 5, 1'b0));
      cells(1.0);
    end
    cells(4.0);
    cfg_read(RegFree, data);
    if (data[7:0] > 128 - 20) begin
      fail($sformatf("the windows should hold cells before the core reset, FREE reads %0d", data[7:0]));
    end
    pulse_core_reset(16);
    wait_core(4);
    traffic_start(32, 2);
    wait_aligned("core reset with held cells", 6000);
    cells(30.0);
    checkpoint("core reset with held cells");
  endtask

  // A ready change in the first core cycle after a core reset, then a
  // register read
  task automatic first_cycle_access(int which);
    first_cycle_ready(which);
    first_access_read();
  endtask

  // egress_tready goes low in even trials and stays high in odd ones. It is
  // driven at once, not from the next falling edge, because a release in the
  // second half of the core period would put that edge in the second cycle.
  // The caller must come straight from the release.
  task automatic first_cycle_ready(int which);
    first_ready = which % 2 != 0;
    first_ready_set = 1'b1;
    ready_mode = first_ready ? 0 : 2;
    egress_tready = first_ready;
    if (rst_core_n !== 1'b1 || cyc != core_release_cycle) begin
      fail($sformatf("the first-cycle access came %0d core edges after the core reset's release, not before the first",
                     cyc - core_release_cycle));
    end
  endtask

  task automatic first_access_read();
    bit [31:0] data;
    cfg_read(RegId, data);
    if (data !== 32'hC2E5_0001) begin
      fail($sformatf("ID reads 0x%08h in the first access after a reset", data));
    end
    ready_mode = 0;
  endtask

  // Run: lane resets --------------------------------------------------------------------

  task automatic test_reset_lane();
    watchdog_ns = 90000.0;
    bring_up("reset_lane");
    find_depth();
    set_times(16, 6);
    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 8;
      tx[p].marker_max = 8;
      tx[p].skew = 1;
    end
    traffic_start(48, 2);

    // Each lane alone, mid-cell, released across a core period and a lane period
    for (int trial = 0; trial < 16; trial++) begin
      int lane;
      lane = trial % 8;
      cells(6.0);
      wait_marker_clear(lane / 2);
      #((trial / 8) * CorePeriod / 2.0 + (trial % 4) * LanePeriod / 4.0);
      assert_lane_reset(lane);
      #(16.0 * 2.0 * lane_half[lane]);
      #((trial % 8) * CorePeriod / 8.0);
      release_lane_reset(lane);
      wait_aligned($sformatf("lane %0d reset", lane), 6000);
    end
    cells(20.0);
    checkpoint("lane resets, each alone");

    // Both lanes of a plane, and lanes of different planes overlapping
    traffic_start(48, 2);
    for (int trial = 0; trial < 4; trial++) begin
      cells(5.0);
      fork
        pulse_lane_reset(2 * trial, 16 + trial);
        pulse_lane_reset(2 * trial + 1, 16);
        pulse_lane_reset((2 * trial + 3) % 8, 20);
      join
      wait_aligned("lane resets together", 6000);
    end
    cells(20.0);
    checkpoint("lane resets together");

    // Releases swept across a marker, with the lanes 12 words apart (or at
    // the tolerance, where that is less), so that in some trials only the
    // late lane sees that marker after the flush. Deskew must then lock on
    // the next marker, with no overflow.
    for (int p = 0; p < 4; p++) begin
      tx[p].skew = eb_depth - 8 < 12 ? eb_depth - 8 : 12;
    end
    traffic_start(48, 2);
    cells(20.0);
    for (int trial = 0; trial < 16; trial++) begin
      int p;
      int markers;
      realtime release_at;
      p = trial % 4;
      markers = tx[p].markers_sent;
      while (tx[p].markers_sent == markers) begin
        wait_core(1);
      end
      release_at = tx[p].marker_at + (8 * 16 - 13 + trial) * LanePeriod;
      #(release_at - 16.0 * LanePeriod - $realtime);
      pulse_lane_reset(2 * p + trial / 8, 16);
      wait_aligned($sformatf("lane %0d reset across a marker", 2 * p + trial / 8), 6000);
    end
    cells(20.0);
    checkpoint("lane resets across a marker");
    cut_cell_case();
  endtask

  // Start a lane reset only where the next marker is far enough away that a
  // wrong pairing cannot happen
  task automatic wait_marker_clear(int p);
    int waited;
    waited = 0;
    while (!(tx[p].since_marker >= 2 && tx[p].marker_gap - tx[p].since_marker >= 3) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
  endtask

  // Run: register port reset --------------------------------------------------------------

  task automatic test_reset_cfg();
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;
    int waited;
    watchdog_ns = 40000.0;
    bring_up("reset_cfg");
    traffic_start(32, 2);
    cfg_protocol_checks = 1'b0;

    // The cfg reset stepped over every cycle of a write's handshake
    for (int step = 0; step < 14; step++) begin
      cfg_read(RegThresh, previous);
      value = {18'd0, 6'(16 + step), 2'd0, 6'(8 + step % 4)};
      @(negedge clk_cfg);
      cfg_addr = RegThresh;
      cfg_we = 1'b1;
      cfg_wdata = value;
      cfg_req = 1'b1;
      wait_cfg(step);
      #($urandom_range(3000, 100) / 1000.0);
      rst_cfg_n = 1'b0;
      #(4.0 * CfgPeriod);
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      rst_cfg_n = 1'b1;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 100) begin
        @(posedge clk_cfg);
        waited++;
      end
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack stays high after a cfg reset at step %0d", step));
      end
      wait_cfg(4);
      cfg_read(RegThresh, data);
      if ((data & 32'h3F3F) !== (previous & 32'h3F3F) && (data & 32'h3F3F) !== (value & 32'h3F3F)) begin
        fail($sformatf("a write cut by a cfg reset at step %0d left THRESH 0x%04h, neither 0x%04h nor 0x%04h", step,
                       data[15:0], previous[15:0], value[15:0]));
      end
      warn_threshold = data[5:0];
      busy_threshold = data[13:8];
    end

    // The core reset stepped over the same handshake: it completes or is abandoned
    for (int step = 0; step < 14; step++) begin
      @(negedge clk_cfg);
      cfg_addr = RegTimes;
      cfg_we = 1'b1;
      cfg_wdata = {17'd0, 7'd40, 1'b0, 7'd16};
      cfg_req = 1'b1;
      wait_cfg(step / 2);
      #((step % 2) * 2.0 + $urandom_range(1000, 0) / 1000.0);
      pulse_core_reset(16);
      waited = 0;
      while (cfg_ack !== 1'b1 && waited < 200) begin
        @(posedge clk_cfg);
        waited++;
      end
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("a write cut by a core reset at step %0d is never acknowledged", step));
      end
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      waited = 0;
      while (cfg_ack !== 1'b0 && waited < 200) begin
        @(posedge clk_cfg);
        waited++;
      end
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack stays high after a core reset at step %0d", step));
      end
      cfg_read(RegTimes, data);
      if ((data & 32'h7F7F) !== 32'h2010 && (data & 32'h7F7F) !== 32'h2810) begin
        fail($sformatf("a write cut by a core reset at step %0d left TIMES 0x%04h", step, data[15:0]));
      end
      set_times(16, 32);
      traffic_start(32, 2);
      wait_aligned($sformatf("core reset in a register access, step %0d", step), 6000);
    end
    cfg_protocol_checks = 1'b1;

    // The register port alone, at its minimum length, during traffic
    for (int trial = 0; trial < 4; trial++) begin
      cells(3.0);
      #($urandom_range(4000, 0) / 1000.0);
      pulse_cfg_reset_read();
    end
    cells(10.0);
    checkpoint("cfg resets");
    register_reset_case();
  endtask

  // Run: register writes across a core reset ----------------------------------------------

  // Planes aligned again after a core reset, then idle with every status Ready
  task automatic realign(string label);
    traffic_start(16, 2);
    wait_aligned(label, 6000);
    cells(4.0);
    stop_traffic();
  endtask

  // The requester lowers cfg_req hold_edges clk_cfg edges after it saw
  // cfg_ack, and rst_core_n falls delay ns after that edge. The core side
  // has performed the write by then, so the reset must undo it and nothing
  // may perform it again.
  task automatic acked_write_reset(input bit [15:0] addr, input bit [31:0] value, input realtime delay, input int hold_edges,
                                   input string label);
    bit [31:0] data;
    int waited;
    @(negedge clk_cfg);
    cfg_addr = addr;
    cfg_we = 1'b1;
    cfg_wdata = value;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < cfg_timeout);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no cfg_ack for the write", label));
    end
    fork
      begin
        #(delay);
        pulse_core_reset(16);
      end
      begin
        wait_cfg(hold_edges);
        @(negedge clk_cfg);
        cfg_req = 1'b0;
      end
    join
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < cfg_timeout) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("%s: cfg_ack stays high after cfg_req fell", label));
    end

    // Past the clear walk
    wait_core(320);
    cfg_read(RegCtrl, data);
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: CTRL reads 0x%08h after the core reset, table_enable is not its reset value 1", label, data));
      cfg_write(RegCtrl, 32'd1);
    end
    cfg_read(RegThresh, data);
    if (data[13:0] !== 14'h0F0A) begin
      fail($sformatf("%s: THRESH reads 0x%08h after the core reset, not its reset value 0x00000F0A", label, data));
      set_thresholds(10, 15);
    end
    cfg_read(RegState, data);
    if (data[1:0] !== 2'b01) begin
      fail($sformatf("%s: STATE bits 1:0 read %b after the core reset and the clear walk, not table ready", label, data[1:0]));
      wait_table_ready(label);
    end
  endtask

  // A write of THRESH with a Warning threshold of 0, which turns every Ready
  // status into Warning once the core side performs it. rst_core_n falls
  // delay ns after cfg_req rose, before or after that point. If every status
  // showed Warning before the fall, the write was performed and the reset
  // must undo it. Otherwise it may be performed after the release. Either
  // way cfg_ack must come.
  task automatic write_over_reset(input realtime delay, input string label, inout int undone, inout int redone);
    bit [31:0] data;
    bit warned;
    int waited;
    @(negedge clk_cfg);
    cfg_addr = RegThresh;
    cfg_we = 1'b1;
    cfg_wdata = 32'h0000_0F00;
    cfg_req = 1'b1;
    warned = 1'b0;
    fork
      begin
        #(delay);
        pulse_core_reset(16);
      end
      begin
        while (rst_core_n === 1'b1) begin
          @(posedge clk_core);
          if (rst_core_n === 1'b1 && status[0] === StatusWarning && status[1] === StatusWarning && status[2] === StatusWarning &&
              status[3] === StatusWarning) begin
            warned = 1'b1;
          end
        end
      end
    join
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < cfg_timeout) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("%s: no cfg_ack for a write cut by a core reset", label));
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < cfg_timeout) begin
      @(posedge clk_cfg);
      waited++;
    end
    wait_core(320);
    cfg_read(RegThresh, data);
    if (data[13:0] === 14'h0F0A) begin
      undone++;
    end else if (data[13:0] === 14'h0F00 && !warned) begin
      redone++;
    end else if (data[13:0] === 14'h0F00) begin
      fail($sformatf("%s: THRESH reads 0x%08h: the write was performed before the core reset (every status showed Warning) and again after it",
                     label, data));
    end else begin
      fail($sformatf("%s: THRESH reads 0x%08h, neither its reset value nor the value written", label, data));
    end
    if (data[13:0] !== 14'h0F0A) begin
      set_thresholds(10, 15);
    end
  endtask

  task automatic register_reset_case();
    realtime delay;
    int undone;
    int redone;
    bit [27:0] key [4];
    cell_rec probe [4];
    cfg_protocol_checks = 1'b0;

    // rst_core_n falls 0 to 2 clk_cfg cycles after cfg_ack rose, and cfg_req
    // stays up for 4 to 14 cycles after it
    for (int trial = 0; trial < 12; trial++) begin
      bit [15:0] addr;
      bit [31:0] value;
      int hold_edges;
      addr = trial < 9 ? RegCtrl : RegThresh;
      value = trial < 9 ? 32'd0 : 32'h0000_2A1C;
      hold_edges = 4 + 5 * (trial % 3);
      delay = (trial / 3 % 3) * 0.9 * CfgPeriod + 0.1 + (trial % 5) * 0.1;
      acked_write_reset(addr, value, delay, hold_edges,
                        $sformatf("%s written, rst_core_n %0.2f ns after cfg_ack, cfg_req %0d cycles after it", trial < 9 ? "CTRL" : "THRESH",
                                  delay, hold_edges));
    end

    // rst_core_n stepped over the crossing of the write and of its acknowledge
    undone = 0;
    redone = 0;
    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 4;
      tx[p].marker_max = 8;
    end
    for (int trial = 0; trial < 5; trial++) begin
      realign($sformatf("register write over a core reset, trial %0d", trial));
      delay = 5.0 + 2.0 * trial;
      write_over_reset(delay, $sformatf("THRESH written, rst_core_n %0.1f ns after cfg_req", delay), undone, redone);
    end
    note($sformatf("register writes over a core reset: %0d undone by the reset, %0d performed after it", undone, redone));
    cfg_protocol_checks = 1'b1;
    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 4;
      tx[p].marker_max = 64;
    end

    // The table takes cells after the last reset
    realign("register write over a core reset, after the last trial");
    for (int p = 0; p < 4; p++) begin
      key[p] = fresh_key();
      probe[p] = send(p, key[p], 0, 1'b1);
    end
    cells(8.0);
    for (int p = 0; p < 4; p++) begin
      if (!probe[p].delivered) begin
        fail($sformatf("a cell on plane %0d did not leave egress after the register writes over core resets", p));
      end
    end
  endtask

  task automatic test_reset_register();
    watchdog_ns = 40000.0;
    bring_up("reset_register");
    register_reset_case();
  endtask

  // Run: cells cut short ------------------------------------------------------------------

  // Plane p starts a cell, and a reset of one of its lanes cuts it once
  // words of its words have left the pins. The plane sends nothing after it.
  task automatic cut_by_lane_reset(int p, int side, int words);
    cell_rec item;
    int waited;
    item = send(p, fresh_key(), 0, 1'b1);
    waited = 0;
    while (!(tx[p].lead_cell == item && tx[p].lead_word >= words - 1) && waited < 2000) begin
      wait_lane(2 * p + tx[p].lead, 1);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("the cell to be cut on plane %0d never left the pins", p));
    end

    // The lagging lane sends the same words skew lane cycles later, and the
    // cut comes clear of the edge that takes the last of them
    wait_lane(2 * p + 1 - tx[p].lead, tx[p].skew);
    #(0.2);
    pulse_lane_reset(2 * p + side, 16);
  endtask

  // A cut cell is dropped, so its pointer and its charge are back once it is gone
  task automatic expect_cut_gone(string label);
    bit [31:0] data;
    wait_core(2000);
    cfg_read(RegFree, data);
    if (data[7:0] != 128) begin
      fail($sformatf("%s: FREE reads %0d 2,000 cycles later with no cell held, not 128", label, data[7:0]));
    end
    cfg_read(RegCharge, data);
    if (data != 0) begin
      fail($sformatf("%s: CHARGE reads 0x%08h 2,000 cycles later with no cell held, not 0", label, data));
    end
  endtask

  task automatic cut_cell_case();
    int p;
    p = $urandom_range(3, 0);
    cut_by_lane_reset(p, p % 2, 8);
    expect_cut_gone($sformatf("a cell on plane %0d cut after 8 words by a reset of lane %0d", p, 2 * p + p % 2));
    realign("after a cell cut by a lane reset");

    for (int q = 0; q < 4; q++) begin
      cut_by_lane_reset(q, 1 - q % 2, 8 + q);
    end
    expect_cut_gone("a cell cut by a lane reset on every plane");
    realign("after cells cut by lane resets on every plane");
    checkpoint("cells cut by lane resets");
  endtask

  task automatic test_cut_short();
    watchdog_ns = 30000.0;
    bring_up("cut_short");
    align_planes("cut_short");
    cut_cell_case();
  endtask

  // Run: hold time of a waiting context -----------------------------------------------------

  // Cycles from a cell's last word at the pins to its first beat at egress
  // with nothing else in flight (30 in the latency probe), with margin
  localparam int PinsToEgress = 64;

  // Send a cell so that its last word leaves the pins at about cycle at
  task automatic send_at(int p, bit [27:0] key, int seq, longint at, output cell_rec item);
    if (at - 24 > cyc) begin
      wait_core(int'(at - 24 - cyc));
    end
    item = send(p, key, seq, 1'b0);
  endtask

  // A new flow without flow start: 500 is held and the context waits. Lower
  // numbers then join the held span. A lower cell moves E down, which is no
  // advance, so the hold timer keeps running from the first hold, and the
  // context must be put in sequence within the hold time, one unit and the
  // walk's 4,096 cycles of it. The cells below that come after are late.
  task automatic hold_lower_case();
    bit [27:0] key;
    cell_rec item [5];
    longint held_at;
    longint deadline;
    longint first_out;
    set_times(127, 32);
    key = fresh_key();
    item[0] = send(1, key, 500, 1'b0);
    while (item[0].t_last == 0) begin
      wait_core(1);
    end
    held_at = item[0].t_last;
    deadline = held_at + 32 * 64 + 64 + 4096 + PinsToEgress;
    for (int k = 1; k <= 4; k++) begin
      send_at(k % 4, key, 500 - k, held_at + 1900 * k, item[k]);
      if (k == 3) begin
        while (cyc < deadline) begin
          wait_core(1);
        end
        first_out = -1;
        foreach (item[i]) begin
          if (item[i] != null && first_beat_cycle.exists(item[i].id) && (first_out < 0 || first_beat_cycle[item[i].id] < first_out)) begin
            first_out = first_beat_cycle[item[i].id];
          end
        end
        if (first_out < 0) begin
          fail($sformatf("a waiting context released nothing within %0d cycles of its first hold, with a hold time of 2,048 cycles and lower cells joining its span",
                         deadline - held_at));
        end else begin
          note($sformatf("the waiting context was put in sequence, its first cell out %0d cycles after the first hold", first_out - held_at));
        end
      end
    end
    while (cyc < held_at + 4 * 1900 + 4000) begin
      wait_core(16);
    end
    if (first_beat_cycle.exists(item[4].id)) begin
      fail($sformatf("cell 496 of a waiting context, sent %0d cycles after its first hold, left egress instead of being dropped as late",
                     item[4].t_last - held_at));
    end
    if (first_out < 0) begin
      foreach (item[i]) begin
        if (first_beat_cycle.exists(item[i].id)) begin
          note($sformatf("cell %0d of the waiting context left %0d cycles after the first hold", item[i].seq,
                         first_beat_cycle[item[i].id] - held_at));
        end
      end
    end
    set_times(16, 32);
    checkpoint("a waiting context, lower cells joining its span");
  endtask

  task automatic test_hold_lower();
    watchdog_ns = 30000.0;
    bring_up("hold_lower");
    align_planes("hold_lower");
    hold_lower_case();
  endtask

  // Run: hold-time skips found by the walk ----------------------------------------------------

  // Each flow holds cell seq + 1 behind the missing seq, in a context that
  // flow start has opened before. The skip of each gap must come within the
  // hold time, one unit and the walk's 4,096 cycles of its hold. Egress adds
  // the pins' latency and four beats for each held cell released with it.
  task automatic open_flows(bit [27:0] keys [$]);
    foreach (keys[i]) begin
      void'(send(i % 4, keys[i], 0, 1'b1));
    end
    drain_queues();
  endtask

  task automatic hold_gaps(bit [27:0] keys [$], int seq, ref cell_rec held [$]);
    foreach (keys[i]) begin
      held.push_back(send(i % 4, keys[i], seq + 1, 1'b0));
    end
  endtask

  task automatic expect_skips(cell_rec held [$], int hold_value, string label);
    longint bound;
    longint latest;
    longint delay;
    int missing;
    int late;
    longint worst;
    bound = hold_value * 64 + 64 + 4096 + PinsToEgress + 4 * held.size();
    latest = 0;
    foreach (held[i]) begin
      while (held[i].t_last == 0) begin
        wait_core(16);
      end
      if (held[i].t_last > latest) begin
        latest = held[i].t_last;
      end
    end
    do begin
      wait_core(64);
      missing = 0;
      foreach (held[i]) begin
        missing += !first_beat_cycle.exists(held[i].id);
      end
    end while (missing > 0 && cyc < latest + bound + 1024);
    late = 0;
    worst = 0;
    foreach (held[i]) begin
      if (first_beat_cycle.exists(held[i].id)) begin
        delay = first_beat_cycle[held[i].id] - held[i].t_last;
        if (delay > worst) begin
          worst = delay;
        end
        if (delay > bound) begin
          late++;
          fail($sformatf("%s: cell %0d of flow %07h, held behind a gap, left egress %0d cycles after the pins, beyond %0d (hold time %0d cycles)",
                         label, held[i].seq, held[i].key(), delay, bound, hold_value * 64));
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d of %0d cells held behind a gap had not left egress %0d cycles after the last hold", label, missing,
                     held.size(), bound + 1024));
    end
    note($sformatf("%s: %0d of %0d gaps skipped within the wait, %0d of them late, the last %0d cycles after the pins", label,
                   held.size() - missing, held.size(), late, worst));
  endtask

  // Every held cell out, before the same flows hold again
  task automatic wait_out(cell_rec held [$], int most_cycles);
    int missing;
    longint from_cycle;
    from_cycle = cyc;
    do begin
      wait_core(64);
      missing = 0;
      foreach (held[i]) begin
        missing += !first_beat_cycle.exists(held[i].id);
      end
    end while (missing > 0 && cyc < from_cycle + most_cycles);
  endtask

  // 24 flows on one pair of rows put eight contexts in the rows and sixteen
  // in the CAM, which keeps relocation busy since neither row has room. All
  // of them hold a gap at once, with no traffic and then under full load.
  task automatic hold_walk_case();
    bit [7:0] row_a;
    bit [7:0] row_b;
    bit [27:0] keys [$];
    cell_rec held [$];
    set_times(127, 16);
    row_a = 8'($urandom);
    row_b = partner(row_a, row_a + 8'd1, 1'b0);
    solver.find(row_a, row_b, 24, key_used, keys);
    open_flows(keys);
    hold_gaps(keys, 1, held);
    expect_skips(held, 16, $sformatf("24 flows on rows %0d and %0d, no traffic", row_a, row_b));
    wait_out(held, 20000);

    // The CAM is full of the 24 flows, so the load keeps off their rows and
    // adds no flows, and every new flow finds room in a row
    gen.clear();
    gen.churn_permille = 0;
    while (gen.active.size() < 400) begin
      bit [27:0] key;
      sender_flow flow;
      key = fresh_key();
      if (!(hash0(key, seed0) inside {row_a, row_b}) && !(hash1(key, seed1) inside {row_a, row_b})) begin
        flow = new(key);
        gen.active.push_back(flow);
        gen.added++;
      end
    end
    gen.burst_max = 1;
    gen.enabled = 1'b1;
    gen.round_robin = 1'b1;
    cells(20.0);
    held.delete();
    hold_gaps(keys, 3, held);
    expect_skips(held, 16, $sformatf("24 flows on rows %0d and %0d, 400 more at full load", row_a, row_b));
    set_times(16, 32);
    checkpoint("hold-time skips");
  endtask

  task automatic test_hold_walk();
    watchdog_ns = 60000.0;
    bring_up("hold_walk");
    align_planes("hold_walk");
    hold_walk_case();
  endtask

  // Run: every reset together ------------------------------------------------------------

  task automatic test_reset_all();
    bit [31:0] data;
    watchdog_ns = 60000.0;
    bring_up("reset_all");
    for (int p = 0; p < 4; p++) begin
      tx[p].marker_min = 4;
      tx[p].marker_max = 12;
    end
    for (int trial = 0; trial < 6; trial++) begin
      traffic_start(32, 2);
      cells(15.0);
      cfg_protocol_checks = 1'b0;
      fork
        begin
          pulse_core_reset(16);
          first_cycle_ready(trial);
        end
        pulse_cfg_reset_read();
        begin
          #($urandom_range(4000, 0) / 1000.0);
          for (int i = 0; i < 8; i++) begin
            automatic int lane = i;
            fork
              pulse_lane_reset(lane, 16);
            join_none
          end
          #(20.0 * LanePeriod + 5.0);
        end
      join
      cfg_protocol_checks = 1'b1;
      first_access_read();
      wait_aligned($sformatf("all resets, trial %0d", trial), 6000);
      cells(10.0);
      checkpoint($sformatf("all resets, trial %0d", trial));
    end
  endtask

  // Dispatch ------------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "ppm": test_ppm();
      "skew": test_skew();
      "order": test_order();
      "load": test_load();
      "throttle": test_throttle();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_lane": test_reset_lane();
      "reset_cfg": test_reset_cfg();
      "reset_all": test_reset_all();
      "long_stall": test_long_stall();
      "reset_register": test_reset_register();
      "cut_short": test_cut_short();
      "hold_lower": test_hold_lower();
      "hold_walk": test_hold_walk();
      default: fail({"unknown test ", test_name});
    endcase
    checkpoint("end of run");
  endtask
