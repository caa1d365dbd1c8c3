// Refinement sequencer: candidate and block order, window reads, SAD sums and CU offers.
module part_refine
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_en,  // reset pin high: the registered reset holds a real value (read by checks only)
  input  logic start,  // coarse lists ready and refinement slot granted
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_desc_t desc,  // position, lambda and predictor only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] cfg_pic_height,
  output logic active,
  output logic done,

  // coarse lists
  output logic [1:0] list_quad,
  output logic [3:0] list_index,
  input  logic [8:0] list_px,
  input  logic [8:0] list_py,
  input  logic [19:0] list_count,

  // windows
  output logic win_valid,
  input  logic win_ready,
  output logic signed [13:0] win_x0,
  output logic signed [13:0] win_y0,
  output logic win_id,
  input  logic [1:0] win_present,
  output logic win_release,

  // tile cache read port
  output logic tc_rd_en,
  output logic [8:0] tc_rd_strip,
  output logic [10:0] tc_rd_pair,
  input  logic tc_rd_stall,

  // current CTU read port
  output logic cb_rd_en,
  output logic [5:0] cb_rd_row,
  output logic cb_rd_half,

  // part_align control
  output logic al_land,
  output logic al_land_shift4,
  output logic [1:0] al_land_rotate,
  output logic al_shift1,
  output logic al_cur_load,
  output logic [3:0] al_cur_row,
  output logic al_cur_right,
  output logic al_cur_swap,
  output logic [2:0] al_dx_index,
  output logic al_phase,

  // lanes
  input  logic [LANES*12-1:0] lane_sum,

  // reach queries, ports 16..23 of part_check
  output logic [7:0][13:0] q_x0,
  output logic [7:0][13:0] q_y0,
  output logic [7:0][13:0] q_x1,
  output logic [7:0][13:0] q_y1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] q_legal,  // ports 6 and 7 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  // 32x32 accumulators in part_dec_buf
  output logic acc_sel,
  output logic a_ce,
  output logic a_we,
  output logic [7:0] a_addr,
  output logic [63:0] a_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] a_rdata,  // 19 bits used
  /* verilator lint_on UNUSEDSIGNAL */
  output logic b_ce,
  output logic b_we,
  output logic [7:0] b_addr,
  output logic [63:0] b_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // offers to part_rank
  output logic [5:0] offer_valid,
  output logic [5:0] offer_legal,
  output logic [5:0] offer_open,
  output logic [5:0] offer_close,
  output logic [5:0][1:0] offer_quad,
  output logic [5:0][1:0] offer_block,
  output logic [5:0][17:0] offer_sad,
  output logic [5:0][13:0] offer_mvcost,
  output logic [5:0][12:0] offer_vx,
  output logic [5:0][12:0] offer_vy,
  input  logic [20:0] list_busy,
  input  logic rank_idle
);

  // Issue cycles per offset and per block.
  localparam int CPO = 16 / LANES;
  localparam int TOTAL = 64 * CPO;
  localparam int CW = $clog2(TOTAL + 1);

  // QUADRANT FACTS
  // A quadrant holds 0, 1 or 2 block rows inside the picture; blocks with no CU inside are skipped.
  logic [3:0][1:0] block_rows;
  logic [3:0][4:0] cand_count;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [12:0] top;
      top = {1'b0, desc.ctu_y, 6'd0} + 13'(32 * (q / 2));
      if (top + 13'd32 <= {1'b0, cfg_pic_height}) begin
        block_rows[q] = 2'd2;
      end else if (top + 13'd16 <= {1'b0, cfg_pic_height}) begin
        block_rows[q] = 2'd1;
      end else begin
        block_rows[q] = 2'd0;
      end
      cand_count[q] = list_count[5*q +: 5];
    end
  end

  // SHARED STATE
  logic req_win;  // window bit of the next request
  logic land_valid;  // a tile cache read lands this cycle
  logic land_shift4;

  // BLOCK CURSOR
  // The next block to start: quadrant, candidate, block, and whether its quadrant has no
  // candidates, in which case its CUs are only closed. The window bit alternates per searched
  // candidate.
  logic [1:0] cur_quad;
  logic [4:0] cur_cand;
  logic [1:0] cur_block;
  logic cur_null;
  logic cur_win;
  logic cursor_done;
  logic cursor_step;

  logic [1:0] step_quad;
  logic [4:0] step_cand;
  logic [1:0] step_block;
  logic step_null;
  logic step_win;
  logic step_done;
  logic cur_last_block;
  logic cur_last_cand;

  assign cur_last_block = ({1'b0, cur_block} + 3'd1) >= {block_rows[cur_quad], 1'b0};
  assign cur_last_cand = cur_null || (cur_cand + 5'd1 >= cand_count[cur_quad]);

  always_comb begin
    step_quad = cur_quad;
    step_cand = cur_cand;
    step_block = cur_block + 2'd1;
    step_null = cur_null;
    step_win = cur_win;
    step_done = 1'b0;
    if (cur_last_block) begin
      step_block = 2'd0;
      step_win = cur_win ^ !cur_null;
      if (!cur_last_cand) begin
        step_cand = cur_cand + 5'd1;
      end else begin
        step_cand = 5'd0;
        step_done = 1'b1;
        for (int q = 3; q >= 0; q--) begin
          if (q > 32'(cur_quad) && block_rows[q] != 2'd0) begin
            step_quad = 2'(q);
            step_done = 1'b0;
          end
        end
        step_null = cand_count[step_quad] == 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_done <= 1'b1;
    end else if (start) begin
      cur_quad <= 2'd0;
      cur_cand <= 5'd0;
      cur_block <= 2'd0;
      cur_null <= cand_count[0] == 5'd0;
      cur_win <= req_win;
      cursor_done <= 1'b0;
    end else if (cursor_step) begin
      cur_quad <= step_quad;
      cur_cand <= step_cand;
      cur_block <= step_block;
      cur_null <= step_null;
      cur_win <= step_win;
      cursor_done <= step_done;
    end
  end

  // WINDOW REQUESTS
  // Windows are asked for in candidate order, at most two held: the one in use and the next.
  // The window bit is never reset at a CTU start because part_fetch releases its two buffers in
  // turn across CTUs.
  logic [1:0] req_quad;
  logic [4:0] req_cand;
  logic req_done;
  logic [1:0] held;
  logic [1:0][8:0] win_px;
  logic [1:0][8:0] win_py;
  logic [1:0] first_quad;
  logic first_none;
  logic [1:0] next_quad;
  logic next_none;
  logic win_take;

  always_comb begin
    first_quad = 2'd0;
    first_none = 1'b1;
    next_quad = 2'd0;
    next_none = 1'b1;
    for (int q = 3; q >= 0; q--) begin
      if (block_rows[q] != 2'd0 && cand_count[q] != 5'd0) begin
        first_quad = 2'(q);
        first_none = 1'b0;
        if (q > 32'(req_quad)) begin
          next_quad = 2'(q);
          next_none = 1'b0;
        end
      end
    end
  end

  assign list_quad = req_quad;
  assign list_index = req_cand[3:0];
  assign win_valid = !req_done && (held != 2'd2);
  assign win_id = req_win;
  assign win_x0 = 14'({5'd0, list_px, 3'd0}) + 14'(32 * req_quad[0]) - 14'sd4;
  assign win_y0 = 14'({5'd0, list_py, 3'd0}) + 14'(32 * req_quad[1]) - 14'sd4;
  assign win_take = win_valid && win_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_done <= 1'b1;
      req_win <= 1'b0;
      held <= 2'd0;
    end else begin
      if (start) begin
        req_quad <= first_quad;
        req_cand <= 5'd0;
        req_done <= first_none;
      end else if (win_take) begin
        req_win <= !req_win;
        if (req_cand + 5'd1 < cand_count[req_quad]) begin
          req_cand <= req_cand + 5'd1;
        end else begin
          req_cand <= 5'd0;
          req_quad <= next_quad;
          req_done <= next_none;
        end
      end
      held <= held + 2'(win_take) - 2'(win_release);
    end
  end

  always_ff @(posedge clk) begin
    if (win_take) begin
      win_px[req_win] <= list_px;
      win_py[req_win] <= list_py;
    end
  end

  // BLOCK STAGES
  // A block is launched into the fill stage, where its first sixteen window rows are read, and
  // moves to the run stage, which issues its 64 offsets.
  typedef struct packed {
    logic null_block;
    logic [1:0] quad;
    logic [1:0] block;
    logic open;
    logic close;
    logic last_of_candidate;
    logic signed [13:0] x0;  // block origin plus coarse vector, luma
    logic signed [13:0] y0;
    logic signed [12:0] vx;  // coarse vector
    logic signed [12:0] vy;
  } block_t;

  block_t launch_block;
  block_t fill;
  block_t run;
  logic fill_busy;
  logic run_busy;
  logic launch;
  logic move;
  logic lists_free;
  logic [2:0] fill_jobs;  // reads handed to the read port
  logic [2:0] fill_shifts;  // four-row shifts landed
  logic fill_ready;

  always_comb begin
    logic [8:0] px;
    logic [8:0] py;
    px = win_px[cur_win];
    py = win_py[cur_win];
    launch_block.null_block = cur_null;
    launch_block.quad = cur_quad;
    launch_block.block = cur_block;
    launch_block.open = cur_null || (cur_cand == 5'd0);
    launch_block.close = cur_last_cand;
    launch_block.last_of_candidate = cur_last_block && !cur_null;
    launch_block.x0 = 14'({5'd0, px, 3'd0}) + 14'(32 * cur_quad[0]) + 14'(16 * cur_block[0]);
    launch_block.y0 = 14'({5'd0, py, 3'd0}) + 14'(32 * cur_quad[1]) + 14'(16 * cur_block[1]);
    launch_block.vx = 13'({4'd0, px, 3'd0}) - 13'({1'b0, desc.ctu_x, 6'd0});
    launch_block.vy = 13'({4'd0, py, 3'd0}) - 13'({1'b0, desc.ctu_y, 6'd0});
  end

  always_comb begin
    lists_free = 1'b1;
    if (launch_block.open) begin
      for (int s = 0; s < 4; s++) begin
        if (list_busy[4*cur_block+2'(s)]) begin
          lists_free = 1'b0;
        end
      end
      if (list_busy[{3'b100, cur_block}]) begin
        lists_free = 1'b0;
      end
      if (cur_block == 2'd3 && list_busy[20]) begin
        lists_free = 1'b0;
      end
    end
  end

  assign launch = active && !cursor_done && !fill_busy && lists_free && (cur_null || win_present[cur_win]);
  assign cursor_step = launch;
  assign fill_ready = fill.null_block || (fill_shifts == 3'd4) || (fill_shifts == 3'd3 && land_valid && land_shift4);

  // RUN STATE
  logic [CW-1:0] run_cycle;  // issue cycles done
  logic [2:0] row_dy;  // dy index the window rows hold
  logic [2:0] prefetch_rows;  // valid rows in window rows 16..19
  logic tail_issued;  // read of rows y0+16..19 handed out
  logic issue;
  logic run_end;
  logic [5:0] offset;
  logic [CW-1:0] issued_after;
  logic pop;
  logic nxt_ready;

  assign offset = 6'(run_cycle / CW'(CPO));
  assign issue = run_busy && (run.null_block || row_dy == offset[5:3]);
  assign run_end = issue && (run_cycle == CW'(TOTAL - 1));
  assign move = fill_busy && fill_ready && nxt_ready && (!run_busy || run_end);
  assign issued_after = run_cycle + CW'(issue);
  assign pop = run_busy && !run.null_block && (row_dy != 3'd7) && (prefetch_rows != 3'd0) && (issued_after == CW'(8 * CPO) * CW'({1'b0, row_dy} + 4'd1));

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill_busy <= 1'b0;
      run_busy <= 1'b0;
    end else begin
      if (launch) begin
        fill_busy <= 1'b1;
      end else if (move) begin
        fill_busy <= 1'b0;
      end
      if (move) begin
        run_busy <= 1'b1;
      end else if (run_end) begin
        run_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fill <= launch_block;
    end
    if (move) begin
      run <= fill;
      run_cycle <= '0;
      row_dy <= 3'd0;
    end else begin
      if (issue) begin
        run_cycle <= run_cycle + CW'(1);
      end
      if (pop) begin
        row_dy <= row_dy + 3'd1;
      end
    end
  end

  // READ PORT
  // One read is held at the port until the tile cache takes it. Reads land in order one cycle
  // later. The second read of a fill shifts rows the running block still uses, so it is handed out
  // no earlier than the third-last issue cycle, which lands its data behind the last issue.
  logic req_valid;
  logic req_shift4;
  logic req_release;
  logic [8:0] req_strip;
  logic [10:0] req_pair;
  logic req_accept;
  logic req_load;
  logic tail_job;
  logic fill_job;
  logic fill_gate;
  logic land_release;
  logic [1:0] land_rotate;

  assign req_accept = req_valid && !tc_rd_stall;
  assign tail_job = run_busy && !run.null_block && !tail_issued && (prefetch_rows == 3'd0);

  always_comb begin
    fill_gate = 1'b1;
    if (fill_jobs == 3'd0) begin
      fill_gate = !run_busy || run.null_block || (row_dy == 3'd7);
    end else if (fill_jobs == 3'd1) begin
      fill_gate = !run_busy || run.null_block || (issue && run_cycle >= CW'(TOTAL - 3));
    end
  end

  assign fill_job = fill_busy && !fill.null_block && (fill_jobs != 3'd5) && fill_gate;
  assign req_load = (!req_valid || req_accept) && (tail_job || fill_job);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      req_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      if (req_load) begin
        req_valid <= 1'b1;
      end else if (req_accept) begin
        req_valid <= 1'b0;
      end
      land_valid <= req_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      logic signed [13:0] x;
      logic signed [13:0] y;
      x = tail_job ? run.x0 : fill.x0;
      y = tail_job ? run.y0 : fill.y0;
      req_strip <= 9'((x >>> 3) - 14'sd1);
      if (tail_job) begin
        req_pair <= 11'(((y - 14'sd4) >>> 1) + 14'sd10);
      end else begin
        req_pair <= 11'(((y - 14'sd4) >>> 1) + 14'({10'd0, fill_jobs, 1'b0}));
      end
      req_shift4 <= !tail_job && (fill_jobs != 3'd0);
      req_release <= tail_job && run.last_of_candidate;
    end
    if (req_accept) begin
      land_shift4 <= req_shift4;
      land_rotate <= req_strip[1:0];
      land_release <= req_release;
    end
  end

  // The first fill read goes to rows 16..19 and the four that follow shift them up, so the rows
  // y0-4..y0+11 end in rows 0..15 and y0+12..15 in the prefetch rows.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      prefetch_rows <= 3'd0;
    end else if (land_valid) begin
      prefetch_rows <= 3'd4;
    end else if (pop) begin
      prefetch_rows <= prefetch_rows - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fill_jobs <= 3'd0;
      fill_shifts <= 3'd0;
    end else begin
      if (req_load && !tail_job) begin
        fill_jobs <= fill_jobs + 3'd1;
      end
      if (land_valid && land_shift4) begin
        fill_shifts <= fill_shifts + 3'd1;
      end
    end
    if (move) begin
      tail_issued <= 1'b0;
    end else if (req_load && tail_job) begin
      tail_issued <= 1'b1;
    end
  end

  assign tc_rd_en = req_valid;
  assign tc_rd_strip = req_strip;
  assign tc_rd_pair = req_pair;
  assign win_release = land_valid && land_release;
  assign al_land = land_valid;
  assign al_land_shift4 = land_shift4;
  assign al_land_rotate = land_rotate;
  assign al_shift1 = pop;

  // CURRENT BLOCK LOADER
  // The next block's pixels are read row by row while the running block works, and swapped in
  // when the next block moves to the run stage.
  logic load_busy;
  logic [3:0] load_row;
  logic [1:0] load_quad;
  logic [1:0] load_block;
  logic load_land;
  logic [3:0] load_land_row;
  logic load_land_right;
  logic load_start;

  assign load_start = active && !nxt_ready && !load_busy && !load_land && (fill_busy || !cursor_done);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      load_busy <= 1'b0;
      load_land <= 1'b0;
      nxt_ready <= 1'b0;
    end else begin
      if (load_start) begin
        load_busy <= 1'b1;
      end else if (load_busy && load_row == 4'd15) begin
        load_busy <= 1'b0;
      end
      load_land <= load_busy;
      if (move) begin
        nxt_ready <= 1'b0;
      end else if (load_land && load_land_row == 4'd15) begin
        nxt_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      load_row <= 4'd0;
      load_quad <= fill_busy ? fill.quad : cur_quad;
      load_block <= fill_busy ? fill.block : cur_block;
    end else if (load_busy) begin
      load_row <= load_row + 4'd1;
    end
    load_land_row <= load_row;
    load_land_right <= load_block[0];
  end

  assign cb_rd_en = load_busy;
  assign cb_rd_row = {load_quad[1], load_block[1], load_row};
  assign cb_rd_half = load_quad[0];
  assign al_cur_load = load_land;
  assign al_cur_row = load_land_row;
  assign al_cur_right = load_land_right;
  assign al_cur_swap = move;

  // LANE CONTROL
  assign al_dx_index = offset[2:0];
  assign al_phase = (CPO == 2) ? run_cycle[0] : 1'b0;

  // OFFSET TOKENS
  // A token follows each offset from its last issue cycle. Stage 1 holds the vector and the CU
  // rectangles, stage 2 the reach answers and vector bits, stage 3 the vector cost.
  typedef struct packed {
    logic valid;
    logic null_block;
    logic [1:0] quad;
    logic [1:0] block;
    logic [5:0] offset;
    logic open;
    logic close;
    logic signed [12:0] vx;
    logic signed [12:0] vy;
  } token_t;

  token_t token1;
  token_t token2;
  token_t token3;
  logic [5:0][13:0] rect_x;  // block x, x+7, x+8, x+15, quadrant x, x+31
  logic [5:0][13:0] rect_y;
  logic [5:0] legal2;
  logic [5:0] legal3;
  logic [5:0] bits_x;
  logic [5:0] bits_y;
  logic [13:0] mvcost3;
  logic token_issue;

  assign token_issue = issue && ((CPO == 1) || run_cycle[0]);

  always_ff @(posedge clk) begin
    logic signed [13:0] block_x;
    logic signed [13:0] block_y;
    logic signed [13:0] quad_x;
    logic signed [13:0] quad_y;
    block_x = run.x0 + 14'({11'd0, offset[2:0]}) - 14'sd4;
    block_y = run.y0 + 14'({11'd0, offset[5:3]}) - 14'sd4;
    quad_x = block_x - 14'(16 * run.block[0]);
    quad_y = block_y - 14'(16 * run.block[1]);
    token1.valid <= token_issue && rst_n;
    token1.null_block <= run.null_block;
    token1.quad <= run.quad;
    token1.block <= run.block;
    token1.offset <= offset;
    token1.open <= run.open && (offset == 6'd0);
    token1.close <= run.close && (offset == 6'd63);
    token1.vx <= run.vx + 13'({10'd0, offset[2:0]}) - 13'sd4;
    token1.vy <= run.vy + 13'({10'd0, offset[5:3]}) - 13'sd4;
    rect_x[0] <= block_x;
    rect_x[1] <= block_x + 14'sd7;
    rect_x[2] <= block_x + 14'sd8;
    rect_x[3] <= block_x + 14'sd15;
    rect_x[4] <= quad_x;
    rect_x[5] <= quad_x + 14'sd31;
    rect_y[0] <= block_y;
    rect_y[1] <= block_y + 14'sd7;
    rect_y[2] <= block_y + 14'sd8;
    rect_y[3] <= block_y + 14'sd15;
    rect_y[4] <= quad_y;
    rect_y[5] <= quad_y + 14'sd31;
  end

  // Ports 0..3 ask for the 8x8 CUs, 4 for the 16x16 CU, 5 for the 32x32 CU; 6 and 7 repeat 4.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      q_x0[k] = (k % 2 == 1) ? rect_x[2] : rect_x[0];
      q_x1[k] = (k % 2 == 1) ? rect_x[3] : rect_x[1];
      q_y0[k] = (k / 2 == 1) ? rect_y[2] : rect_y[0];
      q_y1[k] = (k / 2 == 1) ? rect_y[3] : rect_y[1];
    end
    for (int k = 4; k < 8; k++) begin
      q_x0[k] = rect_x[0];
      q_x1[k] = rect_x[3];
      q_y0[k] = rect_y[0];
      q_y1[k] = rect_y[3];
    end
    q_x0[5] = rect_x[4];
    q_x1[5] = rect_x[5];
    q_y0[5] = rect_y[4];
    q_y1[5] = rect_y[5];
  end

  always_ff @(posedge clk) begin
    token2 <= token1;
    legal2 <= q_legal[5:0];
    bits_x <= vector_bits({token1.vx[12], token1.vx} - {desc.mvp_x[12], desc.mvp_x});
    bits_y <= vector_bits({token1.vy[12], token1.vy} - {desc.mvp_y[12], desc.mvp_y});
    token3 <= token2;
    legal3 <= legal2;
    mvcost3 <= 14'({7'd0, desc.lambda} * {8'd0, {1'b0, bits_x} + {1'b0, bits_y}});
    if (!rst_n) begin
      token2.valid <= 1'b0;
      token3.valid <= 1'b0;
    end
  end

  // SUB-BLOCK SUMS
  // Slot k of the 16 lane slots is sub-block k/4. At 8 lanes the first half of an offset comes
  // one cycle ahead of the second and waits in slot_hold.
  logic [15:0][11:0] slot_sum;
  logic [LANES*12-1:0] slot_hold;
  logic [3:0][13:0] sub_sum;

  always_ff @(posedge clk) begin
    slot_hold <= lane_sum;
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (CPO == 2 && k < LANES) begin
        slot_sum[k] = slot_hold[12*k +: 12];
      end else begin
        slot_sum[k] = lane_sum[12*(k % LANES) +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      sub_sum[s] <= {2'd0, slot_sum[4*s]} + {2'd0, slot_sum[4*s+1]} + {2'd0, slot_sum[4*s+2]} + {2'd0, slot_sum[4*s+3]};
    end
  end

  // OFFER INFO
  // Token stage 3 meets the sub-block sums LANE_LATENCY - 2 stages later; info[0] is that stage.
  typedef struct packed {
    logic valid;
    logic null_block;
    logic [1:0] quad;
    logic [1:0] block;
    logic [5:0] offset;
    logic open;
    logic close;
    logic signed [12:0] vx;
    logic signed [12:0] vy;
    logic [13:0] mvcost;
    logic [5:0] legal;
  } info_t;

  localparam int ALIGN = LANE_LATENCY - 2;
  localparam int INFO_DEPTH = 21;

  info_t info3;
  info_t info_base;
  info_t info_line [1:INFO_DEPTH-1];
  info_t [INFO_DEPTH-1:0] info;

  always_comb begin
    info3.valid = token3.valid;
    info3.null_block = token3.null_block;
    info3.quad = token3.quad;
    info3.block = token3.block;
    info3.offset = token3.offset;
    info3.open = token3.open;
    info3.close = token3.close;
    info3.vx = token3.vx;
    info3.vy = token3.vy;
    info3.mvcost = mvcost3;
    info3.legal = legal3;
  end

  if (ALIGN == 0) begin : g_align_none
    assign info_base = info3;
  end else begin : g_align
    info_t align_line [ALIGN];

    always_ff @(posedge clk) begin
      align_line[0] <= info3;
      for (int i = 1; i < ALIGN; i++) begin
        align_line[i] <= align_line[i-1];
      end
      if (!rst_n) begin
        for (int i = 0; i < ALIGN; i++) begin
          align_line[i].valid <= 1'b0;
        end
      end
    end

    assign info_base = align_line[ALIGN-1];
  end

  always_ff @(posedge clk) begin
    info_line[1] <= info_base;
    for (int i = 2; i < INFO_DEPTH; i++) begin
      info_line[i] <= info_line[i-1];
    end
    if (!rst_n) begin
      for (int i = 1; i < INFO_DEPTH; i++) begin
        info_line[i].valid <= 1'b0;
      end
    end
  end

  always_comb begin
    info[0] = info_base;
    for (int i = 1; i < INFO_DEPTH; i++) begin
      info[i] = info_line[i];
    end
  end

  // 16x16 AND 32x32 SUMS
  // Block 0 writes A, block 1 reads A and writes B, block 2 reads B and writes A, and block 3
  // reads A to form the 32x32 sum. Reads go out at info stage 0 and writes of the registered sum
  // at stage 2. Blocks are at least three cycles apart, so a read and a write of one SRAM never
  // meet.
  logic [15:0] sum16;
  logic [18:0] acc_sum;
  logic [18:0] sum32;
  logic acc_read;
  logic acc_write;

  always_ff @(posedge clk) begin
    sum16 <= {2'd0, sub_sum[0]} + {2'd0, sub_sum[1]} + {2'd0, sub_sum[2]} + {2'd0, sub_sum[3]};
  end

  assign acc_read = info[0].valid && !info[0].null_block && (info[0].block != 2'd0);
  assign acc_write = info[2].valid && !info[2].null_block && (info[2].block != 2'd3);

  always_comb begin
    case (info[1].block)
      2'd0: acc_sum = {3'd0, sum16};
      2'd2: acc_sum = {3'd0, sum16} + b_rdata[18:0];
      default: acc_sum = {3'd0, sum16} + a_rdata[18:0];
    endcase
  end

  always_ff @(posedge clk) begin
    sum32 <= acc_sum;
  end

  assign acc_sel = active;
  assign a_ce = (acc_read && info[0].block != 2'd2) || (acc_write && info[2].block != 2'd1);
  assign a_we = acc_write && info[2].block != 2'd1;
  assign a_addr = a_we ? {2'd0, info[2].offset} : {2'd0, info[0].offset};
  assign a_wdata = {45'd0, sum32};
  assign b_ce = (acc_read && info[0].block == 2'd2) || (acc_write && info[2].block == 2'd1);
  assign b_we = acc_write && info[2].block == 2'd1;
  assign b_addr = b_we ? {2'd0, info[2].offset} : {2'd0, info[0].offset};
  assign b_wdata = {45'd0, sum32};

  // OFFER SKEW
  // The CUs of a block are offered 4 cycles apart (8x8 s at 4s, 16x16 at 16, 32x32 at 20), so no
  // two CUs close within 4 cycles of each other.
  logic [3:0][13:0] sub1_line;
  logic [7:0][13:0] sub2_line;
  logic [11:0][13:0] sub3_line;
  logic [14:0][15:0] sum16_line;
  logic [17:0][18:0] sum32_line;

  always_ff @(posedge clk) begin
    sub1_line <= {sub1_line[2:0], sub_sum[1]};
    sub2_line <= {sub2_line[6:0], sub_sum[2]};
    sub3_line <= {sub3_line[10:0], sub_sum[3]};
    sum16_line <= {sum16_line[13:0], sum16};
    sum32_line <= {sum32_line[16:0], sum32};
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      offer_valid[p] = info[4*p].valid && (p != 5 || info[4*p].block == 2'd3);
      offer_legal[p] = info[4*p].legal[p] && !info[4*p].null_block;
      offer_open[p] = info[4*p].open;
      offer_close[p] = info[4*p].close;
      offer_quad[p] = info[4*p].quad;
      offer_block[p] = info[4*p].block;
      offer_mvcost[p] = info[4*p].mvcost;
      offer_vx[p] = info[4*p].vx;
      offer_vy[p] = info[4*p].vy;
    end
    offer_sad[0] = {4'd0, sub_sum[0]};
    offer_sad[1] = {4'd0, sub1_line[3]};
    offer_sad[2] = {4'd0, sub2_line[7]};
    offer_sad[3] = {4'd0, sub3_line[11]};
    offer_sad[4] = {2'd0, sum16_line[14]};
    offer_sad[5] = sum32_line[17][17:0];
  end

  // ACTIVITY
  // Refinement ends when every block has issued, the offer pipeline has drained and every word
  // has left part_rank.
  logic [5:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      drain <= '0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      drain <= 6'd40;
    end else begin
      if (issue) begin
        drain <= 6'd40;
      end else if (drain != 6'd0) begin
        drain <= drain - 6'd1;
      end
      if (active && cursor_done && !fill_busy && !run_busy && !req_valid && !land_valid && drain == 6'd0 && rank_idle && held == 2'd0) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && check_en && active) begin
      assert (!(pop && land_valid))
      else $error("part_refine: window row step meets a read landing");
      assert (!(launch_block.open && !cur_null && cur_cand != 5'd0))
      else $error("part_refine: open flag on a later candidate");
    end
  end

endmodule
