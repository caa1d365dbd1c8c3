// Previous decimated band for the coarse search, or the 32x32 accumulators during refinement.
module part_dec_buf (
  input  logic clk,
  input  logic scan_en,

  // coarse side, one column pair a cycle
  input  logic col_wr_en,
  input  logic [7:0] col_wr_addr,  // column / 2
  input  logic [127:0] col_wr_data,  // odd column in the upper half
  input  logic col_rd_en,
  input  logic [7:0] col_rd_addr,  // column / 2
  output logic [127:0] col_rd_data,

  // refine side
  input  logic acc_sel,  // 1: refine side owns both SRAMs
  input  logic a_ce,
  input  logic a_we,
  input  logic [7:0] a_addr,
  input  logic [63:0] a_wdata,
  output logic [63:0] a_rdata,
  input  logic b_ce,
  input  logic b_we,
  input  logic [7:0] b_addr,
  input  logic [63:0] b_wdata,
  output logic [63:0] b_rdata
);

  // OWNER SELECT
  // A write wins over a read in the same cycle on the coarse side.
  logic even_ce;
  logic even_we;
  logic [7:0] even_addr;
  logic [63:0] even_wdata;
  logic odd_ce;
  logic odd_we;
  logic [7:0] odd_addr;
  logic [63:0] odd_wdata;
  logic [7:0] pair_addr;

  assign pair_addr = col_wr_en ? col_wr_addr : col_rd_addr;

  assign even_ce = acc_sel ? a_ce : (col_wr_en || col_rd_en);
  assign even_we = acc_sel ? a_we : col_wr_en;
  assign even_addr = acc_sel ? a_addr : pair_addr;
  assign even_wdata = acc_sel ? a_wdata : col_wr_data[63:0];

  assign odd_ce = acc_sel ? b_ce : (col_wr_en || col_rd_en);
  assign odd_we = acc_sel ? b_we : col_wr_en;
  assign odd_addr = acc_sel ? b_addr : pair_addr;
  assign odd_wdata = acc_sel ? b_wdata : col_wr_data[127:64];

  // MACROS
  logic even_clk;
  logic odd_clk;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  ibc_clock_gate u_gate_even (
    .clk(clk),
    .enable(even_ce),
    .scan_en(scan_en),
    .gated_clk(even_clk)
  );

  ibc_clock_gate u_gate_odd (
    .clk(clk),
    .enable(odd_ce),
    .scan_en(scan_en),
    .gated_clk(odd_clk)
  );

  ibc_sram_256x64 u_sram_even (
    .clk(even_clk),
    .ce(even_ce),
    .we(even_we),
    .addr(even_addr),
    .wdata(even_wdata),
    .rdata(even_rdata)
  );

  ibc_sram_256x64 u_sram_odd (
    .clk(odd_clk),
    .ce(odd_ce),
    .we(odd_we),
    .addr(odd_addr),
    .wdata(odd_wdata),
    .rdata(odd_rdata)
  );

  // READ DATA
  assign col_rd_data = {odd_rdata, even_rdata};
  assign a_rdata = even_rdata;
  assign b_rdata = odd_rdata;

endmodule
