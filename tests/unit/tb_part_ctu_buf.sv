// Self-checking testbench of part_ctu_buf that loads CTUs and reads back every row and half.
module tb_part_ctu_buf;

  logic clk = 1'b0;

  always #1 clk = !clk;

  function automatic logic [7:0] pixel(input int x, input int y, input int ctu);
    return 8'(x * 3 + y * 29 + ctu * 101 + (x ^ y));
  endfunction

  logic wr_valid;
  logic [7:0] wr_beat;
  logic [127:0] wr_data;
  logic rd_en;
  logic [5:0] rd_row;
  logic rd_half;
  logic [255:0] rd_data;

  part_ctu_buf u_dut (
    .clk(clk),
    .scan_en(1'b0),
    .wr_valid(wr_valid),
    .wr_beat(wr_beat),
    .wr_data(wr_data),
    .rd_en(rd_en),
    .rd_row(rd_row),
    .rd_half(rd_half),
    .rd_data(rd_data)
  );

  int errors = 0;
  int compared = 0;

  task automatic load(input int ctu);
    for (int k = 0; k < 256; k++) begin
      @(negedge clk);
      // gaps between beats, as the port may leave them
      while ($urandom_range(0, 3) == 0) begin
        wr_valid = 1'b0;
        @(negedge clk);
      end
      wr_valid = 1'b1;
      wr_beat = 8'(k);
      for (int i = 0; i < 16; i++) begin
        wr_data[8 * i +: 8] = pixel(16 * (k % 4) + i, k / 4, ctu);
      end
    end
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic check(input int ctu);
    for (int row = 0; row < 64; row++) begin
      for (int mode = 0; mode < 2; mode++) begin
        @(negedge clk);
        rd_en = 1'b1;
        rd_row = 6'(row);
        rd_half = mode == 1;
        @(negedge clk);
        rd_en = 1'b0;
        rd_row = 6'(row + 17);
        @(negedge clk);
        for (int i = 0; i < 32; i++) begin
          compared++;
          if (rd_data[8 * i +: 8] !== pixel(32 * mode + i, row, ctu)) begin
            errors++;
          end
        end
      end
    end
  endtask

  initial begin
    wr_valid = 1'b0;
    wr_beat = '0;
    wr_data = '0;
    rd_en = 1'b0;
    rd_row = '0;
    rd_half = 1'b0;
    for (int ctu = 0; ctu < 3; ctu++) begin
      load(ctu);
      check(ctu);
    end
    $display("pixels compared %0d", compared);
    if (errors == 0) begin
      $display("PASS tb_part_ctu_buf");
    end else begin
      $display("FAIL tb_part_ctu_buf: %0d errors", errors);
    end
    $finish;
  end

endmodule
