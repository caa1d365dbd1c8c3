// Self-checking testbench of one ibc_part against a model of the top, checking every result word.
module tb_ibc_part;
  import ibc_pkg::*;

  localparam int WIDTH_CTUS = 4;
  localparam int HEIGHT_ROWS = 176;
  localparam int ROWS_CTUS = (HEIGHT_ROWS + 63) / 64;
  localparam int LATENCY = 24;
  localparam int CTUS = 3;
  localparam int LAMBDA = 4;
  localparam int MVP_X = -70;
  localparam int MVP_Y = -60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // PICTURE
  // CTU (2,1) copies the block at (56,0), so its best vector is (-72,-64).
  function automatic logic [7:0] source(input int x, input int y);
    if (x >= 128 && x < 192 && y >= 64 && y < 128) begin
      return source(x - 72, y - 64);
    end
    return 8'((x * 73) ^ (y * 151) ^ (x * y) ^ (x >> 2));
  endfunction

  function automatic logic [7:0] decimated(input int c, input int r);
    return source(8 * c, 8 * r);
  endfunction

  // No legal reference, an exact copy, and a last-row CTU with 48 rows inside the picture.
  int ctu_x [CTUS] = '{0, 2, 1};
  int ctu_y [CTUS] = '{0, 1, 2};

  function automatic bit reachable(input int rx, input int ry, input int cx, input int cy);
    if (rx < 0 || rx >= WIDTH_CTUS || ry < 0 || ry >= ROWS_CTUS) return 0;
    if (!(ry < cy || (ry == cy && rx <= cx - 1))) return 0;
    if (rx - cx > cy - ry) return 0;
    return 1;
  endfunction

  function automatic bit legal(input int x0, input int y0, input int x1, input int y1, input int cx, input int cy);
    if (x0 < 0 || y0 < 0 || x1 >= 64 * WIDTH_CTUS || y1 >= HEIGHT_ROWS) return 0;
    return reachable(x0 / 64, y0 / 64, cx, cy) && reachable(x1 / 64, y0 / 64, cx, cy) && reachable(x0 / 64, y1 / 64, cx, cy) && reachable(x1 / 64, y1 / 64, cx, cy);
  endfunction

  function automatic int bits(input int d);
    int m;
    int n;
    m = (d < 0) ? -d : d;
    n = 0;
    while (m > 0) begin
      n++;
      m = m >> 1;
    end
    return 1 + 2 * n;
  endfunction

  // DUT
  logic ctu_valid;
  logic ctu_ready;
  logic [127:0] ctu_data;
  logic fr_valid;
  logic fr_ready;
  logic [FR_W-1:0] fr_data;
  logic fr_slot_req;
  logic fr_slot_grant;
  logic fr_sweep_req;
  logic [255:0] rd_data;
  logic rd_sweep_valid;
  logic [5:0] rd_sweep_band;
  logic [6:0] rd_sweep_beat;
  logic rd_fill_valid;
  logic res_valid;
  logic res_ready;
  logic [RES_W-1:0] res_data;
  logic busy;
  logic [SCAN_PART-1:0] scan_out;

  ibc_part u_dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .ctu_data(ctu_data),
    .cfg_pic_width(6'(WIDTH_CTUS)),
    .cfg_pic_height(12'(HEIGHT_ROWS)),
    .cfg_lag(6'd1),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_data(fr_data),
    .fr_slot_req(fr_slot_req),
    .fr_slot_grant(fr_slot_grant),
    .fr_sweep_req(fr_sweep_req),
    .rd_data(rd_data),
    .rd_sweep_valid(rd_sweep_valid),
    .rd_sweep_band(rd_sweep_band),
    .rd_sweep_beat(rd_sweep_beat),
    .rd_fill_valid(rd_fill_valid),
    .rd_flush(1'b0),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .busy(busy),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CTU PORT
  int sent_ctus = 0;
  int beat_index = 0;
  bit sending = 0;

  function automatic logic [127:0] ctu_beat(input int n, input int k);
    ctu_desc_t desc;
    logic [127:0] beat;
    if (k == 0) begin
      desc = '0;
      desc.ctu_x = 6'(ctu_x[n]);
      desc.ctu_y = 6'(ctu_y[n]);
      desc.pic_start = n == 0;
      desc.tile_x1 = 6'(WIDTH_CTUS - 1);
      desc.tile_y1 = 6'(ROWS_CTUS - 1);
      desc.lambda = 8'(LAMBDA);
      desc.mvp_x = 13'(MVP_X);
      desc.mvp_y = 13'(MVP_Y);
      return 128'(desc);
    end
    for (int i = 0; i < 16; i++) begin
      beat[8 * i +: 8] = source(64 * ctu_x[n] + 16 * ((k - 1) % 4) + i, 64 * ctu_y[n] + (k - 1) / 4);
    end
    return beat;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ctu_valid <= 1'b0;
      sending = 0;
      sent_ctus = 0;
      beat_index = 0;
    end else begin
      if (ctu_valid && ctu_ready) begin
        beat_index = beat_index + 1;
        if (beat_index == 257) begin
          sending = 0;
          sent_ctus = sent_ctus + 1;
          beat_index = 0;
        end
      end
      if (!sending && sent_ctus < CTUS && !busy && !ctu_valid && $urandom_range(0, 3) == 0) begin
        sending = 1;
      end
      ctu_valid <= sending && ($urandom_range(0, 7) != 0);
      ctu_data <= ctu_beat(sent_ctus, beat_index);
    end
  end

  // FETCH REQUESTS AND READ BUS
  // Sweep beats take every eighth cycle; refill and decimated beats use the others.
  fr_req_t pending [$];
  int pending_time [$];
  int burst_beat = 0;
  int sweep_band = 0;
  int sweep_beat = 0;
  int requests = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      fr_ready <= 1'b0;
      fr_slot_grant <= 1'b0;
      pending.delete();
      pending_time.delete();
      burst_beat = 0;
    end else begin
      fr_ready <= $urandom_range(0, 3) != 0;
      fr_slot_grant <= fr_slot_req && (fr_slot_grant || $urandom_range(0, 15) == 0);
      if (fr_valid && fr_ready) begin
        pending.push_back(fr_req_t'(fr_data));
        pending_time.push_back(cycle + LATENCY);
        requests <= requests + 1;
      end
    end
  end

  always @(posedge clk) begin
    rd_sweep_valid <= 1'b0;
    rd_fill_valid <= 1'b0;
    if (rst_n && cycle % BEAT_CYCLES == 0) begin
      rd_sweep_valid <= 1'b1;
      rd_sweep_band <= 6'(sweep_band);
      rd_sweep_beat <= 7'(sweep_beat);
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < 8; r++) begin
          rd_data[8 * (8 * j + r) +: 8] <= decimated(4 * sweep_beat + j, 8 * sweep_band + r);
        end
      end
      if (sweep_beat == 2 * WIDTH_CTUS - 1) begin
        sweep_beat = 0;
        sweep_band = (sweep_band == ROWS_CTUS - 1) ? 0 : sweep_band + 1;
      end else begin
        sweep_beat = sweep_beat + 1;
      end
    end else if (rst_n && pending.size() > 0 && pending_time[0] <= cycle) begin
      fr_req_t request;
      request = pending[0];
      rd_fill_valid <= 1'b1;
      if (request.kind) begin
        for (int j = 0; j < 4; j++) begin
          for (int r = 0; r < 8; r++) begin
            rd_data[8 * (8 * j + r) +: 8] <= decimated(4 * (int'(request.word) + burst_beat) + j, 8 * int'(request.tile_y) + r);
          end
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 8; j++) begin
            rd_data[8 * (8 * i + j) +: 8] <= source(64 * int'(request.tile_x) + 8 * int'(request.strip) + j,
                                                   64 * int'(request.tile_y) + 4 * (int'(request.word[3:0]) + burst_beat) + i);
          end
        end
      end
      if (burst_beat == int'(request.beats_m1)) begin
        burst_beat = 0;
        pending.pop_front();
        pending_time.pop_front();
      end else begin
        burst_beat = burst_beat + 1;
      end
    end
  end

  // RESULTS
  // Words may arrive only two cycles after res_ready was high at the pin.
  logic res_ready_d1;
  logic res_ready_d2;
  int words = 0;
  int valid_words = 0;
  int exact_hits = 0;
  int result_ctu = 0;
  int cu_position = 0;
  int cu_order [84];
  int cu_count;
  longint previous_key;

  always @(posedge clk) begin
    res_ready <= $urandom_range(0, 5) != 0;
    res_ready_d1 <= res_ready;
    res_ready_d2 <= res_ready_d1;
  end

  task automatic check_word(input logic [63:0] word);
    int cu;
    int rank;
    int vx;
    int vy;
    int cost;
    int size;
    int ox;
    int oy;
    int sad;
    int expected_cost;
    int cx;
    int cy;
    int expected_cu;
    longint key;
    cx = ctu_x[result_ctu];
    cy = ctu_y[result_ctu];
    cu = int'(word[51:45]);
    rank = int'(word[44:43]);
    vx = int'(signed'(word[41:29]));
    vy = int'(signed'(word[28:16]));
    cost = int'(word[15:0]);
    expected_cu = cu_order[cu_position / 4];
    if (int'(word[63:58]) != cx || int'(word[57:52]) != cy) begin
      $display("ERROR word %0d: CTU %0d,%0d expected %0d,%0d", words, word[63:58], word[57:52], cx, cy);
      errors++;
    end
    if (cu != expected_cu || rank != cu_position % 4) begin
      $display("ERROR word %0d: CU %0d rank %0d expected CU %0d rank %0d", words, cu, rank, expected_cu, cu_position % 4);
      errors++;
    end
    if (!word[42]) begin
      if (vx != 0 || vy != 0 || cost != 65535) begin
        $display("ERROR word %0d: invalid word with vector %0d,%0d cost %0d", words, vx, vy, cost);
        errors++;
      end
      previous_key = 64'h7fff_ffff_ffff_ffff;
    end else begin
      valid_words++;
      if (cu < 4) begin
        size = 32;
        ox = 32 * (cu % 2);
        oy = 32 * (cu / 2);
      end else if (cu < 20) begin
        size = 16;
        ox = 32 * (((cu - 4) / 4) % 2) + 16 * ((cu - 4) % 2);
        oy = 32 * (((cu - 4) / 4) / 2) + 16 * (((cu - 4) % 4) / 2);
      end else begin
        size = 8;
        ox = 32 * (((cu - 20) / 16) % 2) + 16 * ((((cu - 20) / 4) % 4) % 2) + 8 * ((cu - 20) % 2);
        oy = 32 * (((cu - 20) / 16) / 2) + 16 * ((((cu - 20) / 4) % 4) / 2) + 8 * (((cu - 20) % 4) / 2);
      end
      if (!legal(64 * cx + ox + vx, 64 * cy + oy + vy, 64 * cx + ox + vx + size - 1, 64 * cy + oy + vy + size - 1, cx, cy)) begin
        $display("ERROR word %0d: CU %0d vector %0d,%0d is not legal", words, cu, vx, vy);
        errors++;
      end else begin
        sad = 0;
        for (int j = 0; j < size; j++) begin
          for (int i = 0; i < size; i++) begin
            int a;
            int b;
            a = int'(source(64 * cx + ox + i, 64 * cy + oy + j));
            b = int'(source(64 * cx + ox + i + vx, 64 * cy + oy + j + vy));
            sad += (a > b) ? a - b : b - a;
          end
        end
        expected_cost = sad + LAMBDA * (bits(vx - MVP_X) + bits(vy - MVP_Y));
        if (expected_cost > 65535) begin
          expected_cost = 65535;
        end
        if (cost != expected_cost) begin
          if (errors < 30) begin
            $display("ERROR word %0d: CU %0d rank %0d vector %0d,%0d cost %0d expected %0d (SAD %0d)", words, cu, rank, vx, vy, cost, expected_cost, sad);
          end
          errors++;
        end
        if (sad == 0) begin
          exact_hits++;
        end
      end
      key = (longint'(cost) << 32) + (longint'(vy + 4096) << 16) + longint'(vx + 4096);
      // Lists are ordered by the full cost, so saturated words may appear in any vector order.
      if (rank > 0 && cost != 65535 && key < previous_key) begin
        $display("ERROR word %0d: CU %0d rank %0d is better than the rank before", words, cu, rank);
        errors++;
      end
      previous_key = key;
    end
    cu_position++;
    if (cu_position == 4 * cu_count) begin
      words_per_ctu[result_ctu] = cu_position;
      cu_position = 0;
      result_ctu++;
      if (result_ctu < CTUS) begin
        build_order(ctu_y[result_ctu]);
      end
    end
  endtask

  // Outputs must be low once the reset has passed the partition's reset pipeline.
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 3 && (res_valid || fr_valid || ctu_ready || fr_slot_req || busy)) begin
      $display("ERROR outputs active %0d cycles into reset", reset_cycles);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (res_valid && rst_n) begin
      if (!res_ready_d2) begin
        $display("ERROR result word without res_ready two cycles before");
        errors++;
      end
      check_word(res_data);
      words <= words + 1;
    end
  end

  // CU ORDER
  // CUs whose rows are not all inside the picture are skipped.
  function automatic void build_order(input int cy);
    cu_count = 0;
    for (int q = 0; q < 4; q++) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 4; s++) begin
          if (64 * cy + 32 * (q / 2) + 16 * (b / 2) + 8 * (s / 2) + 8 <= HEIGHT_ROWS) begin
            cu_order[cu_count++] = 20 + 16 * q + 4 * b + s;
          end
        end
        if (64 * cy + 32 * (q / 2) + 16 * (b / 2) + 16 <= HEIGHT_ROWS) begin
          cu_order[cu_count++] = 4 + 4 * q + b;
        end
      end
      if (64 * cy + 32 * (q / 2) + 32 <= HEIGHT_ROWS) begin
        cu_order[cu_count++] = q;
      end
    end
  endfunction

  int words_per_ctu [CTUS];

  initial begin
    build_order(ctu_y[0]);
  end

  // RUN
  initial begin
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;

    // reset in the middle of the first refinement, with reads outstanding
    while (requests < 20 || pending.size() < 3) begin
      @(posedge clk);
    end
    $display("reset at cycle %0d after %0d words, %0d reads outstanding", cycle, words, pending.size());
    rst_n <= 1'b0;
    repeat (16) @(posedge clk);
    result_ctu = 0;
    cu_position = 0;
    build_order(ctu_y[0]);
    words = 0;
    valid_words = 0;
    exact_hits = 0;
    rst_n <= 1'b1;

    while (result_ctu < CTUS && cycle < 400000) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    $display("words %0d valid %0d exact matches %0d requests %0d cycles %0d", words, valid_words, exact_hits, requests, cycle);
    for (int n = 0; n < CTUS; n++) begin
      $display("CTU %0d,%0d: %0d words", ctu_x[n], ctu_y[n], words_per_ctu[n]);
    end
    if (words_per_ctu[0] != 336 || words_per_ctu[1] != 336 || words_per_ctu[2] != 248) begin
      $display("ERROR word counts differ from 336, 336, 248");
      errors++;
    end
    if (result_ctu < CTUS) begin
      $display("ERROR timeout: %0d CTUs finished, busy %0b, state %0d", result_ctu, busy, u_dut.state);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_ibc_part");
    end else begin
      $display("FAIL tb_ibc_part: %0d errors", errors);
    end
    $finish;
  end

endmodule
