// Unit testbench of the dispatcher with the tracker for routing, the pic_start rule and done columns.
`timescale 1ns / 1ps

module tb_top_dispatch;
  import ibc_pkg::*;

  localparam int WIDTH = 6;
  localparam int HEIGHT = 640;
  localparam int ROWS = (HEIGHT + 63) / 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = !clk;

  // DUT
  logic ctu_valid;
  logic ctu_ready;
  logic [127:0] ctu_data;
  logic [7:0] part_valid;
  logic [7:0] part_ready;
  logic [127:0] part_data;
  logic [7:0] part_busy;
  logic pic_start_ok;
  logic ctu_accept;
  logic pic_clear;
  logic [19:0] recon_base;
  logic [19:0] dec_base;
  logic [8*6-1:0] desc_x;
  logic [8*6-1:0] desc_y;
  logic [8*6-1:0] desc_tile_x1;
  logic [8*6-1:0] desc_tile_y0;
  logic [8*6-1:0] desc_slice_y;
  logic done_valid;
  logic done_ready;
  logic [5:0] done_x;
  logic [5:0] done_y;
  logic pic_open;
  logic [MAX_CTU_ROWS*6-1:0] done_cols;
  logic clear_done_order_error;
  logic done_order_error;
  logic [5:0] accept_x;
  logic [5:0] accept_y;

  top_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .ctu_data(ctu_data),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data(part_data),
    .part_busy(part_busy),
    .pic_start_ok(pic_start_ok),
    .ctu_accept(ctu_accept),
    .accept_x(accept_x),
    .accept_y(accept_y),
    .pic_clear(pic_clear),
    .recon_base(recon_base),
    .dec_base(dec_base),
    .desc_x(desc_x),
    .desc_y(desc_y),
    .desc_tile_x1(desc_tile_x1),
    .desc_tile_y0(desc_tile_y0),
    .desc_slice_y(desc_slice_y)
  );

  top_track u_track (
    .clk(clk),
    .rst_n(rst_n),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_x(done_x),
    .done_y(done_y),
    .cfg_pic_width(6'(WIDTH)),
    .cfg_pic_height(12'(HEIGHT)),
    .ctu_accept(ctu_accept),
    .accept_x(accept_x),
    .accept_y(accept_y),
    .pic_clear(pic_clear),
    .pic_start_ok(pic_start_ok),
    .pic_open(pic_open),
    .done_cols(done_cols),
    .clear_done_order_error(clear_done_order_error),
    .done_order_error(done_order_error)
  );

  int errors;
  int cycle;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [127:0] descriptor(int x, int y, bit start, int picture);
    ctu_desc_t d;
    d = '0;
    d.ctu_x = 6'(x);
    d.ctu_y = 6'(y);
    d.pic_start = start;
    d.tile_x1 = 6'(WIDTH - 1);
    d.tile_y0 = 6'(y / 4);
    d.slice_y = 6'(y / 3);
    d.recon_base = 20'(16'h1000 * picture + 1);
    d.dec_base = 20'(16'h2000 * picture + 2);
    return 128'(d);
  endfunction

  function automatic logic [127:0] luma(int x, int y, int beat);
    return {32'(x), 32'(y), 32'(beat), 32'h0C7B_EA75};
  endfunction

  // DONE MODEL
  // Done messages belong to the picture of the last pic_start transfer at the CTU port,
  // also one that arrives in the same cycle.
  int model_cols [MAX_CTU_ROWS];
  int done_count;
  int accepted_count;
  int sent_column [MAX_CTU_ROWS];
  bit order_error;
  int quiet;
  int port_index;

  always @(posedge clk) begin
    if (rst_n) begin
      if (ctu_valid && ctu_ready) begin
        port_index = (port_index + 1) % 257;
      end
      if (ctu_valid && ctu_ready && (port_index == 1)) begin
        ctu_desc_t d;
        d = ctu_desc_t'(ctu_data);
        if (d.pic_start) begin
          for (int r = 0; r < MAX_CTU_ROWS; r++) begin
            if (model_cols[r] <= sent_column[r]) begin
              $error("pic_start taken with row %0d done to %0d and column %0d sent", r, model_cols[r], sent_column[r]);
              errors++;
            end
          end
          if (part_busy != 8'd0) begin
            $error("pic_start taken while partitions %b are busy", part_busy);
            errors++;
          end
          for (int r = 0; r < MAX_CTU_ROWS; r++) model_cols[r] = 0;
          for (int r = 0; r < MAX_CTU_ROWS; r++) sent_column[r] = -1;
          done_count = 0;
          accepted_count = 0;
        end
        accepted_count++;
        sent_column[d.ctu_y] = int'(d.ctu_x);
      end
      quiet++;
      if (done_valid && done_ready) begin
        quiet = 0;
        if ((int'(done_y) < ROWS) && (int'(done_x) < WIDTH) && (model_cols[done_y] == int'(done_x))) begin
          model_cols[done_y]++;
          done_count++;
        end else begin
          order_error = 1'b1;
        end
        if (done_count == WIDTH * ROWS) begin
          for (int r = 0; r < MAX_CTU_ROWS; r++) model_cols[r] = 0;
          for (int r = 0; r < MAX_CTU_ROWS; r++) sent_column[r] = -1;
          done_count = 0;
          accepted_count = 0;
        end
      end
      if (quiet == 8) begin
        for (int r = 0; r < MAX_CTU_ROWS; r++) begin
          if (int'(done_cols[6*r +: 6]) != model_cols[r]) begin
            $error("row %0d done columns %0d where %0d were due", r, done_cols[6*r +: 6], model_cols[r]);
            errors++;
          end
        end
        if (done_order_error != order_error) begin
          $error("done_order_error %0d where %0d was due", done_order_error, order_error);
          errors++;
        end
      end
    end
  end

  // DONE SENDER
  int done_queue_x [$];
  int done_queue_y [$];

  always @(posedge clk) begin
    if (done_valid && done_ready) begin
      void'(done_queue_x.pop_front());
      void'(done_queue_y.pop_front());
    end
    if (rst_n && (done_queue_x.size() > 0) && ($urandom_range(3) != 0)) begin
      done_valid <= 1'b1;
      done_x <= 6'(done_queue_x[0]);
      done_y <= 6'(done_queue_y[0]);
    end else if (!done_valid || done_ready) begin
      done_valid <= 1'b0;
    end
  end

  // PARTITION MODELS
  // A partition takes its CTU at any pace, searches for a while with busy high, and
  // then reports the CTU done.
  bit holding [8];
  int beats_in [8];
  int part_x [8];
  int part_y [8];
  int search_left [8];
  int received [8];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (rst_n && part_valid[p] && part_ready[p]) begin
        if (beats_in[p] == 0) begin
          ctu_desc_t d;
          d = ctu_desc_t'(part_data);
          if (holding[p]) begin
            $error("descriptor sent to busy partition %0d", p);
            errors++;
          end
          if (int'(d.ctu_y) % 8 != p) begin
            $error("CTU of row %0d sent to partition %0d", d.ctu_y, p);
            errors++;
          end
          holding[p] = 1'b1;
          part_x[p] = int'(d.ctu_x);
          part_y[p] = int'(d.ctu_y);
          beats_in[p] = 1;
        end else begin
          if (part_data != luma(part_x[p], part_y[p], beats_in[p] - 1)) begin
            $error("partition %0d beat %0d carries wrong data", p, beats_in[p]);
            errors++;
          end
          beats_in[p]++;
          if (beats_in[p] == 257) begin
            beats_in[p] = 0;
            search_left[p] = $urandom_range(20, 400);
            received[p]++;
          end
        end
      end
      if (holding[p] && (beats_in[p] == 0) && (search_left[p] > 0)) begin
        search_left[p]--;
        if (search_left[p] == 0) begin
          holding[p] = 1'b0;
          done_queue_x.push_back(part_x[p]);
          done_queue_y.push_back(part_y[p]);
        end
      end
      part_busy[p] <= holding[p];
      part_ready[p] <= $urandom_range(9) != 0;
    end
  end

  // SOURCE
  // Beats are driven at the falling edge, where ctu_ready tells whether the coming
  // rising edge takes the beat.
  task automatic send_beat(logic [127:0] data, bit gaps);
    @(negedge clk);
    if (gaps) begin
      while ($urandom_range(7) == 0) begin
        ctu_valid = 1'b0;
        @(negedge clk);
      end
    end
    ctu_valid = 1'b1;
    ctu_data = data;
    while (!ctu_ready) @(negedge clk);
    @(posedge clk);
  endtask

  task automatic send_ctu(int x, int y, bit start, int picture);
    send_beat(descriptor(x, y, start, picture), 1'b0);
    for (int beat = 0; beat < 256; beat++) begin
      send_beat(luma(x, y, beat), 1'b1);
    end
    @(negedge clk);
    ctu_valid = 1'b0;
  endtask

  // CTUs in ascending key S * floor(y / 8) + x + 2 * (y mod 8).
  task automatic send_picture(int picture);
    int stride;
    stride = (WIDTH > 16) ? WIDTH : 16;
    for (int key = 0; key < stride * ((ROWS + 7) / 8) + WIDTH + 14; key++) begin
      for (int y = 0; y < ROWS; y++) begin
        for (int x = 0; x < WIDTH; x++) begin
          if (stride * (y / 8) + x + 2 * (y % 8) == key) begin
            send_ctu(x, y, (x == 0) && (y == 0), picture);
          end
        end
      end
    end
  endtask

  task automatic wait_done(int limit);
    int waited;
    waited = 0;
    while (((done_queue_x.size() != 0) || holding[0] || holding[1] || holding[2] || holding[3] || holding[4] || holding[5] || holding[6] || holding[7]) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
  endtask

  // TESTS
  initial begin
    errors = 0;
    cycle = 0;
    ctu_valid = 1'b0;
    ctu_data = '0;
    done_valid = 1'b0;
    clear_done_order_error = 1'b0;
    done_count = 0;
    accepted_count = 0;
    order_error = 1'b0;
    quiet = 0;
    port_index = 0;
    for (int r = 0; r < MAX_CTU_ROWS; r++) model_cols[r] = 0;
    for (int r = 0; r < MAX_CTU_ROWS; r++) sent_column[r] = -1;
    for (int p = 0; p < 8; p++) begin
      holding[p] = 1'b0;
      beats_in[p] = 0;
      received[p] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Two pictures back to back: the second pic_start waits for every done message.
    send_picture(1);
    if ((recon_base != 20'h1001) || (dec_base != 20'h2002)) begin
      $error("picture bases %h %h", recon_base, dec_base);
      errors++;
    end
    send_picture(2);
    wait_done(100000);
    if ((recon_base != 20'h2001) || (dec_base != 20'h4002)) begin
      $error("picture bases %h %h after the second picture", recon_base, dec_base);
      errors++;
    end
    if (pic_open) begin
      $error("picture still open after its last CTU was done");
      errors++;
    end
    $display("two pictures: %0d CTUs received by the partitions", received[0] + received[1] + received[2] + received[3] + received[4] + received[5] + received[6] + received[7]);

    // A descriptor without pic_start while no picture is open, and done messages out
    // of order, which only set the sticky error.
    send_ctu(0, 2, 1'b0, 3);
    wait_done(2000);
    done_queue_x.push_back(4);
    done_queue_y.push_back(2);
    done_queue_x.push_back(0);
    done_queue_y.push_back(40);
    repeat (40) @(posedge clk);
    if (!done_order_error) begin
      $error("done_order_error not set");
      errors++;
    end
    @(posedge clk);
    clear_done_order_error <= 1'b1;
    order_error = 1'b0;
    @(posedge clk);
    clear_done_order_error <= 1'b0;
    repeat (20) @(posedge clk);

    // Done messages for CTUs never dispatched, sent with and right after a pic_start.
    fork
      send_ctu(0, 0, 1'b1, 4);
      begin
        wait (ctu_valid && ctu_ready);
        for (int x = 0; x < 4; x++) begin
          done_queue_x.push_back(x);
          done_queue_y.push_back(1);
        end
      end
    join
    repeat (40) @(posedge clk);
    if (int'(done_cols[6 +: 6]) != 4) begin
      $error("row 1 has %0d done columns after the preload where 4 were due", done_cols[6 +: 6]);
      errors++;
    end
    wait_done(2000);

    if (errors == 0) begin
      $display("PASS tb_top_dispatch");
    end else begin
      $error("FAIL tb_top_dispatch: %0d errors", errors);
    end
    $finish;
  end

endmodule
