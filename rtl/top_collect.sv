// Result collector that forwards whole CUs from the partitions' channels in round-robin order.
module top_collect
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Words from the second spine stage. in_ready passes one spine stage on its way out.
  input  logic [7:0] in_valid,
  input  logic [8*RES_W-1:0] in_data,
  output logic [7:0] in_ready,

  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data
);

  localparam int DEPTH = 8;
  localparam int CU_WORDS = 4;

  // CHANNEL FIFOS
  // A partition sends a word two cycles after it sees ready, and the word passes two
  // spine stages, so ready counts every word that its last four values allowed.
  logic [RES_W-1:0] fifo [8][DEPTH];
  logic [2:0] write_pointer [8];
  logic [2:0] read_pointer [8];
  logic [3:0] count [8];
  logic [7:0] ready_q;
  logic [7:0] ready_history [3];
  logic [7:0] pop;
  logic [7:0] waiting;
  logic [RES_W-1:0] head [8];

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [3:0] promised;

    assign head[c] = fifo[c][read_pointer[c]];
    assign promised = count[c] + 4'd2 + 4'(ready_history[2][c]) + 4'(ready_history[1][c]) + 4'(ready_history[0][c]) + 4'(ready_q[c]);

    always_ff @(posedge clk) begin
      if (in_valid[c]) begin
        fifo[c][write_pointer[c]] <= in_data[RES_W*c +: RES_W];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[c] <= 3'd0;
        read_pointer[c] <= 3'd0;
        count[c] <= 4'd0;
        waiting[c] <= 1'b0;
        ready_q[c] <= 1'b0;
      end else begin
        if (in_valid[c]) begin
          write_pointer[c] <= write_pointer[c] + 3'd1;
        end
        if (pop[c]) begin
          read_pointer[c] <= read_pointer[c] + 3'd1;
        end
        count[c] <= count[c] + 4'(in_valid[c]) - 4'(pop[c]);
        waiting[c] <= (count[c] + 4'(in_valid[c]) - 4'(pop[c])) != 4'd0;
        ready_q[c] <= promised < 4'(DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_history[0] <= 8'd0;
      ready_history[1] <= 8'd0;
      ready_history[2] <= 8'd0;
    end else begin
      ready_history[0] <= ready_q;
      ready_history[1] <= ready_history[0];
      ready_history[2] <= ready_history[1];
    end
  end

  assign in_ready = ready_q;

  // CU ARBITER
  // The arbiter works in one-hot form: the channel after the last owner that has a word
  // waiting, else the lowest one waiting. The word then comes through an AND-OR select of
  // the eight heads, so that no channel number is encoded and decoded again on the way.
  logic locked;
  logic [7:0] owner;
  logic [1:0] words_left;
  logic [7:0] last_owner;
  logic [7:0] masked;
  logic [7:0] masked_first;
  logic [7:0] waiting_first;
  logic [7:0] choice;
  logic [7:0] selected;
  logic take;
  logic skid_valid;

  assign masked = waiting & ~((last_owner << 1) - 8'd1);
  assign masked_first = masked & ~(masked - 8'd1);
  assign waiting_first = waiting & ~(waiting - 8'd1);
  assign choice = (masked != 8'd0) ? masked_first : waiting_first;

  assign selected = locked ? owner : choice;
  assign take = !skid_valid && ((waiting & selected) != 8'd0);
  assign pop = take ? selected : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      owner <= 8'd1;
      words_left <= 2'd0;
      last_owner <= 8'h80;
    end else if (take) begin
      if (!locked) begin
        locked <= 1'b1;
        owner <= choice;
        words_left <= 2'(CU_WORDS - 2);
        last_owner <= choice;
      end else if (words_left == 2'd0) begin
        locked <= 1'b0;
      end else begin
        words_left <= words_left - 2'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic out_valid;
  logic [RES_W-1:0] out_data;
  logic [RES_W-1:0] skid_data;
  logic [RES_W-1:0] word;
  logic out_free;

  always_comb begin
    word = '0;
    for (int c = 0; c < 8; c++) begin
      word = word | (head[c] & {RES_W{selected[c]}});
    end
  end
  assign out_free = !out_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : word;
    end
    if (take && !out_free) begin
      skid_data <= word;
    end
  end

  assign res_valid = out_valid;
  assign res_data = out_data;

  // LATENCY AND OVERFLOW CHECKS
  // The collector's share of the result latency is two cycles from its input to
  // res_data, taken when no other channel holds or sends a word and the port is ready.
  logic [7:0] busy_channel;
  logic [7:0] alone;

  for (genvar c = 0; c < 8; c++) begin : g_check
    assign busy_channel[c] = waiting[c] || in_valid[c];
    assign alone[c] = ((busy_channel & ~(8'd1 << c)) == 8'd0)
      && (!locked || owner[c])
      && ((count[c] == 4'd0) || ((count[c] == 4'd1) && pop[c]))
      && !skid_valid;

    logic start;
    logic start_held;
    logic start_due;
    logic [RES_W-1:0] word_held;
    logic [RES_W-1:0] word_due;

    assign start = in_valid[c] && alone[c] && res_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_held <= 1'b0;
        start_due <= 1'b0;
      end else begin
        start_held <= start;
        start_due <= start_held && res_ready;
      end
      word_held <= in_data[RES_W*c +: RES_W];
      word_due <= word_held;
    end

    always_ff @(posedge clk) begin
      if (rst_n && start_due) begin
        assert (res_valid && (res_data == word_due))
        else $error("result word of channel %0d missed its two-cycle share", c);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !(in_valid[c] && !pop[c] && (count[c] == 4'(DEPTH))));
  end

endmodule
