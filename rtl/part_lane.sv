// One SAD lane: sixteen absolute differences and their adder tree, in three register
// stages (LANE_LATENCY): differences, the two 8-sample half sums, the sum.
module part_lane (
  input  logic clk,
  input  logic [127:0] cur,
  input  logic [127:0] ref_pix,
  output logic [11:0] sum
);

  // ABSOLUTE DIFFERENCES
  logic [15:0][7:0] diff;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (cur[8*i +: 8] >= ref_pix[8*i +: 8]) begin
        diff[i] <= cur[8*i +: 8] - ref_pix[8*i +: 8];
      end else begin
        diff[i] <= ref_pix[8*i +: 8] - cur[8*i +: 8];
      end
    end
  end

  // ADDER TREE
  logic [7:0][8:0] level1;
  logic [3:0][9:0] level2;
  logic [1:0][10:0] level3;
  logic [1:0][10:0] half_sum;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, diff[2*i]} + {1'b0, diff[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
  end

  // The half sums are registered, so that no stage holds more than three adder levels.
  always_ff @(posedge clk) begin
    half_sum <= level3;
    sum <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
  end

endmodule
