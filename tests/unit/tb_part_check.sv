// Random CTUs and rectangles against the reach rules evaluated CTU by CTU.
module tb_part_check;
  import ibc_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic load = 1'b0;
  ctu_desc_t desc;
  logic [5:0] cfg_pic_width;
  logic [11:0] cfg_pic_height;
  logic [5:0] cfg_lag;
  logic ready;
  logic [CHECK_QUERIES-1:0][13:0] q_x0;
  logic [CHECK_QUERIES-1:0][13:0] q_y0;
  logic [CHECK_QUERIES-1:0][13:0] q_x1;
  logic [CHECK_QUERIES-1:0][13:0] q_y1;
  logic [CHECK_QUERIES-1:0] q_legal;

  always #5 clk = !clk;

  part_check dut (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .desc(desc),
    .cfg_pic_width(cfg_pic_width),
    .cfg_pic_height(cfg_pic_height),
    .cfg_lag(cfg_lag),
    .ready(ready),
    .q_x0(q_x0),
    .q_y0(q_y0),
    .q_x1(q_x1),
    .q_y1(q_y1),
    .q_legal(q_legal)
  );

  // REFERENCE RULES
  function automatic bit reachable(int rx, int ry, int wc, int rc, ctu_desc_t d, int lag);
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

  function automatic bit legal(int x0, int y0, int x1, int y1, int wc, int h, ctu_desc_t d, int lag);
    int rc;
    rc = (h + 63) / 64;
    if (x0 < 0 || y0 < 0 || x1 > 64 * wc - 1 || y1 > h - 1) begin
      return 1'b0;
    end
    for (int ry = y0 / 64; ry <= y1 / 64; ry++) begin
      for (int rx = x0 / 64; rx <= x1 / 64; rx++) begin
        if (!reachable(rx, ry, wc, rc, d, lag)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  int errors = 0;
  int checks = 0;
  int legal_count = 0;
  int x0v[CHECK_QUERIES];
  int y0v[CHECK_QUERIES];
  int x1v[CHECK_QUERIES];
  int y1v[CHECK_QUERIES];

  initial begin
    desc = '0;
    cfg_pic_width = 6'd60;
    cfg_pic_height = 12'd2160;
    cfg_lag = 6'd1;
    q_x0 = '0;
    q_y0 = '0;
    q_x1 = '0;
    q_y1 = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    for (int ctu = 0; ctu < 400; ctu++) begin
      int wc;
      int h;
      int rc;
      int ty0;
      int ty1;
      int tx0;
      int tx1;
      wc = $urandom_range(1, 60);
      h = 16 * $urandom_range(1, 135);
      rc = (h + 63) / 64;
      desc = '0;
      desc.ctu_x = 6'($urandom_range(0, wc - 1));
      desc.ctu_y = 6'($urandom_range(0, rc - 1));
      // tile around the CTU, sometimes the whole picture
      if ($urandom_range(0, 2) == 0) begin
        tx0 = 0;
        tx1 = wc - 1;
        ty0 = 0;
        ty1 = rc - 1;
      end else begin
        tx0 = $urandom_range(0, int'(desc.ctu_x));
        tx1 = $urandom_range(int'(desc.ctu_x), wc - 1);
        ty0 = $urandom_range(0, int'(desc.ctu_y));
        ty1 = $urandom_range(int'(desc.ctu_y), rc - 1);
      end
      desc.tile_x0 = 6'(tx0);
      desc.tile_x1 = 6'(tx1);
      desc.tile_y0 = 6'(ty0);
      desc.tile_y1 = 6'(ty1);
      if ($urandom_range(0, 1) == 0) begin
        desc.slice_x = 6'(tx0);
        desc.slice_y = 6'(ty0);
      end else begin
        desc.slice_y = 6'($urandom_range(ty0, int'(desc.ctu_y)));
        desc.slice_x = 6'($urandom_range(tx0, tx1));
      end
      cfg_pic_width = 6'(wc);
      cfg_pic_height = 12'(h);
      cfg_lag = 6'($urandom_range(0, 4));
      if ($urandom_range(0, 9) == 0) begin
        cfg_lag = 6'($urandom_range(0, 63));
      end
      load <= 1'b1;
      @(posedge clk);
      load <= 1'b0;
      @(posedge clk);
      while (!ready) begin
        @(posedge clk);
      end

      for (int round = 0; round < 40; round++) begin
        for (int i = 0; i < CHECK_QUERIES; i++) begin
          int cx;
          int cy;
          int w;
          int hh;
          // rectangles near the current CTU or anywhere, sizes up to a CTU
          if ($urandom_range(0, 3) != 0) begin
            cx = 64 * int'(desc.ctu_x) + $urandom_range(0, 200) - 150;
            cy = 64 * int'(desc.ctu_y) + $urandom_range(0, 200) - 150;
          end else begin
            cx = $urandom_range(0, 64 * wc + 40) - 20;
            cy = $urandom_range(0, h + 40) - 20;
          end
          w = $urandom_range(1, 64);
          hh = $urandom_range(1, 64);
          x0v[i] = cx;
          y0v[i] = cy;
          x1v[i] = cx + w - 1;
          y1v[i] = cy + hh - 1;
          q_x0[i] = 14'(cx);
          q_y0[i] = 14'(cy);
          q_x1[i] = 14'(cx + w - 1);
          q_y1[i] = 14'(cy + hh - 1);
        end
        #1;
        for (int i = 0; i < CHECK_QUERIES; i++) begin
          bit expect_legal;
          expect_legal = legal(x0v[i], y0v[i], x1v[i], y1v[i], wc, h, desc, int'(cfg_lag));
          checks++;
          if (expect_legal) begin
            legal_count++;
          end
          if (q_legal[i] !== expect_legal) begin
            errors++;
            if (errors < 10) begin
              $display("FAIL ctu (%0d,%0d) rect (%0d,%0d)-(%0d,%0d) got %b want %b", desc.ctu_x, desc.ctu_y,
                       x0v[i], y0v[i], x1v[i], y1v[i], q_legal[i], expect_legal);
            end
          end
        end
        @(posedge clk);
      end
    end

    $display("part_check: %0d queries, %0d legal, %0d errors", checks, legal_count, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
