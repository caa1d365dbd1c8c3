// Coarse search on small pictures against an exhaustive search of every position.
module tb_part_coarse;
  import ibc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT AND NEIGHBOURS
  logic start = 1'b0;
  logic load = 1'b0;
  ctu_desc_t desc;
  logic [5:0] cfg_pic_width;
  logic [11:0] cfg_pic_height;
  logic [5:0] cfg_lag;
  logic [511:0] cur_block;
  logic sweep_valid = 1'b0;
  logic [5:0] sweep_band;
  logic [6:0] sweep_beat;
  logic [255:0] sweep_data;
  logic sweep_req;
  logic [LANES*128-1:0] coarse_cur;
  logic [LANES*128-1:0] coarse_ref;
  logic coarse_issue;
  logic [LANES*12-1:0] lane_sum;
  logic [CHECK_QUERIES-1:0][13:0] q_x0;
  logic [CHECK_QUERIES-1:0][13:0] q_y0;
  logic [CHECK_QUERIES-1:0][13:0] q_x1;
  logic [CHECK_QUERIES-1:0][13:0] q_y1;
  logic [CHECK_QUERIES-1:0] q_legal;
  logic check_ready;
  logic col_wr_en;
  logic [7:0] col_wr_addr;
  logic [127:0] col_wr_data;
  logic col_rd_en;
  logic [7:0] col_rd_addr;
  logic [127:0] col_rd_data;
  logic done;
  logic [1:0] rd_quad;
  logic [3:0] rd_index;
  logic [8:0] rd_px;
  logic [8:0] rd_py;
  logic [19:0] list_count;

  part_coarse dut (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(1'b1),
    .scan_en(1'b0),
    .start(start),
    .desc(desc),
    .cfg_pic_width(cfg_pic_width),
    .cfg_pic_height(cfg_pic_height),
    .cur_block(cur_block),
    .sweep_valid(sweep_valid),
    .sweep_band(sweep_band),
    .sweep_beat(sweep_beat),
    .sweep_data(sweep_data),
    .sweep_req(sweep_req),
    .coarse_cur(coarse_cur),
    .coarse_ref(coarse_ref),
    .coarse_issue(coarse_issue),
    .lane_sum(lane_sum),
    .q_x0(q_x0[15:0]),
    .q_y0(q_y0[15:0]),
    .q_x1(q_x1[15:0]),
    .q_y1(q_y1[15:0]),
    .q_legal(q_legal[15:0]),
    .col_wr_en(col_wr_en),
    .col_wr_addr(col_wr_addr),
    .col_wr_data(col_wr_data),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .done(done),
    .rd_quad(rd_quad),
    .rd_index(rd_index),
    .rd_px(rd_px),
    .rd_py(rd_py),
    .list_count(list_count)
  );

  assign q_x0[CHECK_QUERIES-1:16] = '0;
  assign q_y0[CHECK_QUERIES-1:16] = '0;
  assign q_x1[CHECK_QUERIES-1:16] = '0;
  assign q_y1[CHECK_QUERIES-1:16] = '0;

  part_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .desc(desc),
    .cfg_pic_width(cfg_pic_width),
    .cfg_pic_height(cfg_pic_height),
    .cfg_lag(cfg_lag),
    .ready(check_ready),
    .q_x0(q_x0),
    .q_y0(q_y0),
    .q_x1(q_x1),
    .q_y1(q_y1),
    .q_legal(q_legal)
  );

  part_dec_buf u_dec_buf (
    .clk(clk),
    .scan_en(1'b0),
    .col_wr_en(col_wr_en),
    .col_wr_addr(col_wr_addr),
    .col_wr_data(col_wr_data),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .acc_sel(1'b0),
    .a_ce(1'b0),
    .a_we(1'b0),
    .a_addr(8'd0),
    .a_wdata(64'd0),
    .a_rdata(),
    .b_ce(1'b0),
    .b_we(1'b0),
    .b_addr(8'd0),
    .b_wdata(64'd0),
    .b_rdata()
  );

  // LANE MODEL
  logic [LANES-1:0][15:0][7:0] lane_diff;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 16; i++) begin
        int a;
        int b;
        a = int'(coarse_cur[l*128+8*i +: 8]);
        b = int'(coarse_ref[l*128+8*i +: 8]);
        lane_diff[l][i] <= 8'((a > b) ? a - b : b - a);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      int total;
      total = 0;
      for (int i = 0; i < 16; i++) begin
        total = total + int'(lane_diff[l][i]);
      end
      lane_sum[l*12 +: 12] <= 12'(total);
    end
  end

  // INSERT COVERAGE
  // Counts quadrant cycles by how many new candidates enter a full list.
  int enter_hist [5];

  for (genvar q = 0; q < 4; q++) begin : g_cover
    always @(posedge clk) begin
      if (rst_n && (&dut.list_valid[q])) begin
        int entering;
        entering = 0;
        for (int p = 0; p < CAND_PER_CYCLE; p++) begin
          int stored_below;
          int rank;
          stored_below = 0;
          rank = 0;
          for (int s = 0; s < LIST_LEN; s++) begin
            if (!dut.g_list[q].below[p][s]) begin
              stored_below++;
            end
          end
          for (int r = 0; r < CAND_PER_CYCLE; r++) begin
            if (dut.g_list[q].rank_hot[p][r]) begin
              rank = r;
            end
          end
          if (dut.new_valid[q][p] && stored_below + rank < LIST_LEN) begin
            entering++;
          end
        end
        enter_hist[entering]++;
      end
    end
  end

  // PICTURE
  logic [7:0] pic [272][480];
  int wc;
  int h;
  int bands;

  // SWEEP
  // Runs continuously from a random band and beat with random gaps, as the top's sweep does.
  // Inputs change 1 ps after the clock edge, because the SRAMs sit behind clock gates and
  // would otherwise race with stimulus applied in the edge's own time step.
  bit sweep_on = 1'b0;
  int sweep_b;
  int sweep_k;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (sweep_on) begin
        int gap;
        sweep_valid = 1'b1;
        sweep_band = 6'(sweep_b);
        sweep_beat = 7'(sweep_k);
        for (int j = 0; j < 4; j++) begin
          for (int r = 0; r < 8; r++) begin
            sweep_data[8*(8*j+r) +: 8] = pic[8*sweep_b+r][4*sweep_k+j];
          end
        end
        sweep_k++;
        if (sweep_k == 2 * wc) begin
          sweep_k = 0;
          sweep_b = (sweep_b + 1) % bands;
        end
        @(posedge clk);
        #1;
        sweep_valid = 1'b0;
        sweep_data = {8{$urandom}};
        gap = BEAT_CYCLES - 1;
        if ($urandom_range(0, 3) == 0) begin
          gap = gap + $urandom_range(0, 6);
        end
        repeat (gap - 1) @(posedge clk);
      end
    end
  end

  // REFERENCE RULES
  function automatic bit reachable(int rx, int ry, int rc, ctu_desc_t d, int lag);
    int x;
    int y;
    x = int'(d.ctu_x);
    y = int'(d.ctu_y);
    if (lag == 0) begin
      lag = 1;
    end
    if (rx < 0 || rx >= wc || ry < 0 || ry >= rc) begin
      return 1'b0;
    end
    if (rx < int'(d.tile_x0) || rx > int'(d.tile_x1) || ry < int'(d.tile_y0) || ry > int'(d.tile_y1)) begin
      return 1'b0;
    end
    if (ry < int'(d.slice_y) || (ry == int'(d.slice_y) && rx < int'(d.slice_x))) begin
      return 1'b0;
    end
    if (!(ry < y || (ry == y && rx <= x - lag))) begin
      return 1'b0;
    end
    if (rx - x > y - ry) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit legal(int x0, int y0, int x1, int y1, ctu_desc_t d, int lag);
    int rc;
    rc = (h + 63) / 64;
    if (x0 < 0 || y0 < 0 || x1 > 64 * wc - 1 || y1 > h - 1) begin
      return 1'b0;
    end
    for (int ry = y0 / 64; ry <= y1 / 64; ry++) begin
      for (int rx = x0 / 64; rx <= x1 / 64; rx++) begin
        if (!reachable(rx, ry, rc, d, lag)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // EXHAUSTIVE SEARCH
  longint best_key [4][$];

  task automatic search(input ctu_desc_t d, input int lag);
    int n;
    int cx;
    int cy;
    cx = int'(d.ctu_x);
    cy = int'(d.ctu_y);
    n = h / 8 - 8 * cy;
    if (n > 8) begin
      n = 8;
    end
    for (int q = 0; q < 4; q++) begin
      int qx;
      int qy;
      int r_first;
      int r_end;
      longint keys [$];
      qx = q % 2;
      qy = q / 2;
      r_first = 4 * qy;
      r_end = (4 * qy + 4 < n) ? 4 * qy + 4 : n;
      best_key[q].delete();
      if (r_end <= r_first) begin
        continue;
      end
      for (int py = 0; py <= h / 8 - n; py++) begin
        for (int px = 0; px <= 8 * wc - 8; px++) begin
          int sad;
          if (!legal(8 * (px + 4 * qx), 8 * (py + 4 * qy), 8 * (px + 4 * qx) + 31, 8 * (py + r_end - 1) + 7, d, lag)) begin
            continue;
          end
          sad = 0;
          for (int r = r_first; r < r_end; r++) begin
            for (int c = 4 * qx; c < 4 * qx + 4; c++) begin
              int a;
              int b;
              a = int'(pic[8 * cy + r][8 * cx + c]);
              b = int'(pic[py + r][px + c]);
              sad = sad + ((a > b) ? a - b : b - a);
            end
          end
          keys.push_back((longint'(sad) << 18) | (longint'(py) << 9) | longint'(px));
        end
      end
      keys.sort();
      for (int i = 0; i < keys.size() && i < 16; i++) begin
        best_key[q].push_back(keys[i]);
      end
    end
  endtask

  // ONE CTU
  int errors = 0;
  int ctus = 0;
  int entries = 0;
  int tie_entries = 0;

  task automatic run_ctu(input int x, input int y, input int lag, input int style, input int level);
    int n;
    int rc;
    rc = (h + 63) / 64;
    desc = '0;
    desc.ctu_x = 6'(x);
    desc.ctu_y = 6'(y);
    desc.tile_x1 = 6'(wc - 1);
    desc.tile_y1 = 6'(rc - 1);
    if (style == 1) begin
      desc.tile_x0 = 6'($urandom_range(0, x));
      desc.tile_x1 = 6'($urandom_range(x, wc - 1));
      desc.tile_y0 = 6'($urandom_range(0, y));
      desc.slice_y = desc.tile_y0;
      desc.slice_x = 6'($urandom_range(int'(desc.tile_x0), int'(desc.tile_x1)));
    end
    cfg_lag = 6'(lag);
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (8 * y + r < h / 8) begin
          cur_block[8*(8*r+c) +: 8] = pic[8 * y + r][8 * x + c];
        end else begin
          cur_block[8*(8*r+c) +: 8] = 8'($urandom);
        end
      end
    end
    search(desc, lag);

    @(posedge clk);
    load <= 1'b1;
    @(posedge clk);
    load <= 1'b0;
    repeat ($urandom_range(2, 40)) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    @(posedge clk);
    while (!done) begin
      @(posedge clk);
    end

    n = h / 8 - 8 * y;
    if (n > 8) begin
      n = 8;
    end
    for (int q = 0; q < 4; q++) begin
      int count;
      count = int'(list_count[5*q +: 5]);
      if (count != best_key[q].size()) begin
        errors++;
        $display("FAIL ctu (%0d,%0d) quadrant %0d count %0d want %0d", x, y, q, count, best_key[q].size());
      end
      for (int i = 0; i < best_key[q].size(); i++) begin
        int want_px;
        int want_py;
        rd_quad = 2'(q);
        rd_index = 4'(i);
        #1;
        want_px = int'(best_key[q][i] & 511);
        want_py = int'((best_key[q][i] >> 9) & 511);
        entries++;
        if (i > 0 && (best_key[q][i] >> 18) == (best_key[q][i-1] >> 18)) begin
          tie_entries++;
        end
        if (int'(rd_px) != want_px || int'(rd_py) != want_py) begin
          errors++;
          if (errors < 20) begin
            $display("FAIL ctu (%0d,%0d) quadrant %0d index %0d got (%0d,%0d) want (%0d,%0d) sad %0d", x, y, q, i,
                     rd_px, rd_py, want_px, want_py, best_key[q][i] >> 18);
          end
        end
      end
    end
    ctus++;
    $display("ctu (%0d,%0d) of %0dx%0d rows %0d level %0d lag %0d: counts %0d %0d %0d %0d", x, y, wc, h, n, level, lag,
             list_count[4:0], list_count[9:5], list_count[14:10], list_count[19:15]);
  endtask

  // PICTURE CASES
  task automatic picture(input int width, input int height, input int level);
    sweep_on = 1'b0;
    repeat (20) @(posedge clk);
    wc = width;
    h = height;
    bands = (h + 63) / 64;
    cfg_pic_width = 6'(wc);
    cfg_pic_height = 12'(h);
    for (int r = 0; r < 272; r++) begin
      for (int c = 0; c < 480; c++) begin
        if (level < 0) begin
          pic[r][c] = 8'(c / 2);
        end else begin
          pic[r][c] = 8'($urandom_range(0, level));
        end
      end
    end
    // a repeated patch gives exact matches and ties at sad 0
    if (h / 8 >= 8) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 8; c++) begin
          pic[r][c] = pic[h / 8 - 8 + r][8 * wc - 8 + c];
        end
      end
    end
    sweep_b = $urandom_range(0, bands - 1);
    sweep_k = $urandom_range(0, 2 * wc - 1);
    sweep_on = 1'b1;
  endtask

  initial begin
    desc = '0;
    cfg_pic_width = 6'd3;
    cfg_pic_height = 12'd176;
    cfg_lag = 6'd1;
    cur_block = '0;
    rd_quad = 2'd0;
    rd_index = 4'd0;
    wc = 3;
    h = 176;
    bands = 3;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    picture(3, 176, 3);
    run_ctu(1, 1, 1, 0, 3);
    run_ctu(2, 2, 1, 0, 3);
    run_ctu(0, 2, 1, 0, 3);
    run_ctu(2, 1, 2, 1, 3);

    picture(2, 144, 1);
    run_ctu(1, 2, 1, 0, 1);
    run_ctu(1, 1, 1, 0, 1);

    picture(5, 320, 255);
    run_ctu(4, 3, 1, 0, 255);
    run_ctu(2, 4, 1, 1, 255);

    picture(4, 208, 0);
    run_ctu(3, 3, 1, 0, 0);
    run_ctu(1, 2, 1, 0, 0);

    picture(1, 64, 2);
    run_ctu(0, 0, 1, 0, 2);

    picture(1, 80, 2);
    run_ctu(0, 1, 1, 0, 2);

    picture(7, 256, 2);
    run_ctu(6, 3, 1, 0, 2);
    run_ctu(3, 2, 3, 1, 2);

    for (int i = 0; i < 6; i++) begin
      int width;
      int rows;
      width = $urandom_range(1, 8);
      rows = 16 * $urandom_range(1, 24);
      picture(width, rows, $urandom_range(0, 1) ? 1 : 255);
      run_ctu($urandom_range(0, width - 1), $urandom_range(0, (rows + 63) / 64 - 1), $urandom_range(0, 2), $urandom_range(0, 1), 0);
    end

    // a ramp makes every beat better than the lists, so four candidates enter each cycle
    picture(8, 256, -1);
    run_ctu(7, 2, 1, 0, -1);
    run_ctu(7, 3, 1, 0, -1);

    // full size, a last-row CTU and one above it
    picture(60, 2160, 255);
    run_ctu(30, 33, 1, 0, 255);
    run_ctu(59, 32, 1, 0, 255);

    $display("full-list quadrant cycles by candidates entering: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d", enter_hist[0],
             enter_hist[1], enter_hist[2], enter_hist[3], enter_hist[4]);
    $display("part_coarse: %0d CTUs, %0d list entries (%0d tied with the one before), %0d errors", ctus, entries, tie_entries, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
