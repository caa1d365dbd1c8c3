// Unit testbench of the register port and its clock crossings, at random clock phases.
`timescale 1ns / 1ps

module tb_top_regs;

  // CLOCKS
  // Each seed draws the phase of both clocks and a core period within 3% of 952 ps.
  real core_half;
  real core_phase;
  real reg_phase;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    core_half = 0.476 * (0.97 + 0.06 * real'($urandom_range(1000)) / 1000.0);
    core_phase = real'($urandom_range(1000)) / 1000.0;
    reg_phase = 10.0 * real'($urandom_range(1000)) / 1000.0;
    $display("core half period %0.4f ns, phases %0.3f and %0.3f ns", core_half, core_phase, reg_phase);
    #(core_phase);
    forever #(core_half) core_clk = !core_clk;
  end

  initial begin
    #(reg_phase);
    forever #5.0 reg_clk = !reg_clk;
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  ibc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  ibc_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .arst_n(reg_rst_n),
    .rst_n(reg_rst_sync_n)
  );

  // DUT
  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic core_fetch_stop;
  logic [5:0] core_pic_width;
  logic [11:0] core_pic_height;
  logic [5:0] core_lag;
  logic [3:0] core_slots;
  logic [7:0] core_addr_hi;
  logic core_axi_idle;
  logic core_pic_open;
  logic core_done_order_error;
  logic core_axi_error;
  logic [7:0] core_busy;
  logic [7:0] core_slot_grant;
  logic core_clear_done_order_error;
  logic core_clear_axi_error;

  top_regs u_dut (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .core_fetch_stop(core_fetch_stop),
    .core_pic_width(core_pic_width),
    .core_pic_height(core_pic_height),
    .core_lag(core_lag),
    .core_slots(core_slots),
    .core_addr_hi(core_addr_hi),
    .core_axi_idle(core_axi_idle),
    .core_pic_open(core_pic_open),
    .core_done_order_error(core_done_order_error),
    .core_axi_error(core_axi_error),
    .core_busy(core_busy),
    .core_slot_grant(core_slot_grant),
    .core_clear_done_order_error(core_clear_done_order_error),
    .core_clear_axi_error(core_clear_axi_error)
  );

  // REGISTER MODEL
  typedef struct packed {
    logic fetch_stop;
    logic [5:0] width;
    logic [11:0] height;
    logic [5:0] lag;
    logic [3:0] slots;
    logic [7:0] addr_hi;
  } config_t;

  localparam config_t DEFAULTS = '{fetch_stop: 1'b0, width: 6'd60, height: 12'd2160, lag: 6'd1, slots: 4'd3, addr_hi: 8'd0};

  config_t model;
  config_t seen [$];
  int errors;

  function automatic config_t core_view();
    return '{fetch_stop: core_fetch_stop, width: core_pic_width, height: core_pic_height, lag: core_lag, slots: core_slots, addr_hi: core_addr_hi};
  endfunction

  function automatic logic [31:0] expected_read(logic [5:0] addr);
    case (addr)
      6'd0: return 32'h1BC0_0100;
      6'd1: return {31'd0, model.fetch_stop};
      6'd2: return {4'd0, model.height, 10'd0, model.width};
      6'd3: return {20'd0, model.slots, 2'd0, model.lag};
      6'd4: return {24'd0, model.addr_hi};
      6'd5: return {8'd0, core_slot_grant, core_busy, 4'd0, core_axi_error, core_done_order_error, core_pic_open, core_axi_idle};
      default: return 32'd0;
    endcase
  endfunction

  // The core copy must always be a whole register set that the reg side once held.
  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      config_t view;
      bit found;
      view = core_view();
      found = 1'b0;
      foreach (seen[i]) if (seen[i] == view) found = 1'b1;
      if (!found) begin
        $error("core copy %h was never a register set", view);
        errors++;
      end
    end
  end

  // CLEAR PULSES
  int order_clears;
  int axi_clears;

  always @(posedge core_clk) begin
    if (core_rst_sync_n) begin
      order_clears += int'(core_clear_done_order_error);
      axi_clears += int'(core_clear_axi_error);
    end
  end

  // PORT TASKS
  task automatic access(input bit write, input logic [5:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (!cfg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 20) begin
        $error("no acknowledge for address %0d", addr);
        errors++;
        break;
      end
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 20) begin
        $error("acknowledge stays high");
        errors++;
        break;
      end
    end
  endtask

  task automatic write_reg(logic [5:0] addr, logic [31:0] data);
    logic [31:0] unused;
    case (addr)
      6'd1: model.fetch_stop = data[0];
      6'd2: begin
        model.width = data[5:0];
        model.height = data[27:16];
      end
      6'd3: begin
        model.lag = data[5:0];
        model.slots = data[11:8];
      end
      6'd4: model.addr_hi = data[7:0];
      default: ;
    endcase
    seen.push_back(model);
    access(1'b1, addr, data, unused);
  endtask

  task automatic check_read(logic [5:0] addr);
    logic [31:0] rdata;
    access(1'b0, addr, 32'hDEAD_BEEF, rdata);
    if (rdata !== expected_read(addr)) begin
      $error("address %0d read %h where %h was due", addr, rdata, expected_read(addr));
      errors++;
    end
  endtask

  // The core copy follows the registers within one round trip of the crossing.
  task automatic check_core_copy(string when);
    repeat (8) @(posedge reg_clk);
    if (core_view() != model) begin
      $error("%s: core copy %h where %h was due", when, core_view(), model);
      errors++;
    end
  endtask

  task automatic random_write();
    int pick;
    pick = $urandom_range(3);
    case (pick)
      0: write_reg(6'd1, 32'($urandom_range(1)));
      1: write_reg(6'd2, {4'd0, 12'($urandom_range(16, 2160)), 10'd0, 6'($urandom_range(1, 60))});
      2: write_reg(6'd3, {20'd0, 4'($urandom), 2'd0, 6'($urandom)});
      default: write_reg(6'd4, 32'($urandom));
    endcase
  endtask

  task automatic reset_reg_side();
    int cycles;
    cycles = 4 + $urandom_range(3);
    #($urandom_range(10000) / 1000.0);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #($urandom_range(10000) / 1000.0);
    reg_rst_n = 1'b1;
    model = DEFAULTS;
    seen.push_back(model);
  endtask

  task automatic reset_core_side();
    int cycles;
    cycles = 16 + $urandom_range(8);
    #($urandom_range(1000) / 1000.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #($urandom_range(1000) / 1000.0);
    core_rst_n = 1'b1;
  endtask

  // TESTS
  initial begin
    errors = 0;
    order_clears = 0;
    axi_clears = 0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 6'd0;
    cfg_wdata = 32'd0;
    core_axi_idle = 1'b1;
    core_pic_open = 1'b0;
    core_done_order_error = 1'b0;
    core_axi_error = 1'b0;
    core_busy = 8'd0;
    core_slot_grant = 8'd0;
    model = DEFAULTS;
    seen.push_back(model);
    repeat (2) @(posedge reg_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);

    // Defaults and identity.
    for (int a = 0; a < 8; a++) check_read(6'(a));
    check_read(6'd63);
    check_core_copy("after reset");

    // Writes, read back and crossing.
    for (int n = 0; n < 40; n++) begin
      random_write();
      check_read(6'($urandom_range(1, 4)));
      if (n % 4 == 0) check_core_copy("after writes");
    end
    check_core_copy("after writes");

    // Status crossing.
    for (int n = 0; n < 20; n++) begin
      @(posedge core_clk);
      core_axi_idle = 1'($urandom);
      core_pic_open = 1'($urandom);
      core_done_order_error = 1'($urandom);
      core_axi_error = 1'($urandom);
      core_busy = 8'($urandom);
      core_slot_grant = 8'($urandom);
      repeat (3) @(posedge reg_clk);
      check_read(6'd5);
    end

    // Sticky clears: one pulse in the core for each bit written.
    order_clears = 0;
    axi_clears = 0;
    write_reg(6'd6, 32'h4);
    write_reg(6'd6, 32'h8);
    write_reg(6'd6, 32'hC);
    write_reg(6'd6, 32'h3);
    repeat (4) @(posedge reg_clk);
    if ((order_clears != 2) || (axi_clears != 2)) begin
      $error("clear pulses %0d and %0d where 2 and 2 were due", order_clears, axi_clears);
      errors++;
    end
    check_read(6'd6);

    // Reset of the reg side alone, in mid-traffic: the registers and then the core copy
    // return to their defaults, and an access right after the release works.
    for (int n = 0; n < 12; n++) begin
      random_write();
      random_write();
      fork
        reset_reg_side();
        begin
          logic [31:0] unused;
          repeat ($urandom_range(3)) @(posedge reg_clk);
          access(1'b0, 6'd0, 32'd0, unused);
        end
      join
      check_read(6'd2);
      check_read(6'd3);
      check_core_copy("after reg reset");
    end

    // Reset of the core side alone: its copy is refreshed from the registers.
    for (int n = 0; n < 12; n++) begin
      random_write();
      fork
        reset_core_side();
        random_write();
      join
      check_core_copy("after core reset");
      check_read(6'd1);
    end

    // Both resets together, at random offsets.
    for (int n = 0; n < 12; n++) begin
      random_write();
      fork
        reset_reg_side();
        reset_core_side();
      join
      check_read(6'd0);
      check_core_copy("after both resets");
    end

    // Writes in every phase of a crossing.
    for (int n = 0; n < 60; n++) begin
      #($urandom_range(3000) / 1000.0);
      random_write();
    end
    check_core_copy("after phase sweep");

    if (errors == 0) begin
      $display("PASS tb_top_regs");
    end else begin
      $error("FAIL tb_top_regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
