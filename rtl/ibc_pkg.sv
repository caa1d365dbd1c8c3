// Shared constants, descriptor and request formats of the search partition.
package ibc_pkg;

  // Not every unit uses every constant.
  /* verilator lint_off UNUSEDPARAM */

  // LANES AND PACING
  localparam int LANES = 8;  // 8 or 16; 8 comes nearest the planned cell count
  localparam int GROUPS = LANES / 4;
  localparam int LANE_LATENCY = 3;
  localparam int BEAT_CYCLES = (128 + LANES - 1) / LANES;
  localparam int CAND_PER_CYCLE = LANES / 4;

  // LISTS AND PICTURE LIMITS
  localparam int LIST_LEN = 16;
  localparam int MAX_CTU_ROWS = 34;
  localparam int MAX_CTU_COLS = 60;

  // SCAN
  localparam int SCAN_PART = 52;  // 22,600 flops in chains of at most 450

  // CHECKER QUERY PORTS
  localparam int CHECK_COARSE_BASE = 0;
  localparam int CHECK_REFINE_BASE = 16;
  localparam int CHECK_FETCH_BASE = 24;
  localparam int CHECK_QUERIES = 28;

  // TILE CACHE
  localparam int TILE_SLOTS = 8;
  localparam int TILE_BANKS = 8;

  // CTU DESCRIPTOR
  typedef struct packed {
    logic [4:0] zero;
    logic [19:0] dec_base;  // address bits 31:12
    logic [19:0] recon_base;  // address bits 31:12
    logic signed [12:0] mvp_y;
    logic signed [12:0] mvp_x;
    logic [7:0] lambda;
    logic [5:0] slice_y;
    logic [5:0] slice_x;
    logic [5:0] tile_y1;
    logic [5:0] tile_y0;
    logic [5:0] tile_x1;
    logic [5:0] tile_x0;
    logic pic_start;
    logic [5:0] ctu_y;
    logic [5:0] ctu_x;
  } ctu_desc_t;

  // FETCH REQUEST
  // A decimated request puts its band in tile_y and its first beat in the whole of word.
  // A refill request uses the low four bits of word.
  typedef struct packed {
    logic kind;  // 0 refill, 1 decimated
    logic [5:0] tile_x;
    logic [5:0] tile_y;
    logic [2:0] strip;
    logic [6:0] word;
    logic [3:0] beats_m1;  // beats - 1
  } fr_req_t;

  localparam int FR_W = $bits(fr_req_t);

  // RESULT WORD
  localparam int RES_W = 64;
  localparam logic [15:0] COST_INVALID = 16'hFFFF;

  // VECTOR BITS
  // Returns 1 + 2 * bitlen(|d|), where bitlen(0) = 0.
  function automatic logic [5:0] vector_bits(input logic signed [13:0] d);
    logic [13:0] magnitude;
    logic [3:0] length;
    magnitude = d[13] ? 14'(-d) : 14'(d);
    length = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (magnitude[i]) begin
        length = 4'(i + 1);
      end
    end
    return 6'd1 + {1'b0, length, 1'b0};
  endfunction

  // TOP SCAN CHAINS
  localparam int SCAN_TOP_CORE = 36;  // 15,200 flops in chains of at most 450
  localparam int SCAN_TOP_REG = 2;
  localparam int SCAN_TOP = SCAN_TOP_CORE + SCAN_TOP_REG + 8 * SCAN_PART;

  /* verilator lint_on UNUSEDPARAM */

endpackage
