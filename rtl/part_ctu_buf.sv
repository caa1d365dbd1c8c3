// Current CTU luma store, left and right 32 columns in two SRAMs.
module part_ctu_buf (
  input  logic clk,
  input  logic scan_en,

  input  logic wr_valid,
  input  logic [7:0] wr_beat,
  input  logic [127:0] wr_data,

  input  logic rd_en,
  input  logic [5:0] rd_row,
  input  logic rd_half,
  output logic [255:0] rd_data
);

  // BEAT PAIRING
  // Even beats wait here for their odd partner, which completes the 32-column word.
  logic [127:0] low_beat;
  logic write_left;
  logic write_right;

  always_ff @(posedge clk) begin
    if (wr_valid && !wr_beat[0]) begin
      low_beat <= wr_data;
    end
  end

  assign write_left = wr_valid && (wr_beat[1:0] == 2'd1);
  assign write_right = wr_valid && (wr_beat[1:0] == 2'd3);

  // SRAM CONTROLS
  logic ce_left;
  logic ce_right;
  logic we_left;
  logic we_right;
  logic [5:0] addr_left;
  logic [5:0] addr_right;
  logic [255:0] word;
  logic [255:0] rd_data_left;
  logic [255:0] rd_data_right;

  assign word = {wr_data, low_beat};
  assign we_left = write_left;
  assign we_right = write_right;
  assign ce_left = write_left || (rd_en && !rd_half);
  assign ce_right = write_right || (rd_en && rd_half);
  assign addr_left = write_left ? wr_beat[7:2] : rd_row;
  assign addr_right = write_right ? wr_beat[7:2] : rd_row;

  // MACROS
  logic clk_left;
  logic clk_right;

  ibc_clock_gate u_gate_left (
    .clk(clk),
    .enable(ce_left),
    .scan_en(scan_en),
    .gated_clk(clk_left)
  );

  ibc_clock_gate u_gate_right (
    .clk(clk),
    .enable(ce_right),
    .scan_en(scan_en),
    .gated_clk(clk_right)
  );

  ibc_sram_64x256 u_sram_left (
    .clk(clk_left),
    .ce(ce_left),
    .we(we_left),
    .addr(addr_left),
    .wdata(word),
    .rdata(rd_data_left)
  );

  ibc_sram_64x256 u_sram_right (
    .clk(clk_right),
    .ce(ce_right),
    .we(we_right),
    .addr(addr_right),
    .wdata(word),
    .rdata(rd_data_right)
  );

  // READ SELECT
  logic half_q;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      half_q <= rd_half;
    end
  end

  assign rd_data = half_q ? rd_data_right : rd_data_left;

endmodule
