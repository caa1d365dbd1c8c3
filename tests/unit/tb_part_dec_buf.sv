// Random column-pair and accumulator accesses against a memory model of both SRAMs.
module tb_part_dec_buf;

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic col_wr_en = 1'b0;
  logic [7:0] col_wr_addr = '0;
  logic [127:0] col_wr_data = '0;
  logic col_rd_en = 1'b0;
  logic [7:0] col_rd_addr = '0;
  logic [127:0] col_rd_data;
  logic acc_sel = 1'b0;
  logic a_ce = 1'b0;
  logic a_we = 1'b0;
  logic [7:0] a_addr = '0;
  logic [63:0] a_wdata = '0;
  logic [63:0] a_rdata;
  logic b_ce = 1'b0;
  logic b_we = 1'b0;
  logic [7:0] b_addr = '0;
  logic [63:0] b_wdata = '0;
  logic [63:0] b_rdata;

  part_dec_buf dut (
    .clk(clk),
    .scan_en(1'b0),
    .col_wr_en(col_wr_en),
    .col_wr_addr(col_wr_addr),
    .col_wr_data(col_wr_data),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .acc_sel(acc_sel),
    .a_ce(a_ce),
    .a_we(a_we),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .a_rdata(a_rdata),
    .b_ce(b_ce),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wdata(b_wdata),
    .b_rdata(b_rdata)
  );

  // MODEL
  logic [63:0] even_mem [256];
  logic [63:0] odd_mem [256];
  logic [63:0] even_want;
  logic [63:0] odd_want;
  bit check_even;
  bit check_odd;
  int errors = 0;
  int reads = 0;

  // Stimulus changes 1 ps after the edge, because the SRAMs sit behind clock gates.
  initial begin
    for (int i = 0; i < 256; i++) begin
      even_mem[i] = 64'hx;
      odd_mem[i] = 64'hx;
    end
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(posedge clk);
      #1;
      if (check_even) begin
        reads++;
        if (even_want !== 64'hx && col_rd_data[63:0] !== even_want) begin
          errors++;
          $display("FAIL even word %h want %h", col_rd_data[63:0], even_want);
        end
        if (even_want !== 64'hx && a_rdata !== even_want) begin
          errors++;
        end
      end
      if (check_odd) begin
        reads++;
        if (odd_want !== 64'hx && col_rd_data[127:64] !== odd_want) begin
          errors++;
          $display("FAIL odd word %h want %h", col_rd_data[127:64], odd_want);
        end
        if (odd_want !== 64'hx && b_rdata !== odd_want) begin
          errors++;
        end
      end
      check_even = 1'b0;
      check_odd = 1'b0;
      acc_sel = (cycle / 2000) % 2 == 1;
      col_wr_en = $urandom_range(0, 2) == 0;
      col_rd_en = $urandom_range(0, 1) == 0;
      col_wr_addr = 8'($urandom_range(0, 15));
      col_rd_addr = 8'($urandom_range(0, 15));
      col_wr_data = {$urandom, $urandom, $urandom, $urandom};
      a_ce = $urandom_range(0, 1) == 0;
      a_we = $urandom_range(0, 1) == 0;
      a_addr = 8'($urandom_range(0, 15));
      a_wdata = {$urandom, $urandom};
      b_ce = $urandom_range(0, 1) == 0;
      b_we = $urandom_range(0, 1) == 0;
      b_addr = 8'($urandom_range(0, 15));
      b_wdata = {$urandom, $urandom};
      if (!acc_sel) begin
        if (col_wr_en) begin
          even_mem[col_wr_addr] = col_wr_data[63:0];
          odd_mem[col_wr_addr] = col_wr_data[127:64];
        end else if (col_rd_en) begin
          even_want = even_mem[col_rd_addr];
          odd_want = odd_mem[col_rd_addr];
          check_even = 1'b1;
          check_odd = 1'b1;
        end
      end else begin
        if (a_ce) begin
          even_want = even_mem[a_addr];
          check_even = !a_we;
          if (a_we) begin
            even_mem[a_addr] = a_wdata;
          end
        end
        if (b_ce) begin
          odd_want = odd_mem[b_addr];
          check_odd = !b_we;
          if (b_we) begin
            odd_mem[b_addr] = b_wdata;
          end
        end
      end
    end
    $display("part_dec_buf: %0d word reads checked, %0d errors", reads, errors);
    if (errors == 0 && reads > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
