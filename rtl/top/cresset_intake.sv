// Cell intake of one plane.
// At cell_sop the plane's cell takes the pointer that the free list has
// prefetched for it, or is dropped if there is none. Word w waits in staging
// slot w mod 8 until the cell buffer grants that slot's write, and the
// descriptor is offered to the engine only once every word of the cell has
// been granted. A descriptor that the engine refuses, or that finds it not
// ready, frees the pointer again. The word count, not cell_eop, ends a cell,
// so a malformed cell can never leave a pointer behind. A cell that the plane
// cuts short ends when its aligned state falls, and its pointer is freed once
// the words already staged have been written.
module cresset_intake (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [127:0]          cell_word,
  input  logic                  cell_valid,
  input  logic                  cell_sop,
  input  logic [15:0]           cell_group,
  input  logic [11:0]           cell_source,
  input  logic [11:0]           cell_seq,
  input  logic [7:0]            cell_flags,
  input  logic [7:0]            cell_h0,
  input  logic [7:0]            cell_h1,
  input  logic                  cell_crc_ok,
  input  logic                  aligned,

  input  logic                  alloc_valid,
  input  logic [6:0]            alloc_ptr,
  output logic                  alloc_take,
  output logic                  tag_valid,
  output logic [6:0]            tag_ptr,
  output logic                  tag_crc_ok,
  output logic                  free_valid,
  output logic [6:0]            free_ptr,

  input  logic [7:0]            grant,
  output logic [7:0]            stage_valid,
  output logic [7:0][7:0]       stage_row,
  output logic [7:0][127:0]     stage_data,

  input  logic                  eng_ready,
  input  logic                  desc_full,
  output logic                  desc_valid,
  output logic [6:0]            desc_ptr,
  output logic [15:0]           desc_group,
  output logic [11:0]           desc_source,
  output logic [11:0]           desc_seq,
  output logic [7:0]            desc_flags,
  output logic [7:0]            desc_h0,
  output logic [7:0]            desc_h1,
  output logic                  desc_crc_ok,

  output logic                  noroom_arrive,
  output logic                  noroom_refuse
);

  // Cell in progress
  logic        in_cell;
  logic [3:0]  word;
  logic [6:0]  ptr;
  logic        parity;

  logic        start;
  logic        restart;
  logic        cut;
  logic        take;
  logic        accept;
  logic        last;
  logic [3:0]  index;
  logic [6:0]  row_ptr;
  logic        row_parity;

  // A plane ends a cell that a flush or resync cuts short without its last
  // words, so a cell_sop inside a cell starts the new cell over on the same
  // pointer. Old words still staged only ever reach that pointer's rows.
  assign start = cell_valid & cell_sop & !in_cell;
  assign restart = cell_valid & cell_sop & in_cell;
  assign take = start & alloc_valid;
  assign accept = cell_valid & (in_cell | take);
  assign last = cell_valid & in_cell & !restart & (word == 4'd15);

  // Aligned falls when the flush, deskew restart or bad marker ends the cell,
  // which can be long after its last word. A cell_sop while it is low starts
  // a cell that the next cycle cuts if it stays low.
  assign cut = in_cell & !aligned & !restart & !last;
  assign index = (in_cell & !restart) ? word : 4'd0;
  assign row_ptr = in_cell ? ptr : alloc_ptr;
  assign row_parity = in_cell ? parity : !parity;

  assign alloc_take = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_cell <= 1'b0;
      word <= 4'd0;
      ptr <= 7'd0;
      parity <= 1'b0;
    end else begin
      if (take) begin
        in_cell <= 1'b1;
        word <= 4'd1;
        ptr <= alloc_ptr;
        parity <= !parity;
      end else if (restart) begin
        word <= 4'd1;
      end else if (last | cut) begin
        in_cell <= 1'b0;
        word <= 4'd0;
      end else if (accept) begin
        word <= word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noroom_arrive <= 1'b0;
    end else begin
      noroom_arrive <= start & !take;
    end
  end

  // Staging slots
  logic [7:0] slot_load;
  logic [7:0] stage_parity;

  for (genvar m = 0; m < 8; m++) begin : g_slot
    logic         slot_clk;
    logic [127:0] data;
    logic [7:0]   row;
    logic         row_parity_q;

    assign slot_load[m] = accept & (index[2:0] == m);

    cresset_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[m]),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= cell_word;
      row <= {row_ptr, index[3]};
      row_parity_q <= row_parity;
    end

    assign stage_data[m] = data;
    assign stage_row[m] = row;
    assign stage_parity[m] = row_parity_q;

    // A load and a grant in one cycle only meet when the grant takes the
    // previous word of the slot, so the load wins.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[m] <= 1'b0;
      end else if (slot_load[m]) begin
        stage_valid[m] <= 1'b1;
      end else if (grant[m]) begin
        stage_valid[m] <= 1'b0;
      end
    end
  end

  // Header of the cell in progress
  logic        head_clk;
  logic [15:0] head_group;
  logic [11:0] head_source;
  logic [11:0] head_seq;
  logic [7:0]  head_flags;
  logic [7:0]  head_h0;
  logic [7:0]  head_h1;

  cresset_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (take | restart),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_group <= cell_group;
    head_source <= cell_source;
    head_seq <= cell_seq;
    head_flags <= cell_flags;
    head_h0 <= cell_h0;
    head_h1 <= cell_h1;
  end

  // Finished cell waiting for its last writes
  logic pend_clk;
  logic pend_wait;
  logic pend_offer;
  logic pend_parity;
  logic written;

  cresset_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (last),
    .test_enable (scan_en),
    .gclk        (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    desc_ptr <= ptr;
    desc_group <= head_group;
    desc_source <= head_source;
    desc_seq <= head_seq;
    desc_flags <= head_flags;
    desc_h0 <= head_h0;
    desc_h1 <= head_h1;
    desc_crc_ok <= cell_crc_ok;
    pend_parity <= parity;
  end

  assign written = !(|(stage_valid & ~(stage_parity ^ {8{pend_parity}})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_wait <= 1'b0;
      pend_offer <= 1'b0;
    end else begin
      pend_wait <= last | (pend_wait & !written);
      pend_offer <= pend_wait & written;
    end
  end

  // Cut cell waiting for its staged words
  logic       drop_wait;
  logic [6:0] drop_ptr;
  logic       drop_parity;
  logic       drop_written;
  logic       drop_free;

  always_ff @(posedge clk) begin
    if (cut) begin
      drop_ptr <= ptr;
      drop_parity <= parity;
    end
  end

  assign drop_written = !(|(stage_valid & ~(stage_parity ^ {8{drop_parity}})));

  // Hand-off to the engine. A cell is judged against eng_ready here, once it
  // is complete, so one that started during the clear walk or before a drain
  // is kept or dropped by the state at its end.
  logic refused;

  assign desc_valid = pend_offer & eng_ready;
  assign refused = pend_offer & (!eng_ready | desc_full);
  assign drop_free = drop_wait & drop_written & !refused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_wait <= 1'b0;
      free_valid <= 1'b0;
      free_ptr <= 7'd0;
      noroom_refuse <= 1'b0;
    end else begin
      drop_wait <= cut | (drop_wait & !drop_free);
      free_valid <= refused | drop_free;
      free_ptr <= refused ? desc_ptr : drop_ptr;
      noroom_refuse <= refused;
    end
  end

  // CRC verdict for the free list's tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_ptr <= 7'd0;
      tag_crc_ok <= 1'b0;
    end else begin
      tag_valid <= last;
      tag_ptr <= ptr;
      tag_crc_ok <= cell_crc_ok;
    end
  end

endmodule
