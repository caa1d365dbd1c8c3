// Reconstructed tile cache with eight interleaved SRAM banks, tags and word valid bits.
module part_tile_cache
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic flush,

  // tags
  output logic [TILE_SLOTS-1:0] tag_valid,
  output logic [TILE_SLOTS-1:0][5:0] tag_x,
  output logic [TILE_SLOTS-1:0][5:0] tag_y,
  input  logic alloc_en,
  input  logic [2:0] alloc_slot,
  input  logic [5:0] alloc_x,
  input  logic [5:0] alloc_y,

  // word valid bits
  input  logic [2:0] query_slot,
  input  logic [2:0] query_strip,
  output logic [15:0] query_valid,
  input  logic mark_en,
  input  logic [2:0] mark_slot,
  input  logic [2:0] mark_strip,
  input  logic [3:0] mark_first,
  input  logic [3:0] mark_last,

  // refill writes
  input  logic fill_en,
  input  logic [2:0] fill_slot,
  input  logic [2:0] fill_strip,
  input  logic [3:0] fill_word,
  input  logic [255:0] fill_data,

  // read port
  input  logic rd_en,
  input  logic [8:0] rd_strip,
  input  logic [10:0] rd_pair,
  output logic rd_stall,
  output logic [TILE_BANKS*128-1:0] rd_word
);

  // TAGS
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tag_valid <= '0;
    end else if (alloc_en) begin
      tag_valid[alloc_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_en) begin
      tag_x[alloc_slot] <= alloc_x;
      tag_y[alloc_slot] <= alloc_y;
    end
  end

  // WORD VALID BITS
  // Bits need no reset because a slot's bits are cleared whenever its tag is allocated.
  logic [TILE_SLOTS-1:0][7:0][15:0] word_valid;
  logic [15:0] mark_mask;

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      mark_mask[w] = (4'(w) >= mark_first) && (4'(w) <= mark_last);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_en) begin
      word_valid[alloc_slot] <= '0;
    end
    if (mark_en) begin
      word_valid[mark_slot][mark_strip] <= word_valid[mark_slot][mark_strip] | mark_mask;
    end
  end

  assign query_valid = word_valid[query_slot][query_strip];

  // READ LOOKUP
  // A read covers at most two tile columns and two tile rows, so four lookups serve all banks.
  logic [5:0] base_x;
  logic [5:0] base_y;
  logic [TILE_SLOTS-1:0] match_x0;
  logic [TILE_SLOTS-1:0] match_x1;
  logic [TILE_SLOTS-1:0] match_y0;
  logic [TILE_SLOTS-1:0] match_y1;
  logic [3:0][TILE_SLOTS-1:0] match_tile;
  logic [3:0][2:0] tile_slot;

  assign base_x = rd_strip[8:3];
  assign base_y = rd_pair[10:5];

  always_comb begin
    for (int s = 0; s < TILE_SLOTS; s++) begin
      match_x0[s] = tag_x[s] == base_x;
      match_x1[s] = tag_x[s] == base_x + 6'd1;
      match_y0[s] = tag_y[s] == base_y;
      match_y1[s] = tag_y[s] == base_y + 6'd1;
    end
    match_tile[0] = tag_valid & match_x0 & match_y0;
    match_tile[1] = tag_valid & match_x1 & match_y0;
    match_tile[2] = tag_valid & match_x0 & match_y1;
    match_tile[3] = tag_valid & match_x1 & match_y1;
    for (int t = 0; t < 4; t++) begin
      tile_slot[t] = 3'd0;
      for (int s = 0; s < TILE_SLOTS; s++) begin
        if (match_tile[t][s]) begin
          tile_slot[t] = 3'(s);
        end
      end
    end
  end

  // BANK ADDRESSES
  logic [TILE_BANKS-1:0] bank_write;
  logic [TILE_BANKS-1:0] bank_ce;
  logic [TILE_BANKS-1:0][7:0] bank_addr;
  logic [TILE_BANKS-1:0][127:0] bank_wdata;
  logic [7:0] write_addr;
  logic read_go;

  assign write_addr = {fill_slot, fill_word, fill_strip[2]};
  assign rd_stall = fill_en;
  assign read_go = rd_en && !fill_en;

  always_comb begin
    for (int b = 0; b < TILE_BANKS; b++) begin
      logic [1:0] strip_low;
      logic pair_low;
      logic [1:0] strip_high;
      logic [4:0] pair_high;
      logic next_x;
      logic next_y;
      strip_low = 2'(b % 4);
      pair_low = 1'(b / 4);
      strip_high = rd_strip[3:2] + 2'(strip_low < rd_strip[1:0]);
      pair_high = rd_pair[5:1] + 5'(pair_low < rd_pair[0]);
      next_x = strip_high[1] != rd_strip[3];
      next_y = pair_high[4] != rd_pair[5];
      bank_write[b] = fill_en && (fill_strip[1:0] == strip_low);
      bank_ce[b] = bank_write[b] || read_go;
      if (bank_write[b]) begin
        bank_addr[b] = write_addr;
      end else begin
        bank_addr[b] = {tile_slot[{next_y, next_x}], pair_high[3:0], strip_high[0]};
      end
      bank_wdata[b] = pair_low ? fill_data[255:128] : fill_data[127:0];
    end
  end

  // BANKS
  for (genvar b = 0; b < TILE_BANKS; b++) begin : g_bank
    logic bank_clk;

    ibc_clock_gate u_gate (
      .clk(clk),
      .enable(bank_ce[b]),
      .scan_en(scan_en),
      .gated_clk(bank_clk)
    );

    ibc_sram_256x128 u_sram (
      .clk(bank_clk),
      .ce(bank_ce[b]),
      .we(bank_write[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(rd_word[b*128 +: 128])
    );
  end

endmodule
