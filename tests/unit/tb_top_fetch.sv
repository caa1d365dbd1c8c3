// Unit testbench of the fetch arbiter for grant order, fairness, the wavefront compare and slots.
`timescale 1ns / 1ps

module tb_top_fetch;
  import ibc_pkg::*;

  localparam int WIDTH = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.476 clk = !clk;

  // DUT
  logic [7:0] req_valid;
  logic [8*FR_W-1:0] req_data;
  logic [7:0] req_ready;
  logic [7:0] slot_req;
  logic [7:0] slot_grant;
  logic [8*6-1:0] desc_x;
  logic [8*6-1:0] desc_y;
  logic [8*6-1:0] desc_tile_x1;
  logic [8*6-1:0] desc_tile_y0;
  logic [8*6-1:0] desc_slice_y;
  logic [MAX_CTU_ROWS*6-1:0] done_cols;
  logic pic_clear;
  logic [5:0] cfg_lag;
  logic [3:0] cfg_slots;
  logic fetch_stop;
  logic sweep_req;
  logic sweep_grant;
  logic ar_room;
  logic grant_valid;
  logic [3:0] grant_id;
  fr_req_t grant_req;

  top_fetch u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(req_ready),
    .slot_req(slot_req),
    .slot_grant(slot_grant),
    .desc_x(desc_x),
    .desc_y(desc_y),
    .desc_tile_x1(desc_tile_x1),
    .desc_tile_y0(desc_tile_y0),
    .desc_slice_y(desc_slice_y),
    .done_cols(done_cols),
    .pic_clear(pic_clear),
    .cfg_pic_width(6'(WIDTH)),
    .cfg_lag(cfg_lag),
    .cfg_slots(cfg_slots),
    .fetch_stop(fetch_stop),
    .sweep_req(sweep_req),
    .sweep_band(6'd5),
    .sweep_beat(7'd12),
    .sweep_beats_m1(4'd3),
    .sweep_grant(sweep_grant),
    .ar_room(ar_room),
    .grant_valid(grant_valid),
    .grant_id(grant_id),
    .grant_req(grant_req)
  );

  // TRACKER MODEL
  int done [MAX_CTU_ROWS];
  int done_past [MAX_CTU_ROWS];

  always_comb begin
    for (int r = 0; r < MAX_CTU_ROWS; r++) begin
      done_cols[6*r +: 6] = 6'(done[r]);
    end
  end

  always @(posedge clk) begin
    done_past <= done;
  end

  // PARTITION REQUEST MODELS
  // A partition offers a request for one cycle, at most once in three cycles, while its
  // registered view of fr_ready is high; the request is taken if fr_ready is high at
  // the pin in that cycle. Requests and fr_ready pass one spine stage each way.
  fr_req_t pending [8][$];
  fr_req_t expected [8][$];
  int request_rate;
  logic [7:0] pin_valid;
  fr_req_t pin_data [8];
  logic [7:0] ready_pin;
  logic [7:0] ready_seen;
  int cooldown [8];
  int pushed;
  int granted;
  int sweep_granted;
  int grant_count [9];
  int errors;

  always @(posedge clk) begin
    ready_pin <= rst_n ? req_ready : 8'd0;
    ready_seen <= ready_pin;
    for (int p = 0; p < 8; p++) begin
      if (pin_valid[p] && ready_pin[p]) begin
        expected[p].push_back(pin_data[p]);
        void'(pending[p].pop_front());
        pushed++;
      end
      if (cooldown[p] > 0) begin
        cooldown[p]--;
      end
      if (rst_n && ready_seen[p] && (pending[p].size() > 0) && (cooldown[p] == 0) && !(pin_valid[p] && ready_pin[p] && (pending[p].size() == 1)) && ($urandom_range(99) < request_rate)) begin
        pin_valid[p] <= 1'b1;
        pin_data[p] <= (pin_valid[p] && ready_pin[p]) ? pending[p][1] : pending[p][0];
        cooldown[p] = 2;
      end else begin
        pin_valid[p] <= 1'b0;
      end
      req_valid[p] <= pin_valid[p];
      req_data[FR_W*p +: FR_W] <= pin_data[p];
    end
  end

  // SWEEP AND AR MODELS
  bit sweep_on;
  int room_rate;

  always @(posedge clk) begin
    sweep_req <= rst_n && sweep_on && !sweep_grant;
    ar_room <= $urandom_range(99) < room_rate;
  end

  // GRANT CHECK
  always @(posedge clk) begin
    if (rst_n && grant_valid) begin
      grant_count[grant_id]++;
      if (grant_id == 4'd8) begin
        sweep_granted++;
        if (!grant_req.kind || (grant_req.tile_y != 6'd5) || (grant_req.word != 7'd12) || (grant_req.beats_m1 != 4'd3)) begin
          $error("sweep grant carries the wrong request");
          errors++;
        end
      end else if (expected[grant_id].size() == 0) begin
        $error("grant to partition %0d without a request", grant_id);
        errors++;
      end else begin
        fr_req_t want;
        want = expected[grant_id].pop_front();
        granted++;
        if (grant_req != want) begin
          $error("partition %0d granted %h where %h was due", grant_id, grant_req, want);
          errors++;
        end
        if (!want.kind && (done_past[want.tile_y] <= int'(want.tile_x))) begin
          $error("refill of tile (%0d, %0d) granted before it was done", want.tile_x, want.tile_y);
          errors++;
        end
      end
    end
  end

  // FAIRNESS CHECK
  // A requester that stays eligible sees at most eight other grants before its own.
  int others [9];
  int worst_wait;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < 9; i++) begin
        if (!u_dut.request[i] || (u_dut.winner[i])) begin
          others[i] = 0;
        end else if (u_dut.winner != 9'd0) begin
          others[i]++;
          if (others[i] > worst_wait) worst_wait = others[i];
          if (others[i] > 8) begin
            $error("requester %0d passed over %0d times", i, others[i]);
            errors++;
          end
        end
      end
    end
  end

  // SLOT RULE MODEL
  int slot_limit;

  function automatic bit slot_rule(int p);
    int x;
    int y;
    int x1;
    int top;
    int lag;
    x = int'(desc_x[6*p +: 6]);
    y = int'(desc_y[6*p +: 6]);
    x1 = int'(desc_tile_x1[6*p +: 6]);
    if (x1 > WIDTH - 1) x1 = WIDTH - 1;
    top = int'(desc_tile_y0[6*p +: 6]);
    if (int'(desc_slice_y[6*p +: 6]) > top) top = int'(desc_slice_y[6*p +: 6]);
    lag = (cfg_lag == 0) ? 1 : int'(cfg_lag);
    for (int r = top; r < y; r++) begin
      int reach;
      reach = x + y - r;
      if (reach > x1) reach = x1;
      if (done[r] < reach + 1) return 1'b0;
    end
    if (done[y] < x - lag + 1) return 1'b0;
    return 1'b1;
  endfunction

  int waiting [8];
  int slot_grants;
  logic [7:0] grant_before;
  logic [7:0] request_before;

  always @(posedge clk) begin
    grant_before <= slot_grant;
    request_before <= slot_req;
    if (rst_n) begin
      int held;
      held = 0;
      for (int p = 0; p < 8; p++) begin
        held += int'(slot_grant[p]);
        if (slot_grant[p] && !grant_before[p]) slot_grants++;
        if (slot_grant[p] && !grant_before[p] && !slot_rule(p)) begin
          $error("slot granted to partition %0d before its references were done", p);
          errors++;
        end
        if (slot_grant[p] && !request_before[p] && grant_before[p]) begin
          $error("slot of partition %0d held without a request", p);
          errors++;
        end
      end
      if (held > slot_limit) begin
        $error("%0d slots held, limit %0d", held, slot_limit);
        errors++;
      end
      for (int p = 0; p < 8; p++) begin
        if (slot_req[p] && !slot_grant[p] && slot_rule(p) && (held < slot_limit)) begin
          waiting[p]++;
          if (waiting[p] == 700) begin
            $error("partition %0d waits for a free slot that it may take", p);
            errors++;
          end
        end else begin
          waiting[p] = 0;
        end
      end
    end
  end

  // HELPERS
  task automatic set_desc(int p, int x, int y, int x1, int y0, int sy);
    desc_x[6*p +: 6] = 6'(x);
    desc_y[6*p +: 6] = 6'(y);
    desc_tile_x1[6*p +: 6] = 6'(x1);
    desc_tile_y0[6*p +: 6] = 6'(y0);
    desc_slice_y[6*p +: 6] = 6'(sy);
  endtask

  task automatic restart();
    rst_n = 1'b0;
    for (int p = 0; p < 8; p++) begin
      pending[p].delete();
      expected[p].delete();
      cooldown[p] = 0;
      waiting[p] = 0;
    end
    for (int i = 0; i < 9; i++) begin
      grant_count[i] = 0;
      others[i] = 0;
    end
    pushed = 0;
    granted = 0;
    sweep_granted = 0;
    worst_wait = 0;
    slot_req = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  function automatic fr_req_t decimated(int p, int n);
    fr_req_t r;
    r.kind = 1'b1;
    r.tile_x = 6'(n % 64);
    r.tile_y = 6'(p);
    r.strip = 3'(n % 8);
    r.word = 7'(n % 120);
    r.beats_m1 = 4'(n % 16);
    return r;
  endfunction

  function automatic fr_req_t refill(int tx, int ty, int n);
    fr_req_t r;
    r.kind = 1'b0;
    r.tile_x = 6'(tx);
    r.tile_y = 6'(ty);
    r.strip = 3'(n % 8);
    r.word = 7'(n % 16);
    r.beats_m1 = 4'(n % 16);
    return r;
  endfunction

  task automatic wait_granted(int limit);
    int waited;
    int left;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      left = 0;
      for (int p = 0; p < 8; p++) left += pending[p].size() + expected[p].size();
    end while ((left != 0) && (waited < limit));
    if (left != 0) begin
      $error("%0d requests not granted after %0d cycles", left, limit);
      errors++;
    end
  endtask

  // TESTS
  initial begin
    errors = 0;
    pin_valid = '0;
    req_valid = '0;
    pic_clear = 1'b0;
    fetch_stop = 1'b0;
    cfg_lag = 6'd1;
    cfg_slots = 4'd3;
    slot_limit = 3;
    sweep_on = 1'b0;
    room_rate = 100;
    request_rate = 100;
    for (int r = 0; r < MAX_CTU_ROWS; r++) done[r] = 0;
    for (int p = 0; p < 8; p++) set_desc(p, 0, p, WIDTH - 1, 0, 0);

    // Fairness: every partition and the sweep ask all the time.
    restart();
    sweep_on = 1'b1;
    room_rate = 100;
    for (int p = 0; p < 8; p++) for (int n = 0; n < 300; n++) pending[p].push_back(decimated(p, n));
    wait_granted(20000);
    sweep_on = 1'b0;
    $display("fairness: grants %0d %0d %0d %0d %0d %0d %0d %0d, sweep %0d, longest wait %0d other grants",
      grant_count[0], grant_count[1], grant_count[2], grant_count[3], grant_count[4], grant_count[5],
      grant_count[6], grant_count[7], grant_count[8], worst_wait);

    // Fairness under a busy AR queue and random request timing.
    restart();
    sweep_on = 1'b1;
    room_rate = 40;
    request_rate = 50;
    for (int p = 0; p < 8; p++) for (int n = 0; n < 200; n++) pending[p].push_back(decimated(p, n + 7 * p));
    wait_granted(40000);
    sweep_on = 1'b0;
    room_rate = 100;
    request_rate = 100;
    $display("random fairness: %0d requests granted, sweep %0d, longest wait %0d other grants", granted, sweep_granted, worst_wait);

    // Wavefront compare: refills wait for their tiles, decimated requests do not.
    restart();
    for (int r = 0; r < MAX_CTU_ROWS; r++) done[r] = 0;
    for (int p = 0; p < 8; p++) begin
      for (int n = 0; n < 6; n++) pending[p].push_back(refill(2 * p + n, p + 1, n));
    end
    repeat (200) @(posedge clk);
    if (granted != 0) begin
      $error("%0d refills granted for tiles not done", granted);
      errors++;
    end
    for (int step = 0; step < 24; step++) begin
      for (int r = 0; r < MAX_CTU_ROWS; r++) if (done[r] < WIDTH) done[r]++;
      repeat (20) @(posedge clk);
    end
    wait_granted(2000);
    $display("wavefront: %0d refills granted after their tiles were done", granted);

    // Fetch stop holds every grant back.
    restart();
    fetch_stop = 1'b1;
    for (int p = 0; p < 8; p++) pending[p].push_back(decimated(p, 1));
    repeat (100) @(posedge clk);
    if (granted != 0) begin
      $error("grant while fetch_stop is set");
      errors++;
    end
    fetch_stop = 1'b0;
    wait_granted(200);

    // Slots: partitions 1 to 3 hold the three slots, partition 0 waits for one.
    restart();
    for (int r = 0; r < MAX_CTU_ROWS; r++) done[r] = WIDTH;
    for (int p = 0; p < 8; p++) set_desc(p, 20, 8 + p, WIDTH - 1, 0, 0);
    slot_req[1] = 1'b1;
    slot_req[2] = 1'b1;
    slot_req[3] = 1'b1;
    repeat (300) @(posedge clk);
    if (slot_grant[3:1] != 3'b111) begin
      $error("partitions 1 to 3 did not get their slots");
      errors++;
    end
    slot_req[0] = 1'b1;
    repeat (300) @(posedge clk);
    if (slot_grant[0]) begin
      $error("a fourth slot was granted");
      errors++;
    end
    slot_req[2] = 1'b0;
    repeat (300) @(posedge clk);
    if (!slot_grant[0]) begin
      $error("partition 0 did not get the freed slot");
      errors++;
    end
    slot_req = '0;
    repeat (10) @(posedge clk);

    // Slots: partitions 1 to 3 ask first, but each CTU needs the one of the row above,
    // which partition 0 is still searching. Only partition 0 may take a slot, so the
    // three cannot block it.
    restart();
    for (int r = 0; r < MAX_CTU_ROWS; r++) done[r] = WIDTH;
    set_desc(0, 10, 8, WIDTH - 1, 0, 0);
    set_desc(1, 9, 9, WIDTH - 1, 0, 0);
    set_desc(2, 8, 10, WIDTH - 1, 0, 0);
    set_desc(3, 7, 11, WIDTH - 1, 0, 0);
    done[8] = 10;
    done[9] = 9;
    done[10] = 8;
    done[11] = 7;
    slot_req[3:1] = 3'b111;
    repeat (100) @(posedge clk);
    slot_req[0] = 1'b1;
    repeat (300) @(posedge clk);
    if (slot_grant[3:0] != 4'b0001) begin
      $error("slots %b where only partition 0 may refine", slot_grant[3:0]);
      errors++;
    end
    slot_req[0] = 1'b0;
    done[8] = 11;
    repeat (300) @(posedge clk);
    if (slot_grant[3:0] != 4'b0010) begin
      $error("slots %b after CTU (10, 8) was done", slot_grant[3:0]);
      errors++;
    end
    slot_req[1] = 1'b0;
    done[9] = 10;
    repeat (300) @(posedge clk);
    slot_req[2] = 1'b0;
    done[10] = 9;
    repeat (300) @(posedge clk);
    if (slot_grant[3] != 1'b1) begin
      $error("partition 3 did not get a slot at the end of the chain");
      errors++;
    end
    slot_req = '0;
    $display("slot chain: partitions 0, 1, 2, 3 refined in wavefront order");

    // Slots: random descriptors, done columns and requests, against the rule.
    slot_grants = 0;
    for (int limit = 1; limit <= 8; limit += 3) begin
      restart();
      cfg_slots = 4'(limit);
      slot_limit = limit;
      cfg_lag = 6'($urandom_range(3));
      for (int r = 0; r < MAX_CTU_ROWS; r++) done[r] = (r < 6) ? WIDTH : $urandom_range(WIDTH);
      for (int p = 0; p < 8; p++) begin
        int y;
        y = 6 + p + 8 * $urandom_range(2);
        set_desc(p, $urandom_range(WIDTH - 1), y, WIDTH - 1 - $urandom_range(3), $urandom_range(y), $urandom_range(y));
      end
      for (int step = 0; step < 3000; step++) begin
        int p;
        p = $urandom_range(7);
        if ($urandom_range(9) == 0) slot_req[p] = !slot_req[p];
        if ($urandom_range(3) == 0) begin
          int r;
          r = $urandom_range(MAX_CTU_ROWS - 1);
          if (done[r] < WIDTH) done[r]++;
        end
        @(posedge clk);
      end
      slot_req = '0;
      repeat (20) @(posedge clk);
    end
    cfg_slots = 4'd3;
    slot_limit = 3;
    cfg_lag = 6'd1;
    $display("random slots: %0d grants checked against the rule", slot_grants);

    if (errors == 0) begin
      $display("PASS tb_top_fetch");
    end else begin
      $error("FAIL tb_top_fetch: %0d errors", errors);
    end
    $finish;
  end

endmodule
