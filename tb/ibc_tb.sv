module ibc_tb;
  import ibc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = ibc_pkg::LANES;
  localparam longint STABLE_CYCLES = 300;  // status bits are judged only when steady this long
  localparam longint STALL_CYCLES = 200000;  // no handshake anywhere for this long is a hang
  localparam longint NO_PICTURE_STALL = 20000;

  // CLOCKS
  real core_period = 0.952;
  real reg_phase = 0.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // DUT PORTS
  logic ctu_valid;
  logic ctu_ready;
  logic [127:0] ctu_data;
  logic ctu_done_valid;
  logic ctu_done_ready;
  logic [5:0] ctu_done_x;
  logic [5:0] ctu_done_y;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  real limit_ns = 2.0e6;
  bit sticky_done_order = 1'b0;
  bit sticky_axi_error = 1'b0;
  longint sticky_change = 0;
  longint last_progress = 0;
  longint progress_mark = 0;

  ibc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .ctu_data(ctu_data),
    .ctu_done_valid(ctu_done_valid),
    .ctu_done_ready(ctu_done_ready),
    .ctu_done_x(ctu_done_x),
    .ctu_done_y(ctu_done_y),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out()
  );

  ibc_tb_front_end u_front_end (
    .core_clk(core_clk),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready),
    .ctu_data(ctu_data),
    .ctu_done_valid(ctu_done_valid),
    .ctu_done_ready(ctu_done_ready),
    .ctu_done_x(ctu_done_x),
    .ctu_done_y(ctu_done_y)
  );

  ibc_tb_frame_store u_frame_store (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  ibc_tb_result_monitor u_results (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  ibc_tb_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata)
  );

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = hash32(32'(seed) ^ 32'h9E37_79B9) | 32'd1;
    reg_phase = real'(random_below(10000)) / 1000.0;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(reg_phase);
        forever begin
          #5.0;
          reg_clk = ~reg_clk;
        end
      end
    join_none
  end

  always @(negedge core_clk) begin
    cycle++;
  end

  // PORTS IN RESET
  // Outputs are judged from the third edge in reset, once the synchronizer has acted on them.
  int core_reset_edges = 0;
  int core_release_edges = 0;
  int reg_reset_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges >= 3) begin
        check(!ctu_ready && !ctu_done_ready && !res_valid && !axi_arvalid && !axi_rready,
              $sformatf("core in reset: ctu_ready %b ctu_done_ready %b res_valid %b axi_arvalid %b axi_rready %b",
                        ctu_ready, ctu_done_ready, res_valid, axi_arvalid, axi_rready));
      end
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 100) begin
        core_release_edges++;
      end
      if (core_release_edges >= 6 && !axi_rready) begin
        fail("axi_rready low outside reset");
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2 && cfg_ack) begin
        fail("cfg_ack high in reset");
      end
    end else begin
      reg_reset_edges = 0;
    end
  end

  // PROGRESS AND WATCHDOG
  always @(posedge core_clk) begin
    longint mark;
    mark = longint'(words_received) + longint'(ctus_accepted) + longint'(dones_sent) + r_beats + ar_count;
    if (mark != progress_mark) begin
      progress_mark = mark;
      last_progress = cycle;
    end
  end

  initial begin
    forever begin
      #1000.0;
      if ($realtime > limit_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  // WAITS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // RESETS
  // Each reset is held for exactly its minimum length, from a point inside the cycle that the seed picks.
  task automatic assert_core_reset();
    epoch++;
    u_front_end.idle();
    core_rst_n = 1'b0;
    held_dec_base = '0;
  endtask

  task automatic pulse_core_reset();
    real offset;
    @(posedge core_clk);
    offset = core_period * real'(1 + random_below(9)) / 10.0;
    #(offset);
    assert_core_reset();
    clear_case_state();
    picture_change = cycle;
    sticky_done_order = 1'b0;
    sticky_axi_error = 1'b0;
    sticky_change = cycle;
    core_cycles(CORE_RESET_CYCLES);
    #(offset);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset();
    real offset;
    @(posedge reg_clk);
    offset = real'(1 + random_below(9));
    #(offset);
    reg_rst_n = 1'b0;
    sticky_done_order = 1'b0;
    sticky_axi_error = 1'b0;
    sticky_change = cycle;
    reg_cycles(REG_RESET_CYCLES);
    #(offset);
    reg_rst_n = 1'b1;
  endtask

  // Both resets asserted in one instant, each released after its own minimum length.
  task automatic pulse_both_resets();
    real offset;
    @(posedge core_clk);
    offset = core_period * real'(1 + random_below(9)) / 10.0;
    #(offset);
    assert_core_reset();
    reg_rst_n = 1'b0;
    clear_case_state();
    picture_change = cycle;
    sticky_done_order = 1'b0;
    sticky_axi_error = 1'b0;
    sticky_change = cycle;
    fork
      begin
        core_cycles(CORE_RESET_CYCLES);
        #(offset);
        core_rst_n = 1'b1;
      end
      begin
        reg_cycles(REG_RESET_CYCLES);
        #(offset);
        reg_rst_n = 1'b1;
      end
    join
  endtask

  // REGISTERS
  function automatic logic [31:0] pic_size_value();
    return {4'd0, 12'(pic_height), 10'd0, 6'(pic_width)};
  endfunction

  function automatic logic [31:0] search_value();
    return {20'd0, 4'(slots), 2'd0, 6'(lag)};
  endfunction

  task automatic write_case_registers();
    u_reg_port.write_register(REG_PIC_SIZE, pic_size_value());
    u_reg_port.write_register(REG_SEARCH, search_value());
    u_reg_port.write_register(REG_ADDR_HI, 32'(addr_hi));
    u_reg_port.write_register(REG_CTRL, 32'd0);
    u_reg_port.expect_register(REG_PIC_SIZE, pic_size_value() & 32'h0FFF_003F, "PIC_SIZE readback");
    u_reg_port.expect_register(REG_SEARCH, search_value() & 32'h0000_0F3F, "SEARCH readback");
    u_reg_port.expect_register(REG_ADDR_HI, 32'(addr_hi) & 32'hFF, "ADDR_HI readback");

    // the copy in the core follows within about eight reg_clk cycles
    reg_cycles(16);
  endtask

  task automatic expect_reset_registers(input string what);
    u_reg_port.expect_register(REG_ID, ID_VALUE, {what, ": ID"});
    u_reg_port.expect_register(REG_CTRL, 32'd0, {what, ": CTRL"});
    u_reg_port.expect_register(REG_PIC_SIZE, PIC_SIZE_RESET, {what, ": PIC_SIZE"});
    u_reg_port.expect_register(REG_SEARCH, SEARCH_RESET, {what, ": SEARCH"});
    u_reg_port.expect_register(REG_ADDR_HI, 32'd0, {what, ": ADDR_HI"});
  endtask

  // STATUS
  int slots_seen = 0;

  function automatic int slot_limit();
    return slots < 1 ? 1 : (slots > 8 ? 8 : slots);
  endfunction

  // Every bit whose expected value held steady around the read is compared.
  task automatic check_status(input string what);
    longint start;
    longint busy_change [8];
    logic [31:0] wanted;
    logic [31:0] known;
    logic [31:0] value;
    longint outstanding_mark;
    longint picture_mark;
    longint sticky_mark;
    start = cycle;
    for (int p = 0; p < 8; p++) begin
      busy_change[p] = partition_change[p];
    end
    outstanding_mark = outstanding_change;
    picture_mark = picture_change;
    sticky_mark = sticky_change;
    wanted = '0;
    wanted[0] = outstanding == 0;
    wanted[1] = current_picture >= 0;
    wanted[2] = sticky_done_order;
    wanted[3] = sticky_axi_error;
    for (int p = 0; p < 8; p++) begin
      wanted[8 + p] = partition_ctu[p] >= 0;
    end
    u_reg_port.read_register(REG_STATUS, value);
    known = 32'hFFFF_FFFF;
    if (outstanding_mark != outstanding_change || start - outstanding_mark < STABLE_CYCLES) begin
      known[0] = 1'b0;
    end
    if (picture_mark != picture_change || start - picture_mark < STABLE_CYCLES) begin
      known[1] = 1'b0;
    end
    if (sticky_mark != sticky_change || start - sticky_mark < STABLE_CYCLES) begin
      known[3:2] = 2'b00;
    end
    for (int p = 0; p < 8; p++) begin
      if (busy_change[p] != partition_change[p] || start - busy_change[p] < STABLE_CYCLES) begin
        known[8 + p] = 1'b0;
      end

      // a refinement slot is held only by a busy partition, and when it is granted is the design's choice
      known[16 + p] = known[8 + p] && !wanted[8 + p];
    end
    check((value & known) == (wanted & known), $sformatf("%s: STATUS %08h, expected %08h in bits %08h",
                                                         what, value, wanted, known));

    // the slot bits cross one by one, so a release and a grant may show together
    check($countones(value[23:16]) <= slot_limit() + 1, $sformatf("%s: STATUS %08h shows %0d slots held, SEARCH.slots %0d",
                                                                 what, value, $countones(value[23:16]), slots));
    if ($countones(value[23:16]) > slots_seen) begin
      slots_seen = $countones(value[23:16]);
    end
  endtask

  // CASES
  task automatic launch();
    int run;
    epoch++;
    run = epoch;
    clear_case_state();
    r_beats = 0;
    refill_beats = 0;
    ar_count = 0;
    last_progress = cycle;
    fork
      u_front_end.send_ctus(run);
      u_front_end.send_dones(run);
    join_none
  endtask

  task automatic start_case(input string name, output bit ok);
    ok = load_case(name);
    if (!ok) begin
      return;
    end
    $display("case %s: %0dx%0d CTUs, %0d CTUs, %0d words, AXI latency %0d gap %0d", name, pic_width,
             ctu_rows, ctu_count, word_count, axi_latency, axi_gap);
    write_case_registers();
    launch();
  endtask

  // Returns finished 0 when nothing moved for stall_limit cycles.
  task automatic finish_case_within(input longint stall_limit, output bit finished);
    finished = 1'b0;
    while (ctus_complete < ctu_count || dones_sent < done_count) begin
      @(posedge core_clk);
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("case %s timed out: %0d of %0d CTUs complete, %0d of %0d words, %0d of %0d done messages",
                       case_name, ctus_complete, ctu_count, words_received, word_count, dones_sent, done_count));
        for (int i = 0; i < ctu_count; i++) begin
          $display("            CTU line %0d (%0d,%0d): accepted %0d, %0d of %0d words", i, ctu_desc[i][5:0],
                   ctu_desc[i][11:6], accepted[i], received[i], counts[i][15:0]);
        end
        return;
      end
    end

    // nothing may follow the last word
    core_cycles(200);
    check(words_received == word_count, $sformatf("case %s: %0d words received, %0d expected",
                                                  case_name, words_received, word_count));
    check(words_received > 0, $sformatf("case %s: no result words", case_name));
    $display("case %s: %0d words, %0d mismatches, %0d cycles from the first descriptor to the last word",
             case_name, words_received, mismatches, case_span());
    finished = 1'b1;
  endtask

  task automatic finish_case();
    bit finished;
    finish_case_within(STALL_CYCLES, finished);
  endtask

  task automatic run_case(input string name);
    bit ok;
    start_case(name, ok);
    if (ok) begin
      finish_case();
    end
  endtask

  function automatic longint worst_ctu_cycles();
    longint worst;
    worst = 0;
    for (int i = 0; i < ctu_count; i++) begin
      if (complete_cycle[i] - accept_cycle[i] > worst) begin
        worst = complete_cycle[i] - accept_cycle[i];
      end
    end
    return worst;
  endfunction

  function automatic longint case_span();
    longint first;
    longint last;
    first = accept_cycle[0];
    last = 0;
    for (int i = 0; i < ctu_count; i++) begin
      first = accept_cycle[i] < first ? accept_cycle[i] : first;
      last = complete_cycle[i] > last ? complete_cycle[i] : last;
    end
    return last - first;
  endfunction

  // Waits until a read is outstanding some cycles into the case, so that a reset lands in real traffic.
  task automatic wait_traffic(input int delay);
    while (!(ctus_accepted > 0 && cycle - accept_cycle[0] >= delay && outstanding >= 1) && ctus_complete < ctu_count) begin
      @(posedge core_clk);
    end
    check(ctus_complete < ctu_count, $sformatf("case %s finished before the reset point", case_name));
  endtask

  // TESTS
  task automatic test_workload();
    bit ok;
    longint worst;
    longint span;
    start_case("workload", ok);
    if (!ok) begin
      return;
    end

    // register reset in mid-traffic; the case uses the reset values
    check(pic_size_value() == PIC_SIZE_RESET && search_value() == SEARCH_RESET && addr_hi == 0,
          "workload registers differ from their reset values");
    while (ctus_accepted < ctu_count) begin
      @(posedge core_clk);
    end
    core_cycles(2000);
    check_status("workload in coarse search");
    fork
      begin
        logic [31:0] ignored;
        bit cut;
        u_reg_port.transfer(1'b0, REG_STATUS, '0, ignored, cut);
      end
      begin
        reg_cycles(1);
        pulse_reg_reset();
      end
    join
    u_reg_port.expect_register(REG_PIC_SIZE, PIC_SIZE_RESET, "first access after register reset");
    expect_reset_registers("after register reset");

    // slots in use while the partitions refine
    fork
      while (ctus_complete < ctu_count && cycle - last_progress < STALL_CYCLES) begin
        reg_cycles(400);
        check_status("workload");
      end
    join_none
    finish_case();
    $display("workload: at most %0d refinement slots seen held", slots_seen);
    worst = worst_ctu_cycles();
    span = case_span();
    $display("FIGURE ctu_cycles %0d", worst);
    $display("FIGURE ctu_lane_cycles %0d", worst * LANES);
    $display("FIGURE refill_bytes_per_ctu %0d", refill_beats * 32 / longint'(ctu_count));
    $display("FIGURE axi_busy_pct %0.1f", span > 0 ? 100.0 * real'(r_beats) / real'(span) : 0.0);
    $display("workload: %0d R beats, %0d refill beats, %0d AR over %0d cycles", r_beats, refill_beats, ar_count, span);
    for (int i = 0; i < ctu_count; i++) begin
      $display("workload: CTU %0d,%0d accepted at %0d, last word %0d cycles later", ctu_desc[i][5:0], ctu_desc[i][11:6],
               accept_cycle[i] - accept_cycle[0], complete_cycle[i] - accept_cycle[i]);
    end
  endtask

  task automatic test_resets(input string name);
    bit ok;
    logic [31:0] value;
    longint ar_mark;

    // core reset alone, reads outstanding, slave reset too
    start_case(name, ok);
    if (!ok) begin
      return;
    end
    wait_traffic(3000);
    $display("core reset with %0d reads outstanding, %0d words out", outstanding, words_received);
    fork
      pulse_core_reset();
      begin
        // first CTU offered in reset, taken once the port leaves reset
        @(negedge core_rst_n);
        @(posedge core_clk);
        launch();
      end
    join
    u_reg_port.expect_register(REG_PIC_SIZE, pic_size_value(), "PIC_SIZE kept through core reset");
    u_reg_port.expect_register(REG_ADDR_HI, 32'(addr_hi), "ADDR_HI kept through core reset");

    // both resets together in mid-traffic
    wait_traffic(5000);
    $display("both resets with %0d reads outstanding, %0d words out", outstanding, words_received);
    fork
      pulse_both_resets();
      begin
        @(negedge reg_rst_n);
        @(posedge reg_rst_n);
        u_reg_port.expect_register(REG_PIC_SIZE, PIC_SIZE_RESET, "first access after both resets");
      end
    join
    expect_reset_registers("after both resets");
    check_status("idle after both resets");
    write_case_registers();
    launch();

    // quiesce, then a core reset with the slave left running
    wait_traffic(7000);
    $display("quiesce with %0d reads outstanding, %0d words out", outstanding, words_received);
    u_reg_port.write_register(REG_CTRL, 32'd1);
    reg_cycles(16);
    do begin
      u_reg_port.read_register(REG_STATUS, value);
    end while (!value[0] && cycle - last_progress < 20000);
    check(value[0], "STATUS.axi_idle never rose after fetch_stop");
    check(outstanding == 0, $sformatf("STATUS.axi_idle with %0d reads outstanding", outstanding));
    ar_mark = ar_count;
    core_cycles(500);
    check(ar_count == ar_mark, "AR issued while fetch_stop was set");
    u_frame_store.idle_at_reset = 1'b1;
    pulse_core_reset();
    u_reg_port.expect_register(REG_CTRL, 32'd1, "CTRL kept through core reset");
    launch();
    core_cycles(1000);
    check(ar_count == 0, "AR issued after core reset while fetch_stop was set");
    u_reg_port.write_register(REG_CTRL, 32'd0);
    finish_case();
    check_status("idle after the last reset");
  endtask

  // A reset of either domain during a register write and its crossing: in each of the first twelve reg_clk
  // cycles, and every fourth core_clk cycle over the first 96 with a seeded offset. ADDR_HI shows the core's
  // copy in the address of the first read after a new CTU.
  task automatic test_crossing(input string name);
    bit ok;
    logic [7:0] written;
    logic [7:0] wanted;
    int run;
    bit taken;
    ok = load_case(name);
    if (!ok) begin
      return;
    end
    write_case_registers();
    probe_mode = 1'b1;
    for (int step = 0; step < 36; step++) begin
      bit core_side;
      int offset;
      core_side = step < 24;
      offset = core_side ? 4 * step + random_below(4) : step - 24;
      written = 8'(8'hA5 ^ step);
      wanted = core_side ? written : 8'h00;

      // a register write, then the reset a number of cycles later
      fork
        begin
          logic [31:0] ignored;
          bit cut;
          u_reg_port.transfer(1'b1, REG_ADDR_HI, 32'(written), ignored, cut);
        end
        begin
          if (core_side) begin
            @(posedge cfg_req);
            core_cycles(offset);
            pulse_core_reset();
          end else begin
            @(posedge cfg_req);
            reg_cycles(offset);
            pulse_reg_reset();
          end
        end
      join
      if (!core_side) begin
        u_reg_port.expect_register(REG_ADDR_HI, 32'd0, $sformatf("ADDR_HI after register reset %0d", offset));
        u_reg_port.write_register(REG_PIC_SIZE, pic_size_value());
        u_reg_port.write_register(REG_SEARCH, search_value());
        reg_cycles(16);
      end else begin
        u_reg_port.expect_register(REG_ADDR_HI, 32'(written), $sformatf("ADDR_HI after core reset %0d", offset));
      end

      // first read of a new CTU, once the copy has surely settled
      reg_cycles(24);
      probe_seen = 1'b0;
      epoch++;
      run = epoch;
      u_front_end.send_single(0, run, taken);
      while (!probe_seen && cycle - last_progress < 5000) begin
        @(posedge core_clk);
      end
      check(probe_seen, $sformatf("no read after the CTU of step %0d", step));
      check(probe_address[39:32] == wanted, $sformatf("step %0d (%s reset, offset %0d): read address %010h, ADDR_HI %02h expected",
                                                      step, core_side ? "core" : "register", offset, probe_address, wanted));
      pulse_core_reset();
      if (!core_side) begin
        u_reg_port.write_register(REG_ADDR_HI, 32'(addr_hi));
      end
    end
    test_held_copy();
    probe_mode = 1'b0;
  endtask

  // While reg_rst_n is held the core keeps its copy, so a CTU whose reads wait on fetch_stop gets no
  // read. The copy handshake runs on from the release of a register reset, so a first reset sets
  // its phase, and the second one is asserted in eight successive reg_clk cycles, more than one
  // round trip of the handshake.
  task automatic test_held_copy();
    int run;
    bit taken;
    for (int step = 0; step < 8; step++) begin
      real offset;
      pulse_reg_reset();
      u_reg_port.write_register(REG_PIC_SIZE, pic_size_value());
      u_reg_port.write_register(REG_SEARCH, search_value());
      u_reg_port.write_register(REG_ADDR_HI, 32'(addr_hi));
      u_reg_port.write_register(REG_CTRL, 32'd1);
      probe_seen = 1'b0;
      epoch++;
      run = epoch;
      taken = 1'b0;
      fork
        u_front_end.send_single(0, run, taken);
      join_none
      reg_cycles(60 + step);
      check(taken && !probe_seen, $sformatf("held copy step %0d: CTU taken %0d, read %010h with fetch_stop set",
                                            step, taken, probe_address));

      // reset held for 40 cycles
      offset = real'(1 + random_below(9));
      #(offset);
      reg_rst_n = 1'b0;
      reg_cycles(40);
      check(!probe_seen, $sformatf("held copy step %0d: read %010h while reg_rst_n was held, so the core took a new CTRL",
                                   step, probe_address));
      #(offset);
      reg_rst_n = 1'b1;

      // then the copy takes the reset values and the reads leave
      reg_cycles(24);
      check(probe_seen, $sformatf("held copy step %0d: no read 24 cycles after reg_rst_n, fetch_stop still set in the core",
                                  step));
      pulse_core_reset();
    end
    u_reg_port.write_register(REG_PIC_SIZE, pic_size_value());
    u_reg_port.write_register(REG_SEARCH, search_value());
    u_reg_port.write_register(REG_ADDR_HI, 32'(addr_hi));
  endtask

  task automatic test_registers(input string name);
    bit ok;
    logic [31:0] value;

    // access rules
    u_reg_port.write_register(REG_PIC_SIZE, 32'hFFFF_FFFF);
    u_reg_port.expect_register(REG_PIC_SIZE, 32'h0FFF_003F, "PIC_SIZE reserved bits");
    u_reg_port.write_register(REG_SEARCH, 32'hFFFF_FFFF);
    u_reg_port.expect_register(REG_SEARCH, 32'h0000_0F3F, "SEARCH reserved bits");
    u_reg_port.write_register(REG_ADDR_HI, 32'hFFFF_FFFF);
    u_reg_port.expect_register(REG_ADDR_HI, 32'h0000_00FF, "ADDR_HI reserved bits");
    u_reg_port.write_register(REG_CTRL, 32'hFFFF_FFFF);
    u_reg_port.expect_register(REG_CTRL, 32'h0000_0001, "CTRL reserved bits");
    u_reg_port.write_register(REG_PIC_SIZE, 32'h05A0_0015);
    u_reg_port.expect_register(REG_PIC_SIZE, 32'h05A0_0015, "PIC_SIZE pattern");
    u_reg_port.write_register(REG_SEARCH, 32'h0000_0A2A);
    u_reg_port.expect_register(REG_SEARCH, 32'h0000_0A2A, "SEARCH pattern");
    u_reg_port.write_register(REG_ID, 32'h0);
    u_reg_port.expect_register(REG_ID, ID_VALUE, "ID after a write");
    u_reg_port.write_register(REG_STATUS, 32'hFFFF_FFFF);
    for (int address = 7; address < 64; address += 7) begin
      u_reg_port.write_register(6'(address), 32'hFFFF_FFFF);
      u_reg_port.expect_register(6'(address), 32'h0, $sformatf("unmapped address %0d", address));
    end
    u_reg_port.expect_register(REG_PIC_SIZE, 32'h05A0_0015, "PIC_SIZE after unmapped writes");
    u_reg_port.write_register(REG_CTRL, 32'd0);
    check_status("idle, fetch_stop cleared");

    // register reset with both sticky bits set, no STATUS_CLEAR since power-up
    start_case("sweep_restart", ok);
    if (!ok) begin
      return;
    end
    inject_error = 1'b1;
    finish_case();
    check(!inject_error, "no read beat to carry the injected error");
    send_order_error();
    sticky_axi_error = 1'b1;
    core_cycles(int'(STABLE_CYCLES));
    check_status("both sticky bits set");
    pulse_reg_reset();
    core_cycles(int'(STABLE_CYCLES));
    check_status("sticky bits after a register reset");

    // status while a case runs, with a read error injected
    start_case(name, ok);
    if (!ok) begin
      return;
    end
    inject_error = 1'b1;
    while (inject_error && cycle - last_progress < STALL_CYCLES) begin
      @(posedge core_clk);
    end
    check(!inject_error, "no read beat to carry the injected error");
    sticky_axi_error = 1'b1;
    sticky_change = cycle;
    core_cycles(int'(STABLE_CYCLES));
    check_status("case running, read error");
    u_reg_port.write_register(REG_STATUS_CLEAR, 32'h0000_0008);
    sticky_axi_error = 1'b0;
    sticky_change = cycle;
    core_cycles(int'(STABLE_CYCLES));
    check_status("read error cleared");
    finish_case();

    // a done message out of order is ignored and flagged
    send_order_error();
    core_cycles(int'(STABLE_CYCLES));
    check_status("done message out of order");
    u_reg_port.write_register(REG_STATUS_CLEAR, 32'h0000_0004);
    sticky_done_order = 1'b0;
    sticky_change = cycle;
    core_cycles(int'(STABLE_CYCLES));
    check_status("order error cleared");

    // register reset after one STATUS_CLEAR write of the bit
    send_order_error();
    core_cycles(int'(STABLE_CYCLES));
    check_status("done message out of order again");
    pulse_reg_reset();
    core_cycles(int'(STABLE_CYCLES));
    check_status("order error after STATUS_CLEAR and a register reset");
  endtask

  task automatic send_order_error();
    bit taken;
    int run;
    run = epoch;
    u_front_end.send_done(done_cols[0] > 0 ? 0 : 1, 0, run, 1'b0, taken);
    check(taken, "out-of-order done message not taken");
    sticky_done_order = 1'b1;
    sticky_change = cycle;
  endtask

  // CTUs sent while no picture is open find nothing and leave their partition free. Each case
  // ends with no picture open, and short_row closes its picture before the first of them. The
  // CTU of pic_close is taken in the first cycle in which its picture counts as closed.
  task automatic test_no_picture();
    string names [3] = '{"no_picture", "lone_tile", "pic_close"};
    run_settings(0, 0, 0, 0, 1'b0);
    check_status("no picture open before no_picture");
    foreach (names[n]) begin
      bit ok;
      bit finished;
      start_case(names[n], ok);
      if (!ok) begin
        return;
      end
      if (names[n] == "pic_close") begin
        while (!accepted[1] && cycle - last_progress < NO_PICTURE_STALL) begin
          @(posedge core_clk);
        end
        $display("pic_close: CTU (1,1) taken %0d cycles after the message that closed the picture",
                 accept_cycle[1] - close_cycle);
        check(accepted[1] && accept_cycle[1] - close_cycle == 3,
              "pic_close: CTU (1,1) not taken 3 cycles after the message that closed the picture");
      end
      finish_case_within(NO_PICTURE_STALL, finished);
      if (!finished) begin
        fail($sformatf("case %s: a CTU sent with no picture open hangs its partition", names[n]));

        // a core reset frees the partition, and a small picture restores the bases and closes again
        pulse_core_reset();
        run_case("sweep_restart");
        continue;
      end
      core_cycles(int'(STABLE_CYCLES));
      check_status({names[n], " finished"});
    end
  endtask

  // A smaller picture after one whose sweep stopped away from band 0, so that its first sweep
  // reads show where the sweep starts. The frame store checks every sweep read.
  task automatic test_sweep_restart();
    int band;
    int word;
    for (int attempt = 0; attempt < 3; attempt++) begin
      run_case("sweep_stop");
      word = int'(sweep_address[11:5]) + sweep_beats;
      band = int'((sweep_address - {8'(addr_hi), held_dec_base}) >> 12);
      if (word >= 2 * pic_width) begin
        word = 0;
        band = (band + 1) % ctu_rows;
      end
      $display("sweep_stop: the sweep stopped at band %0d word %0d", band, word);
      if (band != 0 || word >= 2) begin
        break;
      end
    end
    check(band != 0 || word >= 2, "sweep_stop: the sweep stopped in band 0 three times, so sweep_restart shows nothing");
    run_case("sweep_restart");
  endtask

  // One refinement slot for partitions 1, 3, 5 and 1 again. Each grant must go to the next waiting
  // partition after the last one granted, so the CTUs refill first in the order they were sent.
  // The core reset before the case takes the sweep back to band 0, so that the case runs the same
  // course whatever ran before it. The order is settled by the third grant, and the case stops
  // there, since every refinement costs some 10,000 cycles.
  task automatic test_slot_turns();
    bit ok;
    string order;
    bit in_order;
    pulse_core_reset();
    start_case("slot_turns", ok);
    if (!ok) begin
      return;
    end
    while (refill_order.size() < 3 && cycle - last_progress < STALL_CYCLES) begin
      @(posedge core_clk);
    end
    order = "";
    in_order = refill_order.size() == 3;
    foreach (refill_order[n]) begin
      order = $sformatf("%s %0d", order, ctu_desc[refill_order[n]][11:6]);
      in_order &= refill_order[n] == n;
    end
    $display("slot_turns: first refills by CTU row:%s", order);
    check(in_order, $sformatf("slot_turns: first refills by CTU row%s, expected 1 3 5", order));
    pulse_core_reset();
  endtask

  task automatic run_settings(input int ctu_stall, input int res_stall, input int ar_stall, input int r_stall,
                              input bit interleaved);
    ctu_stall_pct = ctu_stall;
    done_stall_pct = ctu_stall;
    res_stall_pct = res_stall;
    ar_stall_pct = ar_stall;
    r_stall_pct = r_stall;
    interleave = interleaved;
  endtask

  // SEQUENCE
  initial begin
    #0.1;
    assert_core_reset();
    reg_rst_n = 1'b0;
    clear_case_state();
    #0.5;
    fork
      begin
        core_cycles(CORE_RESET_CYCLES + 1);
        #0.2;
        core_rst_n = 1'b1;
      end
      begin
        reg_cycles(REG_RESET_CYCLES + 1);
        #1.0;
        reg_rst_n = 1'b1;
      end
    join

    // first access after reset
    @(posedge reg_clk);
    u_reg_port.expect_register(REG_ID, ID_VALUE, "ID");
    expect_reset_registers("after reset");
    check_status("after reset");

    $display("test %s seed %0d core_clk %0.3f ns reg_clk phase %0.3f ns LANES %0d", test_name, seed, core_period,
             reg_phase, LANES);
    case (test_name)
      "workload": begin
        limit_ns = 400000.0;
        test_workload();
      end
      "resets": begin
        limit_ns = 200000.0;
        run_settings(10, 10, 10, 10, 1'b1);
        test_resets("self_pattern");
      end
      "crossing": begin
        limit_ns = 200000.0;
        test_crossing("first_ctu");
      end
      "registers": begin
        limit_ns = 200000.0;
        test_registers("self_pattern");
      end
      "edges": begin
        limit_ns = 400000.0;
        run_settings(5, 0, 0, 0, 1'b0);
        ctu_last_gap = 1'b1;
        run_case("first_ctu");
        run_case("short_row");
        test_no_picture();
      end
      "borders": begin
        limit_ns = 400000.0;
        run_settings(0, 25, 10, 0, 1'b1);
        run_case("pic_edge");
        run_case("last_row");
      end
      "tiles": begin
        limit_ns = 400000.0;
        run_settings(0, 40, 0, 0, 1'b1);
        run_case("tile_slice");
        run_case("tile_rows");
      end
      "glyph": begin
        limit_ns = 400000.0;
        run_settings(10, 20, 30, 30, 1'b1);
        run_case("glyph");
        run_case("window_current");
        run_case("coarse_rank");
        run_case("coarse_tie");
      end
      "late_done": begin
        limit_ns = 400000.0;
        extra_done_delay = 500;
        run_case("late_done");
        run_case("slot_hold");
        test_slot_turns();
      end
      "axi_latency": begin
        limit_ns = 400000.0;
        run_case("axi_fast");
        run_case("axi_slow");
      end
      "pic_change": begin
        limit_ns = 400000.0;
        run_settings(5, 10, 0, 0, 1'b1);
        run_case("pic_change");
        run_case("pic_hold");
        test_sweep_restart();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0 && checks > 0) begin
      $display("checks %0d, cycles %0d", checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    end
    $finish;
  endtask

endmodule
