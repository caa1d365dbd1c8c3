// Fetch arbiter over the partitions' request queues and the sweep, with the refinement slots.
module top_fetch
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Requests from the spine stage, which also delays fr_ready by one cycle on its way out.
  input  logic [7:0] req_valid,
  input  logic [8*FR_W-1:0] req_data,
  output logic [7:0] req_ready,

  input  logic [7:0] slot_req,
  output logic [7:0] slot_grant,

  input  logic [8*6-1:0] desc_x,
  input  logic [8*6-1:0] desc_y,
  input  logic [8*6-1:0] desc_tile_x1,
  input  logic [8*6-1:0] desc_tile_y0,
  input  logic [8*6-1:0] desc_slice_y,
  input  logic [MAX_CTU_ROWS*6-1:0] done_cols,
  input  logic pic_clear,
  input  logic pic_open,

  input  logic [5:0] cfg_pic_width,
  input  logic [5:0] cfg_lag,
  input  logic [3:0] cfg_slots,
  input  logic fetch_stop,

  input  logic sweep_req,
  input  logic [5:0] sweep_band,
  input  logic [6:0] sweep_beat,
  input  logic [3:0] sweep_beats_m1,
  output logic sweep_grant,

  input  logic ar_room,
  output logic grant_valid,
  output logic [3:0] grant_id,
  output fr_req_t grant_req
);

  localparam int DEPTH = 4;
  localparam int SWEEP = 8;

  // DONE COLUMNS
  logic [5:0] columns [MAX_CTU_ROWS];

  for (genvar r = 0; r < MAX_CTU_ROWS; r++) begin : g_columns
    assign columns[r] = done_cols[6*r +: 6];
  end

  // REQUEST QUEUES
  // A request reaches the queue one cycle after its transfer at the pin, so the queue
  // keeps room for the transfers that its ready flop may still allow.
  fr_req_t queue [8][DEPTH];
  fr_req_t head [8];
  logic [1:0] write_pointer [8];
  logic [1:0] read_pointer [8];
  logic [2:0] count [8];
  logic [7:0] ready_q;
  logic [7:0] ready_pin;
  logic [7:0] ready_sampled;
  logic [7:0] push;
  logic [7:0] pop;
  logic [7:0] eligible;

  for (genvar p = 0; p < 8; p++) begin : g_queue
    logic [3:0] reserved;

    assign push[p] = req_valid[p] && ready_sampled[p];
    assign head[p] = queue[p][read_pointer[p]];
    assign reserved = 4'(count[p]) + 4'(push[p]) + 4'(ready_pin[p]) + 4'(ready_q[p]);

    always_ff @(posedge clk) begin
      if (push[p]) begin
        queue[p][write_pointer[p]] <= fr_req_t'(req_data[FR_W*p +: FR_W]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[p] <= 2'd0;
        read_pointer[p] <= 2'd0;
        count[p] <= 3'd0;
        ready_q[p] <= 1'b0;
        ready_pin[p] <= 1'b0;
        ready_sampled[p] <= 1'b0;
      end else begin
        if (push[p]) begin
          write_pointer[p] <= write_pointer[p] + 2'd1;
        end
        if (pop[p]) begin
          read_pointer[p] <= read_pointer[p] + 2'd1;
        end
        count[p] <= count[p] + 3'(push[p]) - 3'(pop[p]);
        ready_q[p] <= reserved < 4'(DEPTH);
        ready_pin[p] <= ready_q[p];
        ready_sampled[p] <= ready_pin[p];
      end
    end

    // Wavefront compare for the head, one cycle ahead of the grant. The compare works
    // on a registered copy of the head, so a popped head is masked for two cycles
    // until the copy shows its successor. With no picture open the table is empty and
    // every CTU still in search belongs to a picture whose CTUs are all done.
    logic copy_valid;
    logic copy_kind;
    logic [5:0] copy_x;
    logic [5:0] copy_y;
    logic popped;
    logic tile_done;

    always_ff @(posedge clk) begin
      copy_kind <= head[p].kind;
      copy_x <= head[p].tile_x;
      copy_y <= head[p].tile_y;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
        popped <= 1'b0;
        eligible[p] <= 1'b0;
      end else begin
        copy_valid <= (count[p] != 3'd0) && !pop[p];
        popped <= pop[p];
        eligible[p] <= copy_valid && !pop[p] && !popped && (copy_kind || tile_done || !pic_open);
      end
    end

    assign tile_done = (copy_y < 6'(MAX_CTU_ROWS)) && (columns[copy_y] > copy_x);
  end

  assign req_ready = ready_q;

  // ROUND ROBIN
  logic [8:0] request;
  logic [8:0] masked;
  logic [8:0] winner;
  logic [8:0] last_grant;
  logic [3:0] winner_id;
  logic arbitrate;

  assign request = {sweep_req, eligible};
  assign arbitrate = ar_room && !fetch_stop;

  always_comb begin
    logic [8:0] above;
    above = ~((last_grant << 1) - 9'd1);
    masked = request & above & ~last_grant;
    winner = 9'd0;
    winner_id = 4'd0;
    for (int i = 8; i >= 0; i--) begin
      if (request[i]) begin
        winner = 9'(1) << i;
        winner_id = 4'(i);
      end
    end
    for (int i = 8; i >= 0; i--) begin
      if (masked[i]) begin
        winner = 9'(1) << i;
        winner_id = 4'(i);
      end
    end
    if (!arbitrate) begin
      winner = 9'd0;
    end
  end

  assign pop = winner[7:0];
  assign sweep_grant = winner[SWEEP];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 9'h100;
      grant_valid <= 1'b0;
    end else begin
      if (winner != 9'd0) begin
        last_grant <= winner;
      end
      grant_valid <= winner != 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (winner != 9'd0) begin
      grant_id <= winner_id;
      if (winner[SWEEP]) begin
        grant_req.kind <= 1'b1;
        grant_req.tile_x <= 6'd0;
        grant_req.tile_y <= sweep_band;
        grant_req.strip <= 3'd0;
        grant_req.word <= sweep_beat;
        grant_req.beats_m1 <= sweep_beats_m1;
      end else begin
        grant_req <= head[winner_id[2:0]];
      end
    end
  end

  // SLOT LIMIT
  logic [3:0] slot_limit;
  logic [3:0] slots_held;

  always_comb begin
    if (cfg_slots == 4'd0) begin
      slot_limit = 4'd1;
    end else if (cfg_slots > 4'd8) begin
      slot_limit = 4'd8;
    end else begin
      slot_limit = cfg_slots;
    end
    slots_held = 4'd0;
    for (int p = 0; p < 8; p++) begin
      slots_held = slots_held + 4'(slot_grant[p]);
    end
  end

  // SLOT CHECK
  // One partition at a time is checked row by row against the done columns. Every CTU
  // that its CTU may reference must be done, so a slot holder never waits on a search.
  // While every slot is taken the scan stays at the partition after the last grant, so
  // that the partitions are served in turn. With no picture open nothing is waited for.
  typedef enum logic [1:0] {
    CHECK_SCAN,
    CHECK_ROWS,
    CHECK_DRAIN,
    CHECK_DECIDE
  } check_state_t;

  check_state_t check_state;
  logic [2:0] check_part;
  logic [5:0] check_row;
  logic [5:0] check_x;
  logic [5:0] check_y;
  logic [5:0] check_x1;
  logic check_ok;
  logic row_valid;
  logic [5:0] row_done;
  logic row_bounded;
  logic [6:0] row_bound;
  logic [6:0] check_xy;
  logic [5:0] lag;
  logic [5:0] first_row;
  logic [5:0] row_top;
  logic [6:0] reach;
  logic [6:0] reach_limit;
  logic [5:0] x_part;
  logic [5:0] y_part;
  logic [5:0] tile_y0_part;
  logic [5:0] slice_y_part;
  logic [5:0] width_limit;
  logic [5:0] x1_part;

  assign lag = (cfg_lag == 6'd0) ? 6'd1 : cfg_lag;
  assign x_part = desc_x[6*check_part +: 6];
  assign y_part = desc_y[6*check_part +: 6];
  assign tile_y0_part = desc_tile_y0[6*check_part +: 6];
  assign slice_y_part = desc_slice_y[6*check_part +: 6];
  assign width_limit = cfg_pic_width - 6'd1;
  assign x1_part = (desc_tile_x1[6*check_part +: 6] < width_limit) ? desc_tile_x1[6*check_part +: 6] : width_limit;
  assign row_top = (tile_y0_part > slice_y_part) ? tile_y0_part : slice_y_part;
  assign first_row = (row_top < y_part) ? row_top : y_part;

  // A row above the CTU's own needs its done columns past the wavefront reach (x + y - row,
  // at most the tile's last column); the CTU's own row needs them past x - lag. The check
  // fails where the done count is at most that bound. check_xy holds x + y from the scan
  // cycle, so that the row cycle has one subtraction ahead of the bound's register.
  assign reach = check_xy - {1'b0, check_row};
  assign reach_limit = (reach < {1'b0, check_x1}) ? reach : {1'b0, check_x1};

  always_ff @(posedge clk) begin
    if (!rst_n || pic_clear) begin
      check_state <= CHECK_SCAN;
      check_part <= 3'd0;
      row_valid <= 1'b0;
    end else begin
      row_valid <= 1'b0;
      case (check_state)
        CHECK_SCAN: begin
          if (slots_held >= slot_limit) begin
            check_state <= CHECK_SCAN;
          end else if (slot_req[check_part] && !slot_grant[check_part]) begin
            check_state <= CHECK_ROWS;
          end else begin
            check_part <= check_part + 3'd1;
          end
        end
        CHECK_ROWS: begin
          row_valid <= 1'b1;
          if (check_row == check_y) begin
            check_state <= CHECK_DRAIN;
          end
        end
        CHECK_DRAIN: begin
          if (!row_valid) begin
            check_state <= CHECK_DECIDE;
          end
        end
        default: begin
          check_state <= CHECK_SCAN;
          check_part <= check_part + 3'd1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (check_state == CHECK_SCAN) begin
      check_row <= first_row;
      check_x <= x_part;
      check_y <= y_part;
      check_xy <= {1'b0, x_part} + {1'b0, y_part};
      check_x1 <= x1_part;
    end else if (check_state == CHECK_ROWS) begin
      check_row <= check_row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    row_done <= (check_row < 6'(MAX_CTU_ROWS)) ? columns[check_row] : 6'd0;
    if (check_row == check_y) begin
      row_bounded <= check_x >= lag;
      row_bound <= {1'b0, check_x} - {1'b0, lag};
    end else begin
      row_bounded <= 1'b1;
      row_bound <= reach_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (check_state == CHECK_SCAN) begin
      check_ok <= 1'b1;
    end else if (row_valid && row_bounded && ({1'b0, row_done} <= row_bound)) begin
      check_ok <= 1'b0;
    end
  end

  // SLOT GRANTS
  for (genvar p = 0; p < 8; p++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n || !slot_req[p]) begin
        slot_grant[p] <= 1'b0;
      end else if ((check_state == CHECK_DECIDE) && (check_part == 3'(p)) && (check_ok || !pic_open)
                   && (slots_held < slot_limit)) begin
        slot_grant[p] <= 1'b1;
      end
    end
  end

endmodule
