// Reach rules of the current CTU and legality of luma reference rectangles.
module part_check
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctu_desc_t desc,  // reach fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0] cfg_pic_width,
  input  logic [11:0] cfg_pic_height,
  input  logic [5:0] cfg_lag,
  output logic ready,

  input  logic [CHECK_QUERIES-1:0][13:0] q_x0,
  input  logic [CHECK_QUERIES-1:0][13:0] q_y0,
  input  logic [CHECK_QUERIES-1:0][13:0] q_x1,
  input  logic [CHECK_QUERIES-1:0][13:0] q_y1,
  output logic [CHECK_QUERIES-1:0] q_legal
);

  // CTU FIELDS
  logic [5:0] ctu_x;
  logic [5:0] ctu_y;
  logic [5:0] tile_x0;
  logic [5:0] tile_x1;
  logic [5:0] tile_y0;
  logic [5:0] tile_y1;
  logic [5:0] slice_x;
  logic [5:0] slice_y;
  logic [5:0] lag;
  logic [5:0] pic_width;
  logic [11:0] pic_height;

  always_ff @(posedge clk) begin
    if (load) begin
      ctu_x <= desc.ctu_x;
      ctu_y <= desc.ctu_y;
      tile_x0 <= desc.tile_x0;
      tile_x1 <= desc.tile_x1;
      tile_y0 <= desc.tile_y0;
      tile_y1 <= desc.tile_y1;
      slice_x <= desc.slice_x;
      slice_y <= desc.slice_y;
      lag <= (cfg_lag == 6'd0) ? 6'd1 : cfg_lag;
      pic_width <= cfg_pic_width;
      pic_height <= cfg_pic_height;
    end
  end

  // DERIVED BOUNDS
  // The reach table of each CTU row is a column interval, so the interval
  // edges are kept as bounds and tested at the rectangle corners that decide them.
  logic signed [13:0] last_x;  // W - 1
  logic signed [13:0] last_y;  // H - 1
  logic [6:0] wave_sum;  // x + y
  logic signed [7:0] order_x;  // x - lag
  logic pending;

  always_ff @(posedge clk) begin
    last_x <= $signed({2'b00, pic_width, 6'd0}) - 14'sd1;
    last_y <= $signed({2'b00, pic_height}) - 14'sd1;
    wave_sum <= {1'b0, ctu_x} + {1'b0, ctu_y};
    order_x <= $signed({2'b00, ctu_x}) - $signed({2'b00, lag});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ready <= 1'b0;
    end else begin
      pending <= load;
      ready <= (ready || pending) && !load;
    end
  end

  // QUERIES
  for (genvar i = 0; i < CHECK_QUERIES; i++) begin : g_query
    logic signed [13:0] x0;
    logic signed [13:0] y0;
    logic signed [13:0] x1;
    logic signed [13:0] y1;
    logic in_picture;
    logic [5:0] cx0;
    logic [5:0] cx1;
    logic [5:0] cy0;
    logic [5:0] cy1;
    logic in_tile;
    logic in_slice;
    logic in_order;
    logic in_wave;

    assign x0 = $signed(q_x0[i]);
    assign y0 = $signed(q_y0[i]);
    assign x1 = $signed(q_x1[i]);
    assign y1 = $signed(q_y1[i]);

    assign in_picture = (x0 >= 14'sd0) && (y0 >= 14'sd0) && (x1 <= last_x) && (y1 <= last_y);

    assign cx0 = x0[11:6];
    assign cx1 = x1[11:6];
    assign cy0 = y0[11:6];
    assign cy1 = y1[11:6];

    assign in_tile = (cx0 >= tile_x0) && (cx1 <= tile_x1) && (cy0 >= tile_y0) && (cy1 <= tile_y1);
    assign in_slice = (cy0 > slice_y) || ((cy0 == slice_y) && (cx0 >= slice_x));
    assign in_order = (cy1 < ctu_y) || ((cy1 == ctu_y) && ($signed({2'b00, cx1}) <= order_x));
    assign in_wave = ({1'b0, cx1} + {1'b0, cy1}) <= wave_sum;

    assign q_legal[i] = in_picture && in_tile && in_slice && in_order && in_wave;
  end

endmodule
