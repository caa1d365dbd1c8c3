// Window and decimated-block fetch engine that turns cache misses into refill bursts.
module part_fetch
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [5:0] cfg_pic_width,
  input  logic [11:0] cfg_pic_height,

  // window requests
  input  logic win_valid,
  output logic win_ready,
  input  logic signed [13:0] win_x0,
  input  logic signed [13:0] win_y0,
  input  logic win_id,
  output logic [1:0] win_present,
  input  logic win_release,

  // decimated block
  input  logic dec_req,
  input  logic [5:0] dec_ctu_x,
  input  logic [5:0] dec_ctu_y,
  output logic dec_done,
  output logic [511:0] dec_block,

  // reach queries, one point at each tile origin
  output logic [3:0][13:0] chk_x0,
  output logic [3:0][13:0] chk_y0,
  output logic [3:0][13:0] chk_x1,
  output logic [3:0][13:0] chk_y1,
  input  logic [3:0] chk_legal,

  // request port
  output logic fr_valid,
  output fr_req_t fr_data,
  input  logic fr_taken,

  // fill beats
  input  logic fill_valid,
  input  logic [255:0] fill_beat,

  // tile cache
  input  logic [TILE_SLOTS-1:0] tag_valid,
  input  logic [TILE_SLOTS-1:0][5:0] tag_x,
  input  logic [TILE_SLOTS-1:0][5:0] tag_y,
  output logic alloc_en,
  output logic [2:0] alloc_slot,
  output logic [5:0] alloc_x,
  output logic [5:0] alloc_y,
  output logic [2:0] query_slot,
  output logic [2:0] query_strip,
  input  logic [15:0] query_valid,
  output logic mark_en,
  output logic [2:0] mark_slot,
  output logic [2:0] mark_strip,
  output logic [3:0] mark_first,
  output logic [3:0] mark_last,
  output logic fill_en,
  output logic [2:0] fill_slot,
  output logic [2:0] fill_strip,
  output logic [3:0] fill_word
);

  // REQUEST QUEUE
  // One circular buffer holds every burst from its creation to its last beat. Entries between the
  // issue and write counts wait for the request port, entries between the pop and issue counts are
  // in flight, and beats come back in the order of the entries.
  typedef struct packed {
    fr_req_t request;
    logic [2:0] slot;
  } burst_t;

  burst_t queue [8];
  logic [4:0] write_count;
  logic [4:0] issue_count;
  logic [4:0] pop_count;
  logic queue_full;
  logic push;
  burst_t push_entry;

  assign queue_full = (write_count - pop_count) == 5'd8;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_count[2:0]] <= push_entry;
    end
  end

  // WINDOW BUFFERS
  logic [1:0] held;
  logic [1:0] scanned;
  logic [1:0] present;
  logic [1:0][4:0] need_count;
  logic [1:0][TILE_SLOTS-1:0] slot_mask;
  logic release_pointer;

  // WINDOW SCAN STATE
  typedef enum logic [2:0] {
    W_IDLE,
    W_BOUNDS,
    W_CHECK,
    W_SLOT,
    W_SELECT,
    W_SCAN,
    W_PUSH,
    W_DONE
  } window_state_t;

  window_state_t state;
  logic scan_buffer;
  logic signed [13:0] x0;
  logic signed [13:0] y0;
  logic [8:0] strip_lo;
  logic [8:0] strip_hi;
  logic [11:2] row_lo;
  logic [11:2] row_hi;
  logic [3:0] used;
  logic [3:0][2:0] tile_slot;
  logic [1:0] slot_index;
  logic scan_row;
  logic [8:0] scan_strip;

  logic [5:0] tile_x_lo;
  logic [5:0] tile_x_hi;
  logic [5:0] tile_y_lo;
  logic [5:0] tile_y_hi;
  logic two_cols;
  logic two_rows;

  assign tile_x_lo = strip_lo[8:3];
  assign tile_x_hi = strip_hi[8:3];
  assign tile_y_lo = row_lo[11:6];
  assign tile_y_hi = row_hi[11:6];
  assign two_cols = tile_x_hi != tile_x_lo;
  assign two_rows = tile_y_hi != tile_y_lo;

  assign win_ready = (state == W_IDLE) && !held[win_id];

  // BOUNDS
  // The window is clipped to the picture in strips and rows, and its tiles follow from that range.
  logic signed [10:0] x1_strip;
  logic signed [13:0] y1;
  logic [8:0] strip_max;
  logic [11:0] row_max;
  logic [9:0] first_strip;
  logic [8:0] last_strip;
  logic [12:0] first_row;
  logic [11:2] last_row;
  logic outside;

  assign x1_strip = 11'((x0 + 14'sd38) >>> 3);
  assign y1 = y0 + 14'sd38;
  assign strip_max = {cfg_pic_width - 6'd1, 3'b111};
  assign row_max = cfg_pic_height - 12'd1;

  always_comb begin
    first_strip = x0[13] ? 10'd0 : x0[12:3];
    last_strip = (x1_strip[9:0] > {1'b0, strip_max}) ? strip_max : x1_strip[8:0];
    first_row = y0[13] ? 13'd0 : y0[12:0];
    last_row = (y1[12:0] > {1'b0, row_max}) ? row_max[11:2] : y1[11:2];
    outside = x1_strip[10] || y1[13] || (first_strip > {1'b0, strip_max}) || (first_row > {1'b0, row_max});
  end

  // REACH QUERIES
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [5:0] tx;
      logic [5:0] ty;
      tx = t[0] ? tile_x_hi : tile_x_lo;
      ty = t[1] ? tile_y_hi : tile_y_lo;
      chk_x0[t] = {2'b00, tx, 6'd0};
      chk_y0[t] = {2'b00, ty, 6'd0};
      chk_x1[t] = {2'b00, tx, 6'd0};
      chk_y1[t] = {2'b00, ty, 6'd0};
    end
  end

  // SLOT LOOKUP AND VICTIM
  logic [5:0] slot_tile_x;
  logic [5:0] slot_tile_y;
  logic [TILE_SLOTS-1:0] hit;
  logic [2:0] hit_slot;
  logic [TILE_SLOTS-1:0] candidate;
  logic [TILE_SLOTS-1:0] free_slot;
  logic [2:0] victim;
  logic [2:0] rotate_pointer;

  assign slot_tile_x = slot_index[0] ? tile_x_hi : tile_x_lo;
  assign slot_tile_y = slot_index[1] ? tile_y_hi : tile_y_lo;
  assign candidate = ~(slot_mask[0] | slot_mask[1]);
  assign free_slot = candidate & ~tag_valid;

  always_comb begin
    hit_slot = 3'd0;
    for (int s = 0; s < TILE_SLOTS; s++) begin
      hit[s] = tag_valid[s] && (tag_x[s] == slot_tile_x) && (tag_y[s] == slot_tile_y);
      if (hit[s]) begin
        hit_slot = 3'(s);
      end
    end
  end

  always_comb begin
    victim = 3'd0;
    if (|free_slot) begin
      for (int s = TILE_SLOTS - 1; s >= 0; s--) begin
        if (free_slot[s]) begin
          victim = 3'(s);
        end
      end
    end else begin
      for (int i = TILE_SLOTS - 1; i >= 0; i--) begin
        if (candidate[rotate_pointer + 3'(i)]) begin
          victim = rotate_pointer + 3'(i);
        end
      end
    end
  end

  assign alloc_en = (state == W_SLOT) && used[slot_index] && !(|hit);
  assign alloc_slot = victim;
  assign alloc_x = slot_tile_x;
  assign alloc_y = slot_tile_y;

  // STRIP SCAN
  logic [1:0] scan_tile;
  logic [3:0] word_lo;
  logic [3:0] word_hi;
  logic [15:0] need;
  logic [2:0] select_slot;
  logic [2:0] select_strip;
  logic [5:0] select_tile_x;
  logic [5:0] select_tile_y;
  logic [15:0] select_need;
  logic [15:0] missing;
  logic [3:0] missing_first;
  logic [3:0] missing_last;

  assign scan_tile = {scan_row, scan_strip[8:3] != tile_x_lo};
  assign query_slot = select_slot;
  assign query_strip = select_strip;

  always_comb begin
    if (scan_row) begin
      word_lo = 4'd0;
      word_hi = row_hi[5:2];
    end else begin
      word_lo = row_lo[5:2];
      word_hi = two_rows ? 4'd15 : row_hi[5:2];
    end
    for (int w = 0; w < 16; w++) begin
      need[w] = used[scan_tile] && (4'(w) >= word_lo) && (4'(w) <= word_hi);
    end
    missing = select_need & ~query_valid;
    missing_first = 4'd0;
    missing_last = 4'd0;
    for (int w = 15; w >= 0; w--) begin
      if (missing[w]) begin
        missing_first = 4'(w);
      end
    end
    for (int w = 0; w < 16; w++) begin
      if (missing[w]) begin
        missing_last = 4'(w);
      end
    end
  end

  logic item_valid;
  logic [2:0] item_slot;
  logic [5:0] item_tile_x;
  logic [5:0] item_tile_y;
  logic [2:0] item_strip;
  logic [3:0] item_first;
  logic [3:0] item_last;

  // The slot and word range are registered before the valid bits are read, to keep the lookup
  // and the first and last missing word in separate cycles.
  always_ff @(posedge clk) begin
    if (state == W_SELECT) begin
      select_slot <= tile_slot[scan_tile];
      select_strip <= scan_strip[2:0];
      select_tile_x <= scan_strip[8:3];
      select_tile_y <= scan_row ? tile_y_hi : tile_y_lo;
      select_need <= need;
    end
  end

  always_ff @(posedge clk) begin
    if (state == W_SCAN) begin
      item_valid <= |missing;
      item_slot <= select_slot;
      item_tile_x <= select_tile_x;
      item_tile_y <= select_tile_y;
      item_strip <= select_strip;
      item_first <= missing_first;
      item_last <= missing_last;
    end
  end

  // PUSH ARBITRATION
  // The decimated request goes first, so the coarse search never waits behind a window scan.
  logic dec_pending;
  logic [5:0] dec_x;
  logic [5:0] dec_y;
  logic push_dec;
  logic push_window;
  logic item_done;

  assign push_dec = dec_pending && !queue_full;
  assign push_window = (state == W_PUSH) && item_valid && !queue_full && !push_dec;
  assign push = push_dec || push_window;
  assign item_done = (state == W_PUSH) && (!item_valid || push_window);

  always_comb begin
    push_entry = '0;
    if (push_dec) begin
      push_entry.request.kind = 1'b1;
      push_entry.request.tile_y = dec_y;
      push_entry.request.word = {dec_x, 1'b0};
      push_entry.request.beats_m1 = 4'd1;
    end else begin
      push_entry.slot = item_slot;
      push_entry.request.kind = 1'b0;
      push_entry.request.tile_x = item_tile_x;
      push_entry.request.tile_y = item_tile_y;
      push_entry.request.strip = item_strip;
      push_entry.request.word = {3'd0, item_first};
      push_entry.request.beats_m1 = item_last - item_first;
    end
  end

  // Words are marked when their burst is queued, so a later scan never asks for them again.
  assign mark_en = push_window;
  assign mark_slot = item_slot;
  assign mark_strip = item_strip;
  assign mark_first = item_first;
  assign mark_last = item_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_pending <= 1'b0;
    end else if (dec_req) begin
      dec_pending <= 1'b1;
    end else if (push_dec) begin
      dec_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_req) begin
      dec_x <= dec_ctu_x;
      dec_y <= dec_ctu_y;
    end
  end

  // WINDOW STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= W_IDLE;
      scan_buffer <= 1'b0;
      slot_index <= 2'd0;
      scan_row <= 1'b0;
      scan_strip <= 9'd0;
      rotate_pointer <= 3'd0;
    end else begin
      case (state)
        W_IDLE: begin
          if (win_valid && win_ready) begin
            scan_buffer <= win_id;
            state <= W_BOUNDS;
          end
        end
        W_BOUNDS: begin
          state <= outside ? W_DONE : W_CHECK;
        end
        W_CHECK: begin
          slot_index <= 2'd0;
          state <= W_SLOT;
        end
        W_SLOT: begin
          if (alloc_en) begin
            rotate_pointer <= victim + 3'd1;
          end
          slot_index <= slot_index + 2'd1;
          if (slot_index == 2'd3) begin
            scan_row <= 1'b0;
            scan_strip <= strip_lo;
            state <= W_SELECT;
          end
        end
        W_SELECT: begin
          state <= W_SCAN;
        end
        W_SCAN: begin
          state <= W_PUSH;
        end
        W_PUSH: begin
          if (item_done) begin
            if (scan_strip != strip_hi) begin
              scan_strip <= scan_strip + 9'd1;
              state <= W_SELECT;
            end else if (!scan_row && two_rows) begin
              scan_row <= 1'b1;
              scan_strip <= strip_lo;
              state <= W_SELECT;
            end else begin
              state <= W_DONE;
            end
          end
        end
        W_DONE: begin
          state <= W_IDLE;
        end
        default: begin
          state <= W_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == W_IDLE && win_valid && win_ready) begin
      x0 <= win_x0;
      y0 <= win_y0;
    end
    if (state == W_BOUNDS) begin
      strip_lo <= first_strip[8:0];
      strip_hi <= last_strip[8:0];
      row_lo <= first_row[11:2];
      row_hi <= last_row;
    end
    if (state == W_CHECK) begin
      used[0] <= chk_legal[0];
      used[1] <= chk_legal[1] && two_cols;
      used[2] <= chk_legal[2] && two_rows;
      used[3] <= chk_legal[3] && two_cols && two_rows;
    end
    if (state == W_BOUNDS && outside) begin
      used <= 4'd0;
    end
    if (state == W_SLOT) begin
      tile_slot[slot_index] <= (|hit) ? hit_slot : victim;
    end
  end

  // BUFFER BOOKKEEPING
  // A window is present once the pop count reaches the write count taken at the end of its scan.
  // Bursts return in order, so every word that the window found marked has arrived by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'b00;
      scanned <= 2'b00;
      present <= 2'b00;
      slot_mask <= '0;
      release_pointer <= 1'b0;
    end else begin
      if (win_release && held[release_pointer]) begin
        held[release_pointer] <= 1'b0;
        scanned[release_pointer] <= 1'b0;
        present[release_pointer] <= 1'b0;
        slot_mask[release_pointer] <= '0;
        release_pointer <= !release_pointer;
      end
      if (state == W_IDLE && win_valid && win_ready) begin
        held[win_id] <= 1'b1;
        scanned[win_id] <= 1'b0;
        present[win_id] <= 1'b0;
        slot_mask[win_id] <= '0;
      end
      if (state == W_SLOT && used[slot_index]) begin
        slot_mask[scan_buffer][(|hit) ? hit_slot : victim] <= 1'b1;
      end
      if (state == W_DONE) begin
        scanned[scan_buffer] <= 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (held[b] && scanned[b] && (need_count[b] == pop_count) && !(win_release && (release_pointer == 1'(b)))) begin
          present[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == W_DONE) begin
      need_count[scan_buffer] <= write_count;
    end
  end

  assign win_present = present;

  // REQUEST ISSUE
  // fr_ready comes back through the pin registers two cycles after the request, so each request
  // is offered for one cycle and offered again only if it was not taken.
  typedef enum logic [1:0] {
    I_IDLE,
    I_OFFER,
    I_WAIT,
    I_RESULT
  } issue_state_t;

  issue_state_t issue_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_state <= I_IDLE;
      issue_count <= 5'd0;
    end else begin
      case (issue_state)
        I_IDLE: begin
          if (issue_count != write_count) begin
            issue_state <= I_OFFER;
          end
        end
        I_OFFER: begin
          issue_state <= I_WAIT;
        end
        I_WAIT: begin
          issue_state <= I_RESULT;
        end
        I_RESULT: begin
          if (fr_taken) begin
            issue_count <= issue_count + 5'd1;
          end
          issue_state <= I_IDLE;
        end
        default: begin
          issue_state <= I_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue_state == I_IDLE) begin
      fr_data <= queue[issue_count[2:0]].request;
    end
  end

  assign fr_valid = issue_state == I_OFFER;

  // FILL BEATS
  burst_t head;
  logic queue_busy;
  logic [3:0] beat_index;
  logic beat_last;
  logic pop;

  assign head = queue[pop_count[2:0]];
  assign queue_busy = pop_count != issue_count;
  assign beat_last = beat_index == head.request.beats_m1;
  assign pop = fill_valid && queue_busy && beat_last;

  assign fill_en = fill_valid && queue_busy && !head.request.kind;
  assign fill_slot = head.slot;
  assign fill_strip = head.request.strip;
  assign fill_word = head.request.word[3:0] + beat_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_count <= 5'd0;
      beat_index <= 4'd0;
      write_count <= 5'd0;
    end else begin
      if (push) begin
        write_count <= write_count + 5'd1;
      end
      if (fill_valid && queue_busy) begin
        beat_index <= beat_last ? 4'd0 : beat_index + 4'd1;
      end
      if (pop) begin
        pop_count <= pop_count + 5'd1;
      end
    end
  end

  // DECIMATED BLOCK
  // Beat 0 holds columns 0..3 and beat 1 columns 4..7, each byte 8*j + r at row r, column j.
  // Every write has a constant byte position, because a synthesis front end was seen to keep
  // only byte 0 of a write whose part-select start depends on beat_index.
  logic dec_beat_valid;

  assign dec_beat_valid = fill_valid && queue_busy && head.request.kind;

  always_ff @(posedge clk) begin
    if (dec_beat_valid) begin
      for (int r = 0; r < 8; r++) begin
        for (int j = 0; j < 4; j++) begin
          if (beat_index[0]) begin
            dec_block[8 * (8 * r + 4 + j) +: 8] <= fill_beat[8 * (8 * j + r) +: 8];
          end else begin
            dec_block[8 * (8 * r + j) +: 8] <= fill_beat[8 * (8 * j + r) +: 8];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || dec_req) begin
      dec_done <= 1'b0;
    end else if (dec_beat_valid && beat_last) begin
      dec_done <= 1'b1;
    end
  end

endmodule
