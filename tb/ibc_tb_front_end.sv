module ibc_tb_front_end (
  input  logic core_clk,
  output logic ctu_valid,
  input  logic ctu_ready,
  output logic [127:0] ctu_data,
  output logic ctu_done_valid,
  input  logic ctu_done_ready,
  output logic [5:0] ctu_done_x,
  output logic [5:0] ctu_done_y
);
  import ibc_tb_pkg::*;

  initial begin
    ctu_valid = 1'b0;
    ctu_data = '0;
    ctu_done_valid = 1'b0;
    ctu_done_x = '0;
    ctu_done_y = '0;
  end

  // Inputs change on the falling edge, half a cycle away from the edge at which the DUT samples them.
  // Called when a reset starts, so that no aborted transfer stays on the ports.
  task automatic idle();
    ctu_valid = 1'b0;
    ctu_done_valid = 1'b0;
  endtask

  // CTU PORT
  // Returns 0 when a reset has started a new epoch before the beat was taken.
  task automatic send_beat(input logic [127:0] data, input int run, input bit stall, output bit taken);
    taken = 1'b0;
    if (stall && chance(ctu_stall_pct)) begin
      @(negedge core_clk);
      if (epoch != run) begin
        return;
      end
      ctu_valid = 1'b0;
      repeat (1 + random_below(4)) begin
        @(posedge core_clk);
        if (epoch != run) begin
          return;
        end
      end
    end
    @(negedge core_clk);
    if (epoch != run) begin
      return;
    end
    ctu_valid = 1'b1;
    ctu_data = data;
    do begin
      @(posedge core_clk);
      if (epoch != run) begin
        return;
      end
    end while (!ctu_ready);
    taken = 1'b1;
  endtask

  // Valid low for exactly CYCLES rising edges before the next beat.
  task automatic gap_cycles(input int run, input int cycles);
    @(negedge core_clk);
    if (epoch != run) begin
      return;
    end
    ctu_valid = 1'b0;
    repeat (cycles - 1) begin
      @(negedge core_clk);
    end
  endtask

  task automatic end_beats(input int run);
    @(negedge core_clk);
    if (epoch == run) begin
      ctu_valid = 1'b0;
    end
  endtask

  // A pic_start descriptor may be taken only once every CTU sent since the previous one has had
  // its done message. A picture that has closed has had all of them.
  function automatic void check_pic_start(input int index);
    for (int n = 0; n < index; n++) begin
      int x;
      int y;
      x = int'(ctu_desc[n][5:0]);
      y = int'(ctu_desc[n][11:6]);
      if (tracked[n]) begin
        check(done_cols[y] > x, $sformatf("case %s: pic_start CTU %0d,%0d taken before the done message of CTU %0d,%0d",
                                          case_name, ctu_desc[index][5:0], ctu_desc[index][11:6], x, y));
      end
    end
  endfunction

  task automatic send_ctus(input int run);
    bit taken;
    logic [127:0] descriptor;
    int partition;
    for (int i = 0; i < ctu_count; i++) begin
      descriptor = ctu_desc[i];

      // Drain mark: every earlier CTU complete. Their last done messages may still be on their way,
      // and the port must hold the descriptor until they are in.
      if (counts[i][31] && ctus_complete < i) begin
        end_beats(run);
      end
      while (counts[i][31] && ctus_complete < i) begin
        @(posedge core_clk);
        if (epoch != run) begin
          return;
        end
      end

      // Done gate. It opens at the rising edge after the one that took the last message it waits
      // for, whatever the order of the processes there, so the descriptor is taken three cycles
      // after that message.
      if (dones_taken < int'(counts[i][27:16])) begin
        end_beats(run);
      end
      while (counts[i][27:16] != 0 && (dones_taken < int'(counts[i][27:16]) || done_cycle >= cycle)) begin
        @(posedge core_clk);
        if (epoch != run) begin
          return;
        end
      end

      send_beat(descriptor, run, i != 0, taken);
      if (!taken) begin
        return;
      end

      // descriptor accepted
      accepted[i] = 1'b1;
      accept_cycle[i] = cycle;
      ctus_accepted++;
      if (descriptor[12]) begin
        check_pic_start(i);
        current_picture = ctu_picture[i];
        held_dec_base = {descriptor[122:103], 12'h000};
        picture_change = cycle;
        clear_tracker();
      end
      tracked[i] = 1'b1;
      partition = int'(descriptor[11:6]) % 8;
      partition_ctu[partition] = i;
      partition_change[partition] = cycle;

      for (int k = 0; k < 256; k++) begin
        if (k == 255 && ctu_last_gap) begin
          gap_cycles(run, 1 + i % 3);
        end
        send_beat(luma_beat(i, k), run, 1'b1, taken);
        if (!taken) begin
          return;
        end
      end
    end
    end_beats(run);
  endtask

  // Sends only the descriptor and luma of one CTU line, outside the tracked case state.
  task automatic send_single(input int index, input int run, output bit taken);
    send_beat(ctu_desc[index], run, 1'b0, taken);
    if (taken && ctu_desc[index][12]) begin
      held_dec_base = {ctu_desc[index][122:103], 12'h000};
    end
    for (int k = 0; k < 256 && taken; k++) begin
      send_beat(luma_beat(index, k), run, 1'b0, taken);
    end
    end_beats(run);
  endtask

  // DONE PORT
  task automatic send_done(input int x, input int y, input int run, input bit hold, output bit taken);
    taken = 1'b0;
    @(negedge core_clk);
    if (epoch != run) begin
      return;
    end
    ctu_done_valid = 1'b1;
    ctu_done_x = 6'(x);
    ctu_done_y = 6'(y);
    do begin
      @(posedge core_clk);
      if (epoch != run) begin
        return;
      end
    end while (!ctu_done_ready);
    taken = 1'b1;
    dones_taken++;
    done_cycle = cycle;

    // valid stays high only when the next message follows at once
    if (!hold) begin
      @(negedge core_clk);
      if (epoch == run) begin
        ctu_done_valid = 1'b0;
      end
    end
  endtask

  // The picture closes when every one of its CTUs is done.
  function automatic bit picture_done();
    int total;
    total = 0;
    for (int r = 0; r < ctu_rows && r < MAX_ROWS; r++) begin
      total += done_cols[r];
    end
    return total == pic_width * ctu_rows;
  endfunction

  // True when done entry n can go out in the cycle after the one before it.
  function automatic bit follows(input int n);
    int kind;
    int trigger;
    if (n >= done_count || extra_done_delay != 0 || done_stall_pct != 0) begin
      return 1'b0;
    end
    kind = int'(done_list[n][63:60]);
    trigger = int'(done_list[n][59:48]);
    if (done_list[n][47:16] != 0 || trigger >= ctu_count) begin
      return 1'b0;
    end
    return kind == 0 || (kind == 1 && accepted[trigger]) || (kind == 2 && complete[trigger]);
  endfunction

  task automatic send_dones(input int run);
    bit taken;
    int kind;
    int trigger;
    int delay;
    int x;
    int y;
    // The list starts with the case's first CTU, so that preloads follow the pic_start that clears the tracker.
    while (!accepted[0]) begin
      @(posedge core_clk);
      if (epoch != run) begin
        return;
      end
    end

    for (int n = 0; n < done_count; n++) begin
      done_next = n;
      kind = int'(done_list[n][63:60]);
      trigger = int'(done_list[n][59:48]);
      delay = int'(done_list[n][47:16]);
      y = int'(done_list[n][15:8]);
      x = int'(done_list[n][7:0]);
      if (kind > 2 || (kind != 0 && trigger >= ctu_count)) begin
        fail($sformatf("case %s: done entry %0d has trigger kind %0d on line %0d", case_name, n, kind, trigger));
        return;
      end

      // trigger
      while ((kind == 1 && !accepted[trigger]) || (kind == 2 && !complete[trigger])) begin
        @(posedge core_clk);
        if (epoch != run) begin
          return;
        end
      end
      if (kind == 2) begin
        delay += extra_done_delay;
      end
      if (chance(done_stall_pct)) begin
        delay += random_below(8);
      end
      repeat (delay) begin
        @(posedge core_clk);
        if (epoch != run) begin
          return;
        end
      end

      send_done(x, y, run, follows(n + 1), taken);
      if (!taken) begin
        return;
      end
      dones_sent++;
      done_next = n + 1;
      if (y < MAX_ROWS && done_cols[y] == x) begin
        done_cols[y]++;
      end else begin
        fail($sformatf("case %s: done entry %0d (%0d,%0d) is out of column order", case_name, n, x, y));
      end
      if (current_picture >= 0 && picture_done()) begin
        current_picture = -1;
        picture_change = cycle;
        close_cycle = done_cycle;
        clear_tracker();
      end
    end
  endtask

endmodule
