// Unit testbench of the result collector with partition-side push models and spine stages.
`timescale 1ns / 1ps

module tb_top_collect;

  localparam int WORDS_PER_CHANNEL = 400;
  localparam int SPINE_LATENCY = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] in_valid;
  logic [8*64-1:0] in_data;
  logic [7:0] in_ready;
  logic res_valid;
  logic res_ready;
  logic [63:0] res_data;

  always #0.476 clk = !clk;

  top_collect u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // PARTITION MODELS
  // A partition raises res_valid in cycle t only if res_ready was high at its pin in
  // cycle t-2; ready reaches the pin through one spine stage, words return through two.
  int cu_rate;
  int ready_rate;
  bit sources_on [8];
  int queued [8];
  int next_cu [8];
  int sent_cu [8];
  int sent_rank [8];
  logic [7:0] ready_pin;
  logic [7:0] ready_seen;
  logic [7:0] pin_valid;
  logic [63:0] pin_data [8];
  logic [7:0] stage_valid;
  logic [63:0] stage_data [8];
  int pin_cycle [8][$];
  int cycle;

  function automatic logic [63:0] make_word(int channel, int cu, int rank);
    logic [63:0] word;
    word = '0;
    word[63:61] = 3'(channel);
    word[44:43] = 2'(rank);
    word[39:0] = 40'(cu);
    return word;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_pin <= rst_n ? in_ready : 8'd0;
    ready_seen <= ready_pin;
    for (int c = 0; c < 8; c++) begin
      if (sources_on[c] && (next_cu[c] < WORDS_PER_CHANNEL / 4) && ($urandom_range(99) < cu_rate)) begin
        queued[c] = queued[c] + 4;
        next_cu[c] = next_cu[c] + 1;
      end
      if (ready_seen[c] && (queued[c] > 0)) begin
        pin_valid[c] <= 1'b1;
        pin_data[c] <= make_word(c, sent_cu[c], sent_rank[c]);
        pin_cycle[c].push_back(cycle + 1);
        queued[c] = queued[c] - 1;
        if (sent_rank[c] == 3) begin
          sent_rank[c] = 0;
          sent_cu[c] = sent_cu[c] + 1;
        end else begin
          sent_rank[c] = sent_rank[c] + 1;
        end
      end else begin
        pin_valid[c] <= 1'b0;
      end
      stage_valid[c] <= pin_valid[c];
      stage_data[c] <= pin_data[c];
      in_valid[c] <= stage_valid[c];
      in_data[64*c +: 64] <= stage_data[c];
    end
    res_ready <= $urandom_range(99) < ready_rate;
  end

  // OUTPUT CHECK
  int errors;
  int received;
  int expect_cu [8];
  int current_channel;
  int current_rank;
  int latency_max;
  int latency_min;

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      int channel;
      int cu;
      int rank;
      int latency;
      channel = int'(res_data[63:61]);
      cu = int'(res_data[39:0]);
      rank = int'(res_data[44:43]);
      latency = cycle - pin_cycle[channel].pop_front();
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (rank != current_rank) begin
        $error("rank %0d where %0d was due (channel %0d)", rank, current_rank, channel);
        errors++;
      end
      if ((rank != 0) && (channel != current_channel)) begin
        $error("CU of channel %0d cut by channel %0d", current_channel, channel);
        errors++;
      end
      if (cu != expect_cu[channel]) begin
        $error("channel %0d sent CU %0d where %0d was due", channel, cu, expect_cu[channel]);
        errors++;
      end
      current_channel = channel;
      current_rank = (rank + 1) % 4;
      if (rank == 3) expect_cu[channel]++;
      received++;
    end
  end

  // PHASES
  task automatic reset_all();
    rst_n = 1'b0;
    for (int c = 0; c < 8; c++) begin
      queued[c] = 0;
      next_cu[c] = 0;
      sent_cu[c] = 0;
      sent_rank[c] = 0;
      expect_cu[c] = 0;
      sources_on[c] = 1'b0;
      pin_cycle[c].delete();
    end
    received = 0;
    current_rank = 0;
    latency_max = 0;
    latency_min = 1000;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_drained(int expected, int limit);
    int waited;
    waited = 0;
    while ((received < expected) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (received != expected) begin
      $error("received %0d words of %0d", received, expected);
      errors++;
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    pin_valid = '0;
    stage_valid = '0;
    in_valid = '0;
    cu_rate = 0;
    ready_rate = 100;

    // Single channel, port always ready: spine and collector take four cycles.
    reset_all();
    ready_rate = 100;
    cu_rate = 100;
    sources_on[3] = 1'b1;
    repeat (3) @(posedge clk);
    cu_rate = 0;
    wait_drained(12, 200);
    $display("single channel latency from pin: min %0d max %0d cycles", latency_min, latency_max);
    if (latency_max != SPINE_LATENCY + 2) begin
      $error("latency %0d where %0d was due", latency_max, SPINE_LATENCY + 2);
      errors++;
    end

    // All channels, heavy traffic, random back-pressure.
    reset_all();
    cu_rate = 30;
    ready_rate = 60;
    for (int c = 0; c < 8; c++) sources_on[c] = 1'b1;
    wait_drained(8 * WORDS_PER_CHANNEL, 40000);

    // All channels, sparse traffic, port ready.
    reset_all();
    cu_rate = 2;
    ready_rate = 100;
    for (int c = 0; c < 8; c++) sources_on[c] = 1'b1;
    wait_drained(8 * WORDS_PER_CHANNEL, 100000);
    $display("sparse traffic latency from pin: min %0d max %0d cycles", latency_min, latency_max);

    // Port stalled for long stretches.
    reset_all();
    cu_rate = 20;
    ready_rate = 10;
    for (int c = 0; c < 8; c++) sources_on[c] = 1'b1;
    wait_drained(8 * WORDS_PER_CHANNEL, 200000);

    if (errors == 0) begin
      $display("PASS tb_top_collect");
    end else begin
      $error("FAIL tb_top_collect: %0d errors", errors);
    end
    $finish;
  end

endmodule
