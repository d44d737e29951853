// Context engine: looks up the flow of each finished cell in the context
// table (two candidate rows of four contexts in the context SRAMs, and a
// 16-entry CAM), judges the cell against the flow's reorder window and
// writes the context back. An op issues at most once in three cycles and
// runs A (issue), R0 and R1 (read rows h0 and h1), C0 and C1 (registered
// data, compare and forward), U (update) and W (write). Each read is
// corrected by the latest write to its bank and row and the latest CAM
// write, whatever their key, so the loop from one op's update to the next
// op's compare is closed without a stall. Idle slots serve the aging walk
// and relocation of CAM flows; a drain and the clear walk empty the table.
module cresset_ctx_engine (
  input  logic                  clk,
  input  logic                  rst_n,

  // descriptors from the intakes
  input  logic [3:0]            desc_valid,
  input  logic [3:0][6:0]       desc_ptr,
  input  logic [3:0][15:0]      desc_group,
  input  logic [3:0][11:0]      desc_source,
  input  logic [3:0][11:0]      desc_seq,
  input  logic [3:0][7:0]       desc_flags,
  input  logic [3:0][7:0]       desc_h0,
  input  logic [3:0][7:0]       desc_h1,
  input  logic [3:0]            desc_crc_ok,
  output logic [3:0]            desc_full,

  // releases and drops
  output logic                  rel_valid,
  output logic [6:0]            rel_ptr,
  output logic                  rel_gap,
  input  logic                  rel_ready,
  output logic                  drop_valid,
  output logic [6:0]            drop_ptr,

  // state and counters
  output logic                  eng_ready,
  output logic                  eng_draining,
  output logic                  cnt_late,
  output logic                  cnt_dup,
  output logic                  cnt_noroom,
  output logic                  cnt_lost_valid,
  output logic [11:0]           cnt_lost_amount,

  // settings
  input  logic                  ctl_table_enable,
  input  logic [6:0]            ctl_age_time,
  input  logic [6:0]            ctl_hold_time,
  input  logic                  busy_any,
  input  logic                  egress_stalled,

  // context and reorder SRAMs
  output logic [3:0]            ctx_ram_ce,
  output logic [3:0]            ctx_ram_we,
  output logic [31:0]           ctx_ram_addr,
  output logic [255:0]          ctx_ram_wdata,
  input  logic [255:0]          ctx_ram_rdata,
  output logic [3:0]            rob_ram_ce,
  output logic [3:0]            rob_ram_we,
  output logic [31:0]           rob_ram_addr,
  output logic [255:0]          rob_ram_wdata,
  input  logic [255:0]          rob_ram_rdata
);

  // context word
  localparam int VALID = 63;
  localparam int IN_SEQ = 62;
  localparam int PENDING = 61;
  localparam int KEY_LO = 33;
  localparam int EXP_LO = 21;
  localparam int ALT_LO = 13;

  // op kinds
  localparam logic [3:0] K_LOOKUP = 4'd0;
  localparam logic [3:0] K_AGE_ROW = 4'd1;
  localparam logic [3:0] K_AGE_CAM = 4'd2;
  localparam logic [3:0] K_MOVE_FIRST = 4'd3;
  localparam logic [3:0] K_MOVE_SECOND = 4'd4;
  localparam logic [3:0] K_FLUSH_ROW = 4'd5;
  localparam logic [3:0] K_FLUSH_CAM = 4'd6;
  localparam logic [3:0] K_EXPIRE_ROW = 4'd7;
  localparam logic [3:0] K_EXPIRE_CAM = 4'd8;

  // modes
  localparam logic [2:0] M_CLEAR = 3'd0;
  localparam logic [2:0] M_READY = 3'd1;
  localparam logic [2:0] M_DRAIN = 3'd2;
  localparam logic [2:0] M_FLUSH = 3'd3;
  localparam logic [2:0] M_SETTLE = 3'd4;
  localparam logic [2:0] M_OFF = 3'd5;

  // After this many slots of lookups and relocation the next maintenance
  // slot goes to the aging walk, so that the walk visits every row within a
  // bounded time at full load. A relocation burst counts three slots, its
  // two steps and the wait for the first one's choice.
  localparam logic [2:0] LOOKUPS_PER_STEP = 3'd4;
  localparam logic [2:0] BURST_SLOTS = 3'd3;

  // Field helpers

  function automatic logic [27:0] ctx_key(input logic [63:0] c);
    return c[KEY_LO+27:KEY_LO];
  endfunction

  function automatic logic [11:0] ctx_exp(input logic [63:0] c);
    return c[EXP_LO+11:EXP_LO];
  endfunction

  function automatic logic [7:0] ctx_alt(input logic [63:0] c);
    return c[ALT_LO+7:ALT_LO];
  endfunction

  function automatic logic [7:0] win_valid(input logic [63:0] w);
    logic [7:0] v;
    for (int s = 0; s < 8; s++) begin
      v[s] = w[8*s+7];
    end
    return v;
  endfunction

  // Descriptor queues, one per plane, and their arrival order

  logic [3:0]       accept;
  logic [3:0][64:0] desc_word;
  logic [3:0][64:0] queue_head;
  logic [3:0]       queue_almost_full;
  logic [3:0]       queue_full;
  logic [3:0]       queue_pop;
  logic [2:0]       mode;
  logic [2:0]       mode_next;

  assign accept = desc_valid & ~desc_full;

  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign desc_word[p] = {desc_crc_ok[p], desc_flags[p][0], desc_h1[p], desc_h0[p],
                           desc_seq[p], desc_group[p], desc_source[p], desc_ptr[p]};

    cresset_ctx_queue #(.WIDTH(65)) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (accept[p]),
      .push_data   (desc_word[p]),
      .pop         (queue_pop[p]),
      .head        (queue_head[p]),
      .almost_full (queue_almost_full[p]),
      .full        (queue_full[p])
    );
  end

  // Cells of one flow are taken in the order in which they finished, and
  // planes finishing in the same cycle in plane order. The order queue holds
  // the plane of every queued descriptor.
  logic [15:0][1:0] order;
  logic [3:0]       order_head;
  logic [3:0]       order_tail;
  logic [4:0]       order_count;
  logic             order_pop;
  logic [1:0]       head_plane;
  logic [2:0]       accept_count;

  assign head_plane = order[order_head];

  always_comb begin
    accept_count = 3'd0;
    for (int p = 0; p < 4; p++) begin
      accept_count = accept_count + {2'd0, accept[p]};
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] slot;
    slot = order_tail;
    for (int p = 0; p < 4; p++) begin
      if (accept[p]) begin
        order[slot] <= p[1:0];
        slot = slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_count <= 5'd0;
    end else begin
      order_tail <= order_tail + {1'b0, accept_count};
      if (order_pop) begin
        order_head <= order_head + 4'd1;
      end
      order_count <= order_count + {2'd0, accept_count} - {4'd0, order_pop};
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      queue_pop[p] = order_pop & (head_plane == p[1:0]);
    end
  end

  // desc_full is a flop: the queue is full, or the engine takes nothing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_full <= 4'hF;
    end else begin
      for (int p = 0; p < 4; p++) begin
        desc_full[p] <= (mode_next != M_READY)
                        | (queue_full[p] & !queue_pop[p])
                        | (queue_almost_full[p] & accept[p] & !queue_pop[p]);
      end
    end
  end

  // Time bases. Hold time counts 64-cycle units except while egress is
  // stalled. Aging counts 1,024-cycle units and stops both while a plane is
  // Busy and while egress is stalled, so that an 8-bit age stamp cannot wrap
  // past its limit during a back-pressure stall of any length.
  logic [5:0]  hold_prescale;
  logic [7:0]  hold_now;
  logic [9:0]  age_prescale;
  logic [7:0]  age_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_prescale <= 6'd0;
      hold_now <= 8'd0;
      age_prescale <= 10'd0;
      age_now <= 8'd0;
    end else begin
      if (!egress_stalled) begin
        hold_prescale <= hold_prescale + 6'd1;
        if (hold_prescale == 6'd63) begin
          hold_now <= hold_now + 8'd1;
        end
      end
      if (!busy_any & !egress_stalled) begin
        age_prescale <= age_prescale + 10'd1;
        if (age_prescale == 10'd1023) begin
          age_now <= age_now + 8'd1;
        end
      end
    end
  end

  // CAM with its windows in flops. Each entry keeps its flow's h0 beside
  // the context word, whose alternate-row field holds h1.
  logic [15:0][63:0] cam_ctx;
  logic [15:0][63:0] cam_win;
  logic [15:0][7:0]  cam_row0;
  logic [15:0]       cam_valid;

  // Pipeline heads: what each stage's op is
  typedef struct packed {
    logic [3:0]  kind;
    logic [27:0] key;
    logic [11:0] seq;
    logic [6:0]  ptr;
    logic        start;
    logic        crc_ok;
    logic [7:0]  row0;
    logic [7:0]  row1;
    logic [1:0]  bank;
    logic [3:0]  cam;
  } head_t;

  logic  r0_valid;
  logic  r1_valid;
  logic  c0_valid;
  logic  c1_valid;
  logic  u_valid;
  logic  w_valid;
  head_t a_head;
  head_t r0_head;
  head_t r1_head;
  head_t c0_head;
  head_t c1_head;
  head_t u_head;

  function automatic logic reads_rows(input logic [3:0] kind);
    return (kind != K_AGE_CAM) & (kind != K_FLUSH_CAM) & (kind != K_EXPIRE_CAM);
  endfunction

  function automatic logic reads_row1(input logic [3:0] kind);
    return (kind == K_LOOKUP) | (kind == K_MOVE_FIRST) | (kind == K_MOVE_SECOND);
  endfunction

  function automatic logic by_index(input logic [3:0] kind);
    return (kind != K_LOOKUP) & (kind != K_AGE_ROW) & (kind != K_FLUSH_ROW) & (kind != K_EXPIRE_ROW);
  endfunction

  // Issue (A)

  logic [1:0] job_count;
  logic       may_issue;
  logic       issue;
  logic       burst;
  logic       second_ready;
  head_t      second_head;
  logic [2:0] lookups_in_row;
  logic       move_turn;
  logic [8:0] walk;
  logic [3:0] move_ptr;
  logic [10:0] flush_index;
  logic [8:0] clear_row;
  logic       pipe_empty;
  logic       cam_any;
  logic [3:0] move_index;
  logic       take_lookup;
  logic       take_second;
  logic       take_maint;
  logic       take_flush;
  logic       maint_move;
  logic [64:0] lookup_desc;

  // An op issues three cycles after the previous one, or once that one is
  // in W, so that reads never meet a write; and only while the release
  // queue has room for the job of every op in flight.
  assign may_issue = !r0_valid & !r1_valid & !c1_valid & !u_valid
                     & ({1'b0, job_count} + {2'd0, c0_valid} < 3'd3);
  assign pipe_empty = !r0_valid & !r1_valid & !c0_valid & !c1_valid & !u_valid & !w_valid;
  assign cam_any = |cam_valid;

  always_comb begin
    logic [31:0] doubled;
    logic [31:0] turned;
    logic        got;
    doubled = {cam_valid, cam_valid};
    turned = doubled >> move_ptr;
    move_index = move_ptr;
    got = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (!got & turned[i]) begin
        got = 1'b1;
        move_index = move_ptr + i[3:0];
      end
    end
  end

  assign lookup_desc = queue_head[head_plane];

  always_comb begin
    take_second = 1'b0;
    take_lookup = 1'b0;
    take_maint = 1'b0;
    take_flush = 1'b0;
    if (may_issue) begin
      if ((mode == M_READY) | (mode == M_DRAIN)) begin
        if (burst) begin
          take_second = second_ready;
        end else if ((order_count != 5'd0)
                     & ((lookups_in_row != LOOKUPS_PER_STEP) | (mode == M_DRAIN))) begin
          take_lookup = 1'b1;
        end else if (mode == M_READY) begin
          take_maint = 1'b1;
        end
      end
      if (mode == M_FLUSH) begin
        take_flush = 1'b1;
      end
    end
  end

  logic maint_expire;

  logic maint_walk;

  assign maint_expire = take_maint & expire_ready;
  assign maint_move = take_maint & !expire_ready & move_turn & cam_any & (order_count == 5'd0)
                      & (lookups_in_row <= LOOKUPS_PER_STEP - BURST_SLOTS);
  assign maint_walk = take_maint & !maint_expire & !maint_move;
  assign issue = take_second | take_lookup | take_maint | take_flush;
  assign order_pop = take_lookup;

  always_comb begin
    a_head = '0;
    if (take_second) begin
      a_head = second_head;
    end
    if (take_lookup) begin
      a_head.kind = K_LOOKUP;
      a_head.ptr = lookup_desc[6:0];
      a_head.key = lookup_desc[34:7];
      a_head.seq = lookup_desc[46:35];
      a_head.row0 = lookup_desc[54:47];
      a_head.row1 = lookup_desc[62:55];
      a_head.start = lookup_desc[63];
      a_head.crc_ok = lookup_desc[64];
    end
    if (take_maint) begin
      if (maint_expire) begin
        a_head.kind = expire_cam ? K_EXPIRE_CAM : K_EXPIRE_ROW;
        a_head.row0 = expire_row;
        a_head.row1 = expire_row;
        a_head.bank = expire_bank;
        a_head.cam = expire_index;
      end else if (maint_move) begin
        a_head.kind = K_MOVE_FIRST;
        a_head.cam = move_index;
        a_head.key = ctx_key(cam_ctx[move_index]);
        a_head.row0 = cam_row0[move_index];
        a_head.row1 = ctx_alt(cam_ctx[move_index]);
      end else if (walk[8]) begin
        a_head.kind = K_AGE_CAM;
        a_head.cam = walk[3:0];
      end else begin
        a_head.kind = K_AGE_ROW;
        a_head.row0 = walk[7:0];
        a_head.row1 = walk[7:0];
      end
    end
    if (take_flush) begin
      if (flush_index[10]) begin
        a_head.kind = K_FLUSH_CAM;
        a_head.cam = flush_index[3:0];
      end else begin
        a_head.kind = K_FLUSH_ROW;
        a_head.row0 = flush_index[9:2];
        a_head.row1 = flush_index[9:2];
        a_head.bank = flush_index[1:0];
      end
    end
  end

  // Stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      c0_valid <= 1'b0;
      c1_valid <= 1'b0;
      u_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      r0_valid <= issue;
      r1_valid <= r0_valid;
      c0_valid <= r1_valid;
      c1_valid <= c0_valid;
      u_valid <= c1_valid;
      w_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_head <= a_head;
    r1_head <= r0_head;
    c0_head <= r1_head;
    c1_head <= c0_head;
    u_head <= c1_head;
  end

  // R1: row h0 returns and is registered; CAM compare
  logic [3:0][63:0] data0_ctx;
  logic [3:0][63:0] data0_win;
  logic [3:0][63:0] data1_ctx;
  logic [3:0][63:0] data1_win;
  logic [15:0]      c0_match;

  // Row h0 is held through C0 and C1. Row h1 is used in C1 alone, so it is
  // taken every cycle, which saves an enable on each of its 512 bits.
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      for (int b = 0; b < 4; b++) begin
        data0_ctx[b] <= ctx_ram_rdata[64*b +: 64];
        data0_win[b] <= rob_ram_rdata[64*b +: 64];
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (by_index(r1_head.kind)) begin
        c0_match[i] <= r1_valid & (r1_head.cam == i[3:0]);
      end else begin
        c0_match[i] <= r1_valid & (r1_head.kind == K_LOOKUP) & cam_valid[i]
                       & (ctx_key(cam_ctx[i]) == r1_head.key);
      end
    end
  end

  // C0: row h1 returns; row h0 compare; CAM preselect; compare with the
  // latest writes (the record: the SRAM write registers and the CAM write
  // register)
  logic [3:0]        rec_valid;
  logic [3:0][7:0]   rec_row;
  logic [3:0][63:0]  wr_ctx;
  logic [3:0][63:0]  wr_win;
  logic              rec_cam_valid;
  logic [3:0]        rec_cam_index;
  logic [63:0]       cam_wr_ctx;
  logic [63:0]       cam_wr_win;
  logic [7:0]        cam_wr_row0;

  logic [3:0]        c1_hit0;
  logic [3:0][11:0]  c1_dist0;
  logic              c1_cam_hit;
  logic [3:0]        c1_cam_index;
  logic [11:0]       c1_cam_dist;
  logic [3:0]        c1_fw0;
  logic [3:0]        c1_fw1;
  logic [3:0]        c1_rec_hit;
  logic [3:0][11:0]  c1_rec_dist;
  logic              c1_rec_cam_over;
  logic              c1_rec_cam_hit;
  logic [11:0]       c1_rec_cam_dist;

  always_ff @(posedge clk) begin
    logic [11:0] sel_expected;
    logic [3:0]  sel_index;
    for (int b = 0; b < 4; b++) begin
      data1_ctx[b] <= ctx_ram_rdata[64*b +: 64];
      data1_win[b] <= rob_ram_rdata[64*b +: 64];
    end
    sel_expected = '0;
    sel_index = '0;
    for (int i = 0; i < 16; i++) begin
      if (c0_match[i]) begin
        sel_expected = sel_expected | ctx_exp(cam_ctx[i]);
        sel_index = sel_index | i[3:0];
      end
    end
    c1_cam_hit <= |c0_match;
    c1_cam_index <= sel_index;
    c1_cam_dist <= c0_head.seq - sel_expected;
    for (int b = 0; b < 4; b++) begin
      c1_hit0[b] <= data0_ctx[b][VALID] & (ctx_key(data0_ctx[b]) == c0_head.key);
      c1_dist0[b] <= c0_head.seq - ctx_exp(data0_ctx[b]);
      c1_fw0[b] <= rec_valid[b] & (rec_row[b] == c0_head.row0);
      c1_fw1[b] <= rec_valid[b] & (rec_row[b] == c0_head.row1);
      c1_rec_hit[b] <= wr_ctx[b][VALID] & (ctx_key(wr_ctx[b]) == c0_head.key);
      c1_rec_dist[b] <= c0_head.seq - ctx_exp(wr_ctx[b]);
    end
    if (by_index(c0_head.kind)) begin
      c1_rec_cam_over <= rec_cam_valid & (rec_cam_index == c0_head.cam);
    end else begin
      c1_rec_cam_over <= rec_cam_valid & (|c0_match) & (rec_cam_index == sel_index);
    end
    c1_rec_cam_hit <= rec_cam_valid & cam_wr_ctx[VALID] & (ctx_key(cam_wr_ctx) == c0_head.key);
    c1_rec_cam_dist <= c0_head.seq - ctx_exp(cam_wr_ctx);
  end

  // C1: row h1 compare, forwarding, selection and placement

  logic [3:0][63:0] eff0_ctx;
  logic [3:0][63:0] eff0_win;
  logic [3:0][63:0] eff1_ctx;
  logic [3:0][63:0] eff1_win;
  logic [3:0]       hit0;
  logic [3:0]       hit1;
  logic [3:0][11:0] dist0;
  logic [3:0][11:0] dist1;
  logic [63:0]      camx_ctx;
  logic [63:0]      camx_win;
  logic [7:0]       camx_row0;
  logic [3:0]       camx_index;
  logic             camx_present;
  logic [11:0]      camx_dist;
  logic             cam_hit;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eff0_ctx[b] = c1_fw0[b] ? wr_ctx[b] : data0_ctx[b];
      eff0_win[b] = c1_fw0[b] ? wr_win[b] : data0_win[b];
      eff1_ctx[b] = c1_fw1[b] ? wr_ctx[b] : data1_ctx[b];
      eff1_win[b] = c1_fw1[b] ? wr_win[b] : data1_win[b];
      hit0[b] = c1_fw0[b] ? c1_rec_hit[b] : c1_hit0[b];
      hit1[b] = c1_fw1[b] ? c1_rec_hit[b]
                          : data1_ctx[b][VALID] & (ctx_key(data1_ctx[b]) == c1_head.key);
      dist0[b] = c1_fw0[b] ? c1_rec_dist[b] : c1_dist0[b];
      dist1[b] = c1_fw1[b] ? c1_rec_dist[b] : c1_head.seq - ctx_exp(data1_ctx[b]);
    end
  end

  // The CAM entry of this op: a lookup's match, corrected by the CAM write
  // that came after the compare; or the entry named by an index op. By C1
  // that write has reached the CAM flops, which are read here by index.
  always_comb begin
    camx_index = by_index(c1_head.kind) ? c1_head.cam : c1_cam_index;
    camx_dist = c1_cam_dist;
    camx_present = by_index(c1_head.kind) | (c1_cam_hit & !c1_rec_cam_over);
    if (!by_index(c1_head.kind) & c1_rec_cam_hit) begin
      camx_index = rec_cam_index;
      camx_dist = c1_rec_cam_dist;
      camx_present = 1'b1;
    end
    camx_ctx = cam_ctx[camx_index];
    camx_ctx[VALID] = cam_valid[camx_index];
    camx_win = cam_win[camx_index];
    camx_row0 = cam_row0[camx_index];
  end

  assign cam_hit = camx_present & camx_ctx[VALID];

  // select: row h0 first, then h1, then the CAM
  logic [63:0] sel_ctx;
  logic [63:0] sel_win;
  logic [11:0] sel_dist;
  logic        found;
  logic [1:0]  sel_where;
  logic [1:0]  sel_bank;

  localparam logic [1:0] AT_ROW0 = 2'd0;
  localparam logic [1:0] AT_ROW1 = 2'd1;
  localparam logic [1:0] AT_CAM = 2'd2;

  always_comb begin
    logic [8:0] one;
    one = '0;
    for (int b = 0; b < 4; b++) begin
      one[b] = hit0[b] & !(|(hit0 & ((4'd1 << b) - 4'd1)));
      one[4 + b] = hit1[b] & !(|hit0) & !(|(hit1 & ((4'd1 << b) - 4'd1)));
    end
    one[8] = cam_hit & !(|hit0) & !(|hit1);
    sel_ctx = '0;
    sel_win = '0;
    sel_dist = '0;
    sel_where = AT_ROW0;
    sel_bank = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (one[b]) begin
        sel_ctx = sel_ctx | eff0_ctx[b];
        sel_win = sel_win | eff0_win[b];
        sel_dist = sel_dist | dist0[b];
        sel_bank = sel_bank | b[1:0];
      end
      if (one[4 + b]) begin
        sel_ctx = sel_ctx | eff1_ctx[b];
        sel_win = sel_win | eff1_win[b];
        sel_dist = sel_dist | dist1[b];
        sel_bank = sel_bank | b[1:0];
        sel_where = AT_ROW1;
      end
    end
    if (one[8]) begin
      sel_ctx = camx_ctx;
      sel_win = camx_win;
      sel_dist = camx_dist;
      sel_where = AT_CAM;
    end
    found = |one;
  end

  // placement of a new flow: the row with more free slots, h0 on a tie,
  // then the CAM
  logic [3:0] free0;
  logic [3:0] free1;
  logic [2:0] free0_count;
  logic [2:0] free1_count;
  logic       place_row;
  logic       place_row1;
  logic [1:0] place_bank;
  logic       place_cam;
  logic [3:0] place_cam_index;

  always_comb begin
    free0_count = 3'd0;
    free1_count = 3'd0;
    for (int b = 0; b < 4; b++) begin
      free0[b] = !eff0_ctx[b][VALID];
      free1[b] = !eff1_ctx[b][VALID];
      free0_count = free0_count + {2'd0, free0[b]};
      free1_count = free1_count + {2'd0, free1[b]};
    end
    place_row1 = (free1_count > free0_count);
    place_row = (free0_count != 3'd0) | (free1_count != 3'd0);
    place_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (place_row1 ? free1[b] : free0[b]) begin
        place_bank = b[1:0];
      end
    end
    place_cam = !(&cam_valid);
    place_cam_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!cam_valid[i]) begin
        place_cam_index = i[3:0];
      end
    end
  end

  // aging and hold expiry of the row (or the CAM entry) of an aging op
  logic [3:0] age_expired;
  logic [3:0] hold_expired;
  logic       cam_age_expired;
  logic       cam_hold_expired;

  function automatic logic idle_too_long(input logic [63:0] c, input logic [63:0] w,
                                         input logic [7:0] now, input logic [6:0] limit);
    logic [7:0] age;
    age = now - c[7:0];
    return c[VALID] & c[IN_SEQ] & (win_valid(w) == 8'd0) & (age > {1'b0, limit});
  endfunction

  function automatic logic held_too_long(input logic [63:0] c, input logic [63:0] w,
                                         input logic [7:0] now, input logic [6:0] limit);
    logic [7:0] age;
    age = now - c[7:0];
    return c[VALID] & (win_valid(w) != 8'd0) & (age > {1'b0, limit});
  endfunction

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      age_expired[b] = idle_too_long(eff0_ctx[b], eff0_win[b], age_now, ctl_age_time);
      hold_expired[b] = held_too_long(eff0_ctx[b], eff0_win[b], hold_now, ctl_hold_time);
    end
    cam_age_expired = idle_too_long(camx_ctx, camx_win, age_now, ctl_age_time);
    cam_hold_expired = held_too_long(camx_ctx, camx_win, hold_now, ctl_hold_time);
  end

  // C1 registers for U
  logic [63:0] u_ctx;
  logic [63:0] u_win;
  logic [11:0] u_dist;
  logic        u_found;
  logic [1:0]  u_where;
  logic [1:0]  u_bank;
  logic [7:0]  u_row;
  logic [3:0]  u_cam_index;
  logic [63:0] u_camx_ctx;
  logic [63:0] u_camx_win;
  logic [7:0]  u_camx_row0;
  logic        u_camx_valid;
  logic        u_place_row;
  logic [7:0]  u_place_row_addr;
  logic [7:0]  u_place_alt;
  logic [1:0]  u_place_bank;
  logic        u_place_cam;
  logic [3:0]  u_place_cam_index;
  logic [3:0]  u_age_free;
  logic        u_expire;
  logic        u_again;
  logic        u_victim_ok;
  logic [1:0]  u_victim_bank;
  logic [7:0]  u_victim_row;
  logic [7:0]  u_victim_alt;
  logic [27:0] u_victim_key;
  logic        u_second_ok;
  logic [1:0]  u_second_bank;
  logic [2:0]  victim_turn;

  always_ff @(posedge clk) begin
    logic [3:0]  expire_one;
    logic [63:0] victim_ctx;
    logic [7:0]  victim_row;
    logic [3:0]  second_free;
    logic [1:0]  second_bank;
    u_dist <= sel_dist;
    u_found <= found;
    u_where <= sel_where;
    u_bank <= sel_bank;
    u_row <= (sel_where == AT_ROW1) ? c1_head.row1 : c1_head.row0;
    u_cam_index <= camx_index;
    u_camx_ctx <= camx_ctx;
    u_camx_win <= camx_win;
    u_camx_row0 <= camx_row0;
    u_camx_valid <= camx_ctx[VALID];
    u_place_row <= place_row;
    u_place_row_addr <= place_row1 ? c1_head.row1 : c1_head.row0;
    u_place_alt <= place_row1 ? c1_head.row0 : c1_head.row1;
    u_place_bank <= place_bank;
    u_place_cam <= place_cam;
    u_place_cam_index <= place_cam_index;
    u_ctx <= sel_ctx;
    u_win <= sel_win;
    u_age_free <= 4'd0;
    u_expire <= 1'b0;
    u_again <= 1'b0;

    // aging: free every idle context, and name one held window whose hold
    // time has run out; the row is visited again while another one waits
    expire_one = hold_expired & ~(hold_expired - 4'd1);
    if (c1_head.kind == K_AGE_ROW) begin
      u_age_free <= age_expired;
      u_expire <= |hold_expired;
      u_again <= ((hold_expired & ~expire_one) != 4'd0) | ((hold_expired != 4'd0) & expire_pending);
      for (int b = 0; b < 4; b++) begin
        if (expire_one[b]) begin
          u_win <= eff0_win[b];
          u_bank <= b[1:0];
        end
      end
      u_row <= c1_head.row0;
    end
    if (c1_head.kind == K_AGE_CAM) begin
      u_age_free <= {3'd0, cam_age_expired};
      u_expire <= cam_hold_expired;
      u_win <= camx_win;
    end

    // the skip itself: the window is the one whose CRC record was read, and
    // its hold time has still run out (E did not move meanwhile)
    if (c1_head.kind == K_EXPIRE_ROW) begin
      u_ctx <= eff0_ctx[c1_head.bank];
      u_win <= eff0_win[c1_head.bank];
      u_bank <= c1_head.bank;
      u_row <= c1_head.row0;
      u_expire <= hold_expired[c1_head.bank] & (eff0_win[c1_head.bank] == expire_win);
    end
    if (c1_head.kind == K_EXPIRE_CAM) begin
      u_ctx <= camx_ctx;
      u_win <= camx_win;
      u_expire <= cam_hold_expired & (camx_win == expire_win);
    end
    if ((c1_head.kind == K_FLUSH_ROW) | (c1_head.kind == K_FLUSH_CAM)) begin
      u_ctx <= (c1_head.kind == K_FLUSH_CAM) ? camx_ctx : eff0_ctx[c1_head.bank];
      u_win <= (c1_head.kind == K_FLUSH_CAM) ? camx_win : eff0_win[c1_head.bank];
      u_bank <= c1_head.bank;
      u_row <= c1_head.row0;
    end

    // relocation, first step: a victim in one of the CAM flow's rows whose
    // alternate row is neither of them
    victim_ctx = victim_turn[2] ? eff1_ctx[victim_turn[1:0]] : eff0_ctx[victim_turn[1:0]];
    victim_row = victim_turn[2] ? c1_head.row1 : c1_head.row0;
    u_victim_ok <= victim_ctx[VALID] & (ctx_alt(victim_ctx) != victim_row)
                   & (ctx_alt(victim_ctx) != c1_head.row0) & (ctx_alt(victim_ctx) != c1_head.row1);
    u_victim_bank <= victim_turn[1:0];
    u_victim_row <= victim_row;
    u_victim_alt <= ctx_alt(victim_ctx);
    u_victim_key <= ctx_key(victim_ctx);

    // relocation, second step: the victim is still in row1 at its bank, and
    // its alternate row (row0) has a free bank other than the victim's
    second_free = free0 & ~(4'd1 << c1_head.bank);
    second_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (second_free[b]) begin
        second_bank = b[1:0];
      end
    end
    u_second_ok <= (second_free != 4'd0) & hit1[c1_head.bank] & camx_ctx[VALID];
    u_second_bank <= second_bank;
    if (c1_head.kind == K_MOVE_SECOND) begin
      u_ctx <= eff1_ctx[c1_head.bank];
      u_win <= eff1_win[c1_head.bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_turn <= 3'd0;
    end else if (c1_valid & (c1_head.kind == K_MOVE_FIRST) & !place_row) begin
      victim_turn <= victim_turn + 3'd1;
    end
  end

  // U: the reassembly update

  logic [127:0] bad;
  logic [7:0]   u_slot_valid;
  logic [7:0][6:0] u_slot_ptr;
  logic [6:0]   u_slot_at_seq;
  logic         u_slot_bad;
  logic         u_lookup;

  assign u_lookup = u_valid & (u_head.kind == K_LOOKUP);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      u_slot_valid[s] = u_win[8*s+7];
      u_slot_ptr[s] = u_win[8*s +: 7];
    end
    u_slot_at_seq = u_slot_ptr[u_head.seq[2:0]];
    u_slot_bad = bad[u_slot_at_seq];
  end

  logic            new_in_seq;
  logic            new_pending;
  logic [11:0]     new_expected;
  logic [7:0]      new_slot_valid;
  logic            arr_held;
  logic            lowered;
  logic [11:0]     lost;
  logic [7:0][6:0] job_slot_ptr;
  logic [7:0][1:0] job_slot_act;
  logic [7:0]      job_slot_gap;
  logic [2:0]      job_arr_act;
  logic            job_arr_first;
  logic            job_arr_gap;
  logic            job_any;
  logic            is_flush;

  assign is_flush = (u_head.kind == K_FLUSH_ROW) | (u_head.kind == K_FLUSH_CAM);

  cresset_ctx_window u_window (
    .lookup         (u_head.kind == K_LOOKUP),
    .expire         (u_expire & ((u_head.kind == K_EXPIRE_ROW) | (u_head.kind == K_EXPIRE_CAM))),
    .flush          (is_flush & u_ctx[VALID]),
    .found          (u_found & (u_head.kind == K_LOOKUP)),
    .in_seq         (u_ctx[IN_SEQ]),
    .pending        (u_ctx[PENDING]),
    .expected       (ctx_exp(u_ctx)),
    .slot_valid     (u_slot_valid),
    .slot_ptr       (u_slot_ptr),
    .seq            (u_head.seq),
    .distance       (u_dist),
    .arr_start      (u_head.start),
    .arr_crc_ok     (u_head.crc_ok),
    .slot_bad       (u_slot_bad),
    .held_bad       (expire_bad),
    .new_in_seq     (new_in_seq),
    .new_pending    (new_pending),
    .new_expected   (new_expected),
    .new_slot_valid (new_slot_valid),
    .arr_held       (arr_held),
    .lowered        (lowered),
    .lost           (lost),
    .job_slot_ptr   (job_slot_ptr),
    .job_slot_act   (job_slot_act),
    .job_slot_gap   (job_slot_gap),
    .job_arr_act    (job_arr_act),
    .job_arr_first  (job_arr_first),
    .job_arr_gap    (job_arr_gap),
    .job_any        (job_any)
  );

  // the updated context and window
  logic [63:0] upd_ctx;
  logic [63:0] upd_win;
  logic [7:0]  upd_stamp;
  logic        old_empty;
  logic        new_empty;
  logic        new_flow;
  logic        new_flow_placed;

  assign new_flow = u_lookup & !u_found & u_head.crc_ok;
  assign new_flow_placed = new_flow & (u_place_row | u_place_cam);
  assign old_empty = (win_valid(u_win) == 8'd0) | !u_found;
  assign new_empty = (new_slot_valid == 8'd0);

  // The stamp is the age stamp while the window is empty and the hold stamp
  // while it holds a cell; aging counts only the first, the hold time only
  // the second. A lower cell that joins a waiting context moves E down, which
  // is no advance, so the hold stamp stays.
  always_comb begin
    upd_stamp = u_ctx[7:0];
    if (new_empty) begin
      upd_stamp = age_now;
    end else if (old_empty | ((new_expected != ctx_exp(u_ctx)) & !lowered)) begin
      upd_stamp = hold_now;
    end
  end

  always_comb begin
    upd_ctx = u_ctx;
    upd_ctx[VALID] = 1'b1;
    upd_ctx[IN_SEQ] = new_in_seq;
    upd_ctx[PENDING] = new_pending;
    upd_ctx[EXP_LO +: 12] = new_expected;
    upd_ctx[12:8] = 5'd0;
    upd_ctx[7:0] = upd_stamp;
    if (new_flow) begin
      upd_ctx[KEY_LO +: 28] = u_head.key;
      upd_ctx[ALT_LO +: 8] = u_place_row ? u_place_alt : u_head.row1;
    end
    for (int s = 0; s < 8; s++) begin
      upd_win[8*s+7] = new_slot_valid[s];
      upd_win[8*s +: 7] = (arr_held & (u_head.seq[2:0] == s[2:0])) ? u_head.ptr : u_slot_ptr[s];
    end
    if (new_flow) begin
      for (int s = 0; s < 8; s++) begin
        upd_win[8*s +: 7] = (u_head.seq[2:0] == s[2:0]) ? u_head.ptr : 7'd0;
      end
    end
  end

  // relocation: the CAM flow's context with its alternate row for the row
  // it goes to
  function automatic logic [63:0] with_alt(input logic [63:0] c, input logic [7:0] alt);
    logic [63:0] r;
    r = c;
    r[ALT_LO +: 8] = alt;
    return r;
  endfunction

  // Write plan of U, registered into the SRAM write flops and the CAM
  // write register for W
  logic [3:0]       plan_we;
  logic [3:0][7:0]  plan_row;
  logic [3:0][63:0] plan_ctx;
  logic [3:0][63:0] plan_win;
  logic             plan_cam_we;
  logic [3:0]       plan_cam_index;
  logic [63:0]      plan_cam_ctx;
  logic [63:0]      plan_cam_win;
  logic [7:0]       plan_cam_row0;
  logic             plan_job;
  logic             plan_noroom;
  logic             plan_second;
  head_t            plan_second_head;

  always_comb begin
    logic [7:0] x_other;
    plan_we = 4'd0;
    plan_row = '0;
    plan_ctx = '0;
    plan_win = '0;
    plan_cam_we = 1'b0;
    plan_cam_index = u_cam_index;
    plan_cam_ctx = '0;
    plan_cam_win = '0;
    plan_cam_row0 = u_camx_row0;
    plan_job = 1'b0;
    plan_noroom = 1'b0;
    plan_second = 1'b0;
    plan_second_head = '0;
    x_other = '0;
    if (u_valid) begin
      case (u_head.kind)
        K_LOOKUP: begin
          plan_job = job_any | (new_flow & !new_flow_placed);
          plan_noroom = new_flow & !new_flow_placed;
          if (u_found) begin
            if (u_where == AT_CAM) begin
              plan_cam_we = 1'b1;
              plan_cam_ctx = upd_ctx;
              plan_cam_win = upd_win;
            end else begin
              plan_we[u_bank] = 1'b1;
              plan_row[u_bank] = u_row;
              plan_ctx[u_bank] = upd_ctx;
              plan_win[u_bank] = upd_win;
            end
          end else if (new_flow_placed) begin
            if (u_place_row) begin
              plan_we[u_place_bank] = 1'b1;
              plan_row[u_place_bank] = u_place_row_addr;
              plan_ctx[u_place_bank] = upd_ctx;
              plan_win[u_place_bank] = upd_win;
            end else begin
              plan_cam_we = 1'b1;
              plan_cam_index = u_place_cam_index;
              plan_cam_ctx = upd_ctx;
              plan_cam_win = upd_win;
              plan_cam_row0 = u_head.row0;
            end
          end
        end
        K_AGE_ROW: begin
          for (int b = 0; b < 4; b++) begin
            plan_row[b] = u_row;
            if (u_age_free[b]) begin
              plan_we[b] = 1'b1;
            end
          end
        end
        K_AGE_CAM: begin
          if (u_age_free[0]) begin
            plan_cam_we = 1'b1;
          end
        end
        K_EXPIRE_ROW: begin
          plan_job = job_any;
          if (u_expire) begin
            plan_we[u_bank] = 1'b1;
            plan_row[u_bank] = u_row;
            plan_ctx[u_bank] = upd_ctx;
            plan_win[u_bank] = upd_win;
          end
        end
        K_EXPIRE_CAM: begin
          plan_job = job_any;
          if (u_expire) begin
            plan_cam_we = 1'b1;
            plan_cam_ctx = upd_ctx;
            plan_cam_win = upd_win;
          end
        end
        K_MOVE_FIRST: begin
          x_other = (u_place_row_addr == u_head.row0) ? u_head.row1 : u_head.row0;
          if (u_camx_valid) begin
            if (u_place_row) begin
              plan_we[u_place_bank] = 1'b1;
              plan_row[u_place_bank] = u_place_row_addr;
              plan_ctx[u_place_bank] = with_alt(u_camx_ctx, x_other);
              plan_win[u_place_bank] = u_camx_win;
              plan_cam_we = 1'b1;
            end else if (u_victim_ok) begin
              plan_second = 1'b1;
              plan_second_head.kind = K_MOVE_SECOND;
              plan_second_head.key = u_victim_key;
              plan_second_head.row0 = u_victim_alt;
              plan_second_head.row1 = u_victim_row;
              plan_second_head.bank = u_victim_bank;
              plan_second_head.cam = u_head.cam;
            end
          end
        end
        K_MOVE_SECOND: begin
          x_other = (u_camx_row0 == u_head.row1) ? ctx_alt(u_camx_ctx) : u_camx_row0;
          if (u_second_ok) begin
            plan_we[u_second_bank] = 1'b1;
            plan_row[u_second_bank] = u_head.row0;
            plan_ctx[u_second_bank] = with_alt(u_ctx, u_head.row1);
            plan_win[u_second_bank] = u_win;
            plan_we[u_head.bank] = 1'b1;
            plan_row[u_head.bank] = u_head.row1;
            plan_ctx[u_head.bank] = with_alt(u_camx_ctx, x_other);
            plan_win[u_head.bank] = u_camx_win;
            plan_cam_we = 1'b1;
          end
        end
        K_FLUSH_ROW: begin
          plan_job = job_any;
          if (u_ctx[VALID]) begin
            plan_we[u_bank] = 1'b1;
            plan_row[u_bank] = u_row;
          end
        end
        K_FLUSH_CAM: begin
          plan_job = job_any;
          if (u_ctx[VALID]) begin
            plan_cam_we = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // CRC verdict of held cells, by pointer. A bit is read only for a held
  // cell, whose hold wrote it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (u_lookup & arr_held) begin
      bad[u_head.ptr] <= !u_head.crc_ok;
    end
  end

  // A window whose hold time has run out is skipped by its own op, once the
  // CRC record of its eight pointers has been read, one pointer a cycle,
  // since the skip moves E to the lowest held good cell.
  logic        expire_pending;
  logic        expire_ready;
  logic        expire_cam;
  logic [7:0]  expire_row;
  logic [1:0]  expire_bank;
  logic [3:0]  expire_index;
  logic [63:0] expire_win;
  logic [7:0]  expire_bad;
  logic [3:0]  expire_scan;
  logic        expire_take;
  logic        expire_done;

  assign expire_ready = expire_pending & expire_scan[3];
  assign expire_take = u_valid & u_expire & !expire_pending
                       & ((u_head.kind == K_AGE_ROW) | (u_head.kind == K_AGE_CAM));
  assign expire_done = u_valid & ((u_head.kind == K_EXPIRE_ROW) | (u_head.kind == K_EXPIRE_CAM));

  always_ff @(posedge clk) begin
    if (!rst_n | clearing) begin
      expire_pending <= 1'b0;
    end else if (expire_take) begin
      expire_pending <= 1'b1;
    end else if (expire_done) begin
      expire_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_scan <= 4'd8;
    end else if (expire_take) begin
      expire_scan <= 4'd0;
    end else if (!expire_scan[3]) begin
      expire_scan <= expire_scan + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (expire_take) begin
      expire_cam <= (u_head.kind == K_AGE_CAM);
      expire_row <= u_row;
      expire_bank <= u_bank;
      expire_index <= u_cam_index;
      expire_win <= u_win;
    end else if (!expire_scan[3]) begin
      expire_bad[expire_scan[2:0]] <= bad[expire_win[8*expire_scan[2:0] +: 7]];
    end
  end

  // release and drop jobs
  cresset_ctx_release u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_valid     (plan_job),
    .job_slot_ptr  (job_slot_ptr),
    .job_slot_act  (job_slot_act),
    .job_slot_gap  (job_slot_gap),
    .job_arr_ptr   (u_head.ptr),
    .job_arr_act   (plan_noroom ? 3'd4 : job_arr_act),
    .job_arr_first (job_arr_first),
    .job_arr_gap   (job_arr_gap),
    .job_count     (job_count),
    .rel_valid     (rel_valid),
    .rel_ptr       (rel_ptr),
    .rel_gap       (rel_gap),
    .rel_ready     (rel_ready),
    .drop_valid    (drop_valid),
    .drop_ptr      (drop_ptr),
    .cnt_late      (cnt_late),
    .cnt_dup       (cnt_dup),
    .cnt_noroom    (cnt_noroom)
  );

  // lost numbers, one cycle after U
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_lost_valid <= 1'b0;
      cnt_lost_amount <= 12'd0;
    end else begin
      cnt_lost_valid <= u_valid & (lost != 12'd0);
      cnt_lost_amount <= lost;
    end
  end

  // SRAM port flops: address, enables and write data come straight from
  // here. A cycle reads for R0 or R1 or writes for W, never two of them.
  logic [3:0]      ram_ce;
  logic [3:0]      ram_we;
  logic [3:0][7:0] ram_addr;
  logic            clearing;

  assign clearing = (mode == M_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 4'd0;
      ram_we <= 4'd0;
      ram_addr <= '0;
    end else begin
      ram_ce <= 4'd0;
      ram_we <= 4'd0;
      if (clearing) begin
        ram_ce <= {4{!clear_row[8]}};
        ram_we <= {4{!clear_row[8]}};
        for (int b = 0; b < 4; b++) begin
          ram_addr[b] <= clear_row[7:0];
        end
      end else if (issue & reads_rows(a_head.kind)) begin
        ram_ce <= 4'hF;
        for (int b = 0; b < 4; b++) begin
          ram_addr[b] <= a_head.row0;
        end
      end else if (r0_valid & reads_row1(r0_head.kind)) begin
        ram_ce <= 4'hF;
        for (int b = 0; b < 4; b++) begin
          ram_addr[b] <= r0_head.row1;
        end
      end else if (u_valid) begin
        ram_ce <= plan_we;
        ram_we <= plan_we;
        for (int b = 0; b < 4; b++) begin
          if (plan_we[b]) begin
            ram_addr[b] <= plan_row[b];
          end
        end
      end
    end
  end

  // Write data and the record of the latest write to each bank. The record
  // stays after the write, since it is then the SRAM's own content; only
  // the clear walk, which writes zeros, invalidates it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 4'd0;
    end else if (clearing) begin
      rec_valid <= 4'd0;
      wr_ctx <= '0;
      wr_win <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (plan_we[b]) begin
          rec_valid[b] <= 1'b1;
          rec_row[b] <= plan_row[b];
          wr_ctx[b] <= plan_ctx[b];
          wr_win[b] <= plan_win[b];
        end
      end
    end
  end

  // CAM write register, written into the CAM at the end of W
  logic cam_wr_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_cam_valid <= 1'b0;
      cam_wr_pending <= 1'b0;
    end else if (clearing) begin
      rec_cam_valid <= 1'b0;
      cam_wr_pending <= 1'b0;
    end else begin
      cam_wr_pending <= plan_cam_we;
      if (plan_cam_we) begin
        rec_cam_valid <= 1'b1;
        rec_cam_index <= plan_cam_index;
        cam_wr_ctx <= plan_cam_ctx;
        cam_wr_win <= plan_cam_win;
        cam_wr_row0 <= plan_cam_row0;
      end
    end
  end

  // Only the valid bits are cleared: after a reset the clear walk runs
  // before any op reads the CAM. The valid bit of cam_ctx itself is unused.
  always_ff @(posedge clk) begin
    if (!rst_n | clearing) begin
      cam_valid <= 16'd0;
    end else if (cam_wr_pending) begin
      cam_valid[rec_cam_index] <= cam_wr_ctx[VALID];
    end
  end

  always_ff @(posedge clk) begin
    if (cam_wr_pending) begin
      cam_ctx[rec_cam_index] <= cam_wr_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (cam_wr_pending) begin
      cam_win[rec_cam_index] <= cam_wr_win;
      cam_row0[rec_cam_index] <= cam_wr_row0;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_port
    assign ctx_ram_addr[8*b +: 8] = ram_addr[b];
    assign rob_ram_addr[8*b +: 8] = ram_addr[b];
    assign ctx_ram_wdata[64*b +: 64] = wr_ctx[b];
    assign rob_ram_wdata[64*b +: 64] = wr_win[b];
  end

  assign ctx_ram_ce = ram_ce;
  assign ctx_ram_we = ram_we;
  assign rob_ram_ce = ram_ce;
  assign rob_ram_we = ram_we;

  // Control: modes, the walk, relocation bursts, drain and clear

  always_comb begin
    mode_next = mode;
    case (mode)
      M_CLEAR: begin
        if (clear_row[8]) begin
          mode_next = ctl_table_enable ? M_READY : M_OFF;
        end
      end
      M_READY: begin
        if (!ctl_table_enable) begin
          mode_next = M_DRAIN;
        end
      end
      M_DRAIN: begin
        if ((order_count == 5'd0) & !burst & may_issue) begin
          mode_next = M_FLUSH;
        end
      end
      M_FLUSH: begin
        if (take_flush & (flush_index == 11'd1039)) begin
          mode_next = M_SETTLE;
        end
      end
      M_SETTLE: begin
        if (pipe_empty & !cam_wr_pending) begin
          mode_next = M_CLEAR;
        end
      end
      M_OFF: begin
        if (ctl_table_enable) begin
          mode_next = M_READY;
        end
      end
      default: begin
        mode_next = M_CLEAR;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= M_CLEAR;
      clear_row <= 9'd0;
      flush_index <= 11'd0;
      walk <= 9'd0;
      move_turn <= 1'b0;
      move_ptr <= 4'd0;
      lookups_in_row <= 3'd0;
      burst <= 1'b0;
      second_ready <= 1'b0;
      second_head <= '0;
    end else begin
      mode <= mode_next;
      if (clearing) begin
        clear_row <= clear_row[8] ? 9'd0 : clear_row + 9'd1;
      end
      if (mode == M_DRAIN) begin
        flush_index <= 11'd0;
      end else if (take_flush) begin
        flush_index <= flush_index + 11'd1;
      end

      // walk: rows 0 to 255, then CAM entries 0 to 15
      if ((take_lookup | take_second) & (lookups_in_row != LOOKUPS_PER_STEP)) begin
        lookups_in_row <= lookups_in_row + 3'd1;
      end
      if (take_maint) begin
        move_turn <= !move_turn;
      end
      if (maint_move) begin
        burst <= 1'b1;
        move_ptr <= move_index + 4'd1;
        lookups_in_row <= lookups_in_row + BURST_SLOTS - 3'd1;
      end
      if (maint_walk) begin
        lookups_in_row <= 3'd0;
        walk <= (walk == 9'd271) ? 9'd0 : walk + 9'd1;
      end

      // an expired window that could not be named: visit it again
      if (u_valid & (u_head.kind == K_AGE_ROW) & u_again) begin
        walk <= {1'b0, u_head.row0};
      end
      if (u_valid & (u_head.kind == K_AGE_CAM) & u_expire & expire_pending) begin
        walk <= {5'b10000, u_head.cam};
      end

      // relocation burst: the second step issues once the first has chosen
      if (u_valid & (u_head.kind == K_MOVE_FIRST)) begin
        if (plan_second) begin
          second_ready <= 1'b1;
          second_head <= plan_second_head;
        end else begin
          burst <= 1'b0;
        end
      end
      if (take_second) begin
        burst <= 1'b0;
        second_ready <= 1'b0;
      end
    end
  end

  assign eng_ready = (mode == M_READY);
  assign eng_draining = (mode == M_DRAIN) | (mode == M_FLUSH) | (mode == M_SETTLE) | (mode == M_CLEAR);

endmodule
