// Vector cost, top-4 lists of the current quadrant's CUs and the result word queue.
module part_rank
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_en,  // reset pin high: the registered reset holds a real value (read by checks only)
  input  logic start,  // a CTU's refinement begins
  input  logic [5:0] ctu_x,
  input  logic [5:0] ctu_y,

  // offers, port 0..3 the 8x8 CUs, 4 the 16x16 CU, 5 the 32x32 CU of a block
  input  logic [5:0] offer_valid,
  input  logic [5:0] offer_legal,
  input  logic [5:0] offer_open,
  input  logic [5:0] offer_close,
  input  logic [5:0][1:0] offer_quad,
  input  logic [5:0][1:0] offer_block,
  input  logic [5:0][17:0] offer_sad,
  input  logic [5:0][13:0] offer_mvcost,
  input  logic [5:0][12:0] offer_vx,
  input  logic [5:0][12:0] offer_vy,

  output logic [20:0] list_busy,
  output logic idle,

  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data
);

  localparam int LISTS = 21;
  localparam int KEY_W = 45;
  localparam int SMALL_W = 41;  // 8x8 keys, cost below 2^15
  localparam int MID_W = 43;  // 16x16 keys, cost below 2^17
  localparam int QUEUE_DEPTH = 32;

  // An entry key is {cost, vy, vx} with the vector sign bits inverted, so one unsigned compare
  // orders by cost, then vy, then vx.
  typedef struct packed {
    logic valid;
    logic [KEY_W-1:0] key;
  } entry_t;

  typedef entry_t [3:0] list_t;

  // COST STAGE
  // The 8x8 sums use offer_sad bits 13:0 and the 16x16 sums bits 15:0, because the sequencer
  // drives the bits above them as zero. Their costs then stay below 2^15 and 2^17, and their
  // lists store only those key bits.
  logic [5:0] cost_valid;
  logic [5:0] cost_legal;
  logic [5:0] cost_open;
  logic [5:0] cost_close;
  logic [5:0][4:0] cost_list;
  logic [5:0][1:0] cost_quad;
  logic [5:0][KEY_W-1:0] cost_key;
  logic [3:0][SMALL_W-1:0] small_cost_key;
  logic [MID_W-1:0] mid_cost_key;
  logic [KEY_W-1:0] large_cost_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= '0;
    end else begin
      cost_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      logic [18:0] cost;
      logic [KEY_W-1:0] key;
      if (p < 4) begin
        cost = {5'd0, offer_sad[p][13:0]} + {5'd0, offer_mvcost[p]};
      end else if (p == 4) begin
        cost = {3'd0, offer_sad[p][15:0]} + {5'd0, offer_mvcost[p]};
      end else begin
        cost = {1'b0, offer_sad[p]} + {5'd0, offer_mvcost[p]};
      end
      key = {cost, ~offer_vy[p][12], offer_vy[p][11:0], ~offer_vx[p][12], offer_vx[p][11:0]};
      cost_legal[p] <= offer_legal[p];
      cost_open[p] <= offer_open[p];
      cost_close[p] <= offer_close[p];
      cost_quad[p] <= offer_quad[p];
      if (p < 4) begin
        small_cost_key[p] <= key[SMALL_W-1:0];
        cost_list[p] <= {1'b0, offer_block[p], 2'(p)};
      end else if (p == 4) begin
        mid_cost_key <= key[MID_W-1:0];
        cost_list[p] <= {3'b100, offer_block[p]};
      end else begin
        large_cost_key <= key;
        cost_list[p] <= 5'd20;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cost_key[p] = KEY_W'(small_cost_key[p]);
    end
    cost_key[4] = KEY_W'(mid_cost_key);
    cost_key[5] = large_cost_key;
  end

  // LISTS
  // Port s (0..3) owns lists 4b+s, port 4 lists 16..19 and port 5 list 20, so each list has one
  // writer and each port reads at most four lists.
  list_t lists [LISTS];
  logic [3:0] list_valid [LISTS];
  logic [3:0][SMALL_W-1:0] small_keys [16];
  logic [3:0][MID_W-1:0] mid_keys [4];
  logic [3:0][KEY_W-1:0] large_keys;
  logic [5:0][3:0] less;
  list_t [5:0] old_list;
  list_t [5:0] new_list;
  logic [5:0] list_write;
  logic [5:0][1:0] cost_block;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      cost_block[p] = cost_list[p][1:0];
      if (p < 4) begin
        cost_block[p] = cost_list[p][3:2];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      if (p < 4) begin
        old_list[p] = lists[{1'b0, cost_block[p], 2'(p)}];
      end else if (p == 4) begin
        old_list[p] = lists[{3'b100, cost_block[p]}];
      end else begin
        old_list[p] = lists[20];
      end
      if (cost_open[p]) begin
        old_list[p] = '0;
      end
      for (int i = 0; i < 4; i++) begin
        less[p][i] = !old_list[p][i].valid || (cost_key[p] < old_list[p][i].key);
      end
      for (int i = 0; i < 4; i++) begin
        if (!less[p][i]) begin
          new_list[p][i] = old_list[p][i];
        end else if (i == 0 || !less[p][i-1]) begin
          new_list[p][i] = '{valid: 1'b1, key: cost_key[p]};
        end else begin
          new_list[p][i] = old_list[p][i-1];
        end
      end
      if (!cost_legal[p]) begin
        new_list[p] = old_list[p];
      end
      list_write[p] = cost_valid[p] && (cost_legal[p] || cost_open[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (list_write[p] && cost_block[p] == 2'(b)) begin
          for (int i = 0; i < 4; i++) begin
            list_valid[4*b+p][i] <= new_list[p][i].valid;
            small_keys[4*b+p][i] <= new_list[p][i].key[SMALL_W-1:0];
          end
        end
      end
      if (list_write[4] && cost_block[4] == 2'(b)) begin
        for (int i = 0; i < 4; i++) begin
          list_valid[16+b][i] <= new_list[4][i].valid;
          mid_keys[b][i] <= new_list[4][i].key[MID_W-1:0];
        end
      end
    end
    if (list_write[5]) begin
      for (int i = 0; i < 4; i++) begin
        list_valid[20][i] <= new_list[5][i].valid;
        large_keys[i] <= new_list[5][i].key;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < LISTS; n++) begin
      for (int i = 0; i < 4; i++) begin
        lists[n][i].valid = list_valid[n][i];
        if (n < 16) begin
          lists[n][i].key = KEY_W'(small_keys[n%16][i]);
        end else if (n < 20) begin
          lists[n][i].key = KEY_W'(mid_keys[n%4][i]);
        end else begin
          lists[n][i].key = large_keys[i];
        end
      end
    end
  end

  // CLOSE QUEUE
  // Closed CUs wait here in close order while their lists stay frozen. A list stays busy from its
  // open until its last word leaves, and refinement opens only idle lists.
  typedef struct packed {
    logic [1:0] quad;
    logic [4:0] list;
  } close_t;

  close_t queue [QUEUE_DEPTH];
  logic [5:0] queue_write;
  logic [5:0] queue_read;
  logic queue_empty;
  logic push;
  close_t push_entry;
  list_t push_list;

  always_comb begin
    push = 1'b0;
    push_entry = '0;
    push_list = '0;
    for (int p = 0; p < 6; p++) begin
      if (cost_valid[p] && cost_close[p]) begin
        push = 1'b1;
        push_entry = '{quad: cost_quad[p], list: cost_list[p]};
        push_list = new_list[p];
      end
    end
  end

  // OUTPUT STAGE
  // The CU on the port is copied out of its list. A CU that closes while nothing waits goes
  // straight from the insert to this stage.
  logic out_valid;
  list_t out_list;
  close_t out_entry;
  logic [1:0] rank;
  logic pop;
  logic out_load;
  logic queue_take;

  assign queue_empty = queue_write == queue_read;
  assign pop = out_valid && res_ready && (rank == 2'd3);
  assign out_load = !out_valid || pop;
  assign queue_take = out_load && !queue_empty;

  always_ff @(posedge clk) begin
    if (push && !(out_load && queue_empty)) begin
      queue[queue_write[4:0]] <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      out_valid <= 1'b0;
      rank <= '0;
    end else begin
      if (push && !(out_load && queue_empty)) begin
        queue_write <= queue_write + 6'd1;
      end
      if (queue_take) begin
        queue_read <= queue_read + 6'd1;
      end
      if (out_load) begin
        out_valid <= !queue_empty || push;
      end
      if (out_valid && res_ready) begin
        rank <= rank + 2'd1;
      end
    end
  end

  // The queue only ever holds lists 0 to 20. The guard keeps the read inside the array, so
  // every reader of the RTL and the netlist agree on it.
  logic [4:0] take_list;

  assign take_list = queue[queue_read[4:0]].list;

  always_ff @(posedge clk) begin
    if (queue_take) begin
      out_entry <= queue[queue_read[4:0]];
      out_list <= (take_list > 5'd20) ? '0 : lists[take_list];
    end else if (out_load && push) begin
      out_entry <= push_entry;
      out_list <= push_list;
    end
  end

  // BUSY LISTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_busy <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        if (cost_valid[p] && cost_open[p]) begin
          list_busy[cost_list[p]] <= 1'b1;
        end
      end
      if (pop) begin
        list_busy[out_entry.list] <= 1'b0;
      end
    end
  end

  assign idle = (list_busy == '0) && !out_valid;

  // RESULT WORD
  entry_t word_entry;
  logic [6:0] word_cu;
  logic [18:0] word_full_cost;
  logic [15:0] word_cost;
  logic [12:0] word_vx;
  logic [12:0] word_vy;

  always_comb begin
    if (out_entry.list == 5'd20) begin
      word_cu = {5'd0, out_entry.quad};
    end else if (out_entry.list >= 5'd16) begin
      word_cu = 7'd4 + {3'd0, out_entry.quad, 2'd0} + {5'd0, out_entry.list[1:0]};
    end else begin
      word_cu = 7'd20 + {1'b0, out_entry.quad, 4'd0} + {2'd0, out_entry.list};
    end
  end

  assign word_entry = out_list[rank];
  assign word_full_cost = word_entry.key[44:26];
  assign word_vy = {~word_entry.key[25], word_entry.key[24:13]};
  assign word_vx = {~word_entry.key[12], word_entry.key[11:0]};
  assign word_cost = (word_full_cost > 19'd65535) ? 16'hFFFF : word_full_cost[15:0];
  assign res_valid = out_valid;

  always_comb begin
    res_data = {ctu_x, ctu_y, word_cu, rank, 1'b0, 13'd0, 13'd0, COST_INVALID};
    if (word_entry.valid) begin
      res_data = {ctu_x, ctu_y, word_cu, rank, 1'b1, word_vx, word_vy, word_cost};
    end
  end

  // CHECKS
  // CUs of the partition close at least four cycles apart and in the word order of the CTU. A CU
  // that closes while the port is free presents its first word in the next cycle.
  logic [2:0] since_close;
  logic seen_close;
  logic [6:0] last_order;
  logic [6:0] push_order;
  logic expect_word;
  close_t expect_entry;

  always_comb begin
    if (push_entry.list == 5'd20) begin
      push_order = 7'd20;
    end else if (push_entry.list >= 5'd16) begin
      push_order = 7'd5 * {5'd0, push_entry.list[1:0]} + 7'd4;
    end else begin
      push_order = 7'd5 * {5'd0, push_entry.list[3:2]} + {5'd0, push_entry.list[1:0]};
    end
    push_order = push_order + 7'd21 * {5'd0, push_entry.quad};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      since_close <= 3'd7;
      seen_close <= 1'b0;
      last_order <= '0;
      expect_word <= 1'b0;
    end else begin
      if (push) begin
        since_close <= 3'd1;
        seen_close <= 1'b1;
        last_order <= push_order;
      end else if (since_close != 3'd7) begin
        since_close <= since_close + 3'd1;
      end
      expect_word <= push && queue_empty && out_load;
    end
    expect_entry <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_en && !start) begin
      assert ($countones(cost_valid & cost_close) <= 1)
      else $error("part_rank: two CUs close in one cycle");
      assert (!push || since_close >= 3'd4)
      else $error("part_rank: CUs close %0d cycles apart", since_close);
      assert (!push || !seen_close || push_order > last_order)
      else $error("part_rank: list %0d of quadrant %0d closes out of order", push_entry.list, push_entry.quad);
      assert (!push || (queue_write - queue_read) != 6'(QUEUE_DEPTH))
      else $error("part_rank: close queue overflow");
      assert (!expect_word || (res_valid && out_entry == expect_entry && rank == 2'd0))
      else $error("part_rank: first word of list %0d late", expect_entry.list);
    end
  end

endmodule
