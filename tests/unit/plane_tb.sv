// Unit testbench of the plane partition alone
`timescale 1ps / 1fs

module plane_tb;

`ifdef CRESSET_EB_DEPTH
  localparam int DEPTH = `CRESSET_EB_DEPTH;
`else
  localparam int DEPTH = 16;
`endif

  // Lane 0 runs at the -100 ppm end and lane 1 at the +100 ppm end. The sender
  // spaces words a little wider than the slower lane clock on both lanes, so a
  // lane can hardly catch up, and skew is only ever changed by delaying a lane.
  localparam real CORE_PS = 914.286;
  localparam real LANE_PS [2] = '{1280.128, 1279.872};
  localparam real WORD_PS = 1281.0;
  localparam real LATENCY_PS = 12.0 * CORE_PS;

  localparam int CELLS = 900;
  localparam int WORDS = CELLS * 16;
  localparam int SKEW = DEPTH - 8;

  // Clocks and resets

  logic clk_core = 1'b0;
  logic clk_lane0 = 1'b0;
  logic clk_lane1 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_lane0_n = 1'b0;
  logic rst_lane1_n = 1'b0;

  always #(CORE_PS / 2.0) clk_core = !clk_core;

  int clock_seed = 1;

  // lane clock phases taken from the seed
  initial begin
    void'($value$plusargs("seed=%d", clock_seed));
    #(real'((clock_seed * 317) % 1280));
    forever #(LANE_PS[0] / 2.0) clk_lane0 = !clk_lane0;
  end

  initial begin
    void'($value$plusargs("seed=%d", clock_seed));
    #(real'((clock_seed * 771) % 1280) + 0.25);
    forever #(LANE_PS[1] / 2.0) clk_lane1 = !clk_lane1;
  end

  // Device

  logic [63:0]  lane0_data;
  logic         lane0_valid;
  logic         lane0_am;
  logic [63:0]  lane1_data;
  logic         lane1_valid;
  logic         lane1_am;
  logic [15:0]  ctl_seed0;
  logic [15:0]  ctl_seed1;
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

  cresset_plane dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_lane0       (clk_lane0),
    .rst_lane0_n     (rst_lane0_n),
    .clk_lane1       (clk_lane1),
    .rst_lane1_n     (rst_lane1_n),
    .lane0_data      (lane0_data),
    .lane0_valid     (lane0_valid),
    .lane0_am        (lane0_am),
    .lane1_data      (lane1_data),
    .lane1_valid     (lane1_valid),
    .lane1_am        (lane1_am),
    .ctl_seed0       (ctl_seed0),
    .ctl_seed1       (ctl_seed1),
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

  // Reference functions

  function automatic logic [31:0] crc32_bytes(input logic [127:0] words [16], input int count);
    logic [31:0] crc;
    logic [7:0]  data;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < count; k++) begin
      data = words[k / 16][8 * (k % 16) +: 8];
      for (int i = 0; i < 8; i++) begin
        if (crc[0] ^ data[i]) begin
          crc = (crc >> 1) ^ 32'hEDB88320;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] crc8(input logic [27:0] value, input logic [7:0] poly);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 27; i >= 0; i--) begin
      if (crc[7] ^ value[i]) begin
        crc = {crc[6:0], 1'b0} ^ poly;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] hash(input logic [127:0] header, input logic [15:0] seed, input logic [7:0] poly);
    logic [27:0] key;
    key = {header[31:16], header[43:32]};
    return crc8(key ^ {seed[11:0], seed}, poly);
  endfunction

  // Cells

  logic [127:0] cells [CELLS][16];
  bit           crc_good [CELLS];
  bit           format_good [CELLS];
  bit           marker [CELLS];
  bit           stray_marker [2][WORDS];

  task automatic make_cells();
    logic [127:0] words [16];
    logic [31:0]  crc;
    for (int c = 0; c < CELLS; c++) begin
      for (int w = 0; w < 16; w++) begin
        words[w] = {$urandom, $urandom, $urandom, $urandom};
      end
      format_good[c] = !(c == 30 || c == 190);
      words[0][7:0] = format_good[c] ? 8'h5C : 8'h5D;
      words[0][59:48] = c[11:0];
      if (c == 180) begin
        words[8][7:0] = 8'h00;
      end
      crc = crc32_bytes(words, 252);
      words[15][127:96] = crc;
      crc_good[c] = !(c == 10 || c == 21 || c == 45 || c == 170);
      if (!crc_good[c]) begin
        words[7][c % 128] = !words[7][c % 128];
      end
      marker[c] = c % 4 == 0;
      cells[c] = words;
    end

    // A marker on lane 1 alone restarts deskew, and a marker on both lanes in
    // mid-cell restarts delineation on a word whose format code is wrong.
    stray_marker[1][16 * 120 + 5] = 1'b1;
    stray_marker[0][16 * 180 + 8] = 1'b1;
    stray_marker[1][16 * 180 + 8] = 1'b1;
  endtask

  // Lane senders

  real    lane_skew [2];
  int     lane0_next = 0;
  int     lane1_next = 0;
  int     lane0_index;
  int     lane1_index;
  real    capture [2][WORDS];
  realtime start_time;
  bit     sending = 1'b0;

  function automatic int lane_next(int l);
    return l == 0 ? lane0_next : lane1_next;
  endfunction

  function automatic bit due(int l);
    return sending && lane_next(l) < WORDS && $realtime >= start_time + lane_next(l) * WORD_PS + lane_skew[l];
  endfunction

  always @(negedge clk_lane0) begin
    if (due(0)) begin
      lane0_valid <= 1'b1;
      lane0_data <= cells[lane0_next / 16][lane0_next % 16][63:0];
      lane0_am <= (lane0_next % 16 == 0 && marker[lane0_next / 16]) || stray_marker[0][lane0_next];
      lane0_index <= lane0_next;
      lane0_next <= lane0_next + 1;
    end else begin
      lane0_valid <= 1'b0;
      lane0_data <= {$urandom, $urandom};
      lane0_am <= 1'($urandom);
    end
  end

  always @(negedge clk_lane1) begin
    if (due(1)) begin
      lane1_valid <= 1'b1;
      lane1_data <= cells[lane1_next / 16][lane1_next % 16][127:64];
      lane1_am <= (lane1_next % 16 == 0 && marker[lane1_next / 16]) || stray_marker[1][lane1_next];
      lane1_index <= lane1_next;
      lane1_next <= lane1_next + 1;
    end else begin
      lane1_valid <= 1'b0;
      lane1_data <= {$urandom, $urandom};
      lane1_am <= 1'($urandom);
    end
  end

  always @(posedge clk_lane0) begin
    if (lane0_valid) begin
      capture[0][lane0_index] = $realtime;
    end
  end

  always @(posedge clk_lane1) begin
    if (lane1_valid) begin
      capture[1][lane1_index] = $realtime;
    end
  end

  // Checker

  int  errors = 0;
  int  expected = 0;
  int  current = -1;
  int  word_count = 0;
  int  cells_done = 0;
  int  cells_cut = 0;
  int  cells_lost = 0;
  int  crc_errors = 0;
  int  overflows = 0;
  int  header_errors = 0;
  int  resyncs = 0;
  int  aligned_cycles = 0;
  int  core_cycles = 0;
  bit  outputs_defined = 1'b0;
  bit  steady = 1'b0;
  bit  overflow_allowed = 1'b0;
  real latency_max = 0.0;

  // Alignment after a restart of deskew
  bit      restart_armed = 1'b0;
  string   restart_name;
  int      restart_discarded [2] = '{-1, -1};
  realtime restart_run_ps = -1.0;
  int      restart_until = -1;
  bit      link_down_before = 1'b0;
  bit      overflow_restarts = 1'b0;
  string   restart_cells = "";

  // Alignment after a marker pair beyond the allowance
  int      beyond_expected = -1;
  int      beyond_found = -1;

  task automatic fail(input string text);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime / 1000.0, text);
  endtask

  task automatic check_word(input int c, input int w);
    int  g;
    real latency;
    g = 16 * c + w;
    latency = $realtime - CORE_PS / 2.0 - (capture[0][g] > capture[1][g] ? capture[0][g] : capture[1][g]);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    latency_bound: assert (latency <= LATENCY_PS)
      else fail($sformatf("cell %0d word %0d took %0.1f ps", c, w, latency));
    if (cell_word !== cells[c][w]) begin
      fail($sformatf("cell %0d word %0d differs", c, w));
    end
    if (cell_eop !== (w == 15)) begin
      fail($sformatf("cell %0d word %0d end of cell wrong", c, w));
    end
  endtask

  task automatic expect_restart(input string name, input int discarded0 = -1, input int discarded1 = -1);
    restart_armed = 1'b1;
    restart_name = name;
    restart_discarded = '{discarded0, discarded1};
    restart_run_ps = -1.0;
    restart_until = -1;
  endtask

  // Deskew must align on the first marker pair that both lanes write after
  // the flush, with either lane late by up to SKEW words. Both holds have
  // fallen by the core edge that takes the later fall, three edges before
  // state_link_down falls, so a marker taken from then on is written. Late
  // synchronizers and the lane input register can move the earlier release
  // by about two edges of each clock, and a marker taken in that window may
  // go either way.
  task automatic check_restart(input int found);
    realtime taken_ps;
    realtime held_ps;
    int      first;
    bit      allowed;
    bit      seen;
    bit      lost;

    restart_armed = 1'b0;
    restart_cells = $sformatf("%s %0d", restart_cells, found);
    if (restart_run_ps < 0.0) begin
      fail($sformatf("%s: cell %0d delivered before the plane ran again", restart_name, found));
      return;
    end
    taken_ps = restart_run_ps - 3.0 * CORE_PS;
    held_ps = taken_ps - 3.0 * CORE_PS - 3.0 * LANE_PS[0];

    first = -1;
    allowed = 1'b0;
    for (int c = expected; c < CELLS && first < 0; c++) begin
      if (marker[c]) begin
        seen = 1'b1;
        lost = 1'b0;
        for (int l = 0; l < 2; l++) begin
          seen = seen && capture[l][16 * c] >= taken_ps && 16 * c > restart_discarded[l];
          lost = lost || capture[l][16 * c] < held_ps || 16 * c <= restart_discarded[l];
        end
        if (c == found && !lost) begin
          allowed = 1'b1;
        end
        if (seen) begin
          first = c;
        end
      end
    end
    if (!allowed) begin
      fail($sformatf("%s: aligned on cell %0d, first marker pair after the restart is cell %0d", restart_name, found, first));
    end

    // the cells up to the next marker follow in full
    restart_until = found + 1;
    while (restart_until < CELLS && !marker[restart_until]) begin
      restart_until++;
    end
  endtask

  task automatic start_cell();
    int found;
    found = -1;
    for (int c = expected; c < CELLS; c++) begin
      if (found < 0 && cells[c][0] === cell_word) begin
        found = c;
      end
    end
    if (found < 0) begin
      fail("start of an unknown cell");
      current = -1;
      return;
    end
    if (current >= 0) begin
      cells_cut++;
      if (steady) begin
        fail($sformatf("cell %0d cut short in steady state", current));
      end
    end
    for (int c = expected; c < found; c++) begin
      if (format_good[c]) begin
        cells_lost++;
        if (steady) begin
          fail($sformatf("cell %0d lost in steady state", c));
        end
      end
    end
    if (restart_armed) begin
      check_restart(found);
    end else if (beyond_expected >= 0) begin
      beyond_found = found;
      if (found != beyond_expected) begin
        fail($sformatf("marker beyond the allowance: aligned on cell %0d, cell %0d expected", found, beyond_expected));
      end
      beyond_expected = -1;
      restart_name = "marker beyond the allowance";
      restart_until = found + 4;
    end else if (found <= restart_until) begin
      if (current >= 0) begin
        fail($sformatf("%s: cell %0d cut short after the restart", restart_name, current));
      end
      if (found != expected) begin
        fail($sformatf("%s: cells %0d to %0d lost after the restart", restart_name, expected, found - 1));
      end
    end
    if (!format_good[found]) begin
      fail($sformatf("cell %0d with a bad format code passed", found));
    end
    if (cell_group !== cells[found][0][31:16] || cell_source !== cells[found][0][43:32]
        || cell_seq !== cells[found][0][59:48] || cell_flags !== cells[found][0][15:8]) begin
      fail($sformatf("cell %0d descriptor differs", found));
    end
    if (cell_h0 !== hash(cells[found][0], ctl_seed0, 8'h07) || cell_h1 !== hash(cells[found][0], ctl_seed1, 8'h2F)) begin
      fail($sformatf("cell %0d hash %h %h differs", found, cell_h0, cell_h1));
    end
    current = found;
    expected = found + 1;
    check_word(current, 0);
    word_count = 1;
  endtask

  // scan_out has no meaning in functional mode, and on a netlist it comes
  // from flops that no reset clears, so it may stay unknown for a while
  always @(negedge clk_core) begin
    if (sending && $isunknown({cell_valid, cell_sop, cell_eop, cell_crc_ok, state_aligned, state_link_down,
                               state_overflow, state_hdr_err, state_resync})) begin
      fail("unknown control output");
    end

    // Outputs count from the third cycle after the first core reset ends, so
    // that a random start state is not read.
    core_cycles = rst_core_n ? core_cycles + 1 : 0;
    outputs_defined = outputs_defined || core_cycles > 2;

    if (outputs_defined && cell_valid === 1'b1) begin
      if (cell_sop) begin
        start_cell();
      end else if (current < 0) begin
        fail("word outside a cell");
      end else begin
        check_word(current, word_count);
        if (word_count == 15) begin
          if (cell_crc_ok !== crc_good[current]) begin
            fail($sformatf("cell %0d CRC verdict %b", current, cell_crc_ok));
          end
          crc_errors += !cell_crc_ok;
          cells_done++;
          current = -1;
        end
        word_count++;
      end
    end

    if (outputs_defined) begin
      if (state_overflow === 1'b1) begin
        overflows++;
        if (!overflow_allowed) begin
          fail("overflow");
        end
        if (overflow_restarts) begin
          expect_restart($sformatf("restart after overflow %0d", overflows));
        end
      end
      if (link_down_before === 1'b1 && state_link_down === 1'b0) begin
        restart_run_ps = $realtime - CORE_PS / 2.0;
      end
      link_down_before = state_link_down;
      header_errors += state_hdr_err === 1'b1;
      resyncs += state_resync === 1'b1;
    end

    // Loss is allowed only until the plane has stayed aligned for two cells.
    if (state_aligned === 1'b1 && rst_core_n && rst_lane0_n && rst_lane1_n) begin
      aligned_cycles++;
    end else begin
      aligned_cycles = 0;
    end
    steady = aligned_cycles > 40;
  end

  // Restart after a short core reset

  // Set while the restart cases run. The late-resolving synchronizer model
  // reads it and resolves in exactly two edges meanwhile, because one late
  // resolution moves the restart by as much as the faults these cases look
  // for.
  bit sync_exact = 1'b0;

  bit      restart_recording = 1'b0;
  realtime core_edges [$];
  realtime lane_edges [2][$];
  bit      link_down_after [$];
  int      restart_count [int];

  always @(posedge clk_core) begin
    if (restart_recording) begin
      core_edges.push_back($realtime);
    end
  end

  always @(posedge clk_lane0) begin
    if (restart_recording) begin
      lane_edges[0].push_back($realtime);
    end
  end

  always @(posedge clk_lane1) begin
    if (restart_recording) begin
      lane_edges[1].push_back($realtime);
    end
  end

  // state_link_down after each recorded core edge
  always @(negedge clk_core) begin
    if (restart_recording && link_down_after.size() < core_edges.size()) begin
      link_down_after.push_back(state_link_down);
    end
  end

  function automatic int first_edge_after(input realtime edges [$], input realtime time_ps);
    foreach (edges[i]) begin
      if (edges[i] > time_ps) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A flush is started by a lane reset of two lane cycles (trigger 0 or 1,
  // the lane) or by a first core reset of two core cycles (trigger 2). The
  // core reset under test falls offset core edges after the lane reset falls
  // or the first core reset ends, and lasts length core cycles. It is always
  // released last, as the rule requires.
  task automatic restart_case(input int trigger, input int offset, input int length = 2);
    realtime lane_release;
    realtime core_release;
    realtime third_lane_edge;
    int      release_edge;
    int      held_edge;
    int      expected_edge;
    int      restart_edge;
    int      lane_edge;

    core_edges.delete();
    lane_edges[0].delete();
    lane_edges[1].delete();
    link_down_after.delete();
    restart_recording = 1'b1;
    lane_release = 0.0;

    fork
      begin
        if (trigger == 0) begin
          @(posedge clk_lane0);
          #(300.0);
          rst_lane0_n = 1'b0;
          repeat (2) @(posedge clk_lane0);
          #(300.0);
          rst_lane0_n = 1'b1;
          lane_release = $realtime;
        end else if (trigger == 1) begin
          @(posedge clk_lane1);
          #(300.0);
          rst_lane1_n = 1'b0;
          repeat (2) @(posedge clk_lane1);
          #(300.0);
          rst_lane1_n = 1'b1;
          lane_release = $realtime;
        end
      end
      begin
        if (trigger == 0) begin
          @(posedge clk_lane0);
          #(300.0);
        end else if (trigger == 1) begin
          @(posedge clk_lane1);
          #(300.0);
        end else begin
          @(posedge clk_core);
          #(100.0);
          rst_core_n = 1'b0;
          repeat (2) @(posedge clk_core);
          #(100.0);
          rst_core_n = 1'b1;
        end
        repeat (offset) @(posedge clk_core);
        #(100.0);
        rst_core_n = 1'b0;
        repeat (length) @(posedge clk_core);
        #(100.0);
        rst_core_n = 1'b1;
        core_release = $realtime;
      end
    join

    // the rule's longest case, then a few cycles to see the plane stay up
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    restart_recording = 1'b0;

    // C5 is the fifth core edge after the release. The later lane lets go of
    // its hold on its third edge after C5, and the plane runs on the third
    // core edge after the first one that follows.
    if (lane_release > core_release) begin
      fail($sformatf("restart trigger %0d offset %0d length %0d: lane reset released last", trigger, offset, length));
    end
    release_edge = first_edge_after(core_edges, core_release);
    third_lane_edge = 0.0;
    for (int l = 0; l < 2; l++) begin
      lane_edge = first_edge_after(lane_edges[l], core_edges[release_edge + 4]) + 2;
      if (lane_edges[l][lane_edge] > third_lane_edge) begin
        third_lane_edge = lane_edges[l][lane_edge];
      end
    end
    held_edge = first_edge_after(core_edges, third_lane_edge);
    expected_edge = held_edge + 3;

    restart_edge = -1;
    for (int i = release_edge; i < link_down_after.size(); i++) begin
      if (restart_edge < 0 && link_down_after[i] === 1'b0) begin
        restart_edge = i;
      end
      if (restart_edge >= 0 && link_down_after[i] !== 1'b0) begin
        fail($sformatf("restart trigger %0d offset %0d length %0d: link down again on C%0d", trigger, offset, length, i - release_edge + 1));
        break;
      end
    end

    if (restart_edge < 0) begin
      fail($sformatf("restart trigger %0d offset %0d length %0d: no restart by C%0d, C%0d expected",
                     trigger, offset, length, link_down_after.size() - release_edge, expected_edge - release_edge + 1));
    end else if (restart_edge != expected_edge) begin
      fail($sformatf("restart trigger %0d offset %0d length %0d: runs on C%0d, C%0d expected",
                     trigger, offset, length, restart_edge - release_edge + 1, expected_edge - release_edge + 1));
    end
    restart_count[expected_edge - release_edge + 1]++;
  endtask

  task automatic restart_cases();
    string counts;
    int cases;
    sync_exact = 1'b1;
    cases = 0;
    for (int offset = 0; offset < 20; offset++) begin
      if (offset >= 2) begin
        restart_case(offset % 2, offset);
        restart_case(1 - offset % 2, offset);
        cases += 2;
      end
      restart_case(2, offset);
      cases++;
      if (offset % 2 == 0) begin
        restart_case(offset % 3, offset, 16);
        cases++;
      end
      repeat (3 + offset % 5) @(posedge clk_core);
    end
    sync_exact = 1'b0;
    counts = "";
    foreach (restart_count[edge_number]) begin
      counts = {counts, $sformatf(" C%0d %0d", edge_number, restart_count[edge_number])};
    end
    $display("restart after a short core reset: %0d cases, restart on%s", cases, counts);
  endtask

  // Stimulus

  // Polled on the core clock: a wait on the expression breaks the simulator's
  // code once line coverage is on.
  task automatic wait_word(input int l, input int c, input int w);
    while (lane_next(l) < 16 * c + w) begin
      @(posedge clk_core);
    end
  endtask

  // Each reset starts at a random phase of its clock and lasts the given
  // number of its own cycles, 16 being the specified minimum.
  task automatic reset_lane(input int l, input int length = 16);
    if (l == 0) begin
      @(posedge clk_lane0);
      #($urandom_range(0, 1279));
      rst_lane0_n = 1'b0;
      repeat (length) @(posedge clk_lane0);
      rst_lane0_n = 1'b1;
    end else begin
      @(posedge clk_lane1);
      #($urandom_range(0, 1279));
      rst_lane1_n = 1'b0;
      repeat (length) @(posedge clk_lane1);
      rst_lane1_n = 1'b1;
    end
  endtask

  task automatic wait_lane_negedge(input int l);
    if (l == 0) begin
      @(negedge clk_lane0);
    end else begin
      @(negedge clk_lane1);
    end
  endtask

  // waits until lane l has put word g on its pins
  task automatic wait_word_sent(input int l, input int g);
    wait_word(l, 0, g);
    while (lane_next(l) <= g) begin
      wait_lane_negedge(l);
      #(100.0);
    end
  endtask

  task automatic set_lane_reset(input int l, input logic value);
    if (l == 0) begin
      rst_lane0_n = value;
    end else begin
      rst_lane1_n = value;
    end
  endtask

  // Lane l is reset for 16 words and released just before the edge that
  // takes the marker word of cell c, which is discarded. The early lane may
  // stop meanwhile, which takes shrink words off the skew.
  task automatic reset_lane_on_marker(input int l, input int c, input int early, input int shrink);
    wait_word_sent(l, 16 * c - 16);
    set_lane_reset(l, 1'b0);
    lane_skew[early] += shrink * WORD_PS;
    wait_word_sent(l, 16 * c);
    set_lane_reset(l, 1'b1);
    expect_restart($sformatf("lane %0d reset released on cell %0d, skew %0d", l, c, SKEW - shrink),
                   l == 0 ? 16 * c : -1, l == 1 ? 16 * c : -1);
  endtask

  // Lane 1, late by SKEW words, stops for 14 words, so lane 0's buffer
  // overflows with its marker of cell c unpaired, and lane 0 then stops as
  // long to bring the skew back. The overflow shows about 14 words after
  // lane 1 stops, at every depth. Lane 1 stops 12 words ahead of lane 0's
  // marker so that the marker goes in before lane 0 stops, and lane 0 runs
  // again before lane 1's marker comes. A marker that waits on a stopped lane
  // overflows its own buffer at depth 12.
  task automatic overflow_on_marker(input int c);
    int count;
    int cycles;
    wait_word_sent(0, 16 * c - 12);
    count = overflows;
    overflow_allowed = 1'b1;
    overflow_restarts = 1'b1;
    lane_skew[1] += 14 * WORD_PS;
    cycles = 0;
    while (overflows == count && cycles < 60) begin
      @(posedge clk_core);
      cycles++;
    end
    if (overflows == count) begin
      fail($sformatf("no overflow with lane 1 stopped before cell %0d", c));
    end
    lane_skew[0] += 14 * WORD_PS;
    overflow_allowed = 1'b0;
    overflow_restarts = 1'b0;
  endtask

  // Lane 1 is reset and comes back late by DEPTH - 1 words, with a gap that
  // leaves its buffer empty while lane 0's marker of cell c reaches the head.
  // The wait then starts with lane 1 holding nothing and lane 0 only its
  // marker, so the marker is given up after DEPTH - 7 words dropped on lane 1.
  // Lane 1 sends DEPTH - 6 words before its own marker, one more than that,
  // and the plane must align on cell c + 4. The pair is decided by word
  // counts alone, not by the synchronizers. Lane 0 pauses after its marker,
  // to keep clear of its full guard and to leave lane 1 late by SKEW words.
  task automatic marker_beyond_allowance(input int c);
    int dropped;
    dropped = DEPTH - 6;
    fork
      begin
        wait_word_sent(0, 16 * c - 56);
        rst_lane1_n = 1'b0;
        repeat (16) @(posedge clk_lane1);
        rst_lane1_n = 1'b1;
        beyond_expected = c + 4;
      end
      begin
        wait_word_sent(1, 16 * c - dropped - 1);
        if (lane0_next > 16 * c - 5) begin
          fail($sformatf("marker beyond the allowance: lane 1 too late before cell %0d", c));
        end
        lane_skew[1] = lane_skew[0] + (dropped + 5) * WORD_PS;
      end
      begin
        wait_word_sent(0, 16 * c);
        lane_skew[0] = lane_skew[1] - SKEW * WORD_PS;
      end
    join
  endtask

  task automatic reset_core(input int length = 16);
    @(posedge clk_core);
    #($urandom_range(0, 913));
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic check_aligned(input string name);
    if (state_aligned !== 1'b1) begin
      fail($sformatf("not aligned %s", name));
    end
  endtask

  initial begin
    int seed;
    int excess;
    int shrink;
    int beyond;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // words taken off the skew for the second reset on a marker
    shrink = seed < 3 ? 0 : 1 + (seed * 7) % SKEW;

    if (!$value$plusargs("excess=%d", excess)) begin
      excess = 6;
    end
    void'($urandom(seed));
    if (hash(128'd0, 16'd0, 8'h07) !== 8'd0 || hash(128'd0, 16'd0, 8'h2F) !== 8'd0) begin
      fail("hash reference");
    end
    make_cells();
    ctl_seed0 = 16'($urandom);
    ctl_seed1 = 16'($urandom);
    lane_skew[0] = 0.0;
    lane_skew[1] = SKEW * WORD_PS;
    lane0_valid = 1'b0;
    lane1_valid = 1'b0;
    lane0_am = 1'b0;
    lane1_am = 1'b0;

    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_lane0_n = 1'b1;
    rst_lane1_n = 1'b1;
    repeat (10) @(posedge clk_core);

    // A wrong restart ends the run at once, to keep the mutant runs short
    restart_cases();
    if (errors != 0) begin
      $error("BENCH FAIL: %0d errors in the restart cases", errors);
      $finish;
    end

    repeat (10) @(posedge clk_core);
    start_time = $realtime;
    sending = 1'b1;

    // lane 1 late by SKEW words, then each lane reset alone in mid-cell
    wait_word(1, 60, 7);
    check_aligned("before lane 1 reset");
    reset_lane(1);

    // lane 0 reset released on a marker, lane 1 late by SKEW words
    wait_word(0, 76, 0);
    check_aligned("before lane 0 reset on a marker");
    reset_lane_on_marker(0, 80, 0, 0);

    wait_word(0, 100, 3);
    check_aligned("before lane 0 reset");
    reset_lane(0);

    // overflow with lane 0's marker in its buffer, lane 1 late by SKEW words
    wait_word(0, 106, 0);
    check_aligned("before overflow on a marker");
    overflow_on_marker(108);

    // the stray marker on lane 1 pairs wrongly and overflows once
    wait_word(1, 120, 0);
    check_aligned("before stray marker");
    overflow_allowed = 1'b1;
    wait_word(0, 132, 0);
    overflow_allowed = 1'b0;

    // core reset in mid-cell, lane 0 late by SKEW words after it
    wait_word(0, 140, 9);
    check_aligned("before core reset");
    fork
      reset_core();
      begin
        #(3000.0);
        lane_skew[0] = lane_skew[1] + SKEW * WORD_PS;
      end
    join

    // Either lane's reset released on a marker, with lane 0 late by SKEW
    // words or fewer. The skew is restored once the plane is aligned.
    wait_word(0, 196, 0);
    check_aligned("before lane reset on a marker");
    reset_lane_on_marker(seed % 2, 200, 1, shrink);
    wait_word(0, 212, 0);
    lane_skew[0] += shrink * WORD_PS;

    // skew beyond the tolerance overflows, and the plane recovers after it
    wait_word(0, 220, 0);
    check_aligned("before excess skew");
    overflow_allowed = 1'b1;
    lane_skew[0] = lane_skew[1] + (SKEW + excess) * WORD_PS;
    wait_word(0, 300, 0);
    lane_skew[1] = lane_skew[0] - SKEW * WORD_PS;
    wait_word(0, 316, 0);
    overflow_allowed = 1'b0;

    // all three resets together, released in turn
    wait_word(0, 340, 5);
    check_aligned("before joint reset");
    fork
      reset_core();
      reset_lane(0);
      begin
        #(2000.0);
        reset_lane(1);
      end
    join

    // Resets of random choice, start and length follow each other closely,
    // so that they land in every step of the flush handshake and of the
    // following search, some of them after the plane is aligned again.
    for (int event_count = 0; event_count < 150; event_count++) begin
      int choice;
      choice = $urandom_range(1, 7);
      if (event_count % 10 == 9) begin
        #(real'($urandom_range(20000, 120000)));
      end else begin
        #(real'($urandom_range(0, 12000)));
      end
      fork
        if (choice[0]) reset_core($urandom_range(16, 24));
        if (choice[1]) reset_lane(0, $urandom_range(16, 24));
        if (choice[2]) begin
          #(real'($urandom_range(0, 3000)));
          reset_lane(1, $urandom_range(16, 24));
        end
      join
    end
    if (lane0_next > 16 * (CELLS - 24)) begin
      fail("random resets ran too long");
    end

    // a marker pair beyond the allowance, once the plane is aligned again
    beyond = 4 * (lane0_next / 64 + 4);
    if (beyond + 8 > CELLS) begin
      fail($sformatf("no room for a marker beyond the allowance on cell %0d", beyond));
    end else begin
      wait_word(0, beyond - 4, 0);
      check_aligned("before a marker beyond the allowance");
      marker_beyond_allowance(beyond);
    end

    while (lane0_next < WORDS || lane1_next < WORDS) begin
      @(posedge clk_core);
    end
    repeat (60) @(posedge clk_core);
    check_aligned("at the end");

    if (overflows == 0) begin
      fail("no overflow with excess skew");
    end
    if (header_errors != 3) begin
      fail($sformatf("%0d format errors reported, 3 expected", header_errors));
    end
    if (resyncs != 2) begin
      fail($sformatf("%0d resynchronisations reported, 2 expected", resyncs));
    end
    if (crc_errors != 4) begin
      fail($sformatf("%0d CRC errors reported, 4 sent", crc_errors));
    end
    if (beyond_expected >= 0) begin
      fail($sformatf("marker beyond the allowance: not aligned after cell %0d", beyond));
    end
    if (expected != CELLS) begin
      fail($sformatf("last cell %0d", expected - 1));
    end
    $display("restart aligned on cells%s", restart_cells);
    $display("marker beyond the allowance on cell %0d, aligned on cell %0d", beyond, beyond_found);
    $display("depth %0d skew %0d: %0d cells, %0d lost, %0d cut, %0d CRC errors, %0d overflows, %0d resyncs, latency %0.1f ps (%0.2f core cycles)",
             DEPTH, SKEW, cells_done, cells_lost, cells_cut, crc_errors, overflows, resyncs, latency_max, latency_max / CORE_PS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(30_000_000.0);
    $error("BENCH FAIL: time-out");
    $finish;
  end

endmodule
