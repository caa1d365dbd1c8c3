// Unit testbench of the AXI read master for addresses, read-data routing and sweep pacing.
`timescale 1ns / 1ps

module tb_top_axi;
  import ibc_pkg::*;

  localparam int WIDTH = 5;
  localparam int HEIGHT = 176;
  localparam int BANDS = (HEIGHT + 63) / 64;
  localparam logic [19:0] RECON = 20'h12345;
  localparam logic [19:0] DEC = 20'h54321;
  localparam logic [7:0] HIGH = 8'hA5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = !clk;

  // DUT
  logic grant_valid;
  logic [3:0] grant_id;
  fr_req_t grant_req;
  logic ar_room;
  logic [7:0] sweep_want;
  logic sweep_req;
  logic [5:0] sweep_band;
  logic [6:0] sweep_beat;
  logic [3:0] sweep_beats_m1;
  logic sweep_grant;
  logic fetch_stop;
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
  logic [255:0] rd_data;
  logic [7:0] rd_fill_valid;
  logic rd_sweep_valid;
  logic [5:0] rd_sweep_band;
  logic [6:0] rd_sweep_beat;
  logic axi_idle;
  logic clear_axi_error;
  logic axi_error;

  top_axi u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .grant_valid(grant_valid),
    .grant_id(grant_id),
    .grant_req(grant_req),
    .ar_room(ar_room),
    .sweep_want(sweep_want),
    .sweep_req(sweep_req),
    .sweep_band(sweep_band),
    .sweep_beat(sweep_beat),
    .sweep_beats_m1(sweep_beats_m1),
    .sweep_grant(sweep_grant),
    .cfg_pic_width(6'(WIDTH)),
    .cfg_pic_height(12'(HEIGHT)),
    .cfg_addr_hi(HIGH),
    .fetch_stop(fetch_stop),
    .recon_base(RECON),
    .dec_base(DEC),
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
    .rd_data(rd_data),
    .rd_fill_valid(rd_fill_valid),
    .rd_sweep_valid(rd_sweep_valid),
    .rd_sweep_band(rd_sweep_band),
    .rd_sweep_beat(rd_sweep_beat),
    .axi_idle(axi_idle),
    .clear_axi_error(clear_axi_error),
    .axi_error(axi_error)
  );

  function automatic logic [255:0] memory(logic [39:0] address);
    return {8{address[31:0] ^ 32'h5A5A_0000}};
  endfunction

  // ARBITER MODEL
  // Stands in for the fetch arbiter: one grant a cycle while ar_room is high.
  fr_req_t pending [8][$];
  logic [39:0] expected_fill [8][$];
  int grant_rate;
  int errors;

  function automatic logic [39:0] request_address(fr_req_t r);
    logic [19:0] page;
    if (r.kind) begin
      page = DEC + 20'(r.tile_y);
      return {HIGH, page, r.word, 5'd0};
    end
    page = RECON + 20'(r.tile_y) * 20'(WIDTH) + 20'(r.tile_x);
    return {HIGH, page, r.strip, r.word[3:0], 5'd0};
  endfunction

  logic draw_rate;
  int draw_part;
  logic [7:0] has_pending;
  logic take;
  logic part_pick;

  always @(posedge clk) begin
    draw_rate <= $urandom_range(99) < grant_rate;
    draw_part <= $urandom_range(8);
  end

  always @* begin
    take = rst_n && ar_room && !fetch_stop && draw_rate;
    part_pick = take && (draw_part < 8) && has_pending[draw_part % 8];
    sweep_grant = take && !part_pick && sweep_req;
  end

  always @(posedge clk) begin
    grant_valid <= part_pick || sweep_grant;
    if (part_pick) begin
      fr_req_t r;
      r = pending[draw_part].pop_front();
      for (int b = 0; b <= int'(r.beats_m1); b++) expected_fill[draw_part].push_back(request_address(r) + 40'(32 * b));
      grant_id <= 4'(draw_part);
      grant_req <= r;
    end else if (sweep_grant) begin
      grant_id <= 4'd8;
      grant_req <= '{kind: 1'b1, tile_x: 6'd0, tile_y: sweep_band, strip: 3'd0, word: sweep_beat, beats_m1: sweep_beats_m1};
    end
    for (int q = 0; q < 8; q++) has_pending[q] <= (pending[q].size() > int'(part_pick && (draw_part == q)));
  end

  // AXI SLAVE
  // Bursts return after a fixed latency; beats of different IDs interleave at random,
  // and those of one ID stay in order.
  typedef struct {
    logic [39:0] address;
    int beats;
    int id;
    int due;
  } burst_t;

  burst_t bursts [$];
  int cycle;
  int latency;
  int arready_rate;
  int error_rate;
  int beats_sent [16];
  int ar_after_stop;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    axi_arready <= $urandom_range(99) < arready_rate;
    if (axi_arvalid && axi_arready) begin
      burst_t b;
      if (fetch_stop) ar_after_stop++;
      if (axi_arlen > 8'd15) begin
        $error("arlen %0d", axi_arlen);
        errors++;
      end
      b.address = axi_araddr;
      b.beats = int'(axi_arlen) + 1;
      b.id = int'(axi_arid);
      b.due = cycle + latency;
      bursts.push_back(b);
    end
    if (!axi_rvalid || axi_rready) begin
      int pick;
      pick = -1;
      foreach (bursts[i]) begin
        bit first;
        first = 1'b1;
        for (int j = 0; j < i; j++) if (bursts[j].id == bursts[i].id) first = 1'b0;
        if (first && (bursts[i].due <= cycle) && ((pick < 0) || ($urandom_range(3) == 0))) pick = i;
      end
      if (pick >= 0) begin
        axi_rvalid <= 1'b1;
        axi_rid <= 4'(bursts[pick].id);
        axi_rdata <= memory(bursts[pick].address);
        axi_rresp <= ($urandom_range(999) < error_rate) ? 2'd2 : 2'd0;
        axi_rlast <= bursts[pick].beats == 1;
        bursts[pick].address += 40'd32;
        bursts[pick].beats--;
        if (bursts[pick].beats == 0) bursts.delete(pick);
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // BROADCAST CHECK
  int fills;
  int sweeps;
  int last_sweep;
  int expect_band;
  int expect_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if (rd_sweep_valid && (rd_fill_valid != 8'd0)) begin
        $error("fill and sweep beat in one cycle");
        errors++;
      end
      for (int p = 0; p < 8; p++) begin
        if (rd_fill_valid[p]) begin
          logic [39:0] address;
          address = expected_fill[p].pop_front();
          fills++;
          if (rd_data != memory(address)) begin
            $error("partition %0d fill beat of %h carries wrong data", p, address);
            errors++;
          end
        end
      end
      if (rd_sweep_valid) begin
        if ((int'(rd_sweep_band) != expect_band) || (int'(rd_sweep_beat) != expect_beat)) begin
          $error("sweep beat %0d of band %0d where %0d of %0d was due", rd_sweep_beat, rd_sweep_band, expect_beat, expect_band);
          errors++;
        end
        if (rd_data != memory({HIGH, DEC + 20'(rd_sweep_band), rd_sweep_beat, 5'd0})) begin
          $error("sweep beat %0d of band %0d carries wrong data", rd_sweep_beat, rd_sweep_band);
          errors++;
        end
        if ((sweeps > 0) && (cycle - last_sweep < BEAT_CYCLES)) begin
          $error("sweep beats %0d cycles apart", cycle - last_sweep);
          errors++;
        end
        last_sweep = cycle;
        sweeps++;
        expect_beat++;
        if (expect_beat == 2 * WIDTH) begin
          expect_beat = 0;
          expect_band = (expect_band + 1) % BANDS;
        end
      end
      if (u_dut.fifo_count > 5'd16) begin
        $error("sweep FIFO overflow");
        errors++;
      end
    end
  end

  // HELPERS
  function automatic fr_req_t random_request(int p);
    fr_req_t r;
    r.kind = 1'($urandom_range(3) == 0);
    r.beats_m1 = 4'($urandom_range(15));
    if (r.kind) begin
      r.tile_x = 6'd0;
      r.tile_y = 6'($urandom_range(BANDS - 1));
      r.strip = 3'd0;
      r.word = 7'($urandom_range(2 * WIDTH - 1 - int'(r.beats_m1 > 4'(2 * WIDTH - 1) ? 4'(2 * WIDTH - 1) : r.beats_m1)));
      if (int'(r.word) + int'(r.beats_m1) >= 2 * WIDTH) r.beats_m1 = 4'(2 * WIDTH - 1 - int'(r.word));
    end else begin
      r.tile_x = 6'($urandom_range(WIDTH - 1));
      r.tile_y = 6'($urandom_range(BANDS - 1));
      r.strip = 3'($urandom_range(7));
      r.word = 7'($urandom_range(15 - int'(r.beats_m1)));
    end
    return r;
  endfunction

  task automatic run_traffic(int requests, int limit);
    int waited;
    int left;
    for (int n = 0; n < requests; n++) pending[$urandom_range(7)].push_back(random_request(n));
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (bursts[i]) if (bursts[i].id != 8) left++;
      for (int p = 0; p < 8; p++) left += pending[p].size() + expected_fill[p].size();
    end while ((left != 0) && (waited < limit));
    if (left != 0) begin
      $error("%0d requests or beats left after %0d cycles", left, limit);
      errors++;
    end
  endtask

  // TESTS
  initial begin
    errors = 0;
    cycle = 0;
    fills = 0;
    sweeps = 0;
    expect_band = 0;
    expect_beat = 0;
    grant_valid = 1'b0;
    axi_rvalid = 1'b0;
    clear_axi_error = 1'b0;
    fetch_stop = 1'b0;
    sweep_want = 8'd0;
    grant_rate = 100;
    latency = 40;
    arready_rate = 100;
    error_rate = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Refills and decimated fetches alone.
    run_traffic(300, 40000);
    if (axi_error) begin
      $error("axi_error without an error response");
      errors++;
    end
    repeat (4) @(posedge clk);
    if (!axi_idle) begin
      $error("axi_idle low with nothing outstanding");
      errors++;
    end

    // Sweep alone, at its pace, over several revolutions.
    sweep_want = 8'h10;
    repeat (40 * BEAT_CYCLES * 2 * WIDTH * BANDS / 10) @(posedge clk);
    sweep_want = 8'h00;
    repeat (400) @(posedge clk);
    $display("sweep alone: %0d beats in %0d bands", sweeps, sweeps / (2 * WIDTH));

    // Sweep with refills, a slow AR channel, longer latency and error responses.
    sweep_want = 8'h81;
    latency = 90;
    arready_rate = 50;
    error_rate = 5;
    run_traffic(600, 80000);
    sweep_want = 8'h00;
    repeat (1000) @(posedge clk);
    if (!axi_error) begin
      $error("axi_error not set by error responses");
      errors++;
    end
    @(posedge clk);
    clear_axi_error = 1'b1;
    @(posedge clk);
    clear_axi_error = 1'b0;
    @(posedge clk);
    if (axi_error) begin
      $error("axi_error not cleared");
      errors++;
    end
    $display("mixed: %0d fill beats, %0d sweep beats", fills, sweeps);

    // Fetch stop in mid-traffic: at most the AR request already offered goes out, and
    // the idle flag rises once its reads are in.
    error_rate = 0;
    for (int n = 0; n < 200; n++) pending[n % 8].push_back(random_request(n));
    repeat (300) @(posedge clk);
    fetch_stop = 1'b1;
    ar_after_stop = 0;
    for (int n = 0; (n < 8000) && !axi_idle; n++) @(posedge clk);
    repeat (100) @(posedge clk);
    if ((ar_after_stop > 1) || axi_arvalid || !axi_idle) begin
      $error("%0d AR requests after fetch_stop, arvalid %0d, axi_idle %0d", ar_after_stop, axi_arvalid, axi_idle);
      errors++;
    end
    fetch_stop = 1'b0;
    run_traffic(0, 20000);
    $display("fetch stop: %0d AR request after the stop, idle reached", ar_after_stop);

    if (errors == 0) begin
      $display("PASS tb_top_axi");
    end else begin
      $error("FAIL tb_top_axi: %0d errors", errors);
    end
    $finish;
  end

endmodule
