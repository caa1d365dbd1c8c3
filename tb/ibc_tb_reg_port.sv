module ibc_tb_reg_port (
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic cfg_req,
  input  logic cfg_ack,
  output logic cfg_write,
  output logic [5:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata
);
  import ibc_tb_pkg::*;

  localparam int ACK_TIMEOUT = 64;  // reg_clk cycles

  initial begin
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // FOUR-PHASE TRANSFER
  // ok is 0 when reg_rst_n cut the transfer short.
  task automatic transfer(input bit write, input logic [5:0] address, input logic [31:0] data,
                          output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = '0;

    // request, with its fields set before the falling edge that raises it
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge reg_clk);
    cfg_req = 1'b1;

    // acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("cfg_ack did not rise for %s of address %0d", write ? "write" : "read", address));
        cfg_req = 1'b0;
        return;
      end
    end while (!cfg_ack);
    rdata = cfg_rdata;

    // release
    @(negedge reg_clk);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        return;
      end
      if (cfg_ack && !write) begin
        check(cfg_rdata == rdata, $sformatf("cfg_rdata of address %0d changed while cfg_ack was high", address));
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("cfg_ack did not fall after address %0d", address));
        return;
      end
    end while (cfg_ack);
    ok = 1'b1;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit ok;
    transfer(1'b1, address, data, ignored, ok);
    if (!ok) begin
      fail($sformatf("write of address %0d cut short by reg_rst_n", address));
    end
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    bit ok;
    transfer(1'b0, address, '0, data, ok);
    if (!ok) begin
      fail($sformatf("read of address %0d cut short by reg_rst_n", address));
    end
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_register(address, data);
    check(data == wanted, $sformatf("%s: address %0d reads %08h, expected %08h", what, address, data, wanted));
  endtask

  // PROTOCOL RULES
  // cfg_ack may rise only with cfg_req high and may fall only after cfg_req has dropped.
  logic previous_req = 1'b0;
  logic previous_ack = 1'b0;
  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      if (cfg_ack && !previous_ack) begin
        check(cfg_req || previous_req, "cfg_ack rose without cfg_req");
      end
      if (!cfg_ack && previous_ack) begin
        check(!cfg_req, "cfg_ack fell while cfg_req was high");
      end
    end
    previous_req = cfg_req;
    previous_ack = cfg_ack;
  end

endmodule
