// Four-state check that no control output of ibc_top is unknown once its reset has acted.
`timescale 1ns/1ps
module reset_x_tb;
  import ibc_pkg::*;

  localparam real CORE_PERIOD = 0.952;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_REG_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  logic ctu_ready, ctu_done_ready, res_valid, axi_arvalid, axi_rready, cfg_ack;
  logic [RES_W-1:0] res_data;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [31:0] cfg_rdata;
  logic [SCAN_TOP-1:0] scan_out;

  // INPUTS AT REST
  // Every input has a known value from the first instant, so an unknown output can only
  // come from state that no reset sets.
  ibc_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .ctu_valid(1'b0), .ctu_ready(ctu_ready), .ctu_data('0),
    .ctu_done_valid(1'b0), .ctu_done_ready(ctu_done_ready), .ctu_done_x('0), .ctu_done_y('0),
    .res_valid(res_valid), .res_ready(1'b1), .res_data(res_data),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1), .axi_araddr(axi_araddr), .axi_arid(axi_arid),
    .axi_arlen(axi_arlen), .axi_rvalid(1'b0), .axi_rready(axi_rready), .axi_rdata('0),
    .axi_rid('0), .axi_rresp('0), .axi_rlast(1'b0),
    .cfg_req(1'b0), .cfg_ack(cfg_ack), .cfg_write(1'b0), .cfg_addr('0), .cfg_wdata('0),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // CHECK
  bit checking = 1'b0;
  int unknown = 0;
  task automatic check_outputs(string phase);
    logic [5:0] controls;
    string names[6] = '{"ctu_ready", "ctu_done_ready", "res_valid", "axi_arvalid", "axi_rready", "cfg_ack"};
    controls = {ctu_ready, ctu_done_ready, res_valid, axi_arvalid, axi_rready, cfg_ack};
    for (int i = 0; i < 6; i++) begin
      if ($isunknown(controls[5 - i])) begin
        unknown++;
        if (unknown <= 10) $error("%s unknown after reset (%s) at %0t", names[i], phase, $time);
      end
    end
  endtask

  always @(posedge core_clk) if (checking) check_outputs(core_rst_n && reg_rst_n ? "running" : "held");
  always @(posedge reg_clk) if (checking) check_outputs(core_rst_n && reg_rst_n ? "running" : "held");

  // SEQUENCE
  // Both resets are held for several slow-clock cycles, checked from the third slow edge
  // on (when both synchronizers have acted), and released for a short idle run.
  initial begin
    repeat (3) @(posedge reg_clk);
    checking = 1'b1;
    repeat (RESET_REG_CYCLES - 3) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    if (unknown == 0) $display("RESET X PASS: six control outputs known in every cycle after reset");
    else $error("RESET X FAIL: %0d unknown control output samples after reset", unknown);
    $finish;
  end
endmodule
