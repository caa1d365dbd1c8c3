// Unit testbench of one SAD lane against a behavioural sum.
module tb_part_lane;
  import ibc_pkg::*;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic [127:0] cur;
  logic [127:0] ref_pix;
  logic [11:0] sum;
  int expected [$];
  int errors = 0;
  int checked = 0;

  part_lane u_lane (
    .clk(clk),
    .cur(cur),
    .ref_pix(ref_pix),
    .sum(sum)
  );

  function automatic int model(logic [127:0] a, logic [127:0] b);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      int x;
      int y;
      x = int'(a[8*i +: 8]);
      y = int'(b[8*i +: 8]);
      total += x > y ? x - y : y - x;
    end
    return total;
  endfunction

  initial begin
    for (int n = 0; n < 20000; n++) begin
      for (int i = 0; i < 16; i++) begin
        case (n % 4)
          0: begin
            cur[8*i +: 8] = 8'($urandom);
            ref_pix[8*i +: 8] = 8'($urandom);
          end
          1: begin
            cur[8*i +: 8] = 8'hFF;
            ref_pix[8*i +: 8] = 8'h00;
          end
          2: begin
            cur[8*i +: 8] = 8'($urandom_range(0, 3));
            ref_pix[8*i +: 8] = 8'($urandom_range(0, 3));
          end
          default: begin
            cur[8*i +: 8] = 8'($urandom_range(250, 255));
            ref_pix[8*i +: 8] = 8'($urandom_range(0, 5));
          end
        endcase
      end
      expected.push_back(model(cur, ref_pix));
      @(posedge clk);
      #1;
      if (expected.size() >= LANE_LATENCY) begin
        int want;
        want = expected.pop_front();
        checked++;
        if (int'(sum) != want) begin
          if (errors < 10) $display("FAIL sum %0d expected %0d", sum, want);
          errors++;
        end
      end
    end
    if (errors == 0 && checked > 19000) begin
      $display("PASS tb_part_lane (%0d sums)", checked);
    end else begin
      $display("FAIL tb_part_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
