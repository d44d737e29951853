// Register port and register file.
// The cfg side registers cfg_req with its address and data once the previous
// handshake has fully closed, and raises cfg_ack when the synchronized
// acknowledge comes back, capturing the read data on clk_cfg. The core side
// synchronizes the request, takes address and data from the held cfg
// registers, performs the access and acknowledges until the request falls. Counters are
// fed through two register stages so that several events can add in one
// cycle.
module cresset_regs (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             clk_cfg,
  input  logic             rst_cfg_n,

  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [15:0]      cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  output logic             ctl_table_enable,
  output logic [15:0]      ctl_seed0,
  output logic [15:0]      ctl_seed1,
  output logic [6:0]       ctl_age_time,
  output logic [6:0]       ctl_hold_time,
  output logic [5:0]       warn_threshold,
  output logic [5:0]       busy_threshold,

  input  logic             eng_ready,
  input  logic             eng_draining,
  input  logic [3:0]       plane_aligned,
  input  logic [3:0]       plane_overflow,
  input  logic [3:0]       plane_resync,
  input  logic [3:0]       plane_hdr_err,
  input  logic [3:0]       plane_cell,
  input  logic [3:0]       plane_crc_err,
  input  logic             cell_sent,
  input  logic             cnt_late,
  input  logic             cnt_dup,
  input  logic             cnt_noroom,
  input  logic             cnt_lost_valid,
  input  logic [11:0]      cnt_lost_amount,
  input  logic [7:0]       intake_noroom,
  input  logic [7:0]       free_count,
  input  logic [3:0][7:0]  charge
);

  localparam int COUNTERS = 21;

  logic        armed;
  logic        req_out;
  logic        req_we;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_in;
  logic        ack_core;
  logic [31:0] rdata_core;

  // cfg side

  cresset_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (ack_core),
    .q     (ack_in)
  );

  // A request held high through a cfg reset is not taken as a new one. The
  // port is armed once cfg_req has been low since the reset began, which may
  // be while the reset synchronizer still holds the port, so a request raised
  // right after the reset pin rises is taken.
  logic reset_before;

  always_ff @(posedge clk_cfg) begin
    reset_before <= !rst_cfg_n;
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_req) begin
      armed <= 1'b1;
    end else if (!rst_cfg_n && !reset_before) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      req_out <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      req_we <= 1'b0;
      req_addr <= 16'd0;
      req_wdata <= 32'd0;
    end else begin
      if (!req_out && !cfg_ack) begin
        if (armed && cfg_req && !ack_in) begin
          req_out <= 1'b1;
          req_we <= cfg_we;
          req_addr <= cfg_addr;
          req_wdata <= cfg_wdata;
        end
      end else if (req_out && !cfg_ack) begin
        if (ack_in) begin
          cfg_ack <= 1'b1;
          cfg_rdata <= rdata_core;
        end
      end else if (req_out) begin
        req_out <= cfg_req;
      end else begin
        cfg_ack <= ack_in;
      end
    end
  end

  // core side
  logic        req_in;
  logic        access;
  logic        acc_we;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] read_value;
  logic        write;

  // The request and the acknowledge run through a core reset, so that an
  // access that the core side has acknowledged is never performed again and
  // its acknowledge still reaches the cfg side.
  cresset_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (req_out),
    .q     (req_in)
  );

  // Address, data and write flag are held on the cfg side while req_out is
  // high, so they are stable when req_in is seen.
  logic start;
  logic decode;

  assign start = req_in & !ack_core & !decode & !access;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      decode <= 1'b0;
      access <= 1'b0;
    end else begin
      decode <= start;
      access <= decode;
    end
  end

  // An access in the cycle that the reset begins is undone by it, so it is
  // not acknowledged and runs again after the release
  always_ff @(posedge clk_core) begin
    if (access && rst_core_n) begin
      ack_core <= 1'b1;
    end else if (!req_in) begin
      ack_core <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      acc_we <= req_we;
      acc_addr <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // Register selected by the address, decoded a cycle ahead of the access
  logic                select_id;
  logic                select_ctrl;
  logic                select_state;
  logic                select_seed;
  logic                select_thresh;
  logic                select_times;
  logic                select_free;
  logic                select_charge;
  logic [COUNTERS-1:0] select_counter;

  always_ff @(posedge clk_core) begin
    if (decode) begin
      select_id <= (acc_addr == 16'h0000);
      select_ctrl <= (acc_addr == 16'h0004);
      select_state <= (acc_addr == 16'h0008);
      select_seed <= (acc_addr == 16'h000C);
      select_thresh <= (acc_addr == 16'h0010);
      select_times <= (acc_addr == 16'h0014);
      select_free <= (acc_addr == 16'h0074);
      select_charge <= (acc_addr == 16'h0078);
      for (int i = 0; i < COUNTERS; i++) begin
        select_counter[i] <= (acc_addr == 16'(32 + 4*i));
      end
    end
  end

  // Kept through a core reset, so that a read acknowledged just before the
  // reset still returns the value it read.
  always_ff @(posedge clk_core) begin
    if (access && !acc_we) begin
      rdata_core <= read_value;
    end
  end

  assign write = access & acc_we;

  // Settings
  logic [3:0] overflow_seen;
  logic       seed_open;

  assign seed_open = !ctl_table_enable & !eng_ready & !eng_draining;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ctl_table_enable <= 1'b1;
      ctl_seed0 <= 16'h0000;
      ctl_seed1 <= 16'h5A5A;
      warn_threshold <= 6'd10;
      busy_threshold <= 6'd15;
      ctl_age_time <= 7'h10;
      ctl_hold_time <= 7'h20;
    end else begin
      if (write && select_ctrl) begin
        ctl_table_enable <= acc_wdata[0];
      end
      if (write && select_seed && seed_open) begin
        ctl_seed0 <= acc_wdata[15:0];
        ctl_seed1 <= acc_wdata[31:16];
      end
      if (write && select_thresh) begin
        warn_threshold <= acc_wdata[5:0];
        busy_threshold <= acc_wdata[13:8];
      end
      if (write && select_times) begin
        ctl_age_time <= acc_wdata[6:0];
        ctl_hold_time <= acc_wdata[14:8];
      end
    end
  end

  // An overflow in the cycle of the clearing write stays seen
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      overflow_seen <= 4'd0;
    end else if (write && select_state) begin
      overflow_seen <= (overflow_seen & ~acc_wdata[11:8]) | plane_overflow;
    end else begin
      overflow_seen <= overflow_seen | plane_overflow;
    end
  end

  // Counter events, stage one
  logic [3:0]  event_cell;
  logic [3:0]  event_hdr;
  logic [3:0]  event_crc;
  logic [3:0]  event_overflow;
  logic [3:0]  event_resync;
  logic        event_sent;
  logic        event_late;
  logic        event_dup;
  logic        event_lost;
  logic [11:0] event_lost_amount;
  logic [8:0]  event_noroom;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_cell <= 4'd0;
      event_hdr <= 4'd0;
      event_crc <= 4'd0;
      event_overflow <= 4'd0;
      event_resync <= 4'd0;
      event_sent <= 1'b0;
      event_late <= 1'b0;
      event_dup <= 1'b0;
      event_lost <= 1'b0;
      event_lost_amount <= 12'd0;
      event_noroom <= 9'd0;
    end else begin
      event_cell <= plane_cell;
      event_hdr <= plane_hdr_err;
      event_crc <= plane_crc_err;
      event_overflow <= plane_overflow;
      event_resync <= plane_resync;
      event_sent <= cell_sent;
      event_late <= cnt_late;
      event_dup <= cnt_dup;
      event_lost <= cnt_lost_valid;
      event_lost_amount <= cnt_lost_amount;
      event_noroom <= {cnt_noroom, intake_noroom};
    end
  end

  // Counter increments, stage two
  logic [COUNTERS-1:0][11:0] increment;
  logic [COUNTERS-1:0][11:0] increment_next;

  always_comb begin
    increment_next = '0;
    for (int p = 0; p < 4; p++) begin
      increment_next[4*p] = 12'(event_cell[p]);
      increment_next[4*p + 1] = 12'(event_hdr[p]);
      increment_next[4*p + 2] = 12'(event_crc[p]);
      increment_next[4*p + 3] = 12'(event_overflow[p]) + 12'(event_resync[p]);
    end
    increment_next[16] = 12'(event_sent);
    increment_next[17] = 12'(event_late);
    increment_next[18] = 12'(event_dup);
    increment_next[19] = event_lost ? event_lost_amount : 12'd0;
    for (int i = 0; i < 9; i++) begin
      increment_next[20] = increment_next[20] + 12'(event_noroom[i]);
    end
  end

  // Each increment register is as wide as its largest increment. Synthesis
  // keeps every register of the RTL, so 12-bit registers would keep 213 flops
  // that only ever hold zero, and full adders behind them.
  function automatic int increment_width(int i);
    if (i == 19) begin
      return 12;
    end else if (i == 20) begin
      return 4;
    end else if (i < 16 && i % 4 == 3) begin
      return 2;
    end
    return 1;
  endfunction

  for (genvar i = 0; i < COUNTERS; i++) begin : g_increment
    localparam int WIDTH = increment_width(i);

    logic [WIDTH-1:0] value;

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        value <= '0;
      end else begin
        value <= increment_next[i][WIDTH-1:0];
      end
    end

    assign increment[i] = 12'(value);
  end

  // Counters at 0x0020 to 0x0070. A write clears one, and the events of the
  // same cycle are counted after the clear.
  logic [COUNTERS-1:0][15:0] counter;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, counter[i]} + {5'd0, increment[i]};

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        counter[i] <= 16'd0;
      end else if (write && select_counter[i]) begin
        counter[i] <= {4'd0, increment[i]};
      end else if (sum[16]) begin
        counter[i] <= 16'hFFFF;
      end else begin
        counter[i] <= sum[15:0];
      end
    end
  end

  // Read mux
  always_comb begin
    read_value = 32'd0;
    read_value |= {32{select_id}} & 32'hC2E5_0001;
    read_value |= {32{select_ctrl}} & {31'd0, ctl_table_enable};
    read_value |= {32{select_state}} & {20'd0, overflow_seen, plane_aligned, 2'd0, eng_draining, eng_ready};
    read_value |= {32{select_seed}} & {ctl_seed1, ctl_seed0};
    read_value |= {32{select_thresh}} & {18'd0, busy_threshold, 2'd0, warn_threshold};
    read_value |= {32{select_times}} & {17'd0, ctl_hold_time, 1'b0, ctl_age_time};
    read_value |= {32{select_free}} & {24'd0, free_count};
    read_value |= {32{select_charge}} & charge;
    for (int i = 0; i < COUNTERS; i++) begin
      read_value |= {32{select_counter[i]}} & {16'd0, counter[i]};
    end
  end

endmodule
