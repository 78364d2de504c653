module scr_chunk_control (
  input  logic                 clk,
  input  logic                 rst_n,
  // reset pin for the checks alone, since the core reset is unknown until its synchronizer has flushed
  input  logic                 pin_rst_n,

  input  logic                 commit,
  input  logic [23:0]          commit_page,
  input  logic [4:0]           commit_chunk,
  input  logic                 commit_tlc,
  input  logic [31:0]          commit_base,
  input  logic [3:0]           commit_threshold,
  output logic [2:0]           commit_slot,
  output logic                 commit_half,

  output logic                 slot_free,
  output logic                 half_free,
  output logic [7:0]           macro_busy,
  output logic                 quiet,

  input  logic                 half_release,
  input  logic                 half_release_index,
  input  logic                 chunk_done,
  input  logic [2:0]           chunk_done_slot,

  output logic [2:0][31:0]     bank_base,
  output logic [2:0][23:0]     bank_page,
  output logic [2:0][4:0]      bank_chunk,
  output logic [2:0]           bank_tlc,
  output logic [2:0][3:0]      bank_thr,

  input  logic                 buffer_write_valid,
  input  logic [2:0]           buffer_write_slot,
  input  logic [5:0]           buffer_write_address,
  input  logic                 buffer_read_valid,
  input  logic [2:0]           buffer_read_slot,
  input  logic [5:0]           buffer_read_address,
  output logic [2:0]           buffer_write_enable,
  output logic [2:0]           buffer_read_enable,
  output logic [2:0][5:0]      buffer_address,

  input  logic                 head_present,
  input  logic                 cost_valid,
  input  logic                 tile_clock_hold,
  output logic                 tile_clock_enable
);

  logic [2:0] slot_busy;
  logic [1:0] half_busy;
  logic [2:0] done_macro;
  logic [1:0] tile_chunks;

  // sequence number modulo 3, as a one-hot slot, and modulo 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_slot <= 3'b001;
      commit_half <= 1'b0;
    end else if (commit) begin
      commit_slot <= {commit_slot[1:0], commit_slot[2]};
      commit_half <= ~commit_half;
    end
  end

  // context banks
  for (genvar slot = 0; slot < 3; slot++) begin : g_bank
    always_ff @(posedge clk) begin
      if (commit & commit_slot[slot]) begin
        bank_base[slot] <= commit_base;
        bank_page[slot] <= commit_page;
        bank_chunk[slot] <= commit_chunk;
        bank_tlc[slot] <= commit_tlc;
        bank_thr[slot] <= commit_threshold;
      end
    end
  end

  always_comb begin
    done_macro = 3'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (chunk_done_slot[slot]) begin
        done_macro = done_macro | bank_chunk[slot][2:0];
      end
    end
  end

  // A slot (chunk buffer and context bank) and a neighbor-state macro stay
  logic       release_valid;
  logic [2:0] release_macro;

  // busy until the last state word of the write-back is written. A hold
  // memory half is free once the write-back has read its first word.
  // the neighbor-state write port is registered, so a macro is released one
  // cycle after the write-back's last beat, when its last word is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= chunk_done;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_done) begin
      release_macro <= done_macro;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 3'b000;
      half_busy <= 2'b00;
      macro_busy <= 8'h00;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (commit & commit_slot[slot]) begin
          slot_busy[slot] <= 1'b1;
        end else if (chunk_done & chunk_done_slot[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (commit & (commit_half == 1'(half))) begin
          half_busy[half] <= 1'b1;
        end else if (half_release & (half_release_index == 1'(half))) begin
          half_busy[half] <= 1'b0;
        end
      end
      for (int macro = 0; macro < 8; macro++) begin
        if (commit & (commit_chunk[2:0] == 3'(macro))) begin
          macro_busy[macro] <= 1'b1;
        end else if (release_valid & (release_macro == 3'(macro))) begin
          macro_busy[macro] <= 1'b0;
        end
      end
    end
  end

  assign slot_free = ~|(slot_busy & commit_slot);
  assign half_free = ~half_busy[commit_half];
  assign quiet = ~|macro_busy;

  // chunk buffer ports
  for (genvar slot = 0; slot < 3; slot++) begin : g_buffer
    assign buffer_write_enable[slot] = buffer_write_valid & buffer_write_slot[slot];
    assign buffer_read_enable[slot] = buffer_read_valid & buffer_read_slot[slot];
    assign buffer_address[slot] = buffer_write_enable[slot] ? buffer_write_address : buffer_read_address;
  end

  // tile clocks, from the head at the hub to the cost strobe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_chunks <= 2'd0;
    end else if (head_present != cost_valid) begin
      tile_chunks <= head_present ? tile_chunks + 2'd1 : tile_chunks - 2'd1;
    end
  end

  assign tile_clock_enable = head_present | (tile_chunks != 2'd0) | tile_clock_hold;

  commit_to_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
      commit |-> slot_free && half_free && !macro_busy[commit_chunk[2:0]])
    else $error("chunk admitted to a busy resource");

  buffer_single_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
      !(buffer_write_valid && buffer_read_valid && (buffer_write_slot & buffer_read_slot) != 3'b000))
    else $error("chunk buffer written while its write-back reads it");

  done_from_busy_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
      chunk_done |-> (slot_busy & chunk_done_slot) != 3'b000 && macro_busy[done_macro])
    else $error("write-back finished for a chunk that was not in flight");

  // the tile clock gate rule: closed once no chunk is in the tiles and the released reset has
  // passed the reset pipeline (three stages) and reached the tiles
  tile_clocks_stop: assert property (@(posedge clk) disable iff (pin_rst_n !== 1'b1)
      rst_n && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && !head_present && tile_chunks == 2'd0
      |-> !tile_clock_enable)
    else $error("tile clocks running with no chunk in the tiles");

  tile_chunks_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || pin_rst_n !== 1'b1)
      !(cost_valid && tile_chunks == 2'd0) && tile_chunks != 2'd3)
    else $error("cost strobe without a chunk in the tiles");

endmodule
