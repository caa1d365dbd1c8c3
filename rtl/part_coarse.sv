// Coarse search of the current CTU on the decimated plane sweep, with four top-16 position lists.
module part_coarse
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_en,  // reset pin high: the registered reset holds a real value (read by checks only)
  input  logic scan_en,
  input  logic start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_desc_t desc,  // ctu_y only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0] cfg_pic_width,
  input  logic [11:0] cfg_pic_height,
  input  logic [511:0] cur_block,

  // sweep
  input  logic sweep_valid,
  input  logic [5:0] sweep_band,
  input  logic [6:0] sweep_beat,
  input  logic [255:0] sweep_data,
  output logic sweep_req,

  // lanes
  output logic [LANES*128-1:0] coarse_cur,
  output logic [LANES*128-1:0] coarse_ref,
  output logic coarse_issue,
  input  logic [LANES*12-1:0] lane_sum,

  // checker ports 0 to 15
  output logic [15:0][13:0] q_x0,
  output logic [15:0][13:0] q_y0,
  output logic [15:0][13:0] q_x1,
  output logic [15:0][13:0] q_y1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] q_legal,  // ports beyond CAND_PER_CYCLE unused at 8 lanes
  /* verilator lint_on UNUSEDSIGNAL */

  // previous band buffer
  output logic col_wr_en,
  output logic [7:0] col_wr_addr,
  output logic [127:0] col_wr_data,
  output logic col_rd_en,
  output logic [7:0] col_rd_addr,
  input  logic [127:0] col_rd_data,

  // lists
  output logic done,
  input  logic [1:0] rd_quad,
  input  logic [3:0] rd_index,
  output logic [8:0] rd_px,
  output logic [8:0] rd_py,
  output logic [19:0] list_count
);

  localparam int POS = CAND_PER_CYCLE;  // positions a cycle
  localparam int SUB = BEAT_CYCLES / 8;  // cycles a row offset
  localparam int CW = $clog2(BEAT_CYCLES);
  localparam int KEY_W = 30;  // sad, py, px

  // CTU SETUP
  logic [8:0] dec_rows;
  logic signed [9:0] rows_left;
  logic [3:0] rows_now;
  logic [3:0] rows;  // n, decimated rows inside the plane
  logic [6:0] beat_last;
  logic [5:0] band_total;
  logic [8:0] px_max;
  logic [8:0] py_max;
  logic lower_on;
  logic mask_mid;  // rows 2 and 3 outside
  logic mask_low;  // rows 6 and 7 outside
  logic [7:0] y_last_upper;
  logic [7:0] y_last_lower;

  assign dec_rows = cfg_pic_height[11:3];
  assign rows_left = $signed({1'b0, dec_rows}) - $signed({1'b0, desc.ctu_y, 3'b000});
  assign rows_now = (rows_left >= 10'sd8) ? 4'd8 : rows_left[3:0];

  always_ff @(posedge clk) begin
    if (start) begin
      rows <= rows_now;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= {cfg_pic_width, 1'b1} - 7'd2;
    band_total <= 6'(({1'b0, cfg_pic_height} + 13'd63) >> 6);
    px_max <= {cfg_pic_width, 3'b000} - 9'd8;
    py_max <= dec_rows - {5'd0, rows};
    lower_on <= rows > 4'd4;
    mask_mid <= rows <= 4'd2;
    mask_low <= rows <= 4'd6;
    y_last_upper <= (rows <= 4'd2) ? 8'd15 : 8'd31;
    y_last_lower <= {1'b0, rows, 3'b000} - 8'd1;
  end

  // CURRENT BLOCK
  // The fetch unit holds cur_block through the coarse phase, so it is not copied here. Rows
  // outside the plane are zeroed in the block and in the reference window, so they add nothing.
  logic [3:0][127:0] cur_quad;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          int row;
          row = 4 * (q / 2) + r;
          cur_quad[q][8*(4*r+c) +: 8] = cur_block[8*(8*row+4*(q%2)+c) +: 8];
          if ((mask_mid && (row == 2 || row == 3)) || (mask_low && (row == 6 || row == 7))) begin
            cur_quad[q][8*(4*r+c) +: 8] = 8'd0;
          end
        end
      end
    end
  end

  // REVOLUTION CONTROL
  logic running;
  logic joined;
  logic final_seen;
  logic [5:0] band_count;
  logic accept;
  logic [5:0] band_index;
  logic pipe_busy;

  assign accept = running && !final_seen && sweep_valid && (joined || (sweep_beat == 7'd0));
  assign band_index = !joined ? 6'd0 : ((sweep_beat == 7'd0) ? band_count + 6'd1 : band_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      joined <= 1'b0;
      final_seen <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      joined <= 1'b0;
      final_seen <= 1'b0;
      done <= 1'b0;
    end else if (accept) begin
      joined <= 1'b1;
      final_seen <= (band_index == band_total) && (sweep_beat == beat_last);
    end else if (running && final_seen && !pipe_busy) begin
      running <= 1'b0;
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      band_count <= band_index;
    end
  end

  assign sweep_req = running && !final_seen;

  // BEAT STATE
  logic [5:0] band_r;
  logic [6:0] beat_r;
  logic eval_r;  // not the priming band
  logic proc_active;
  logic [CW-1:0] proc_count;
  logic [2:0] row_step;
  logic half;
  logic rotate;

  always_ff @(posedge clk) begin
    if (accept) begin
      band_r <= sweep_band;
      beat_r <= sweep_beat;
      eval_r <= band_index != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proc_active <= 1'b0;
      proc_count <= '0;
    end else if (accept) begin
      proc_active <= 1'b1;
      proc_count <= '0;
    end else if (proc_active) begin
      proc_count <= proc_count + 1'b1;
      proc_active <= proc_count != CW'(BEAT_CYCLES - 1);
    end
  end

  // The window turns once a row offset, so a beat must not arrive before the last one is done.
  always_ff @(posedge clk) begin
    if (rst_n && check_en && accept && proc_active) begin
      assert (proc_count == CW'(BEAT_CYCLES - 1))
      else $error("sweep beats closer than %0d cycles", BEAT_CYCLES);
    end
  end

  if (SUB == 1) begin : g_row_full
    assign row_step = proc_count[2:0];
    assign half = 1'b0;
  end else begin : g_row_half
    assign row_step = proc_count[3:1];
    assign half = proc_count[0];
  end

  assign rotate = proc_active && (half == 1'(SUB - 1)) && (row_step != 3'd7);

  // PREVIOUS BAND BUFFER
  // Columns 4k and 4k+1 go in straight from the pins, 4k+2 and 4k+3 a cycle later from
  // the window, before its first rotation. The next beat's previous-band columns are read after both.
  logic [10:0][14:0][7:0] win;
  logic [3:0][6:0][7:0] prev_cols;
  logic [6:0] beat_next;
  logic rd_wait;
  logic rd_second;

  assign beat_next = (beat_r == beat_last) ? 7'd0 : beat_r + 7'd1;

  always_comb begin
    col_wr_en = accept || (proc_active && (proc_count == CW'(0)));
    col_wr_addr = accept ? {sweep_beat, 1'b0} : {beat_r, 1'b1};
    if (accept) begin
      col_wr_data = sweep_data[127:0];
    end else begin
      for (int i = 0; i < 8; i++) begin
        col_wr_data[8*i +: 8] = win[9][7+i];
        col_wr_data[64+8*i +: 8] = win[10][7+i];
      end
    end
  end

  assign col_rd_en = proc_active && ((proc_count == CW'(1)) || (proc_count == CW'(2)));
  assign col_rd_addr = {beat_next, proc_count == CW'(2)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_wait <= 1'b0;
    end else begin
      rd_wait <= col_rd_en;
    end
    rd_second <= proc_count == CW'(2);
  end

  logic [1:0] prev_clk;

  for (genvar half_pair = 0; half_pair < 2; half_pair++) begin : g_prev
    ibc_clock_gate u_gate_prev (
      .clk(clk),
      .enable(rd_wait && (rd_second == 1'(half_pair))),
      .scan_en(scan_en),
      .gated_clk(prev_clk[half_pair])
    );

    logic [1:0][6:0][7:0] cols;

    always_ff @(posedge prev_clk[half_pair]) begin
      for (int i = 0; i < 7; i++) begin
        cols[0][i] <= col_rd_data[8*(i+1) +: 8];
        cols[1][i] <= col_rd_data[64+8*(i+1) +: 8];
      end
    end

    assign prev_cols[2*half_pair +: 2] = cols;
  end

  // WINDOW
  // Columns 4k-7 to 4k+3, rows 8b-7 to 8b+7 in a ring of 15. The ring turns by one row a
  // row offset, so the lanes always read its rows 0 to 7. A load turns it by eight from
  // offset 7, which brings the kept columns back to offset 0.
  logic win_clk;

  ibc_clock_gate u_gate_win (
    .clk(clk),
    .enable(accept || rotate),
    .scan_en(scan_en),
    .gated_clk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    if (accept) begin
      for (int c = 0; c < 7; c++) begin
        for (int i = 0; i < 15; i++) begin
          win[c][i] <= win[c+4][(i+8)%15];
        end
      end
      for (int j = 0; j < 4; j++) begin
        for (int i = 0; i < 7; i++) begin
          win[7+j][i] <= prev_cols[j][i];
        end
        for (int i = 0; i < 8; i++) begin
          win[7+j][7+i] <= sweep_data[64*j+8*i +: 8];
        end
      end
    end else begin
      for (int c = 0; c < 11; c++) begin
        for (int i = 0; i < 15; i++) begin
          win[c][i] <= win[c][(i+1)%15];
        end
      end
    end
  end

  // LANE INPUTS
  logic [10:0][7:0][7:0] view;

  always_comb begin
    for (int c = 0; c < 11; c++) begin
      for (int i = 0; i < 8; i++) begin
        view[c][i] = win[c][i];
      end
      if (mask_mid) begin
        view[c][2] = 8'd0;
        view[c][3] = 8'd0;
      end
      if (mask_low) begin
        view[c][6] = 8'd0;
        view[c][7] = 8'd0;
      end
    end
  end

  for (genvar slot = 0; slot < POS; slot++) begin : g_slot
    for (genvar q = 0; q < 4; q++) begin : g_quad
      localparam int LANE = 4 * slot + q;
      assign coarse_cur[LANE*128 +: 128] = cur_quad[q];
      for (genvar r = 0; r < 4; r++) begin : g_row
        for (genvar c = 0; c < 4; c++) begin : g_col
          localparam int COL = slot + 4 * (q % 2) + c;
          localparam int ROW = 4 * (q / 2) + r;
          if (SUB == 1) begin : g_direct
            assign coarse_ref[LANE*128+8*(4*r+c) +: 8] = view[COL][ROW];
          end else begin : g_pick
            assign coarse_ref[LANE*128+8*(4*r+c) +: 8] = half ? view[COL+POS][ROW] : view[COL][ROW];
          end
        end
      end
    end
  end

  assign coarse_issue = proc_active;

  // POSITION PIPELINE
  // The checker rectangles are registered one stage ahead, so stage 1 drives the checker
  // straight from flops. Stage LANE_LATENCY meets the lane sums.
  logic signed [9:0] py_now;
  logic signed [9:0] px_base_now;
  logic act1;
  logic eval1;
  logic signed [9:0] py1;
  logic signed [9:0] px_base1;
  logic [POS-1:0] pos_ok1;
  logic [POS-1:0][1:0][13:0] rect_x0;
  logic [POS-1:0][1:0][13:0] rect_x1;
  logic [1:0][13:0] rect_y0;
  logic [1:0][13:0] rect_y1;
  logic [3:0][POS-1:0] ok_now;

  assign py_now = $signed({1'b0, band_r, 3'b000}) - 10'sd7 + $signed({7'd0, row_step});
  assign px_base_now = $signed({1'b0, beat_r, 2'b00}) - 10'sd7 + $signed(10'(POS * 32'(half)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act1 <= 1'b0;
    end else begin
      act1 <= proc_active;
    end
    eval1 <= eval_r;
    py1 <= py_now;
    px_base1 <= px_base_now;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < POS; slot++) begin
      logic signed [9:0] px;
      px = px_base_now + 10'(slot);
      for (int qx = 0; qx < 2; qx++) begin
        rect_x0[slot][qx] <= $signed({px[9], px, 3'b000}) + 14'(32 * qx);
        rect_x1[slot][qx] <= $signed({px[9], px, 3'b000}) + 14'(32 * qx + 31);
      end
    end
    rect_y0[0] <= $signed({py_now[9], py_now, 3'b000});
    rect_y0[1] <= $signed({py_now[9], py_now, 3'b000}) + 14'sd32;
    rect_y1[0] <= $signed({py_now[9], py_now, 3'b000}) + $signed({6'd0, y_last_upper});
    rect_y1[1] <= $signed({py_now[9], py_now, 3'b000}) + $signed({6'd0, y_last_lower});
  end

  for (genvar slot = 0; slot < POS; slot++) begin : g_check
    logic signed [9:0] px;
    assign px = px_base1 + 10'(slot);
    assign pos_ok1[slot] = (px >= 10'sd0) && (px <= $signed({1'b0, px_max})) && (py1 >= 10'sd0) && (py1 <= $signed({1'b0, py_max}));
    for (genvar q = 0; q < 4; q++) begin : g_quad
      localparam int PORT = 4 * q + slot;
      assign q_x0[PORT] = rect_x0[slot][q%2];
      assign q_x1[PORT] = rect_x1[slot][q%2];
      assign q_y0[PORT] = rect_y0[q/2];
      assign q_y1[PORT] = rect_y1[q/2];
      if (q < 2) begin : g_upper
        assign ok_now[q][slot] = pos_ok1[slot] && q_legal[PORT];
      end else begin : g_lower
        assign ok_now[q][slot] = pos_ok1[slot] && q_legal[PORT] && lower_on;
      end
    end
  end

  for (genvar slot = POS; slot < 4; slot++) begin : g_unused
    for (genvar q = 0; q < 4; q++) begin : g_quad
      assign q_x0[4*q+slot] = 14'd0;
      assign q_x1[4*q+slot] = 14'd0;
      assign q_y0[4*q+slot] = 14'd0;
      assign q_y1[4*q+slot] = 14'd0;
    end
  end

  logic [LANE_LATENCY:2] act_pipe;
  logic [LANE_LATENCY:2][3:0][POS-1:0] ok_pipe;
  logic [LANE_LATENCY:2][8:0] py_pipe;
  logic [LANE_LATENCY:2][8:0] px_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_pipe[2] <= 1'b0;
    end else begin
      act_pipe[2] <= act1 && eval1;
    end
    ok_pipe[2] <= ok_now;
    py_pipe[2] <= py1[8:0];
    px_pipe[2] <= px_base1[8:0];
  end

  for (genvar s = 3; s <= LANE_LATENCY; s++) begin : g_pipe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        act_pipe[s] <= 1'b0;
      end else begin
        act_pipe[s] <= act_pipe[s-1];
      end
      ok_pipe[s] <= ok_pipe[s-1];
      py_pipe[s] <= py_pipe[s-1];
      px_pipe[s] <= px_pipe[s-1];
    end
  end

  // NEW CANDIDATES
  logic new_act;
  logic [3:0][POS-1:0] new_valid;
  logic [3:0][POS-1:0][KEY_W-1:0] new_key;
  logic [8:0] new_py;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_act <= 1'b0;
      new_valid <= '0;
    end else begin
      new_act <= act_pipe[LANE_LATENCY];
      for (int q = 0; q < 4; q++) begin
        for (int p = 0; p < POS; p++) begin
          new_valid[q][p] <= act_pipe[LANE_LATENCY] && ok_pipe[LANE_LATENCY][q][p];
        end
      end
    end
    new_py <= py_pipe[LANE_LATENCY];
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < POS; p++) begin
        new_key[q][p] <= {lane_sum[(4*p+q)*12 +: 12], py_pipe[LANE_LATENCY], px_pipe[LANE_LATENCY] + 9'(p)};
      end
    end
  end

  assign pipe_busy = proc_active || act1 || (|act_pipe) || new_act;

  // LIST INSERT
  // Every new candidate is compared with every stored entry in the same cycle. A stored
  // entry moves down by the number of new candidates below it, and a new candidate lands at
  // its rank among the new ones plus the number of stored entries below it. Each slot then
  // picks one of POS+1 stored neighbours or one of the new candidates. Keys are distinct,
  // so the lists never depend on the order of evaluation.
  logic [3:0][LIST_LEN-1:0][KEY_W-1:0] list_key;
  logic [3:0][LIST_LEN-1:0] list_valid;

  for (genvar q = 0; q < 4; q++) begin : g_list
    logic [POS-1:0][LIST_LEN-1:0] below;  // new p below stored s
    logic [POS-1:0][LIST_LEN-1:0] edge_at;  // exactly s stored entries below new p
    logic [POS-1:0][POS-1:0] rank_hot;
    logic [LIST_LEN-1:0][POS:0] move_hot;
    logic [LIST_LEN-1:0][KEY_W-1:0] next_key;
    logic [LIST_LEN-1:0] next_valid;

    // A stored entry with the new row's py was evaluated in an earlier beat of the same band,
    // so its px is smaller. The key compare therefore needs the sad and py only.
    logic [LIST_LEN-1:0] row_below;

    always_comb begin
      for (int s = 0; s < LIST_LEN; s++) begin
        row_below[s] = new_py < list_key[q][s][17:9];
      end
      for (int p = 0; p < POS; p++) begin
        for (int s = 0; s < LIST_LEN; s++) begin
          logic [11:0] sad_new;
          logic [11:0] sad_old;
          sad_new = new_key[q][p][29:18];
          sad_old = list_key[q][s][29:18];
          below[p][s] = new_valid[q][p] && (!list_valid[q][s] || (sad_new < sad_old) || ((sad_new == sad_old) && row_below[s]));
        end
      end
      for (int p = 0; p < POS; p++) begin
        for (int s = 0; s < LIST_LEN; s++) begin
          if (s == 0) begin
            edge_at[p][s] = below[p][s];
          end else begin
            edge_at[p][s] = below[p][s] && !below[p][s-1];
          end
        end
      end
    end

    // Candidates of one cycle share py and have rising px, so the sad and the slot order rank them.
    always_comb begin
      for (int p = 0; p < POS; p++) begin
        int count;
        count = 0;
        for (int o = 0; o < POS; o++) begin
          if (o < p) begin
            if (new_valid[q][o] && (new_key[q][o][29:18] <= new_key[q][p][29:18])) begin
              count = count + 1;
            end
          end else if (o > p) begin
            if (new_valid[q][o] && (new_key[q][o][29:18] < new_key[q][p][29:18])) begin
              count = count + 1;
            end
          end
        end
        for (int r = 0; r < POS; r++) begin
          rank_hot[p][r] = count == r;
        end
      end
    end

    always_comb begin
      for (int s = 0; s < LIST_LEN; s++) begin
        int count;
        count = 0;
        for (int p = 0; p < POS; p++) begin
          if (below[p][s]) begin
            count = count + 1;
          end
        end
        for (int c = 0; c <= POS; c++) begin
          move_hot[s][c] = count == c;
        end
      end
    end

    // New candidates of a cycle share py, so py takes a single new source.
    always_comb begin
      for (int j = 0; j < LIST_LEN; j++) begin
        logic take_new;
        next_key[j] = '0;
        next_valid[j] = 1'b0;
        take_new = 1'b0;
        for (int c = 0; c <= POS; c++) begin
          if (j >= c) begin
            if (move_hot[j-c][c]) begin
              next_key[j] = next_key[j] | list_key[q][j-c];
              next_valid[j] = next_valid[j] | list_valid[q][j-c];
            end
          end
        end
        for (int p = 0; p < POS; p++) begin
          for (int r = 0; r < POS; r++) begin
            if (j >= r) begin
              if (rank_hot[p][r] && edge_at[p][j-r]) begin
                next_key[j][29:18] = next_key[j][29:18] | new_key[q][p][29:18];
                next_key[j][8:0] = next_key[j][8:0] | new_key[q][p][8:0];
                take_new = 1'b1;
              end
            end
          end
        end
        if (take_new) begin
          next_key[j][17:9] = next_key[j][17:9] | new_py;
          next_valid[j] = 1'b1;
        end
      end
    end

    // Without new candidates the selects keep every entry in place, so the lists need no enable.
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        list_valid[q] <= '0;
      end else begin
        list_valid[q] <= next_valid;
      end
    end

    always_ff @(posedge clk) begin
      list_key[q] <= next_key;
    end

    // The count is registered. It settles a cycle after the last insert, before done rises.
    always_ff @(posedge clk) begin
      logic [4:0] count;
      count = '0;
      for (int s = 0; s < LIST_LEN; s++) begin
        count = count + 5'(list_valid[q][s]);
      end
      list_count[5*q +: 5] <= count;
    end
  end

  // LIST READ
  assign rd_px = list_key[rd_quad][rd_index][8:0];
  assign rd_py = list_key[rd_quad][rd_index][17:9];

endmodule
