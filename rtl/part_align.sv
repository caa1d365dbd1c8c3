// Reference window, current block and lane input select for the SAD lanes.
module part_align
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic mode,  // 0 coarse, 1 refine

  // coarse sources
  input  logic [LANES*128-1:0] coarse_cur,
  input  logic [LANES*128-1:0] coarse_ref,

  // tile cache read data
  input  logic land,
  input  logic land_shift4,
  input  logic [1:0] land_rotate,  // rd_strip mod 4 of the landing read
  input  logic [TILE_BANKS*128-1:0] bank_word,

  // window row step
  input  logic shift1,

  // current block
  input  logic cur_load,
  input  logic [3:0] cur_row,
  input  logic cur_right,  // columns 16..31 of the buffer word
  input  logic [255:0] cur_word,
  input  logic cur_swap,

  // offset
  input  logic [2:0] dx_index,  // dx + 4
  input  logic phase,  // second half of the block at 8 lanes

  output logic [LANES*128-1:0] lane_cur,
  output logic [LANES*128-1:0] lane_ref
);

  localparam int WIN_ROWS = 20;
  localparam int WIN_COLS = 23;

  // LANDING ROWS
  // The four strips of a read start at rd_strip, and bank (strip mod 4) holds each of them. Reads
  // start on an even row pair, so rows 0 and 1 come from banks 0..3 and rows 2 and 3 from banks 4..7.
  // Window column c is byte c + 4 of the 32-pixel read row.
  logic [3:0][WIN_COLS-1:0][7:0] landing;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < WIN_COLS; c++) begin
        logic [1:0] strip;
        logic [3:0] bank;
        int byte_index;
        strip = 2'((c + 4) / 8) + land_rotate;
        bank = {1'b0, 1'(r / 2), strip};
        byte_index = 8 * (r % 2) + (c + 4) % 8;
        landing[r][c] = bank_word[128*bank + 8*byte_index +: 8];
      end
    end
  end

  // WINDOW
  // Rows 0..15 feed the lanes, rows 16..19 hold the next four rows.
  logic [WIN_ROWS-1:0][WIN_COLS-1:0][7:0] window;

  always_ff @(posedge clk) begin
    if (land && land_shift4) begin
      for (int r = 0; r < 16; r++) begin
        window[r] <= window[r+4];
      end
      for (int r = 0; r < 4; r++) begin
        window[16+r] <= landing[r];
      end
    end else if (land) begin
      for (int r = 0; r < 4; r++) begin
        window[16+r] <= landing[r];
      end
    end else if (shift1) begin
      for (int r = 0; r < WIN_ROWS - 1; r++) begin
        window[r] <= window[r+1];
      end
    end
  end

  // CURRENT BLOCK
  logic [15:0][15:0][7:0] next_block;
  logic [15:0][15:0][7:0] block;

  always_ff @(posedge clk) begin
    if (cur_load) begin
      next_block[cur_row] <= cur_right ? cur_word[255:128] : cur_word[127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (cur_swap) begin
      block <= next_block;
    end
  end

  // PHASE ROWS
  // Each lane takes two rows of eight pixels, so the lanes cover LANES rows of the 16-row block
  // in a cycle. At 8 lanes the phase picks the upper or lower eight rows of the window and of
  // the block before the column select, which then runs only on the rows that reach a lane.
  localparam int LANE_ROWS = LANES;

  logic [LANE_ROWS-1:0][WIN_COLS-1:0][7:0] phase_window;
  logic [LANE_ROWS-1:0][15:0][7:0] phase_block;

  always_comb begin
    for (int r = 0; r < LANE_ROWS; r++) begin
      if (LANE_ROWS < 16 && phase) begin
        phase_window[r] = window[(r+LANE_ROWS)%16];
        phase_block[r] = block[(r+LANE_ROWS)%16];
      end else begin
        phase_window[r] = window[r];
        phase_block[r] = block[r];
      end
    end
  end

  // COLUMN SELECT
  // The dx select is a three-stage shifter: by 4, by 2, then by 1 column.
  logic [LANE_ROWS-1:0][18:0][7:0] shift_by4;
  logic [LANE_ROWS-1:0][16:0][7:0] shift_by2;
  logic [LANE_ROWS-1:0][15:0][7:0] shift_by1;

  always_comb begin
    for (int r = 0; r < LANE_ROWS; r++) begin
      for (int c = 0; c < 19; c++) begin
        shift_by4[r][c] = dx_index[2] ? phase_window[r][c+4] : phase_window[r][c];
      end
      for (int c = 0; c < 17; c++) begin
        shift_by2[r][c] = dx_index[1] ? shift_by4[r][c+2] : shift_by4[r][c];
      end
      for (int c = 0; c < 16; c++) begin
        shift_by1[r][c] = dx_index[0] ? shift_by2[r][c+1] : shift_by2[r][c];
      end
    end
  end

  // LANE SELECT
  // Lane l takes phase rows 8*(l/8) + 2*(l%4) and the row below, columns 8*((l/4)%2) .. +7.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 16; i++) begin
        int row;
        int col;
        row = 8 * (l / 8) + 2 * (l % 4) + i / 8;
        col = 8 * ((l / 4) % 2) + i % 8;
        if (mode) begin
          lane_cur[128*l + 8*i +: 8] = phase_block[row][col];
          lane_ref[128*l + 8*i +: 8] = shift_by1[row][col];
        end else begin
          lane_cur[128*l + 8*i +: 8] = coarse_cur[128*l + 8*i +: 8];
          lane_ref[128*l + 8*i +: 8] = coarse_ref[128*l + 8*i +: 8];
        end
      end
    end
  end

endmodule
