package ibc_tb_pkg;

  // CASE LIMITS
  localparam int PARAM_COUNT = 32;
  localparam int MAX_RULES = 256;
  localparam int MAX_CTUS = 1024;
  localparam int MAX_DONES = 4096;
  localparam int MAX_WORDS = 131072;
  localparam int MAX_ROWS = 64;

  // REGISTER ADDRESSES AND RESET VALUES
  localparam logic [5:0] REG_ID = 6'd0;
  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_PIC_SIZE = 6'd2;
  localparam logic [5:0] REG_SEARCH = 6'd3;
  localparam logic [5:0] REG_ADDR_HI = 6'd4;
  localparam logic [5:0] REG_STATUS = 6'd5;
  localparam logic [5:0] REG_STATUS_CLEAR = 6'd6;
  localparam logic [31:0] ID_VALUE = 32'h1BC0_0100;
  localparam logic [31:0] PIC_SIZE_RESET = {4'd0, 12'd2160, 10'd0, 6'd60};
  localparam logic [31:0] SEARCH_RESET = {20'd0, 4'd3, 2'd0, 6'd1};

  // RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;

  // CASE TABLES
  string case_name = "";
  logic [31:0] params [PARAM_COUNT];
  logic [127:0] rules [MAX_RULES];
  logic [127:0] ctu_desc [MAX_CTUS];
  logic [63:0] done_list [MAX_DONES];
  logic [31:0] counts [MAX_CTUS];
  logic [63:0] expect_words [MAX_WORDS];
  int word_base [MAX_CTUS];
  int ctu_picture [MAX_CTUS];

  int pic_width = 0;  // CTU columns
  int pic_height = 0;  // luma rows
  int ctu_rows = 0;
  int lag = 1;
  int slots = 3;
  int addr_hi = 0;
  int axi_latency = 0;
  int axi_gap = 0;
  int picture_count = 0;
  int ctu_count = 0;
  int done_count = 0;
  int word_count = 0;
  int rule_count = 0;
  int plane_seed [2][3];
  longint unsigned recon_base [2];
  longint unsigned dec_base [2];

  // RUN SETTINGS
  int ctu_stall_pct = 0;
  int done_stall_pct = 0;
  int res_stall_pct = 0;
  int ar_stall_pct = 0;
  int r_stall_pct = 0;
  bit interleave = 1'b0;
  int extra_done_delay = 0;
  // A gap of 1 + (CTU index mod 3) cycles before each CTU's last beat, where the
  // partition's ready toggles once 256 beats are in (ibc_part's CTU sequence).
  bit ctu_last_gap = 1'b0;

  // RUN STATE
  int errors = 0;
  int checks = 0;
  int mismatch_reports = 0;
  longint cycle = 0;
  int epoch = 0;
  int unsigned random_state = 32'h2545_F491;

  // CTU STATE, INDEXED BY ctu.hex LINE
  bit accepted [MAX_CTUS];
  bit complete [MAX_CTUS];
  longint accept_cycle [MAX_CTUS];
  longint complete_cycle [MAX_CTUS];
  int received [MAX_CTUS];
  bit tracked [MAX_CTUS];  // accepted since the tracker was last cleared
  bit refilled [MAX_CTUS];
  int refill_order [$];  // ctu.hex lines in the order of their first refill
  int ctus_accepted = 0;
  int ctus_complete = 0;
  int dones_sent = 0;
  int dones_taken = 0;  // counted at the rising edge of the handshake
  longint done_cycle = 0;  // of the last done message
  int done_next = 0;  // done.hex entry being worked on
  int words_received = 0;
  int mismatches = 0;

  // TRACKER MIRROR
  int current_picture = -1;  // -1 while no picture is open
  logic [31:0] held_dec_base = '0;  // from the last pic_start descriptor, zero after a core reset
  longint picture_change = 0;
  longint close_cycle = 0;  // done message that closed the last picture
  int done_cols [MAX_ROWS];
  int partition_ctu [8];  // ctu.hex line held by each partition, -1 when free
  longint partition_change [8];

  // READ CHANNEL STATE
  longint ar_count = 0;
  longint r_beats = 0;
  longint refill_beats = 0;
  int outstanding = 0;
  longint outstanding_change = 0;
  bit probe_mode = 1'b0;  // no decode, zero data, last address kept
  logic [39:0] probe_address = '0;
  bit probe_seen = 1'b0;
  bit inject_error = 1'b0;
  logic [39:0] sweep_address = '0;  // last sweep request
  int sweep_beats = 0;

  // MESSAGES
  // Only the first messages are printed, so that a stuck signal cannot flood the log.
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL [cycle %0d] %s", cycle, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable from +seed alone.
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() % int'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // PICTURE CONTENT
  function automatic int unsigned hash32(int unsigned a);
    a = a ^ (a >> 16);
    a = a * 32'h7feb352d;
    a = a ^ (a >> 15);
    a = a * 32'h846ca68b;
    a = a ^ (a >> 16);
    return a;
  endfunction

  function automatic logic [7:0] pixel(int x, int y, int seed);
    int unsigned value;
    value = hash32(int'(x) + 4096 * int'(y) + (int'(seed) << 24));
    return value[7:0];
  endfunction

  // Plane 0 recon, 1 decimated, 2 current. The last matching rule wins.
  function automatic logic [7:0] plane_value(int picture, int plane, int x, int y);
    for (int n = rule_count - 1; n >= 0; n--) begin
      logic [127:0] rule;
      int x0;
      int y0;
      rule = rules[n];
      if (int'(rule[127:124]) == picture && int'(rule[123:120]) == plane) begin
        x0 = int'(rule[111:96]);
        y0 = int'(rule[95:80]);
        if (x >= x0 && x < x0 + int'(rule[79:64]) && y >= y0 && y < y0 + int'(rule[63:48])) begin
          return pixel(int'(rule[47:32]) + x - x0, int'(rule[31:16]) + y - y0, int'(rule[119:112]));
        end
      end
    end
    return pixel(x, y, plane_seed[picture][plane]);
  endfunction

  function automatic logic [127:0] luma_beat(int index, int beat);
    logic [127:0] data;
    int x;
    int y;
    x = 64 * int'(ctu_desc[index][5:0]) + 16 * (beat % 4);
    y = 64 * int'(ctu_desc[index][11:6]) + beat / 4;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = plane_value(ctu_picture[index], 2, x + i, y);
    end
    return data;
  endfunction

  // FILE READING
  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, handle) > 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit case_file(string name, int expected_lines, int limit);
    string path;
    int lines;
    path = {"tests/cases/", case_name, "/", name};
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("case %s: file %s missing", case_name, path));
      return 1'b0;
    end
    if (expected_lines >= 0 && lines != expected_lines) begin
      fail($sformatf("case %s: %s has %0d lines, params say %0d", case_name, name, lines, expected_lines));
      return 1'b0;
    end
    if (lines > limit) begin
      fail($sformatf("case %s: %s has %0d lines, the testbench holds %0d", case_name, name, lines, limit));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CASE LOADING
  function automatic bit load_case(string name);
    int total;
    int picture;
    case_name = name;
    if (!case_file("params.hex", -1, PARAM_COUNT)) begin
      return 1'b0;
    end
    for (int i = 0; i < PARAM_COUNT; i++) begin
      params[i] = '0;
    end
    $readmemh({"tests/cases/", name, "/params.hex"}, params);
    pic_width = int'(params[0]);
    pic_height = int'(params[1]);
    ctu_rows = (pic_height + 63) / 64;
    lag = int'(params[2]);
    slots = int'(params[3]);
    addr_hi = int'(params[4]);
    axi_latency = int'(params[5]);
    axi_gap = int'(params[6]);
    picture_count = int'(params[7]);
    ctu_count = int'(params[8]);
    done_count = int'(params[9]);
    word_count = int'(params[10]);
    rule_count = int'(params[11]);
    for (int p = 0; p < 2; p++) begin
      plane_seed[p][0] = int'(params[12 + 5 * p]);
      plane_seed[p][1] = int'(params[13 + 5 * p]);
      plane_seed[p][2] = int'(params[14 + 5 * p]);
      recon_base[p] = longint'(params[15 + 5 * p]);
      dec_base[p] = longint'(params[16 + 5 * p]);
    end
    if (pic_width < 1 || pic_width > 60 || pic_height < 16 || pic_height > 2160 || pic_height % 16 != 0) begin
      fail($sformatf("case %s: picture %0d x %0d out of range", name, pic_width, pic_height));
      return 1'b0;
    end
    if (picture_count < 1 || picture_count > 2 || ctu_count < 1 || word_count < 1) begin
      fail($sformatf("case %s: %0d pictures, %0d CTUs, %0d words", name, picture_count, ctu_count, word_count));
      return 1'b0;
    end
    if (!case_file("rules.hex", rule_count == 0 ? 1 : rule_count, MAX_RULES) ||
        !case_file("ctu.hex", ctu_count, MAX_CTUS) ||
        !case_file("done.hex", done_count, MAX_DONES) ||
        !case_file("counts.hex", ctu_count, MAX_CTUS) ||
        !case_file("expect.hex", word_count, MAX_WORDS)) begin
      return 1'b0;
    end
    $readmemh({"tests/cases/", name, "/rules.hex"}, rules, 0, rule_count == 0 ? 0 : rule_count - 1);
    $readmemh({"tests/cases/", name, "/ctu.hex"}, ctu_desc, 0, ctu_count - 1);
    if (done_count > 0) begin
      $readmemh({"tests/cases/", name, "/done.hex"}, done_list, 0, done_count - 1);
    end
    $readmemh({"tests/cases/", name, "/counts.hex"}, counts, 0, ctu_count - 1);
    $readmemh({"tests/cases/", name, "/expect.hex"}, expect_words, 0, word_count - 1);

    // word offsets and picture of each CTU
    total = 0;
    picture = -1;
    for (int i = 0; i < ctu_count; i++) begin
      word_base[i] = total;
      total += int'(counts[i][15:0]);
      if (ctu_desc[i][12]) begin
        picture++;
      end
      ctu_picture[i] = picture < 0 ? 0 : picture;
    end
    if (total != word_count) begin
      fail($sformatf("case %s: counts add up to %0d words, params say %0d", name, total, word_count));
      return 1'b0;
    end
    if (picture + 1 != picture_count) begin
      fail($sformatf("case %s: %0d pic_start descriptors for %0d pictures", name, picture + 1, picture_count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // CTU AND TRACKER STATE
  function automatic void clear_tracker();
    for (int r = 0; r < MAX_ROWS; r++) begin
      done_cols[r] = 0;
    end
    for (int i = 0; i < MAX_CTUS; i++) begin
      tracked[i] = 1'b0;
    end
  endfunction

  function automatic void clear_case_state();
    for (int i = 0; i < MAX_CTUS; i++) begin
      accepted[i] = 1'b0;
      complete[i] = 1'b0;
      accept_cycle[i] = 0;
      complete_cycle[i] = 0;
      received[i] = 0;
      refilled[i] = 1'b0;
    end
    refill_order.delete();
    for (int p = 0; p < 8; p++) begin
      partition_ctu[p] = -1;
      partition_change[p] = cycle;
    end
    ctus_accepted = 0;
    ctus_complete = 0;
    dones_sent = 0;
    dones_taken = 0;
    done_next = 0;
    words_received = 0;
    current_picture = -1;
    clear_tracker();
  endfunction

  // REACH
  // Rule-based reach of reference CTU (rx, ry) from the CTU of descriptor desc.
  function automatic bit reachable(logic [127:0] desc, int rx, int ry);
    int x;
    int y;
    int effective_lag;
    x = int'(desc[5:0]);
    y = int'(desc[11:6]);
    effective_lag = lag < 1 ? 1 : lag;
    if (rx < 0 || rx >= pic_width || ry < 0 || ry >= ctu_rows) begin
      return 1'b0;
    end
    if (rx < int'(desc[18:13]) || rx > int'(desc[24:19]) || ry < int'(desc[30:25]) || ry > int'(desc[36:31])) begin
      return 1'b0;
    end
    if (ry < int'(desc[48:43]) || (ry == int'(desc[48:43]) && rx < int'(desc[42:37]))) begin
      return 1'b0;
    end
    if (!(ry < y || (ry == y && rx <= x - effective_lag))) begin
      return 1'b0;
    end
    return rx - x <= y - ry;
  endfunction

  // RESULT WORDS
  function automatic string word_text(logic [63:0] word);
    return $sformatf("%016h (ctu %0d,%0d cu %0d rank %0d valid %0d v %0d,%0d cost %0d)", word,
                     word[63:58], word[57:52], word[51:45], word[44:43], word[42],
                     $signed(word[41:29]), $signed(word[28:16]), word[15:0]);
  endfunction

endpackage
