module ibc_tb_result_monitor (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic res_valid,
  output logic res_ready,
  input  logic [63:0] res_data
);
  import ibc_tb_pkg::*;

  int cu_owner = -1;  // ctu.hex line of the CU being received
  int cu_words = 0;
  int seen_epoch = 0;
  logic held = 1'b0;
  logic [63:0] held_word = '0;
  bit reported [MAX_CTUS];

  initial begin
    res_ready = 1'b1;
  end

  // Oldest incomplete CTU line at this position, or -1.
  function automatic int owner(int x, int y);
    for (int i = 0; i < ctu_count; i++) begin
      if (!complete[i] && int'(ctu_desc[i][5:0]) == x && int'(ctu_desc[i][11:6]) == y) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic take(input logic [63:0] word);
    int line;
    int position;
    logic [63:0] wanted;
    words_received++;
    line = owner(int'(word[63:58]), int'(word[57:52]));
    if (line < 0) begin
      fail($sformatf("result word for no open CTU: %s", word_text(word)));
      return;
    end
    if (!accepted[line]) begin
      fail($sformatf("result word before its CTU was accepted: %s", word_text(word)));
    end

    // whole CUs
    if (cu_words == 0) begin
      cu_owner = line;
    end else if (cu_owner != line) begin
      fail($sformatf("word of CTU line %0d inside a CU of CTU line %0d: %s", line, cu_owner, word_text(word)));
    end
    cu_words = (cu_words + 1) % 4;

    // order within the CTU
    position = received[line];
    wanted = expect_words[word_base[line] + position];
    checks++;
    if (word !== wanted) begin
      mismatches++;
      if (!reported[line] && mismatch_reports < 20) begin
        reported[line] = 1'b1;
        mismatch_reports++;
        fail($sformatf("case %s CTU line %0d (%0d,%0d) word %0d: got %s", case_name, line,
                       ctu_desc[line][5:0], ctu_desc[line][11:6], position, word_text(word)));
        $display("            expected %s", word_text(wanted));
      end else begin
        errors++;
      end
    end
    received[line]++;
    if (received[line] == int'(counts[line][15:0])) begin
      complete[line] = 1'b1;
      complete_cycle[line] = cycle;
      ctus_complete++;
      if (partition_ctu[int'(ctu_desc[line][11:6]) % 8] == line) begin
        partition_ctu[int'(ctu_desc[line][11:6]) % 8] = -1;
        partition_change[int'(ctu_desc[line][11:6]) % 8] = cycle;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (epoch != seen_epoch) begin
      seen_epoch = epoch;
      cu_owner = -1;
      cu_words = 0;
      held = 1'b0;
      for (int i = 0; i < MAX_CTUS; i++) begin
        reported[i] = 1'b0;
      end
    end

    // valid and data hold until ready
    if (held && core_rst_n) begin
      check(res_valid && res_data == held_word, "res_valid dropped or res_data changed before res_ready");
    end
    held = res_valid && !res_ready && core_rst_n;
    held_word = res_data;

    if (res_valid && res_ready && core_rst_n) begin
      take(res_data);
    end
    res_ready <= !chance(res_stall_pct);
  end

endmodule
