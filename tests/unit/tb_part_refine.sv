// Unit testbench of refinement: sequencer, window, lanes and ranking against a direct model.
module tb_part_refine;
  import ibc_pkg::*;

  localparam int WC = 4;
  localparam int W = 64 * WC;
  localparam int HMAX = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic check_en = 1'b1;  // the bench's reset holds from time 0
  always #5 clk = !clk;

  // PICTURE AND CURRENT CTU
  int height;
  int ctu_x;
  int ctu_y;
  byte unsigned picture [HMAX][W];
  byte unsigned current [64][64];
  int levels;

  // COARSE LISTS
  int list_len [4];
  int cand_px [4][16];
  int cand_py [4][16];

  // DUT SIGNALS
  logic start;
  logic [11:0] cfg_pic_height;
  assign cfg_pic_height = 12'(height);
  ctu_desc_t desc;
  logic active;
  logic done;
  logic [1:0] list_quad;
  logic [3:0] list_index;
  logic [8:0] list_px;
  logic [8:0] list_py;
  logic [19:0] list_count;
  logic win_valid;
  logic win_ready;
  logic signed [13:0] win_x0;
  logic signed [13:0] win_y0;
  logic win_id;
  logic [1:0] win_present;
  logic win_release;
  logic tc_rd_en;
  logic [8:0] tc_rd_strip;
  logic [10:0] tc_rd_pair;
  logic tc_rd_stall;
  logic [1023:0] rd_word;
  logic cb_rd_en;
  logic [5:0] cb_rd_row;
  logic cb_rd_half;
  logic [255:0] cb_rd_data;
  logic al_land;
  logic al_land_shift4;
  logic [1:0] al_land_rotate;
  logic al_shift1;
  logic al_cur_load;
  logic [3:0] al_cur_row;
  logic al_cur_right;
  logic al_cur_swap;
  logic [2:0] al_dx_index;
  logic al_phase;
  logic [LANES*128-1:0] lane_cur;
  logic [LANES*128-1:0] lane_ref;
  logic [LANES*12-1:0] lane_sum;
  logic [7:0][13:0] q_x0;
  logic [7:0][13:0] q_y0;
  logic [7:0][13:0] q_x1;
  logic [7:0][13:0] q_y1;
  logic [7:0] q_legal;
  logic acc_sel;
  logic a_ce;
  logic a_we;
  logic [7:0] a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_rdata;
  logic b_ce;
  logic b_we;
  logic [7:0] b_addr;
  logic [63:0] b_wdata;
  logic [63:0] b_rdata;
  logic [5:0] offer_valid;
  logic [5:0] offer_legal;
  logic [5:0] offer_open;
  logic [5:0] offer_close;
  logic [5:0][1:0] offer_quad;
  logic [5:0][1:0] offer_block;
  logic [5:0][17:0] offer_sad;
  logic [5:0][13:0] offer_mvcost;
  logic [5:0][12:0] offer_vx;
  logic [5:0][12:0] offer_vy;
  logic [20:0] list_busy;
  logic rank_idle;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;

  part_refine u_refine (.*);

  part_align u_align (
    .clk(clk),
    .mode(1'b1),
    .coarse_cur('0),
    .coarse_ref('0),
    .land(al_land),
    .land_shift4(al_land_shift4),
    .land_rotate(al_land_rotate),
    .bank_word(rd_word),
    .shift1(al_shift1),
    .cur_load(al_cur_load),
    .cur_row(al_cur_row),
    .cur_right(al_cur_right),
    .cur_word(cb_rd_data),
    .cur_swap(al_cur_swap),
    .dx_index(al_dx_index),
    .phase(al_phase),
    .lane_cur(lane_cur),
    .lane_ref(lane_ref)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    part_lane u_lane (
      .clk(clk),
      .cur(lane_cur[128*l +: 128]),
      .ref_pix(lane_ref[128*l +: 128]),
      .sum(lane_sum[12*l +: 12])
    );
  end

  part_rank u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(check_en),
    .start(start),
    .ctu_x(desc.ctu_x),
    .ctu_y(desc.ctu_y),
    .offer_valid(offer_valid),
    .offer_legal(offer_legal),
    .offer_open(offer_open),
    .offer_close(offer_close),
    .offer_quad(offer_quad),
    .offer_block(offer_block),
    .offer_sad(offer_sad),
    .offer_mvcost(offer_mvcost),
    .offer_vx(offer_vx),
    .offer_vy(offer_vy),
    .list_busy(list_busy),
    .idle(rank_idle),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // REACH RULE
  // A reduced rule with the same shape as the checker: inside the picture and every corner CTU
  // above the current row within the wavefront, or left of the current CTU in its row.
  function automatic bit ctu_reachable(int rx, int ry);
    if (rx < 0 || rx >= WC || ry < 0) begin
      return 0;
    end
    if (ry < ctu_y) begin
      return (rx - ctu_x) <= (ctu_y - ry);
    end
    if (ry == ctu_y) begin
      return rx <= ctu_x - 1;
    end
    return 0;
  endfunction

  function automatic bit rect_legal(int x0, int y0, int x1, int y1);
    if (x0 < 0 || y0 < 0 || x1 >= W || y1 >= height) begin
      return 0;
    end
    return ctu_reachable(x0 / 64, y0 / 64) && ctu_reachable(x1 / 64, y0 / 64) && ctu_reachable(x0 / 64, y1 / 64) && ctu_reachable(x1 / 64, y1 / 64);
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      q_legal[k] = rect_legal(int'($signed(q_x0[k])), int'($signed(q_y0[k])), int'($signed(q_x1[k])), int'($signed(q_y1[k])));
    end
  end

  // COARSE LIST PORT
  always_comb begin
    list_px = 9'(cand_px[list_quad][list_index]);
    list_py = 9'(cand_py[list_quad][list_index]);
    for (int q = 0; q < 4; q++) begin
      list_count[5*q +: 5] = 5'(list_len[q]);
    end
  end

  // WINDOW MODEL
  // Each window buffer becomes present a random time after its request; release frees the
  // buffers in turn.
  logic [1:0] held;
  int present_wait [2];
  logic release_pointer;

  assign win_ready = !held[win_id];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      win_present <= '0;
      release_pointer <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (held[b] && !win_present[b]) begin
          if (present_wait[b] == 0) begin
            win_present[b] <= 1'b1;
          end else begin
            present_wait[b] <= present_wait[b] - 1;
          end
        end
      end
      if (win_release) begin
        assert (held[release_pointer] && win_present[release_pointer])
        else $error("release of a window not present");
        held[release_pointer] <= 1'b0;
        win_present[release_pointer] <= 1'b0;
        release_pointer <= !release_pointer;
      end
      if (win_valid && win_ready) begin
        held[win_id] <= 1'b1;
        win_present[win_id] <= 1'b0;
        present_wait[win_id] <= $urandom_range(0, 3) == 0 ? $urandom_range(0, 300) : $urandom_range(0, 20);
      end
    end
  end

  // TILE CACHE MODEL
  // Reads stall at random; data is the picture in bank order, random bytes outside it.
  int stall_percent;

  function automatic byte unsigned pixel(int x, int y);
    if (x < 0 || y < 0 || x >= W || y >= height) begin
      return 8'($urandom);
    end
    return picture[y][x];
  endfunction

  always_ff @(posedge clk) begin
    tc_rd_stall <= ($urandom_range(0, 99) < stall_percent);
    if (tc_rd_en && !tc_rd_stall) begin
      for (int b = 0; b < 8; b++) begin
        int strip;
        int pair;
        strip = int'(tc_rd_strip) + ((b % 4) - int'(tc_rd_strip % 4) + 4) % 4;
        pair = int'(tc_rd_pair) + ((b / 4) - int'(tc_rd_pair % 2) + 2) % 2;
        if (strip >= 256) begin
          strip = strip - 512;
        end
        if (pair >= 1024) begin
          pair = pair - 2048;
        end
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 8; j++) begin
            rd_word[128*b + 8*(8*i+j) +: 8] <= pixel(8 * strip + j, 2 * pair + i);
          end
        end
      end
    end else begin
      rd_word <= {32{32'hdead_beef}};
    end
  end

  // CURRENT CTU MODEL
  always_ff @(posedge clk) begin
    if (cb_rd_en) begin
      for (int c = 0; c < 32; c++) begin
        cb_rd_data[8*c +: 8] <= current[cb_rd_row][32*cb_rd_half + c];
      end
    end else begin
      cb_rd_data <= {8{32'hdead_beef}};
    end
  end

  // ACCUMULATOR SRAMS
  logic [63:0] sram_a [256];
  logic [63:0] sram_b [256];

  always_ff @(posedge clk) begin
    a_rdata <= {2{32'hdead_beef}};
    b_rdata <= {2{32'hdead_beef}};
    if (a_ce && a_we) begin
      sram_a[a_addr] <= a_wdata;
    end
    if (a_ce && !a_we) begin
      a_rdata <= sram_a[a_addr];
    end
    if (b_ce && b_we) begin
      sram_b[b_addr] <= b_wdata;
    end
    if (b_ce && !b_we) begin
      b_rdata <= sram_b[b_addr];
    end
    if (rst_n) begin
      assert (acc_sel || (!a_ce && !b_ce))
      else $error("accumulator access without ownership");
    end
  end

  // REFERENCE MODEL
  typedef struct {
    bit valid;
    longint key;
    int cost;
    int vx;
    int vy;
  } cand_t;

  cand_t ref_list [84][4];
  logic [63:0] expected [$];

  function automatic int bits_of(int d);
    int m;
    int len;
    m = d < 0 ? -d : d;
    len = 0;
    while (m > 0) begin
      len++;
      m = m >> 1;
    end
    return 1 + 2 * len;
  endfunction

  function automatic int sad(int cx, int cy, int size, int rx, int ry);
    int total;
    total = 0;
    for (int r = 0; r < size; r++) begin
      for (int c = 0; c < size; c++) begin
        int a;
        int b;
        a = current[cy + r][cx + c];
        b = picture[ry + r][rx + c];
        total += a > b ? a - b : b - a;
      end
    end
    return total;
  endfunction

  function automatic void offer(int cu, int cost, int vx, int vy);
    cand_t c;
    c.valid = 1;
    c.cost = cost;
    c.vx = vx;
    c.vy = vy;
    c.key = (longint'(cost) << 26) | (longint'(vy + 4096) << 13) | longint'(vx + 4096);
    for (int i = 0; i < 4; i++) begin
      if (!ref_list[cu][i].valid || c.key < ref_list[cu][i].key) begin
        for (int j = 3; j > i; j--) begin
          ref_list[cu][j] = ref_list[cu][j-1];
        end
        ref_list[cu][i] = c;
        return;
      end
    end
  endfunction

  function automatic void emit(int cu);
    for (int r = 0; r < 4; r++) begin
      logic [63:0] word;
      if (ref_list[cu][r].valid) begin
        word = {6'(ctu_x), 6'(ctu_y), 7'(cu), 2'(r), 1'b1, 13'(ref_list[cu][r].vx), 13'(ref_list[cu][r].vy),
                ref_list[cu][r].cost > 65535 ? 16'hFFFF : 16'(ref_list[cu][r].cost)};
      end else begin
        word = {6'(ctu_x), 6'(ctu_y), 7'(cu), 2'(r), 1'b0, 13'd0, 13'd0, 16'hFFFF};
      end
      expected.push_back(word);
    end
  endfunction

  function automatic void build_expected(int lambda, int mvp_x, int mvp_y);
    expected.delete();
    for (int cu = 0; cu < 84; cu++) begin
      for (int r = 0; r < 4; r++) begin
        ref_list[cu][r].valid = 0;
      end
    end
    for (int q = 0; q < 4; q++) begin
      int rows;
      int top;
      top = 64 * ctu_y + 32 * (q / 2);
      rows = (top + 32 <= height) ? 2 : (top + 16 <= height) ? 1 : 0;
      for (int k = 0; k < list_len[q] && rows > 0; k++) begin
        int vx0;
        int vy0;
        vx0 = 8 * cand_px[q][k] - 64 * ctu_x;
        vy0 = 8 * cand_py[q][k] - 64 * ctu_y;
        for (int dy = -4; dy < 4; dy++) begin
          for (int dx = -4; dx < 4; dx++) begin
            int vx;
            int vy;
            int mv;
            int total32;
            vx = vx0 + dx;
            vy = vy0 + dy;
            mv = lambda * (bits_of(vx - mvp_x) + bits_of(vy - mvp_y));
            total32 = 0;
            for (int b = 0; b < 2 * rows; b++) begin
              int bx;
              int by;
              int total16;
              bx = 32 * (q % 2) + 16 * (b % 2);
              by = 32 * (q / 2) + 16 * (b / 2);
              total16 = 0;
              for (int s = 0; s < 4; s++) begin
                int sx;
                int sy;
                int value;
                sx = bx + 8 * (s % 2);
                sy = by + 8 * (s / 2);
                if (rect_legal(64 * ctu_x + sx + vx, 64 * ctu_y + sy + vy, 64 * ctu_x + sx + vx + 7, 64 * ctu_y + sy + vy + 7)) begin
                  value = sad(sx, sy, 8, 64 * ctu_x + sx + vx, 64 * ctu_y + sy + vy);
                  offer(20 + 16 * q + 4 * b + s, value + mv, vx, vy);
                end
              end
              if (rect_legal(64 * ctu_x + bx + vx, 64 * ctu_y + by + vy, 64 * ctu_x + bx + vx + 15, 64 * ctu_y + by + vy + 15)) begin
                total16 = sad(bx, by, 16, 64 * ctu_x + bx + vx, 64 * ctu_y + by + vy);
                offer(4 + 4 * q + b, total16 + mv, vx, vy);
              end
            end
            if (rows == 2) begin
              int qx;
              int qy;
              qx = 32 * (q % 2);
              qy = 32 * (q / 2);
              if (rect_legal(64 * ctu_x + qx + vx, 64 * ctu_y + qy + vy, 64 * ctu_x + qx + vx + 31, 64 * ctu_y + qy + vy + 31)) begin
                total32 = sad(qx, qy, 32, 64 * ctu_x + qx + vx, 64 * ctu_y + qy + vy);
                offer(q, total32 + mv, vx, vy);
              end
            end
          end
        end
      end
      for (int b = 0; b < 2 * rows; b++) begin
        for (int s = 0; s < 4; s++) begin
          emit(20 + 16 * q + 4 * b + s);
        end
        emit(4 + 4 * q + b);
      end
      if (rows == 2) begin
        emit(q);
      end
    end
  endfunction

  // RESULT CHECK
  int errors;
  int word_errors = 0;
  int received = 0;
  int case_base;
  int ready_percent;

  always_ff @(posedge clk) begin
    res_ready <= ($urandom_range(0, 99) < ready_percent);
    if (rst_n && res_valid && res_ready) begin
      if (received - case_base >= expected.size()) begin
        $display("FAIL extra word %h", res_data);
        word_errors++;
      end else if (res_data !== expected[received - case_base]) begin
        if (word_errors < 10) begin
          $display("FAIL word %0d: got %h expected %h", received - case_base, res_data, expected[received - case_base]);
        end
        word_errors++;
      end
      received++;
    end
  end

  // CASES
  task automatic run_case(string name, int h, int x, int y, int lists_mask, int stall, int ready, int level_count);
    int lambda;
    int mvp_x;
    int mvp_y;
    int cycles;
    height = h;
    ctu_x = x;
    ctu_y = y;
    levels = level_count;
    stall_percent = stall;
    ready_percent = ready;
    for (int r = 0; r < HMAX; r++) begin
      for (int c = 0; c < W; c++) begin
        picture[r][c] = 8'($urandom_range(0, levels - 1));
      end
    end
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        current[r][c] = 8'($urandom_range(0, levels - 1));
      end
    end
    // one exact copy of the current CTU's top-left quadrant in the row above
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 32; c++) begin
        picture[64 * (y - 1) + 8 + r][16 + c] = current[r][c];
      end
    end
    for (int q = 0; q < 4; q++) begin
      list_len[q] = ((lists_mask >> q) & 1) ? $urandom_range(1, 16) : 0;
      if (lists_mask >= 16) begin
        list_len[q] = 16;
      end
      for (int k = 0; k < 16; k++) begin
        cand_px[q][k] = $urandom_range(0, W / 8 - 8);
        cand_py[q][k] = $urandom_range(0, 64 * y / 8 - 1);
      end
    end
    if (list_len[0] > 0) begin
      cand_px[0][0] = 2;
      cand_py[0][0] = 8 * (y - 1) + 1;
    end
    lambda = $urandom_range(0, 255);
    mvp_x = $urandom_range(0, 200) - 100;
    mvp_y = $urandom_range(0, 200) - 100;
    desc = '0;
    desc.ctu_x = 6'(x);
    desc.ctu_y = 6'(y);
    desc.lambda = 8'(lambda);
    desc.mvp_x = 13'(mvp_x);
    desc.mvp_y = 13'(mvp_y);
    build_expected(lambda, mvp_x, mvp_y);
    case_base = received;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    @(posedge clk);
    while (!done && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    if (!done) begin
      $display("FAIL %s: no done after %0d cycles", name, cycles);
      errors++;
    end
    if (received - case_base != expected.size()) begin
      $display("FAIL %s: %0d words, expected %0d", name, received - case_base, expected.size());
      errors++;
    end
    $display("case %s: %0d words, %0d cycles, lists %0d %0d %0d %0d, errors so far %0d", name, received - case_base, cycles,
             list_len[0], list_len[1], list_len[2], list_len[3], errors + word_errors);
  endtask

  string case_name [8] = '{"full_no_stall", "full_stall_ties", "backpressure", "empty_lists", "last_row_48",
                           "last_row_16", "no_lists", "sixteen_each"};
  int case_param [8][7] = '{'{128, 2, 1, 15, 0, 100, 256}, '{128, 2, 1, 15, 30, 100, 3}, '{128, 1, 1, 15, 10, 20, 4},
                            '{128, 2, 1, 5, 10, 90, 256}, '{112, 3, 1, 15, 20, 100, 8}, '{80, 0, 1, 3, 20, 100, 8},
                            '{128, 3, 1, 0, 0, 100, 8}, '{128, 2, 1, 16, 0, 100, 256}};

  initial begin
    errors = 0;
    start = 1'b0;
    ready_percent = 100;
    stall_percent = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    // name, height, ctu x, ctu y, quadrants with lists (16: all, 16 candidates), stall %, ready %,
    // pixel levels
    foreach (case_name[i]) begin
      run_case(case_name[i], case_param[i][0], case_param[i][1], case_param[i][2], case_param[i][3],
               case_param[i][4], case_param[i][5], case_param[i][6]);
    end
    if (errors + word_errors == 0) begin
      $display("PASS tb_part_refine");
    end else begin
      $display("FAIL tb_part_refine: %0d errors", errors + word_errors);
    end
    $finish;
  end

endmodule
