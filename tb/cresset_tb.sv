// Self-checking testbench of the Cresset-RAS top, run once per +test=NAME
`timescale 1ns/1ps
module cresset_tb;
  import cresset_cell_pkg::*;
  import cresset_ref_pkg::*;
  import cresset_stim_pkg::*;

`ifdef CRESSET_EB_DEPTH
  localparam int DefinedDepth = `CRESSET_EB_DEPTH;
`else
  localparam int DefinedDepth = 24;
`endif
  localparam int DeepestDepth = 24;

  localparam realtime CellTime = 20.48;
  localparam realtime LanePeriod = 1.28;
  localparam realtime CorePeriod = 0.914286;
  localparam realtime CfgPeriod = 4.0;

  // Ports
  logic clk_core;
  logic rst_core_n;
  logic clk_cfg;
  logic rst_cfg_n;
  logic lane_osc [8];
  wire clk_lane [8];
  logic rst_lane_n [8];
  logic [63:0] lane_data [8];
  logic lane_valid [8];
  logic lane_am [8];
  logic stray [8] = '{default: 1'b0};
  wire [511:0] egress_tdata;
  wire egress_tvalid;
  wire egress_tlast;
  wire [51:0] egress_tuser;
  logic egress_tready;
  wire [3:0] status [4];
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic [1087:0] fwd_in;
  wire [1087:0] fwd_out;
  logic scan_en;
  logic [24:0] scan_in;
  wire [24:0] scan_out;

  cresset dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_lane0     (clk_lane[0]),
    .clk_lane1     (clk_lane[1]),
    .clk_lane2     (clk_lane[2]),
    .clk_lane3     (clk_lane[3]),
    .clk_lane4     (clk_lane[4]),
    .clk_lane5     (clk_lane[5]),
    .clk_lane6     (clk_lane[6]),
    .clk_lane7     (clk_lane[7]),
    .rst_lane0_n   (rst_lane_n[0]),
    .rst_lane1_n   (rst_lane_n[1]),
    .rst_lane2_n   (rst_lane_n[2]),
    .rst_lane3_n   (rst_lane_n[3]),
    .rst_lane4_n   (rst_lane_n[4]),
    .rst_lane5_n   (rst_lane_n[5]),
    .rst_lane6_n   (rst_lane_n[6]),
    .rst_lane7_n   (rst_lane_n[7]),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0] | stray[0]),
    .lane0_am      (lane_am[0] | stray[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1] | stray[1]),
    .lane1_am      (lane_am[1] | stray[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2] | stray[2]),
    .lane2_am      (lane_am[2] | stray[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3] | stray[3]),
    .lane3_am      (lane_am[3] | stray[3]),
    .lane4_data    (lane_data[4]),
    .lane4_valid   (lane_valid[4] | stray[4]),
    .lane4_am      (lane_am[4] | stray[4]),
    .lane5_data    (lane_data[5]),
    .lane5_valid   (lane_valid[5] | stray[5]),
    .lane5_am      (lane_am[5] | stray[5]),
    .lane6_data    (lane_data[6]),
    .lane6_valid   (lane_valid[6] | stray[6]),
    .lane6_am      (lane_am[6] | stray[6]),
    .lane7_data    (lane_data[7]),
    .lane7_valid   (lane_valid[7] | stray[7]),
    .lane7_am      (lane_am[7] | stray[7]),
    .egress_tdata  (egress_tdata),
    .egress_tvalid (egress_tvalid),
    .egress_tlast  (egress_tlast),
    .egress_tuser  (egress_tuser),
    .egress_tready (egress_tready),
    .status0       (status[0]),
    .status1       (status[1]),
    .status2       (status[2]),
    .status3       (status[3]),
    .clk_cfg       (clk_cfg),
    .rst_cfg_n     (rst_cfg_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .fwd_in        (fwd_in),
    .fwd_out       (fwd_out),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Bench state ------------------------------------------------------------

  string test_name = "workload";
  int seed = 1;
  bit trace = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  realtime watchdog_ns = 100000.0;
  int eb_depth = DefinedDepth;

  ref_model model;
  traffic_gen gen;
  plane_tx tx [4];
  key_solver solver;

  longint cyc = 0;
  // The last disable of the table and the enable after it, each from the
  // cycle its register write began to the cycle it ended
  longint close_from = -1000;
  longint close_until = -1000;
  longint open_from = -1000;
  longint open_until = -1000;
  longint hold_base = 0;
  longint age_base = 0;

  // Register values as the bench has written them
  bit [15:0] seed0 = 16'h0000;
  bit [15:0] seed1 = 16'h5A5A;
  int warn_threshold = 10;
  int busy_threshold = 15;
  int age_units = 16;
  int hold_units = 32;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE: %0.1f ns: %s", $realtime, text);
  endfunction

  // Clocks -----------------------------------------------------------------

  bit clocks_go = 1'b0;
  realtime core_half = CorePeriod / 2.0;
  realtime core_phase = 0.2;
  realtime cfg_phase = 0.7;
  realtime lane_half [8] = '{default: LanePeriod / 2.0};
  realtime lane_phase [8] = '{default: 0.1};
  bit pair_locked [4] = '{default: 1'b0};

  initial begin : core_clock
    realtime next_edge;
    clk_core = 1'b0;
    wait (clocks_go);
    next_edge = $realtime + core_phase;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge += core_half;
    end
  end

  initial begin : cfg_clock
    realtime next_edge;
    clk_cfg = 1'b0;
    wait (clocks_go);
    next_edge = $realtime + cfg_phase;
    forever begin
      #(next_edge - $realtime);
      clk_cfg = ~clk_cfg;
      next_edge += CfgPeriod / 2.0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane_clock
    initial begin
      realtime next_edge;
      lane_osc[i] = 1'b0;
      wait (clocks_go);
      next_edge = $realtime + lane_phase[i];
      forever begin
        #(next_edge - $realtime);
        lane_osc[i] = ~lane_osc[i];
        next_edge += lane_half[i];
      end
    end

    // A locked pair shares one clock, so that skew is an exact number of words
    if (i % 2 == 1) begin : g_odd
      assign clk_lane[i] = pair_locked[i / 2] ? lane_osc[i - 1] : lane_osc[i];
    end else begin : g_even
      assign clk_lane[i] = lane_osc[i];
    end
  end

  // Time bases ---------------------------------------------------------------

  bit core_in_reset = 1'b1;
  int core_up_cycles = 0;
  bit core_ok = 1'b0;

  always @(posedge clk_core) begin
    bit stalled;
    bit busy;
    stalled = egress_tvalid === 1'b1 && egress_tready === 1'b0;
    busy = status[0] === StatusBusy || status[1] === StatusBusy || status[2] === StatusBusy || status[3] === StatusBusy;
    cyc <= cyc + 1;
    if (!stalled) begin
      hold_base <= hold_base + 1;
    end
    if (!stalled && !busy) begin
      age_base <= age_base + 1;
    end
    if (rst_core_n !== 1'b1) begin
      core_up_cycles <= 0;
      core_ok <= 1'b0;
    end else begin
      core_up_cycles <= core_up_cycles + 1;
      core_ok <= core_up_cycles >= 3;
    end
  end

  // Resets -------------------------------------------------------------------

  realtime core_reset_at = 0.0;
  realtime core_release_at = 0.0;
  longint core_release_cycle = 0;
  realtime walk_until = 0.0;
  realtime lane_release_at [8] = '{default: 0.0};
  int lane_edges [8] = '{default: 0};
  int lane_release_edges [8] = '{default: 0};

  // egress_tready of a first-cycle access after a core reset
  bit first_ready_set = 1'b0;
  bit first_ready = 1'b1;

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge clk_cfg);
  endtask

  task automatic wait_lane(int lane, int cycles);
    repeat (cycles) @(posedge clk_lane[lane]);
  endtask

  // Core reset: everything behind the core clock starts again
  task automatic assert_core_reset();
    core_reset_at = $realtime;
    rst_core_n = 1'b0;
    first_ready_set = 1'b0;
    // The lane sides see a core reset through their synchronizers
    for (int p = 0; p < 4; p++) begin
      disturb(p, 3.0 * LanePeriod);
    end
    flush_pending(1'b1);
    flush_seen(1'b1);
    model.core_reset(hold_base, age_base);
    model.reset_settings();
    gen.restart();
    if (close_until > cyc) begin
      close_until = cyc;
    end
    if (open_until > cyc) begin
      open_from = cyc;
      open_until = cyc;
    end
    reset_tallies();
    warn_threshold = 10;
    busy_threshold = 15;
    age_units = 16;
    hold_units = 32;
    seed0 = 16'h0000;
    seed1 = 16'h5A5A;
    gen.start_idle = age_units * 1024 - 2048;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_at = $realtime;
    core_release_cycle = cyc;
    fork
      first_core_cycles();
    join_none
    walk_until = $realtime + 300.0 * CorePeriod;
    for (int p = 0; p < 4; p++) begin
      if (rst_lane_n[2 * p] === 1'b1 && rst_lane_n[2 * p + 1] === 1'b1) begin
        blind_end(p, $realtime);
      end
    end
  endtask

  task automatic assert_lane_reset(int lane);
    rst_lane_n[lane] = 1'b0;
    disturb(lane / 2, 0.0);
  endtask

  task automatic release_lane_reset(int lane);
    rst_lane_n[lane] = 1'b1;
    lane_release_at[lane] = $realtime;
    lane_release_edges[lane] = lane_edges[lane];
    stray[lane] = 1'b1;
    if (rst_lane_n[lane ^ 1] === 1'b1 && rst_core_n === 1'b1) begin
      blind_end(lane / 2, $realtime + 2.0 * LanePeriod);
    end
  endtask

  // The logic behind a reset leaves it two or three cycles after the pin
  // rises, so the first cycle after a release still shows the reset state.
  // In the core's: egress_tvalid low and every status Busy, or Error where a
  // lane of the plane is still in reset or has just left it.

  task automatic first_core_cycles();
    for (int edge_number = 1; edge_number <= 2; edge_number++) begin
      @(posedge clk_core);
      if (edge_number == 1 && first_ready_set && egress_tready !== first_ready) begin
        fail($sformatf("egress_tready is %b on the first core edge after a core reset, not the %b of the first-cycle access",
                       egress_tready, first_ready));
      end
      if (egress_tvalid !== 1'b0) begin
        fail("egress_tvalid is not low in the first core cycle after a core reset");
      end
      for (int p = 0; p < 4; p++) begin
        bit lane_down;
        lane_down = 1'b0;
        for (int side = 0; side < 2; side++) begin
          if (rst_lane_n[2 * p + side] !== 1'b1 || $realtime - lane_release_at[2 * p + side] < 8.0 * CorePeriod) begin
            lane_down = 1'b1;
          end
        end
        if (status[p] !== StatusBusy && !(lane_down && status[p] === StatusError)) begin
          fail($sformatf("status%0d is %b in the first core cycle after a core reset, not Busy", p, status[p]));
        end
      end
    end
  endtask

  // Pulses of the minimum length, each starting at the current time
  task automatic pulse_core_reset(int cycles = 16);
    assert_core_reset();
    #(cycles * CorePeriod);
    release_core_reset();
  endtask

  task automatic pulse_lane_reset(int lane, int cycles = 16);
    assert_lane_reset(lane);
    #(cycles * 2.0 * lane_half[lane]);
    release_lane_reset(lane);
  endtask

  task automatic pulse_cfg_reset(int cycles = 4);
    rst_cfg_n = 1'b0;
    #(cycles * CfgPeriod);
    rst_cfg_n = 1'b1;
  endtask

  // A cfg reset of the minimum length with a read of ID raised as the pin
  // rises. The port is still in reset on the first two clk_cfg edges, and a
  // request raised that early is served.
  task automatic pulse_cfg_reset_read();
    int waited;
    int release_edges;
    while (cfg_busy) begin
      @(posedge clk_cfg);
    end
    cfg_busy = 1'b1;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    #(4.0 * CfgPeriod);
    rst_cfg_n = 1'b1;
    release_edges = cfg_edges;
    cfg_addr = RegId;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    if (cfg_edges != release_edges) begin
      fail($sformatf("cfg_req rose %0d clk_cfg edges after the cfg reset's release, not before the first", cfg_edges - release_edges));
    end
    for (waited = 0; waited < 2; waited++) begin
      @(posedge clk_cfg);
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack is %b on clk_cfg edge %0d after a cfg reset", cfg_ack, waited + 1));
      end
    end
    while (cfg_ack !== 1'b1 && waited < cfg_timeout) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      fail("no cfg_ack for a read raised in the first cycle after a cfg reset");
    end else if (cfg_rdata !== 32'hC2E5_0001) begin
      fail($sformatf("ID reads 0x%08h in the first cycle after a cfg reset", cfg_rdata));
    end
    @(negedge clk_cfg);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < cfg_timeout) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      fail("cfg_ack stays high after the first read after a cfg reset");
    end
    cfg_busy = 1'b0;
  endtask

  // Where resets leave the cells in flight uncertain --------------------------

  bit disturbed [4] = '{default: 1'b0};
  bit keep_disturbed [4] = '{default: 1'b0};
  realtime blind_from [4] = '{default: 0.0};
  realtime blind_until [4] = '{default: 0.0};
  bit blind_open [4] = '{default: 1'b0};
  realtime sure_from [4] = '{default: 0.0};
  realtime blind_old_from [4][$];
  realtime blind_old_until [4][$];
  int plane_sync_slack [4] = '{default: 0};
  int plane_sync_least [4] = '{default: 0};

  cell_rec pending [$];
  longint feed_lag = 48;

  // Counts the block should show, as ranges
  int out_seen = 0;
  int plane_cells_lo [4];
  int plane_cells_hi [4];
  int plane_crc_lo [4];
  int plane_crc_hi [4];
  int plane_hdr_lo [4];
  int plane_hdr_hi [4];

  function automatic void reset_tallies();
    out_seen = 0;
    for (int p = 0; p < 4; p++) begin
      plane_cells_lo[p] = 0;
      plane_cells_hi[p] = 0;
      plane_crc_lo[p] = 0;
      plane_crc_hi[p] = 0;
      plane_hdr_lo[p] = 0;
      plane_hdr_hi[p] = 0;
      plane_sync_slack[p] = 0;
      plane_sync_least[p] = 0;
    end
  endfunction

  // An event on plane p begins: what is in flight becomes uncertain, and
  // lane words are certainly discarded from discard_after ns on
  function automatic void disturb(int p, realtime discard_after);
    if (blind_open[p]) begin
      return;
    end
    if (blind_until[p] > 0.0) begin
      blind_old_from[p].push_back(blind_from[p]);
      blind_old_until[p].push_back(blind_until[p]);
    end
    disturbed[p] = 1'b1;
    blind_open[p] = 1'b1;
    blind_from[p] = $realtime + discard_after;
    blind_until[p] = 1.0e12;
    plane_sync_slack[p] += 2;
    foreach (pending[i]) begin
      if (pending[i].plane == p && pending[i].t_last + 32 >= cyc) begin
        pending[i].optional = 1'b1;
      end
    end
  endfunction

  function automatic void blind_end(int p, realtime until_time);
    blind_open[p] = 1'b0;
    blind_until[p] = until_time;
  endfunction

  function automatic bit overlaps_blind(cell_rec item);
    int p;
    p = item.plane;
    if (item.rt_last >= blind_from[p] && item.rt_first <= blind_until[p]) begin
      return 1;
    end
    for (int i = 0; i < blind_old_from[p].size(); i++) begin
      if (item.rt_last >= blind_old_from[p][i] && item.rt_first <= blind_old_until[p][i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A cell has left both lanes of its plane
  function automatic void cell_done(cell_rec item);
    item.t_hold = hold_base;
    item.t_age = age_base;
    if (disturbed[item.plane] || item.rt_first < sure_from[item.plane] || item.rt_last < walk_until) begin
      item.optional = 1'b1;
    end
    if (overlaps_blind(item)) begin
      item.forbidden = 1'b1;
    end
    pending.push_back(item);
  endfunction

  function automatic void feed_one(cell_rec item);
    int p;
    p = item.plane;
    if (trace) begin
      $display("TRACE %0d pins id %0d flow %07h seq %0d plane %0d last %0d%s%s%s%s", cyc, item.id, item.key(), item.seq, p, item.t_last,
               item.forbidden ? " forbidden" : "", item.unframed ? " unframed" : "", item.optional ? " optional" : "",
               item.crc_ok ? "" : " crc-error");
    end
    if (item.forbidden || item.unframed) begin
      return;
    end
    if (!item.format_ok) begin
      plane_hdr_hi[p]++;
      if (!item.optional) begin
        plane_hdr_lo[p]++;
      end
      return;
    end
    plane_cells_hi[p]++;
    if (!item.crc_ok) begin
      plane_crc_hi[p]++;
    end
    if (!item.optional) begin
      plane_cells_lo[p]++;
      if (!item.crc_ok) begin
        plane_crc_lo[p]++;
      end
    end
    // A cell whose last word left the pins well before a disable began is
    // judged, one after the disable ended and well before the enable began
    // is dropped, and one close to either write may go either way
    if (item.t_last >= close_from - 64 && item.t_last <= close_until + 4) begin
      item.optional = 1'b1;
    end else if (item.t_last > close_until + 4 && item.t_last < open_from - 64) begin
      item.expect_noroom = 1'b1;
    end else if (item.t_last >= open_from - 64 && item.t_last <= open_until + 64) begin
      item.optional = 1'b1;
    end
    model.feed(item);
  endfunction

  function automatic void flush_pending(bit all);
    while (pending.size() > 0 && (all || pending[0].t_last + feed_lag <= cyc)) begin
      feed_one(pending.pop_front());
    end
  endfunction

  always @(posedge clk_core) begin
    if (model != null) begin
      flush_pending(1'b0);
      flush_seen(1'b0);
    end
  end

  // Lanes -------------------------------------------------------------------

  bit lanes_on = 1'b0;
  bit lane_junk = 1'b1;
  longint lane_words = 0;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    // A valid marker word on the first lane edge after a lane reset, which
    // would pair wrongly with the partner's next marker if it were taken
    bit stray_sampled = 1'b0;

    always @(posedge clk_lane[i]) begin
      lane_edges[i]++;
      stray_sampled = stray[i];
      if (stray_sampled && lane_edges[i] != lane_release_edges[i] + 1) begin
        fail($sformatf("the marker word after the release of lane %0d is on lane edge %0d after it, not the first", i,
                       lane_edges[i] - lane_release_edges[i]));
      end
    end

    always @(negedge clk_lane[i]) begin
      if (stray_sampled) begin
        stray[i] = 1'b0;
        stray_sampled = 1'b0;
      end
    end

    always @(negedge clk_lane[i]) begin
      bit [63:0] half;
      bit marker;
      bit valid;
      cell_rec done;
      valid = 1'b0;
      half = 64'd0;
      marker = 1'b0;
      done = null;
      if (lanes_on && tx[i / 2] != null) begin
        valid = tx[i / 2].take(i % 2, cyc, $realtime, half, marker, done);
        lane_words += valid;
      end
      if (!valid && lane_junk) begin
        half = {$urandom, $urandom};
        marker = 1'($urandom);
      end
      lane_data[i] <= half;
      lane_valid[i] <= valid;
      lane_am[i] <= marker;
      if (done != null) begin
        cell_done(done);
      end
    end
  end

  // Status and the fabric's reaction ------------------------------------------

  realtime busy_since [4] = '{default: 0.0};
  bit was_busy [4] = '{default: 1'b0};
  realtime reaction_ns [4] = '{default: 0.0};
  int lane_low_cycles [8] = '{default: 0};
  int aligned_run [4] = '{default: 0};
  bit status_checks = 1'b1;

  function automatic bit legal_status(logic [3:0] code);
    return code === StatusError || code === StatusOutSync || code === StatusBusy || code === StatusWarning || code === StatusReady;
  endfunction

  always @(posedge clk_core) begin
    for (int i = 0; i < 8; i++) begin
      lane_low_cycles[i] <= rst_lane_n[i] === 1'b1 ? 0 : lane_low_cycles[i] + 1;
    end
    for (int p = 0; p < 4; p++) begin
      bit busy;
      bit aligned;
      busy = status[p] === StatusBusy;
      aligned = status[p] !== StatusError && status[p] !== StatusOutSync;
      if (core_ok && status_checks) begin
        if (!legal_status(status[p])) begin
          fail($sformatf("status%0d is %b, not one of the five codes", p, status[p]));
        end
        if ((lane_low_cycles[2 * p] >= 6 || lane_low_cycles[2 * p + 1] >= 6) && status[p] !== StatusError) begin
          fail($sformatf("status%0d is %b while a lane of the plane is in reset, not Error", p, status[p]));
        end
      end
      if (busy && !was_busy[p]) begin
        busy_since[p] = $realtime;
      end
      was_busy[p] = busy;
      if (tx[p] != null) begin
        tx[p].stopped = busy && ($realtime - busy_since[p] >= reaction_ns[p]);
        tx[p].filler = disturbed[p] || $realtime < walk_until;
      end
      aligned_run[p] = (core_ok && aligned) ? aligned_run[p] + 1 : 0;
      if (disturbed[p] && !blind_open[p] && !keep_disturbed[p] && aligned_run[p] >= 2 && $realtime > blind_until[p] + 4.0 * CorePeriod) begin
        disturbed[p] = 1'b0;
        sure_from[p] = $realtime + 4.0 * CorePeriod;
      end
    end
  end

  // Egress ----------------------------------------------------------------------

  int ready_mode = 0;
  int ready_permille = 1000;
  int beat = 0;
  word_t beat_word [16];
  bit [51:0] cell_user;
  bit held_beat = 1'b0;
  logic [511:0] held_data;
  logic held_last;
  logic [51:0] held_user;
  int reset_edges = 0;
  longint last_beat_cycle = 0;
  longint cell_first_cycle = 0;
  longint first_beat_cycle [int];
  int beats_taken = 0;

  // Blocking, because the first-cycle access after a core reset drives it too
  always @(negedge clk_core) begin
    case (ready_mode)
      0: egress_tready = 1'b1;
      1: egress_tready = $urandom_range(999, 0) < ready_permille;
      default: egress_tready = 1'b0;
    endcase
  end

  always @(posedge clk_core) begin
    obs_rec seen;
    if (rst_core_n !== 1'b1) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 2 && egress_tvalid !== 1'b0) begin
        fail("egress_tvalid is not low during the core reset");
      end
      beat = 0;
      held_beat = 1'b0;
    end else begin
      reset_edges <= 0;
      if (core_ok && egress_tvalid !== 1'b0 && egress_tvalid !== 1'b1) begin
        fail("egress_tvalid is unknown");
      end
      if (held_beat) begin
        if (egress_tvalid !== 1'b1) begin
          fail("egress_tvalid fell before its beat was taken");
        end else if (egress_tdata !== held_data || egress_tlast !== held_last || egress_tuser !== held_user) begin
          fail("egress beat changed while it waited for egress_tready");
        end
      end
      held_beat = 1'b0;
      if (egress_tvalid === 1'b1 && egress_tready === 1'b1) begin
        beats_taken++;
        last_beat_cycle = cyc;
        for (int j = 0; j < 4; j++) begin
          beat_word[4 * beat + j] = egress_tdata[128 * j +: 128];
        end
        if (beat == 0) begin
          cell_user = egress_tuser;
          cell_first_cycle = cyc;
        end else if (egress_tuser !== cell_user) begin
          fail($sformatf("egress_tuser changed within a cell at beat %0d", beat));
        end
        if (egress_tlast !== (beat == 3)) begin
          fail($sformatf("egress_tlast is %b on beat %0d of a cell", egress_tlast, beat));
        end
        if (beat == 3 || egress_tlast === 1'b1) begin
          if (beat == 3) begin
            seen = new();
            seen.id = int'(beat_word[1][31:0]);
            seen.word = beat_word;
            seen.user = cell_user;
            seen.t = cyc;
            first_beat_cycle[seen.id] = cell_first_cycle;
            out_seen++;
            egress_cell(seen);
          end
          beat = 0;
        end else begin
          beat++;
        end
      end else if (egress_tvalid === 1'b1) begin
        held_beat = 1'b1;
        held_data = egress_tdata;
        held_last = egress_tlast;
        held_user = egress_tuser;
      end
    end
  end

  // Lane words sent and egress beats taken so far, at each falling core edge
  bit log_counts = 1'b0;
  longint words_log [$];
  longint beats_log [$];

  always @(negedge clk_core) begin
    if (log_counts) begin
      words_log.push_back(lane_words);
      beats_log.push_back(beats_taken);
    end
  end

  // Egress is judged feed_lag cycles late, like the cells at the pins, so
  // that every cell that can explain a beat has reached the model first
  obs_rec seen_queue [$];

  function automatic void egress_cell(obs_rec seen);
    seen_queue.push_back(seen);
  endfunction

  function automatic void flush_seen(bit all);
    while (seen_queue.size() > 0 && (all || seen_queue[0].t + feed_lag <= cyc)) begin
      judge_cell(seen_queue.pop_front());
    end
  endfunction

  function automatic void judge_cell(obs_rec seen);
    bit [27:0] key;
    cell_rec item;
    key = {seen.user[15:0], seen.user[27:16]};
    if (trace) begin
      $display("TRACE %0d egress id %0d flow %07h seq %0d plane %0d crc-error %0d gap %0d", cyc, seen.id, key, seen.user[39:28],
               seen.user[50:49], seen.user[48], seen.user[51]);
    end
    if (cell_by_id.exists(seen.id)) begin
      item = cell_by_id[seen.id];
      if (model.same_as_sent(item, seen) && !seen.user[48]) begin
        item.delivered = 1'b1;
      end
      void'(model.flow_of(key));
    end
    model.observe(key, seen);
  endfunction

  // Feedthrough and scan --------------------------------------------------------

  logic [1087:0] fwd_history [2];
  int fwd_edges = 0;

  always @(negedge clk_core) begin
    for (int k = 0; k < 34; k++) begin
      fwd_in[32 * k +: 32] <= $urandom;
    end
    scan_in <= 25'($urandom);
  end

  always @(posedge clk_core) begin
    if (fwd_edges >= 3 && fwd_out !== fwd_history[1]) begin
      fail("fwd_out is not fwd_in of two core cycles before");
    end
    fwd_history[1] <= fwd_history[0];
    fwd_history[0] <= fwd_in;
    if (fwd_edges < 3) begin
      fwd_edges <= fwd_edges + 1;
    end
  end

  // Register port ---------------------------------------------------------------

  bit cfg_busy = 1'b0;
  int cfg_timeout = 250;
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = 32'd0;
  int cfg_low_edges = 0;
  int cfg_edges = 0;
  bit cfg_protocol_checks = 1'b1;

  always @(posedge clk_cfg) begin
    cfg_edges++;
    if (rst_cfg_n !== 1'b1) begin
      cfg_low_edges <= cfg_low_edges + 1;
      if (cfg_low_edges >= 2 && cfg_ack !== 1'b0) begin
        fail("cfg_ack is not low while rst_cfg_n is asserted");
      end
    end else begin
      cfg_low_edges <= 0;
      if (cfg_protocol_checks && fwd_edges >= 3 && cfg_low_edges == 0) begin
        if (!ack_before && cfg_ack === 1'b1 && cfg_req !== 1'b1) begin
          fail("cfg_ack rose without cfg_req");
        end
        if (ack_before && cfg_ack === 1'b0 && cfg_req === 1'b1) begin
          fail("cfg_ack fell while cfg_req was still high");
        end
        if (ack_before && cfg_ack === 1'b1 && cfg_rdata !== rdata_before) begin
          fail("cfg_rdata changed while cfg_ack was high");
        end
      end
    end
    ack_before <= cfg_ack === 1'b1;
    rdata_before <= cfg_rdata;
  end

  // One process performs every access, so that its code exists once
  bit cfg_posted = 1'b0;
  bit cfg_post_write = 1'b0;
  bit [15:0] cfg_post_addr = 16'd0;
  bit [31:0] cfg_post_wdata = 32'd0;
  bit [31:0] cfg_result = 32'd0;

  initial begin : cfg_server
    int waited;
    forever begin
      wait (cfg_posted);
      @(negedge clk_cfg);
      cfg_addr = cfg_post_addr;
      cfg_we = cfg_post_write;
      cfg_wdata = cfg_post_wdata;
      cfg_req = 1'b1;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < cfg_timeout);
      if (cfg_ack !== 1'b1) begin
        fail($sformatf("no cfg_ack for the access to 0x%04h", cfg_post_addr));
      end
      cfg_result = cfg_rdata;
      @(negedge clk_cfg);
      cfg_req = 1'b0;
      cfg_addr = 16'($urandom);
      cfg_we = 1'($urandom);
      cfg_wdata = $urandom;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        waited++;
      end while (cfg_ack !== 1'b0 && waited < cfg_timeout);
      if (cfg_ack !== 1'b0) begin
        fail($sformatf("cfg_ack stays high after the access to 0x%04h", cfg_post_addr));
      end
      cfg_posted = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    while (cfg_busy) begin
      @(posedge clk_cfg);
    end
    cfg_busy = 1'b1;
    cfg_post_write = write;
    cfg_post_addr = addr;
    cfg_post_wdata = wdata;
    cfg_posted = 1'b1;
    wait (!cfg_posted);
    rdata = cfg_result;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write(input bit [15:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_read(input bit [15:0] addr, output bit [31:0] data);
    cfg_access(1'b0, addr, 32'($urandom), data);
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    cfg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, data, value, mask));
    end
  endtask

  // Settings through the register port, with the model told of them
  task automatic set_times(int age_value, int hold_value);
    cfg_write(RegTimes, {17'd0, 7'(hold_value), 1'b0, 7'(age_value)});
    age_units = age_value;
    hold_units = hold_value;
    model.set_hold_time(hold_base, hold_value * 64);
    model.set_age_time(age_base, age_value * 1024);
    gen.start_idle = age_value * 1024 - 2048;
  endtask

  task automatic set_thresholds(int warn_value, int busy_value);
    cfg_write(RegThresh, {18'd0, 6'(busy_value), 2'd0, 6'(warn_value)});
    warn_threshold = warn_value;
    busy_threshold = busy_value;
  endtask

  // Checkpoints -------------------------------------------------------------------

  function automatic bit lanes_idle();
    for (int p = 0; p < 4; p++) begin
      if (!tx[p].empty() || tx[p].late_line.size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic stop_traffic();
    gen.enabled = 1'b0;
    while (!lanes_idle()) begin
      wait_core(16);
    end
    wait_core(int'(feed_lag) + 8);
  endtask

  function automatic int saturate(longint value);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  task automatic expect_range(input bit [15:0] addr, input longint low, input longint high, input string what);
    bit [31:0] data;
    cfg_read(addr, data);
    if (data > 32'hFFFF || data < saturate(low) || data > saturate(high)) begin
      if (low == high) begin
        fail($sformatf("%s reads %0d, expected %0d", what, data, saturate(low)));
      end else begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", what, data, saturate(low), saturate(high)));
      end
    end
    if (data != 0) begin
      cfg_write(addr, $urandom);
    end
  endtask

  // Every counter against what the bench and the model allow, then cleared
  task automatic check_counters(string label);
    longint low;
    longint high;
    bit [31:0] data;
    expect_range(RegCntOut, out_seen, out_seen, {label, ": CNT_OUT"});
    model.counts(CountLate, low, high);
    expect_range(RegCntLate, low, high, {label, ": CNT_LATE"});
    model.counts(CountDup, low, high);
    expect_range(RegCntDup, low, high, {label, ": CNT_DUP"});
    model.counts(CountLost, low, high);
    expect_range(RegCntLost, low, high, {label, ": CNT_LOST"});
    model.counts(CountNoroom, low, high);
    expect_range(RegCntNoroom, low, high, {label, ": CNT_NOROOM"});
    for (int p = 0; p < 4; p++) begin
      expect_range(RegPlaneBase + 16 * p, plane_cells_lo[p], plane_cells_hi[p], $sformatf("%s: PLANE_CELLS %0d", label, p));
      expect_range(RegPlaneBase + 16 * p + 4, plane_hdr_lo[p], plane_hdr_hi[p], $sformatf("%s: PLANE_HDR %0d", label, p));
      expect_range(RegPlaneBase + 16 * p + 8, plane_crc_lo[p], plane_crc_hi[p], $sformatf("%s: PLANE_CRC %0d", label, p));
      expect_range(RegPlaneBase + 16 * p + 12, plane_sync_least[p], plane_sync_slack[p], $sformatf("%s: PLANE_SYNC %0d", label, p));
    end
    model.clear_counts();
    reset_tallies();
  endtask

  // Traffic stopped: wait until every pointer is back, then judge all of it
  string check_label = "";
  bit [3:0] check_mask = 4'd0;
  bit check_posted = 1'b0;
  int overflows_seen = 0;
  int phase_errors_from = 0;

  task automatic checkpoint(input string label, input bit [3:0] overflow_mask = 4'd0);
    check_label = label;
    check_mask = overflow_mask;
    check_posted = 1'b1;
    wait (!check_posted);
  endtask

  initial begin : checkpoint_server
    bit [31:0] data;
    int polls;
    string label;
    bit [3:0] overflow_mask;
    int phase_errors;
    forever begin
      wait (check_posted);
      label = check_label;
      overflow_mask = check_mask;
    stop_traffic();
    polls = 0;
    do begin
      wait_core(128);
      cfg_read(RegFree, data);
      polls++;
    end while (data[7:0] != 128 && polls < 200);
    if (data[7:0] != 128) begin
      fail($sformatf("%s: FREE reads %0d after the traffic stopped, not 128", label, data[7:0]));
    end
    while (cyc - last_beat_cycle < 32 || egress_tvalid === 1'b1) begin
      wait_core(8);
    end
    flush_pending(1'b1);
    flush_seen(1'b1);
    model.settle(hold_base, age_base, 1'b1);
    expect_reg(RegFree, 32'h0000_00FF, 32'd128, {label, ": FREE"});
    expect_reg(RegCharge, 32'hFFFF_FFFF, 32'd0, {label, ": CHARGE"});
    check_counters(label);
    cfg_read(RegState, data);
    overflows_seen += $countones(data[11:8]);
    if (data[11:8] !== overflow_mask) begin
      fail($sformatf("%s: STATE overflow bits read %b, expected %b", label, data[11:8], overflow_mask));
    end
    if (data[11:8] != 0) begin
      cfg_write(RegState, {20'd0, data[11:8], 8'd0});
      expect_reg(RegState, 32'h0000_0F00, 32'd0, {label, ": STATE overflow bits after write 1 to clear"});
    end
    if (data[1:0] !== 2'b01 || data[7:4] !== 4'hF) begin
      fail($sformatf("%s: STATE reads 0x%03h, expected table ready and all planes aligned", label, data[11:0]));
    end
    for (int p = 0; p < 4; p++) begin
      if (status[p] !== StatusReady) begin
        fail($sformatf("%s: status%0d is %b with nothing charged, not Ready", label, p, status[p]));
      end
    end
    // The phase runs from the end of the last checkpoint, so that errors in
    // its traffic and resets count as well as those of the checks here
    phase_errors = errors + model.errors - phase_errors_from;
    phase_errors_from = errors + model.errors;
    if (phase_errors == 0) begin
      note($sformatf("checkpoint %s passed, no errors since the last checkpoint", label));
    end else begin
      note($sformatf("checkpoint %s failed, %0d errors since the last checkpoint", label, phase_errors));
    end
      check_posted = 1'b0;
    end
  end

  // Wait until the block is ready after a core reset
  task automatic wait_table_ready(string label);
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      cfg_read(RegState, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1) begin
      fail($sformatf("%s: STATE never shows the table ready", label));
    end
  endtask

  task automatic wait_aligned(string label, int max_cycles = 4000);
    int waited;
    waited = 0;
    while (waited < max_cycles && (disturbed[0] || disturbed[1] || disturbed[2] || disturbed[3])) begin
      wait_core(8);
      waited += 8;
    end
    for (int p = 0; p < 4; p++) begin
      if (disturbed[p]) begin
        fail($sformatf("%s: plane %0d is not aligned %0d core cycles after its event", label, p, max_cycles));
      end
    end
  endtask

  // Start of every run ----------------------------------------------------------

  task automatic start();
    model = new();
    gen = new();
    for (int p = 0; p < 4; p++) begin
      tx[p] = new(p, gen);
      tx[p].lead = $urandom_range(1, 0);
    end
    solver = new(seed0, seed1);
    reset_tallies();
    core_phase = 0.05 + 0.8 * ($urandom_range(1000, 0) / 1000.0);
    cfg_phase = 0.05 + 3.9 * ($urandom_range(1000, 0) / 1000.0);
    for (int i = 0; i < 8; i++) begin
      lane_phase[i] = 0.05 + 1.2 * ($urandom_range(1000, 0) / 1000.0);
    end
  endtask

  // All resets are asserted from time zero, with no clock, and each is
  // released after its minimum length.
  task automatic initial_reset();
    realtime release_core;
    realtime release_cfg;
    realtime release_lane [8];
    realtime latest;
    for (int p = 0; p < 4; p++) begin
      disturb(p, 0.0);
    end
    clocks_go = 1'b1;
    release_core = core_phase + 16.0 * CorePeriod + $urandom_range(100, 0) / 100.0;
    release_cfg = cfg_phase + 4.0 * CfgPeriod + $urandom_range(100, 0) / 100.0;
    latest = release_core > release_cfg ? release_core : release_cfg;
    for (int i = 0; i < 8; i++) begin
      release_lane[i] = lane_phase[i] + 16.0 * 2.0 * lane_half[i] + $urandom_range(100, 0) / 100.0;
      if (release_lane[i] > latest) begin
        latest = release_lane[i];
      end
    end
    fork
      begin
        #(release_core);
        release_core_reset();
      end
      begin
        #(release_cfg);
        rst_cfg_n = 1'b1;
      end
      begin
        for (int i = 0; i < 8; i++) begin
          automatic int lane = i;
          fork
            begin
              #(release_lane[lane]);
              release_lane_reset(lane);
            end
          join_none
        end
      end
    join
    #(latest + 1.0 - $realtime);
  endtask

  `include "cresset_tb_tests.svh"

  initial begin : main
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int i = 0; i < 8; i++) begin
      rst_lane_n[i] = 1'b0;
      lane_data[i] = 64'd0;
      lane_valid[i] = 1'b0;
      lane_am[i] = 1'b0;
    end
    egress_tready = 1'b1;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;
    fwd_in = '0;
    scan_en = 1'b0;
    scan_in = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (DefinedDepth == DeepestDepth) begin
      note($sformatf("elastic buffer depth %0d", DeepestDepth));
    end else begin
      note($sformatf("elastic buffer depth %0d (CRESSET_EB_DEPTH) or %0d (the RTL's default), not known until a run probes it",
                     DefinedDepth, DeepestDepth));
    end
    start();
    run_test();
    finish_run();
  end

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) begin
      #(watchdog_ns - $realtime);
    end
    if (!finished) begin
      fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  task automatic finish_run();
    errors += model.errors;
    if (model.orders_dropped > 0) begin
      note($sformatf("the model dropped %0d take orders beyond its limit of %0d for one outcome", model.orders_dropped, model.max_orders));
    end
    $display("FIGURE cycles %0d", cyc);
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

endmodule
