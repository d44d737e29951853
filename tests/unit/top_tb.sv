// Unit testbench of the top's cell buffer side
`timescale 1ps/1ps

module top_tb;

  localparam int CELLS = 8192;
  localparam int CORE_HALF = 457;
  localparam int CFG_HALF = 2000;

  logic clk;
  logic clk_cfg;
  logic rst_n;
  logic rst_cfg_n;
  logic scan_en;

  initial begin
    clk = 1'b0;
    forever #(CORE_HALF) clk = !clk;
  end

  initial begin
    clk_cfg = 1'b0;
    forever #(CFG_HALF) clk_cfg = !clk_cfg;
  end

  // Plane stand-ins
  logic [3:0][127:0] cell_word;
  logic [3:0]        cell_valid;
  logic [3:0]        cell_sop;
  logic [3:0]        cell_eop;
  logic [3:0][15:0]  cell_group;
  logic [3:0][11:0]  cell_source;
  logic [3:0][11:0]  cell_seq;
  logic [3:0][7:0]   cell_flags;
  logic [3:0][7:0]   cell_h0;
  logic [3:0][7:0]   cell_h1;
  logic [3:0]        cell_crc_ok;

  // Engine stand-in
  logic              eng_ready;
  logic              eng_draining;
  logic [3:0]        desc_full;
  logic [3:0]        desc_valid;
  logic [3:0][6:0]   desc_ptr;
  logic [3:0][15:0]  desc_group;
  logic [3:0][11:0]  desc_source;
  logic [3:0][11:0]  desc_seq;
  logic [3:0][7:0]   desc_flags;
  logic [3:0][7:0]   desc_h0;
  logic [3:0][7:0]   desc_h1;
  logic [3:0]        desc_crc_ok;
  logic              rel_valid;
  logic [6:0]        rel_ptr;
  logic              rel_gap;
  logic              rel_ready;
  logic              drop_valid;
  logic [6:0]        drop_ptr;

  // Units
  logic [3:0]          alloc_valid;
  logic [3:0][6:0]     alloc_ptr;
  logic [3:0]          alloc_take;
  logic [3:0]          tag_valid;
  logic [3:0][6:0]     tag_ptr;
  logic [3:0]          tag_crc_ok;
  logic [3:0]          intake_free_valid;
  logic [3:0][6:0]     intake_free_ptr;
  logic [3:0][7:0]     grant;
  logic [3:0][7:0]     stage_valid;
  logic [3:0][7:0][7:0]   stage_row;
  logic [3:0][7:0][127:0] stage_data;
  logic [7:0]          intake_noroom;
  logic                read_half;
  logic                rd_en;
  logic [7:0]          rd_row;
  logic [511:0]        rd_data;
  logic [6:0]          look_ptr;
  logic [1:0]          look_plane;
  logic                look_crc_ok;
  logic                egress_free_valid;
  logic [6:0]          egress_free_ptr;
  logic [7:0]          free_count;
  logic [3:0][7:0]     charge;
  logic [7:0]          ram_ce;
  logic [7:0]          ram_we;
  logic [7:0][7:0]     ram_addr;
  logic [7:0][127:0]   ram_wdata;
  logic [7:0][127:0]   ram_rdata;
  logic [511:0]        egress_tdata;
  logic                egress_tvalid;
  logic                egress_tlast;
  logic [51:0]         egress_tuser;
  logic                egress_tready;
  logic                egress_stalled;
  logic                cell_sent;

  for (genvar p = 0; p < 4; p++) begin : g_intake
    cresset_intake u_intake (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .cell_word     (cell_word[p]),
      .cell_valid    (cell_valid[p]),
      .cell_sop      (cell_sop[p]),
      .cell_group    (cell_group[p]),
      .cell_source   (cell_source[p]),
      .cell_seq      (cell_seq[p]),
      .cell_flags    (cell_flags[p]),
      .cell_h0       (cell_h0[p]),
      .cell_h1       (cell_h1[p]),
      .cell_crc_ok   (cell_crc_ok[p]),
      .aligned       (1'b1),
      .alloc_valid   (alloc_valid[p]),
      .alloc_ptr     (alloc_ptr[p]),
      .alloc_take    (alloc_take[p]),
      .tag_valid     (tag_valid[p]),
      .tag_ptr       (tag_ptr[p]),
      .tag_crc_ok    (tag_crc_ok[p]),
      .free_valid    (intake_free_valid[p]),
      .free_ptr      (intake_free_ptr[p]),
      .grant         (grant[p]),
      .stage_valid   (stage_valid[p]),
      .stage_row     (stage_row[p]),
      .stage_data    (stage_data[p]),
      .eng_ready     (eng_ready),
      .desc_full     (desc_full[p]),
      .desc_valid    (desc_valid[p]),
      .desc_ptr      (desc_ptr[p]),
      .desc_group    (desc_group[p]),
      .desc_source   (desc_source[p]),
      .desc_seq      (desc_seq[p]),
      .desc_flags    (desc_flags[p]),
      .desc_h0       (desc_h0[p]),
      .desc_h1       (desc_h1[p]),
      .desc_crc_ok   (desc_crc_ok[p]),
      .noroom_arrive (intake_noroom[2*p]),
      .noroom_refuse (intake_noroom[2*p + 1])
    );
  end

  cresset_free_list u_free_list (
    .clk               (clk),
    .rst_n             (rst_n),
    .alloc_valid       (alloc_valid),
    .alloc_ptr         (alloc_ptr),
    .alloc_take        (alloc_take),
    .tag_valid         (tag_valid),
    .tag_ptr           (tag_ptr),
    .tag_crc_ok        (tag_crc_ok),
    .drop_valid        (drop_valid),
    .drop_ptr          (drop_ptr),
    .intake_free_valid (intake_free_valid),
    .intake_free_ptr   (intake_free_ptr),
    .egress_free_valid (egress_free_valid),
    .egress_free_ptr   (egress_free_ptr),
    .look_ptr          (look_ptr),
    .look_plane        (look_plane),
    .look_crc_ok       (look_crc_ok),
    .free_count        (free_count),
    .charge            (charge)
  );

  cresset_cell_buffer u_cell_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid),
    .stage_row   (stage_row),
    .stage_data  (stage_data),
    .grant       (grant),
    .read_half   (read_half),
    .rd_en       (rd_en),
    .rd_row      (rd_row),
    .rd_data     (rd_data),
    .ram_ce      (ram_ce),
    .ram_we      (ram_we),
    .ram_addr    (ram_addr),
    .ram_wdata   (ram_wdata),
    .ram_rdata   (ram_rdata)
  );

  for (genvar m = 0; m < 8; m++) begin : g_ram
    cresset_sram_256x128 u_cell_ram (
      .clk   (clk),
      .ce    (ram_ce[m]),
      .we    (ram_we[m]),
      .addr  (ram_addr[m]),
      .wdata (ram_wdata[m]),
      .rdata (ram_rdata[m])
    );
  end

  cresset_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rel_valid      (rel_valid),
    .rel_ptr        (rel_ptr),
    .rel_gap        (rel_gap),
    .rel_ready      (rel_ready),
    .read_half      (read_half),
    .rd_en          (rd_en),
    .rd_row         (rd_row),
    .rd_data        (rd_data),
    .look_ptr       (look_ptr),
    .look_plane     (look_plane),
    .look_crc_ok    (look_crc_ok),
    .free_valid     (egress_free_valid),
    .free_ptr       (egress_free_ptr),
    .egress_tdata   (egress_tdata),
    .egress_tvalid  (egress_tvalid),
    .egress_tlast   (egress_tlast),
    .egress_tuser   (egress_tuser),
    .egress_tready  (egress_tready),
    .egress_stalled (egress_stalled),
    .cell_sent      (cell_sent)
  );

  // Register port and status
  logic        cfg_req;
  logic        cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        ctl_table_enable;
  logic [15:0] ctl_seed0;
  logic [15:0] ctl_seed1;
  logic [6:0]  ctl_age_time;
  logic [6:0]  ctl_hold_time;
  logic [5:0]  warn_threshold;
  logic [5:0]  busy_threshold;
  logic [3:0]  plane_aligned;
  logic [3:0]  plane_link_down;
  logic [3:0]  plane_overflow;
  logic [3:0]  plane_cell;
  logic [3:0]  plane_crc_err;
  logic [3:0][3:0] status;
  logic        busy_any;

  assign plane_cell = cell_valid & cell_eop;
  assign plane_crc_err = cell_valid & cell_eop & ~cell_crc_ok;

  logic cfg_rst_n;

  cresset_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (cfg_rst_n)
  );

  cresset_regs u_regs (
    .clk_core         (clk),
    .rst_core_n       (rst_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (cfg_rst_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .ctl_table_enable (ctl_table_enable),
    .ctl_seed0        (ctl_seed0),
    .ctl_seed1        (ctl_seed1),
    .ctl_age_time     (ctl_age_time),
    .ctl_hold_time    (ctl_hold_time),
    .warn_threshold   (warn_threshold),
    .busy_threshold   (busy_threshold),
    .eng_ready        (eng_ready),
    .eng_draining     (eng_draining),
    .plane_aligned    (plane_aligned),
    .plane_overflow   (plane_overflow),
    .plane_resync     (4'd0),
    .plane_hdr_err    (4'd0),
    .plane_cell       (plane_cell),
    .plane_crc_err    (plane_crc_err),
    .cell_sent        (cell_sent),
    .cnt_late         (1'b0),
    .cnt_dup          (1'b0),
    .cnt_noroom       (1'b0),
    .cnt_lost_valid   (1'b0),
    .cnt_lost_amount  (12'd0),
    .intake_noroom    (intake_noroom),
    .free_count       (free_count),
    .charge           (charge)
  );

  cresset_status u_status (
    .clk             (clk),
    .rst_n           (rst_n),
    .plane_link_down (plane_link_down),
    .plane_aligned   (plane_aligned),
    .charge          (charge),
    .warn_threshold  (warn_threshold),
    .busy_threshold  (busy_threshold),
    .eng_ready       (eng_ready),
    .status          (status),
    .busy_any        (busy_any)
  );

  // Test knobs
  int  word_pct;
  int  gap_pct;
  bit  planes_on;
  int  full_pct;
  int  drop_pct;
  int  release_pct;
  bit  release_hold;
  int  ready_pct;
  int  errors;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %t %s", $time, what);
  endtask

  // Cells sent by the planes
  logic [127:0] sent_word [CELLS][16];
  bit           sent_crc_ok [CELLS];
  int           sent_plane [CELLS];
  int           next_cell;

  int  plane_cell_id [4];
  int  plane_word [4];
  bit  plane_busy [4];
  int  cells_from_plane;

  function automatic logic [127:0] make_word(input int id, input int w, input int p);
    logic [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    if (w == 0) begin
      value[7:0] = 8'h5C;
      value[15:8] = 8'($urandom);
      value[31:16] = 16'(id);
      value[43:32] = 12'($urandom);
      value[59:48] = 12'(id * 7 + p);
    end else begin
      value[15:0] = 16'(id);
      value[19:16] = 4'(w);
    end
    return value;
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      cell_valid[p] <= 1'b0;
      cell_sop[p] <= 1'b0;
      cell_eop[p] <= 1'b0;
      if (!rst_n) begin
        plane_busy[p] = 1'b0;
      end else if (plane_busy[p]) begin
        if ($urandom_range(99) < word_pct) begin
          int id;
          id = plane_cell_id[p];
          cell_valid[p] <= 1'b1;
          cell_word[p] <= sent_word[id][plane_word[p]];
          cell_eop[p] <= (plane_word[p] == 15);
          cell_crc_ok[p] <= (plane_word[p] == 15) ? sent_crc_ok[id] : 1'($urandom);
          plane_word[p]++;
          if (plane_word[p] == 16) begin
            plane_busy[p] = 1'b0;
          end
        end
      end else if (planes_on && next_cell < CELLS && $urandom_range(99) >= gap_pct) begin
        int id;
        id = next_cell;
        next_cell++;
        cells_from_plane++;
        for (int w = 0; w < 16; w++) begin
          sent_word[id][w] = make_word(id, w, p);
        end
        sent_crc_ok[id] = ($urandom_range(9) != 0);
        sent_plane[id] = p;
        plane_cell_id[p] = id;
        plane_word[p] = 1;
        plane_busy[p] = 1'b1;
        cell_valid[p] <= 1'b1;
        cell_sop[p] <= 1'b1;
        cell_word[p] <= sent_word[id][0];
        cell_group[p] <= sent_word[id][0][31:16];
        cell_source[p] <= sent_word[id][0][43:32];
        cell_seq[p] <= sent_word[id][0][59:48];
        cell_flags[p] <= sent_word[id][0][15:8];
        cell_h0[p] <= 8'($urandom);
        cell_h1[p] <= 8'($urandom);
        cell_crc_ok[p] <= 1'($urandom);
      end
    end
  end

  // Pointer ownership
  bit owned [128];
  int owner_cell [128];
  int taken_cells;
  int noroom_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (alloc_take[p]) begin
          if (owned[alloc_ptr[p]]) fail($sformatf("pointer %0d taken twice", alloc_ptr[p]));
          owned[alloc_ptr[p]] = 1'b1;
          taken_cells++;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (intake_free_valid[p]) begin
          if (!owned[intake_free_ptr[p]]) fail($sformatf("intake %0d frees free pointer %0d", p, intake_free_ptr[p]));
          owned[intake_free_ptr[p]] = 1'b0;
        end
      end
      if (drop_valid) begin
        if (!owned[drop_ptr]) fail($sformatf("drop of free pointer %0d", drop_ptr));
        owned[drop_ptr] = 1'b0;
      end
      if (egress_free_valid) begin
        if (!owned[egress_free_ptr]) fail($sformatf("egress frees free pointer %0d", egress_free_ptr));
        owned[egress_free_ptr] = 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        noroom_seen += int'(intake_noroom[i]);
      end
    end
  end

  // Every word of a cell is in its SRAM before the descriptor is offered
  longint cycle;
  longint take_cycle [128];
  longint write_cycle [8][256];

  always @(posedge clk) begin
    cycle++;
    for (int m = 0; m < 8; m++) begin
      if (ram_ce[m] && ram_we[m]) begin
        write_cycle[m][ram_addr[m]] = cycle;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (alloc_take[p]) begin
        take_cycle[alloc_ptr[p]] = cycle;
      end
      if (desc_valid[p]) begin
        for (int w = 0; w < 16; w++) begin
          if (write_cycle[w % 8][2 * desc_ptr[p] + w / 8] <= take_cycle[desc_ptr[p]]) begin
            fail($sformatf("descriptor of pointer %0d before word %0d was written", desc_ptr[p], w));
          end
        end
      end
    end
  end

  // Engine stand-in: takes descriptors, then releases or drops them in random order
  int held [$];
  int release_order [$];
  bit release_gap [$];
  int accepted;
  int dropped;

  always @(posedge clk) begin
    drop_valid <= 1'b0;
    if (!rst_n) begin
      rel_valid <= 1'b0;
      desc_full <= 4'd0;
      held.delete();
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (desc_valid[p] && !eng_ready) fail($sformatf("descriptor of plane %0d while the engine is not ready", p));
        if (desc_valid[p] && !desc_full[p]) begin
          int id;
          id = int'(desc_group[p]);
          if (sent_plane[id] != p) fail($sformatf("descriptor of cell %0d on plane %0d", id, p));
          if (desc_source[p] != sent_word[id][0][43:32] || desc_seq[p] != sent_word[id][0][59:48]
              || desc_flags[p] != sent_word[id][0][15:8] || desc_crc_ok[p] != sent_crc_ok[id]) begin
            fail($sformatf("descriptor fields of cell %0d", id));
          end
          if (!owned[desc_ptr[p]]) fail($sformatf("descriptor with free pointer %0d", desc_ptr[p]));
          owner_cell[desc_ptr[p]] = id;
          held.push_back(int'(desc_ptr[p]));
          accepted++;
        end
        desc_full[p] <= ($urandom_range(99) < full_pct);
      end
      if (rel_valid && rel_ready) begin
        release_order.push_back(owner_cell[rel_ptr]);
        release_gap.push_back(rel_gap);
        rel_valid <= 1'b0;
      end
      if ((!rel_valid || rel_ready) && held.size() > 0 && !release_hold && $urandom_range(99) < release_pct) begin
        int pick;
        int ptr;
        pick = $urandom_range(held.size() - 1);
        ptr = held[pick];
        held.delete(pick);
        if ($urandom_range(99) < drop_pct) begin
          drop_valid <= 1'b1;
          drop_ptr <= 7'(ptr);
          dropped++;
        end else begin
          rel_valid <= 1'b1;
          rel_ptr <= 7'(ptr);
          rel_gap <= 1'($urandom);
        end
      end
    end
  end

  // Egress checker
  int beat;
  int cells_out;
  int beats_out;
  logic rst_n_q;

  always @(posedge clk) begin
    egress_tready <= ($urandom_range(99) < ready_pct);
    rst_n_q <= rst_n;
    if (!rst_n) begin
      beat = 0;
      release_order.delete();
      release_gap.delete();
      if (!rst_n_q && egress_tvalid) fail("egress_tvalid during reset");
    end else if (egress_tvalid && egress_tready) begin
      if (release_order.size() == 0) begin
        fail("beat with no released cell");
      end else begin
        int id;
        logic [511:0] expect_data;
        logic [51:0] expect_user;
        id = release_order[0];
        expect_data = {sent_word[id][4*beat + 3], sent_word[id][4*beat + 2], sent_word[id][4*beat + 1], sent_word[id][4*beat]};
        expect_user = {release_gap[0], 2'(sent_plane[id]), !sent_crc_ok[id], sent_word[id][0][15:8],
                       sent_word[id][0][59:48], sent_word[id][0][43:32], sent_word[id][0][31:16]};
        if (egress_tdata !== expect_data) fail($sformatf("beat %0d of cell %0d data", beat, id));
        if (egress_tuser !== expect_user) fail($sformatf("beat %0d of cell %0d tuser %h, expected %h", beat, id, egress_tuser, expect_user));
        if (egress_tlast !== (beat == 3)) fail($sformatf("beat %0d of cell %0d tlast", beat, id));
        beats_out++;
        beat++;
        if (beat == 4) begin
          beat = 0;
          cells_out++;
          void'(release_order.pop_front());
          void'(release_gap.pop_front());
        end
      end
    end
  end

  // AXI4-Stream rule: a beat offered stays until taken
  logic         last_valid;
  logic         last_ready;
  logic [564:0] last_beat;

  always @(posedge clk) begin
    if (rst_n && last_valid && !last_ready) begin
      if (!egress_tvalid) fail("egress_tvalid fell before the beat was taken");
      if ({egress_tlast, egress_tuser, egress_tdata} !== last_beat) fail("egress beat changed while stalled");
    end
    last_valid <= egress_tvalid & rst_n;
    last_ready <= egress_tready;
    last_beat <= {egress_tlast, egress_tuser, egress_tdata};
  end

  always @(posedge clk) begin
    if (rst_n && egress_stalled !== (egress_tvalid & !egress_tready)) fail("egress_stalled");
  end

  // Status: the code follows the inputs of the cycle before
  logic [3:0][3:0] expect_status;

  always @(posedge clk) begin
    if (rst_n) begin
      if (status !== expect_status) fail($sformatf("status %h, expected %h", status, expect_status));
      if (busy_any !== (status[0] == 4'b0100 || status[1] == 4'b0100 || status[2] == 4'b0100 || status[3] == 4'b0100)) fail("busy_any");
    end
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) expect_status[p] <= 4'b0100;
      else if (plane_link_down[p]) expect_status[p] <= 4'b1100;
      else if (!plane_aligned[p]) expect_status[p] <= 4'b0010;
      else if (!eng_ready || charge[p] >= 8'(busy_threshold)) expect_status[p] <= 4'b0100;
      else if (charge[p] >= 8'(warn_threshold)) expect_status[p] <= 4'b0001;
      else expect_status[p] <= 4'b1000;
    end
  end

  // Full-rate window
  int run_cycles;
  int run_beats;
  bit measure;

  always @(posedge clk) begin
    if (measure) begin
      run_cycles++;
      run_beats += int'(egress_tvalid && egress_tready);
    end
  end

  // Register port
  task automatic cfg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] value);
    int wait_cycles;
    @(posedge clk_cfg);
    cfg_we <= write;
    cfg_addr <= addr;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 100);
    if (!cfg_ack) fail($sformatf("no cfg_ack for address %h", addr));
    value = cfg_rdata;
    cfg_req <= 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge clk_cfg);
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 100);
    if (cfg_ack) fail("cfg_ack stuck high");
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] value);
    cfg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
  endtask

  task automatic cfg_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    cfg_read(addr, got);
    if (got !== value) fail($sformatf("%s: address %h reads %h, expected %h", what, addr, got, value));
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input string what);
    int guard;
    planes_on = 1'b0;
    release_hold = 1'b0;
    release_pct = 60;
    guard = 0;
    while ((plane_busy[0] || plane_busy[1] || plane_busy[2] || plane_busy[3] || held.size() > 0
            || rel_valid || release_order.size() > 0) && guard < 40000) begin
      cycles(1);
      guard++;
    end
    cycles(40);
    for (int i = 0; i < 128; i++) begin
      if (owned[i]) fail($sformatf("%s: pointer %0d still owned", what, i));
    end
    if (free_count != 8'd128) fail($sformatf("%s: free count %0d", what, free_count));
    if (charge != '0) fail($sformatf("%s: charges %h", what, charge));
    if (u_free_list.free_map != ~(128'(1) << alloc_ptr[0] | 128'(1) << alloc_ptr[1] | 128'(1) << alloc_ptr[2] | 128'(1) << alloc_ptr[3])
        || alloc_valid != 4'hF) begin
      fail($sformatf("%s: free map and prefetch disagree", what));
    end
  endtask

  task automatic reset_models();
    for (int i = 0; i < 128; i++) owned[i] = 1'b0;
  endtask

  logic [31:0] value;
  int          cells_before;
  int          noroom_before;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 16'd0;
    cfg_wdata = 32'd0;
    eng_ready = 1'b0;
    eng_draining = 1'b0;
    plane_aligned = 4'hF;
    plane_link_down = 4'h0;
    plane_overflow = 4'h0;
    planes_on = 1'b0;
    word_pct = 100;
    gap_pct = 0;
    full_pct = 0;
    drop_pct = 0;
    release_pct = 100;
    release_hold = 1'b0;
    ready_pct = 100;
    measure = 1'b0;
    next_cell = 0;
    cycles(20);
    rst_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    cycles(20);
    eng_ready <= 1'b1;

    // Registers after reset
    cfg_expect(16'h0000, 32'hC2E5_0001, "ID");
    cfg_expect(16'h0004, 32'h0000_0001, "CTRL");
    cfg_expect(16'h000C, 32'h5A5A_0000, "SEED");
    cfg_expect(16'h0010, 32'h0000_0F0A, "THRESH");
    cfg_expect(16'h0014, 32'h0000_2010, "TIMES");
    cfg_expect(16'h0074, 32'd128, "FREE");
    cfg_expect(16'h0078, 32'd0, "CHARGE");
    cfg_expect(16'h0002, 32'd0, "unaligned address");
    cfg_write(16'h0010, 32'h0000_2314);
    cfg_expect(16'h0010, 32'h0000_2314, "THRESH written");
    cfg_write(16'h000C, 32'h1234_5678);
    cfg_expect(16'h000C, 32'h5A5A_0000, "SEED while enabled");

    // Back-to-back cells, full rate out
    $display("phase full rate");
    planes_on = 1'b1;
    release_hold = 1'b1;
    cycles(400);
    release_hold = 1'b0;
    cycles(50);
    measure = 1'b1;
    cycles(300);
    measure = 1'b0;
    if (run_beats != run_cycles) fail($sformatf("full rate: %0d beats in %0d cycles", run_beats, run_cycles));
    $display("full rate: %0d beats in %0d cycles", run_beats, run_cycles);
    drain("full rate");

    // Random gaps, back-pressure, refusals and drops
    $display("phase random");
    word_pct = 80;
    gap_pct = 60;
    full_pct = 10;
    drop_pct = 15;
    release_pct = 30;
    ready_pct = 50;
    planes_on = 1'b1;
    cycles(6000);
    ready_pct = 20;
    cycles(3000);
    ready_pct = 90;
    cycles(3000);
    drain("random");

    // Engine not ready: every cell returns its pointer at the hand-off
    $display("phase engine not ready");
    full_pct = 0;
    drop_pct = 0;
    word_pct = 100;
    gap_pct = 0;
    cells_before = accepted;
    noroom_before = noroom_seen;
    eng_ready <= 1'b0;
    planes_on = 1'b1;
    cycles(500);
    planes_on = 1'b0;
    cycles(40);
    eng_ready <= 1'b1;
    if (accepted != cells_before) fail("descriptor taken while the engine was not ready");
    if (noroom_seen - noroom_before < 100) fail("cells not counted while the engine was not ready");
    drain("engine not ready");

    // Free list empty: the engine holds every cell
    $display("phase no pointer");
    release_hold = 1'b1;
    ready_pct = 100;
    noroom_before = noroom_seen;
    planes_on = 1'b1;
    cycles(1500);
    if (free_count != 8'd0) fail($sformatf("free list not empty: %0d", free_count));
    if (noroom_seen == noroom_before) fail("no cell dropped for lack of a pointer");
    cfg_read(16'h0078, value);
    if (value[7:0] + value[15:8] + value[23:16] + value[31:24] != 128) fail($sformatf("CHARGE %h", value));
    drain("no pointer");

    // Status priorities
    plane_link_down <= 4'b0001;
    plane_aligned <= 4'b1101;
    cycles(4);
    plane_link_down <= 4'b0000;
    plane_aligned <= 4'b1111;

    // Counters against the bench
    cfg_read(16'h0060, value);
    if (value != 32'(cells_out)) fail($sformatf("CNT_OUT %0d, bench %0d", value, cells_out));
    cfg_read(16'h0070, value);
    if (value != 32'(noroom_seen > 65535 ? 65535 : noroom_seen)) fail($sformatf("CNT_NOROOM %0d, bench %0d", value, noroom_seen));
    cfg_write(16'h0060, 32'd0);
    cfg_expect(16'h0060, 32'd0, "CNT_OUT cleared");
    cfg_expect(16'h0074, 32'd128, "FREE after traffic");
    cfg_expect(16'h0078, 32'd0, "CHARGE after traffic");

    // Seed only while the table is disabled and drained
    cfg_write(16'h0004, 32'd0);
    eng_ready <= 1'b0;
    cfg_write(16'h000C, 32'h1234_5678);
    cfg_expect(16'h000C, 32'h1234_5678, "SEED while disabled");
    if (ctl_seed0 != 16'h5678 || ctl_seed1 != 16'h1234) fail("seed outputs");
    cfg_write(16'h0004, 32'd1);
    eng_ready <= 1'b1;

    // Overflow seen, write one to clear
    @(posedge clk);
    plane_overflow <= 4'b0100;
    @(posedge clk);
    plane_overflow <= 4'b0000;
    cfg_expect(16'h0008, 32'h0000_04F1, "STATE overflow seen");
    cfg_write(16'h0008, 32'h0000_0F00);
    cfg_expect(16'h0008, 32'h0000_00F1, "STATE cleared");

    // cfg reset with a request held high: no acknowledge until it falls
    @(posedge clk_cfg);
    cfg_we <= 1'b0;
    cfg_addr <= 16'h0000;
    cfg_req <= 1'b1;
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (4) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    repeat (30) begin
      @(posedge clk_cfg);
      if (cfg_ack) fail("cfg_ack for a request held across a cfg reset");
    end
    cfg_req <= 1'b0;
    repeat (10) @(posedge clk_cfg);
    cfg_expect(16'h0000, 32'hC2E5_0001, "ID after cfg reset");

    // A request raised in the first cycle after the cfg reset pin rises
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (4) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    cfg_expect(16'h0000, 32'hC2E5_0001, "ID in the first access after cfg reset");

    // Core reset in mid-traffic
    $display("phase core reset");
    word_pct = 90;
    gap_pct = 20;
    release_pct = 40;
    ready_pct = 70;
    planes_on = 1'b1;
    cycles(777);
    rst_n <= 1'b0;
    cycles(16);
    reset_models();
    rst_n <= 1'b1;
    cycles(1500);
    drain("core reset");
    cfg_expect(16'h0010, 32'h0000_0F0A, "THRESH after core reset");

    $display("cells sent %0d, out %0d, dropped by the engine %0d, no room %0d", next_cell, cells_out, dropped, noroom_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(300_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
