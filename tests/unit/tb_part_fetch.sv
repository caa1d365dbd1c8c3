// Self-checking testbench of part_fetch with part_tile_cache against a frame store model.

module tb_part_fetch;
  import ibc_pkg::*;

  localparam int WIDTH_CTUS = 8;
  localparam int HEIGHT_ROWS = 304;
  localparam int WINDOWS = 300;
  localparam int LATENCY = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic flush = 1'b0;

  always #1 clk = !clk;

  // PICTURE CONTENT
  function automatic logic [7:0] pixel(input int x, input int y);
    return 8'((x * 7 + y * 13 + (x >> 3) * (y >> 2)) ^ (y * 3));
  endfunction

  function automatic logic [7:0] decimated(input int x, input int y);
    return 8'(x * 5 + y * 11 + 1);
  endfunction

  function automatic bit reachable(input int tx, input int ty);
    return ((tx + 2 * ty) % 3) != 1;
  endfunction

  // DUT
  logic win_valid;
  logic win_ready;
  logic signed [13:0] win_x0;
  logic signed [13:0] win_y0;
  logic win_id;
  logic [1:0] win_present;
  logic win_release;
  logic dec_req;
  logic [5:0] dec_ctu_x;
  logic [5:0] dec_ctu_y;
  logic dec_done;
  logic [511:0] dec_block;
  logic [3:0][13:0] chk_x0;
  logic [3:0][13:0] chk_y0;
  logic [3:0][13:0] chk_x1;
  logic [3:0][13:0] chk_y1;
  logic [3:0] chk_legal;
  logic fetch_fr_valid;
  fr_req_t fetch_fr_data;
  logic fr_taken;
  logic fill_valid_q;
  logic [255:0] fill_beat_q;
  logic [TILE_SLOTS-1:0] tag_valid;
  logic [TILE_SLOTS-1:0][5:0] tag_x;
  logic [TILE_SLOTS-1:0][5:0] tag_y;
  logic alloc_en;
  logic [2:0] alloc_slot;
  logic [5:0] alloc_x;
  logic [5:0] alloc_y;
  logic [2:0] query_slot;
  logic [2:0] query_strip;
  logic [15:0] query_valid;
  logic mark_en;
  logic [2:0] mark_slot;
  logic [2:0] mark_strip;
  logic [3:0] mark_first;
  logic [3:0] mark_last;
  logic fill_en;
  logic [2:0] fill_slot;
  logic [2:0] fill_strip;
  logic [3:0] fill_word;
  logic rd_en;
  logic [8:0] rd_strip;
  logic [10:0] rd_pair;
  logic rd_stall;
  logic [TILE_BANKS*128-1:0] rd_word;

  part_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_pic_width(6'(WIDTH_CTUS)),
    .cfg_pic_height(12'(HEIGHT_ROWS)),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_x0(win_x0),
    .win_y0(win_y0),
    .win_id(win_id),
    .win_present(win_present),
    .win_release(win_release),
    .dec_req(dec_req),
    .dec_ctu_x(dec_ctu_x),
    .dec_ctu_y(dec_ctu_y),
    .dec_done(dec_done),
    .dec_block(dec_block),
    .chk_x0(chk_x0),
    .chk_y0(chk_y0),
    .chk_x1(chk_x1),
    .chk_y1(chk_y1),
    .chk_legal(chk_legal),
    .fr_valid(fetch_fr_valid),
    .fr_data(fetch_fr_data),
    .fr_taken(fr_taken),
    .fill_valid(fill_valid_q),
    .fill_beat(fill_beat_q),
    .tag_valid(tag_valid),
    .tag_x(tag_x),
    .tag_y(tag_y),
    .alloc_en(alloc_en),
    .alloc_slot(alloc_slot),
    .alloc_x(alloc_x),
    .alloc_y(alloc_y),
    .query_slot(query_slot),
    .query_strip(query_strip),
    .query_valid(query_valid),
    .mark_en(mark_en),
    .mark_slot(mark_slot),
    .mark_strip(mark_strip),
    .mark_first(mark_first),
    .mark_last(mark_last),
    .fill_en(fill_en),
    .fill_slot(fill_slot),
    .fill_strip(fill_strip),
    .fill_word(fill_word)
  );

  part_tile_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush),
    .tag_valid(tag_valid),
    .tag_x(tag_x),
    .tag_y(tag_y),
    .alloc_en(alloc_en),
    .alloc_slot(alloc_slot),
    .alloc_x(alloc_x),
    .alloc_y(alloc_y),
    .query_slot(query_slot),
    .query_strip(query_strip),
    .query_valid(query_valid),
    .mark_en(mark_en),
    .mark_slot(mark_slot),
    .mark_strip(mark_strip),
    .mark_first(mark_first),
    .mark_last(mark_last),
    .fill_en(fill_en),
    .fill_slot(fill_slot),
    .fill_strip(fill_strip),
    .fill_word(fill_word),
    .fill_data(fill_beat_q),
    .rd_en(rd_en),
    .rd_strip(rd_strip),
    .rd_pair(rd_pair),
    .rd_stall(rd_stall),
    .rd_word(rd_word)
  );

  // CHECKER MODEL
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      int tx;
      int ty;
      tx = int'(chk_x0[t]) / 64;
      ty = int'(chk_y0[t]) / 64;
      chk_legal[t] = reachable(tx, ty) && (tx < WIDTH_CTUS) && (64 * ty < HEIGHT_ROWS);
    end
  end

  // PIN REGISTERS AND TOP MODEL
  logic fr_valid_pin;
  fr_req_t fr_data_pin;
  logic fr_ready;
  logic fr_ready_q;
  logic fr_valid_pin_d;
  logic fill_valid;
  logic [255:0] fill_beat;
  int errors = 0;
  int compared = 0;
  int bursts = 0;
  int beats_total = 0;

  always @(posedge clk) begin
    fr_valid_pin <= fetch_fr_valid;
    fr_data_pin <= fetch_fr_data;
    fr_ready_q <= fr_ready;
    fr_valid_pin_d <= fr_valid_pin;
    fill_valid_q <= fill_valid;
    fill_beat_q <= fill_beat;
  end

  assign fr_taken = fr_ready_q && fr_valid_pin_d;

  fr_req_t pending [$];
  int pending_time [$];
  int cycle = 0;
  int beat_of_burst = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    fr_ready <= ($urandom_range(0, 3) != 0);
    if (fr_valid_pin && fr_ready) begin
      pending.push_back(fr_data_pin);
      pending_time.push_back(cycle + LATENCY);
      bursts <= bursts + 1;
      if (!fr_data_pin.kind && (int'(fr_data_pin.word[3:0]) + int'(fr_data_pin.beats_m1) > 15)) begin
        $display("ERROR burst leaves its strip: word %0d beats %0d", fr_data_pin.word, fr_data_pin.beats_m1 + 1);
        errors <= errors + 1;
      end
      if (!fr_data_pin.kind && !reachable(fr_data_pin.tile_x, fr_data_pin.tile_y)) begin
        $display("ERROR refill of unreachable tile %0d,%0d", fr_data_pin.tile_x, fr_data_pin.tile_y);
        errors <= errors + 1;
      end
    end
  end

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    if (pending.size() > 0 && pending_time[0] <= cycle && $urandom_range(0, 4) != 0) begin
      fr_req_t request;
      request = pending[0];
      fill_valid <= 1'b1;
      beats_total <= beats_total + 1;
      if (request.kind) begin
        for (int j = 0; j < 4; j++) begin
          for (int r = 0; r < 8; r++) begin
            fill_beat[8 * (8 * j + r) +: 8] <= decimated(4 * (int'(request.word) + beat_of_burst) + j, 8 * int'(request.tile_y) + r);
          end
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 8; j++) begin
            fill_beat[8 * (8 * i + j) +: 8] <= pixel(64 * int'(request.tile_x) + 8 * int'(request.strip) + j,
                                                    64 * int'(request.tile_y) + 4 * (int'(request.word[3:0]) + beat_of_burst) + i);
          end
        end
      end
      if (beat_of_burst == int'(request.beats_m1)) begin
        beat_of_burst <= 0;
        pending.pop_front();
        pending_time.pop_front();
      end else begin
        beat_of_burst <= beat_of_burst + 1;
      end
    end
  end

  // WINDOW CHECK
  // Reads every strip group and row-pair group that covers the window and compares each pixel that
  // lies in a reachable tile inside the picture.
  task automatic check_window(input int x0, input int y0);
    int strip_first;
    int strip_last;
    int pair_first;
    int pair_last;
    strip_first = (x0 < 0) ? 0 : x0 / 8;
    strip_last = (x0 + 38) / 8;
    pair_first = (y0 < 0) ? 0 : y0 / 2;
    pair_last = (y0 + 38) / 2;
    for (int s = strip_first; s <= strip_last; s += 4) begin
      for (int p = pair_first; p <= pair_last; p += 2) begin
        @(negedge clk);
        while (rd_stall) begin
          @(negedge clk);
        end
        rd_en = 1'b1;
        rd_strip = 9'(s);
        rd_pair = 11'(p);
        @(negedge clk);
        rd_en = 1'b0;
        for (int b = 0; b < 8; b++) begin
          int bs;
          int bp;
          bs = s + ((b % 4) - (s % 4) + 4) % 4;
          bp = p + ((b / 4) - (p % 2) + 2) % 2;
          for (int i = 0; i < 2; i++) begin
            for (int j = 0; j < 8; j++) begin
              int x;
              int y;
              x = 8 * bs + j;
              y = 2 * bp + i;
              if (x >= x0 && x <= x0 + 38 && y >= y0 && y <= y0 + 38 && x < 64 * WIDTH_CTUS && y < HEIGHT_ROWS && reachable(x / 64, y / 64)) begin
                compared++;
                if (rd_word[b * 128 + 8 * (8 * i + j) +: 8] !== pixel(x, y)) begin
                  if (errors < 20) begin
                    $display("ERROR window %0d,%0d pixel %0d,%0d read %02x expected %02x", x0, y0, x, y, rd_word[b * 128 + 8 * (8 * i + j) +: 8], pixel(x, y));
                  end
                  errors++;
                end
              end
            end
          end
        end
      end
    end
  endtask

  // STIMULUS
  int window_x [2];
  int window_y [2];
  int next_id;
  int oldest;
  int held_count;
  logic [7:0] expected;

  initial begin
    win_valid = 1'b0;
    win_release = 1'b0;
    win_id = 1'b0;
    win_x0 = '0;
    win_y0 = '0;
    dec_req = 1'b0;
    dec_ctu_x = 6'd0;
    dec_ctu_y = 6'd0;
    rd_en = 1'b0;
    rd_strip = '0;
    rd_pair = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // decimated block
    @(negedge clk);
    dec_req = 1'b1;
    dec_ctu_x = 6'd3;
    dec_ctu_y = 6'd1;
    @(negedge clk);
    dec_req = 1'b0;
    while (!dec_done) begin
      @(negedge clk);
    end
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        expected = decimated(8 * 3 + c, 8 * 1 + r);
        if (dec_block[8 * (8 * r + c) +: 8] !== expected) begin
          $display("ERROR decimated %0d,%0d read %02x expected %02x", r, c, dec_block[8 * (8 * r + c) +: 8], expected);
          errors++;
        end
      end
    end

    // windows, two held at a time
    next_id = 0;
    oldest = 0;
    held_count = 0;
    for (int n = 0; n < WINDOWS + 2; n++) begin
      if (n < WINDOWS) begin
        int x;
        int y;
        if (n % 5 == 4) begin
          x = window_x[(next_id + 1) % 2] + 8 * $urandom_range(0, 2);
          y = window_y[(next_id + 1) % 2] - 8 * $urandom_range(0, 2);
        end else begin
          x = 8 * $urandom_range(0, 8 * WIDTH_CTUS + 4) - 12;
          y = 8 * $urandom_range(0, HEIGHT_ROWS / 8 + 4) - 12;
        end
        if (n == 3) begin
          x = -60;
          y = 20;
        end
        window_x[next_id] = x;
        window_y[next_id] = y;
        win_valid = 1'b1;
        win_id = 1'(next_id);
        win_x0 = 14'(x);
        win_y0 = 14'(y);
        #0.2;
        while (!win_ready) begin
          @(negedge clk);
          #0.2;
        end
        @(negedge clk);
        win_valid = 1'b0;
        held_count++;
        next_id = 1 - next_id;
      end
      if (held_count == 2 || n >= WINDOWS) begin
        if (held_count > 0) begin
          while (!win_present[oldest]) begin
            @(negedge clk);
          end
          check_window(window_x[oldest], window_y[oldest]);
          @(negedge clk);
          win_release = 1'b1;
          @(negedge clk);
          win_release = 1'b0;
          oldest = 1 - oldest;
          held_count--;
        end
      end
    end

    // a flush forces the same window to be fetched again
    begin
      int bursts_before;
      bursts_before = bursts;
      @(negedge clk);
      flush = 1'b1;
      @(negedge clk);
      flush = 1'b0;
      win_valid = 1'b1;
      win_id = 1'(next_id);
      win_x0 = 14'sd100;
      win_y0 = 14'sd100;
      window_x[next_id] = 100;
      window_y[next_id] = 100;
      #0.2;
      while (!win_ready) begin
        @(negedge clk);
        #0.2;
      end
      @(negedge clk);
      win_valid = 1'b0;
      while (!win_present[oldest]) begin
        @(negedge clk);
      end
      check_window(window_x[oldest], window_y[oldest]);
      if (bursts == bursts_before) begin
        $display("ERROR no refill after the flush");
        errors++;
      end
    end

    $display("bursts %0d beats %0d pixels compared %0d cycles %0d", bursts, beats_total, compared, cycle);
    if (errors == 0) begin
      $display("PASS tb_part_fetch");
    end else begin
      $display("FAIL tb_part_fetch: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_part_fetch: timeout");
    $finish;
  end

endmodule
