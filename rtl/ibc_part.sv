// Search partition that holds one CTU through coarse search, refinement and result output.
module ibc_part
  import ibc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic ctu_valid,
  output logic ctu_ready,
  input  logic [127:0] ctu_data,

  input  logic [5:0] cfg_pic_width,
  input  logic [11:0] cfg_pic_height,
  input  logic [5:0] cfg_lag,

  output logic fr_valid,
  input  logic fr_ready,
  output logic [FR_W-1:0] fr_data,
  output logic fr_slot_req,
  input  logic fr_slot_grant,
  output logic fr_sweep_req,

  input  logic [255:0] rd_data,
  input  logic rd_sweep_valid,
  input  logic [5:0] rd_sweep_band,
  input  logic [6:0] rd_sweep_beat,
  input  logic rd_fill_valid,
  input  logic rd_flush,

  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data,

  output logic busy,

  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PART-1:0] scan_in,  // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PART-1:0] scan_out
);

  logic clk;

  assign clk = core_clk;
  assign scan_out = '0;

  // RESET PIPELINE
  // One flop sits at the pin and a second one drives the partition's reset tree.
  logic reset_pin_n;
  logic rst_n;

  always_ff @(posedge clk) begin
    reset_pin_n <= core_rst_n;
    rst_n <= reset_pin_n;
  end

  // The pipeline's flops come up at any value, so for its first two edges after power-up
  // rst_n may read high while the pin is already low. The submodules' assertions judge
  // state only while the pin is high too; no logic reads check_en.
  logic check_en;

  assign check_en = core_rst_n;

  // INPUT PIN REGISTERS
  logic ctu_valid_q;
  logic [127:0] ctu_data_q;
  logic [5:0] pic_width;
  logic [11:0] pic_height;
  logic [5:0] lag;
  logic fr_ready_q;
  logic slot_grant_q;
  logic [255:0] rd_data_q;
  logic sweep_valid_q;
  logic [5:0] sweep_band_q;
  logic [6:0] sweep_beat_q;
  logic fill_valid_q;
  logic flush_q;
  logic res_ready_q;

  always_ff @(posedge clk) begin
    ctu_data_q <= ctu_data;
    pic_width <= cfg_pic_width;
    pic_height <= cfg_pic_height;
    lag <= cfg_lag;
    rd_data_q <= rd_data;
    sweep_band_q <= rd_sweep_band;
    sweep_beat_q <= rd_sweep_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_valid_q <= 1'b0;
      fr_ready_q <= 1'b0;
      slot_grant_q <= 1'b0;
      sweep_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      flush_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      ctu_valid_q <= ctu_valid;
      fr_ready_q <= fr_ready;
      slot_grant_q <= fr_slot_grant;
      sweep_valid_q <= rd_sweep_valid;
      fill_valid_q <= rd_fill_valid;
      flush_q <= rd_flush;
      res_ready_q <= res_ready;
    end
  end

  // CTU SEQUENCE
  typedef enum logic [3:0] {
    S_LOAD,
    S_DEC_REQ,
    S_DEC_WAIT,
    S_CHECK_LOAD,
    S_CHECK_WAIT,
    S_COARSE_START,
    S_COARSE_SETTLE,
    S_COARSE,
    S_SLOT,
    S_REFINE_START,
    S_REFINE,
    S_DRAIN
  } part_state_t;

  part_state_t state;
  ctu_desc_t desc;
  logic [8:0] load_count;
  logic ready_pin_d;
  logic beat_taken;
  logic load_done;
  logic dec_done;
  logic check_ready;
  logic coarse_done;
  logic refine_done;
  logic rank_idle;

  // The transfer at the pin is known one cycle late, so ready is dropped as soon as the beats
  // taken, the beat being learned now and the one that the pin may be taking reach 257.
  assign beat_taken = ctu_valid_q && ready_pin_d;
  assign load_done = (state == S_LOAD) && (load_count == 9'd257);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_LOAD;
      load_count <= 9'd0;
      ready_pin_d <= 1'b0;
    end else begin
      ready_pin_d <= ctu_ready;
      if (beat_taken) begin
        load_count <= load_count + 9'd1;
      end
      case (state)
        S_LOAD: begin
          if (load_done) begin
            load_count <= 9'd0;
            state <= S_DEC_REQ;
          end
        end
        S_DEC_REQ: begin
          state <= S_DEC_WAIT;
        end
        S_DEC_WAIT: begin
          if (dec_done) begin
            state <= S_CHECK_LOAD;
          end
        end
        S_CHECK_LOAD: begin
          state <= S_CHECK_WAIT;
        end
        S_CHECK_WAIT: begin
          if (check_ready) begin
            state <= S_COARSE_START;
          end
        end
        S_COARSE_START: begin
          state <= S_COARSE_SETTLE;
        end
        S_COARSE_SETTLE: begin
          state <= S_COARSE;
        end
        S_COARSE: begin
          if (coarse_done) begin
            state <= S_SLOT;
          end
        end
        S_SLOT: begin
          if (slot_grant_q) begin
            state <= S_REFINE_START;
          end
        end
        S_REFINE_START: begin
          state <= S_REFINE;
        end
        S_REFINE: begin
          if (refine_done) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (rank_idle && !res_valid) begin
            state <= S_LOAD;
          end
        end
        default: begin
          state <= S_LOAD;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken && (load_count == 9'd0)) begin
      desc <= ctu_desc_t'(ctu_data_q);
    end
  end

  // OUTPUT PIN REGISTERS
  logic fetch_fr_valid;
  fr_req_t fetch_fr_data;
  logic fr_valid_pin_d;
  logic fr_taken;
  logic coarse_sweep_req;
  logic rank_res_valid;
  logic [RES_W-1:0] rank_res_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_ready <= 1'b0;
      fr_valid <= 1'b0;
      fr_valid_pin_d <= 1'b0;
      fr_slot_req <= 1'b0;
      fr_sweep_req <= 1'b0;
      res_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      ctu_ready <= (state == S_LOAD) && ((load_count + 9'(beat_taken) + 9'(ctu_ready)) < 9'd257);
      fr_valid <= fetch_fr_valid;
      fr_valid_pin_d <= fr_valid;
      fr_slot_req <= (state == S_SLOT) || (state == S_REFINE_START) || ((state == S_REFINE) && !refine_done);
      fr_sweep_req <= coarse_sweep_req;
      res_valid <= rank_res_valid && res_ready_q;
      busy <= (state != S_LOAD) || (load_count != 9'd0) || beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    fr_data <= fetch_fr_data;
    res_data <= rank_res_data;
  end

  assign fr_taken = fr_ready_q && fr_valid_pin_d;

  // CTU BUFFER
  logic cur_rd_en;
  logic [5:0] cur_rd_row;
  logic cur_rd_half;
  logic [255:0] cur_rd_data;

  part_ctu_buf u_ctu_buf (
    .clk(clk),
    .scan_en(scan_en),
    .wr_valid(beat_taken && (state == S_LOAD) && (load_count != 9'd0)),
    .wr_beat(8'(load_count - 9'd1)),
    .wr_data(ctu_data_q),
    .rd_en(cur_rd_en),
    .rd_row(cur_rd_row),
    .rd_half(cur_rd_half),
    .rd_data(cur_rd_data)
  );

  // REACH CHECKER
  logic [CHECK_QUERIES-1:0][13:0] q_x0;
  logic [CHECK_QUERIES-1:0][13:0] q_y0;
  logic [CHECK_QUERIES-1:0][13:0] q_x1;
  logic [CHECK_QUERIES-1:0][13:0] q_y1;
  logic [CHECK_QUERIES-1:0] q_legal;
  logic [15:0][13:0] coarse_q_x0;
  logic [15:0][13:0] coarse_q_y0;
  logic [15:0][13:0] coarse_q_x1;
  logic [15:0][13:0] coarse_q_y1;
  logic [7:0][13:0] refine_q_x0;
  logic [7:0][13:0] refine_q_y0;
  logic [7:0][13:0] refine_q_x1;
  logic [7:0][13:0] refine_q_y1;
  logic [3:0][13:0] fetch_q_x0;
  logic [3:0][13:0] fetch_q_y0;
  logic [3:0][13:0] fetch_q_x1;
  logic [3:0][13:0] fetch_q_y1;

  assign q_x0 = {fetch_q_x0, refine_q_x0, coarse_q_x0};
  assign q_y0 = {fetch_q_y0, refine_q_y0, coarse_q_y0};
  assign q_x1 = {fetch_q_x1, refine_q_x1, coarse_q_x1};
  assign q_y1 = {fetch_q_y1, refine_q_y1, coarse_q_y1};

  part_check u_check (
    .clk(clk),
    .rst_n(rst_n),
    .load(state == S_CHECK_LOAD),
    .desc(desc),
    .cfg_pic_width(pic_width),
    .cfg_pic_height(pic_height),
    .cfg_lag(lag),
    .ready(check_ready),
    .q_x0(q_x0),
    .q_y0(q_y0),
    .q_x1(q_x1),
    .q_y1(q_y1),
    .q_legal(q_legal)
  );

  // FETCH AND TILE CACHE
  logic win_valid;
  logic win_ready;
  logic signed [13:0] win_x0;
  logic signed [13:0] win_y0;
  logic win_id;
  logic [1:0] win_present;
  logic win_release;
  logic [511:0] dec_block;
  logic [TILE_SLOTS-1:0] tag_valid;
  logic [TILE_SLOTS-1:0][5:0] tag_x;
  logic [TILE_SLOTS-1:0][5:0] tag_y;
  logic alloc_en;
  logic [2:0] alloc_slot;
  logic [5:0] alloc_x;
  logic [5:0] alloc_y;
  logic [2:0] query_slot;
  logic [2:0] query_strip;
  logic [15:0] query_valid;
  logic mark_en;
  logic [2:0] mark_slot;
  logic [2:0] mark_strip;
  logic [3:0] mark_first;
  logic [3:0] mark_last;
  logic fill_en;
  logic [2:0] fill_slot;
  logic [2:0] fill_strip;
  logic [3:0] fill_word;
  logic tile_rd_en;
  logic [8:0] tile_rd_strip;
  logic [10:0] tile_rd_pair;
  logic tile_rd_stall;
  logic [TILE_BANKS*128-1:0] tile_rd_word;

  part_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_pic_width(pic_width),
    .cfg_pic_height(pic_height),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_x0(win_x0),
    .win_y0(win_y0),
    .win_id(win_id),
    .win_present(win_present),
    .win_release(win_release),
    .dec_req(state == S_DEC_REQ),
    .dec_ctu_x(desc.ctu_x),
    .dec_ctu_y(desc.ctu_y),
    .dec_done(dec_done),
    .dec_block(dec_block),
    .chk_x0(fetch_q_x0),
    .chk_y0(fetch_q_y0),
    .chk_x1(fetch_q_x1),
    .chk_y1(fetch_q_y1),
    .chk_legal(q_legal[CHECK_FETCH_BASE +: 4]),
    .fr_valid(fetch_fr_valid),
    .fr_data(fetch_fr_data),
    .fr_taken(fr_taken),
    .fill_valid(fill_valid_q),
    .fill_beat(rd_data_q),
    .tag_valid(tag_valid),
    .tag_x(tag_x),
    .tag_y(tag_y),
    .alloc_en(alloc_en),
    .alloc_slot(alloc_slot),
    .alloc_x(alloc_x),
    .alloc_y(alloc_y),
    .query_slot(query_slot),
    .query_strip(query_strip),
    .query_valid(query_valid),
    .mark_en(mark_en),
    .mark_slot(mark_slot),
    .mark_strip(mark_strip),
    .mark_first(mark_first),
    .mark_last(mark_last),
    .fill_en(fill_en),
    .fill_slot(fill_slot),
    .fill_strip(fill_strip),
    .fill_word(fill_word)
  );

  part_tile_cache u_tile_cache (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(flush_q),
    .tag_valid(tag_valid),
    .tag_x(tag_x),
    .tag_y(tag_y),
    .alloc_en(alloc_en),
    .alloc_slot(alloc_slot),
    .alloc_x(alloc_x),
    .alloc_y(alloc_y),
    .query_slot(query_slot),
    .query_strip(query_strip),
    .query_valid(query_valid),
    .mark_en(mark_en),
    .mark_slot(mark_slot),
    .mark_strip(mark_strip),
    .mark_first(mark_first),
    .mark_last(mark_last),
    .fill_en(fill_en),
    .fill_slot(fill_slot),
    .fill_strip(fill_strip),
    .fill_word(fill_word),
    .fill_data(rd_data_q),
    .rd_en(tile_rd_en),
    .rd_strip(tile_rd_strip),
    .rd_pair(tile_rd_pair),
    .rd_stall(tile_rd_stall),
    .rd_word(tile_rd_word)
  );

  // COARSE SEARCH
  logic [LANES*128-1:0] coarse_cur;
  logic [LANES*128-1:0] coarse_ref;
  logic coarse_issue;
  logic [LANES*12-1:0] lane_sum;
  logic col_wr_en;
  logic [7:0] col_wr_addr;
  logic [127:0] col_wr_data;
  logic col_rd_en;
  logic [7:0] col_rd_addr;
  logic [127:0] col_rd_data;
  logic [1:0] list_quad;
  logic [3:0] list_index;
  logic [8:0] list_px;
  logic [8:0] list_py;
  logic [19:0] list_count;

  part_coarse u_coarse (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(check_en),
    .scan_en(scan_en),
    .start(state == S_COARSE_START),
    .desc(desc),
    .cfg_pic_width(pic_width),
    .cfg_pic_height(pic_height),
    .cur_block(dec_block),
    .sweep_valid(sweep_valid_q),
    .sweep_band(sweep_band_q),
    .sweep_beat(sweep_beat_q),
    .sweep_data(rd_data_q),
    .sweep_req(coarse_sweep_req),
    .coarse_cur(coarse_cur),
    .coarse_ref(coarse_ref),
    .coarse_issue(coarse_issue),
    .lane_sum(lane_sum),
    .q_x0(coarse_q_x0),
    .q_y0(coarse_q_y0),
    .q_x1(coarse_q_x1),
    .q_y1(coarse_q_y1),
    .q_legal(q_legal[CHECK_COARSE_BASE +: 16]),
    .col_wr_en(col_wr_en),
    .col_wr_addr(col_wr_addr),
    .col_wr_data(col_wr_data),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .done(coarse_done),
    .rd_quad(list_quad),
    .rd_index(list_index),
    .rd_px(list_px),
    .rd_py(list_py),
    .list_count(list_count)
  );

  // DECIMATED BUFFER
  logic acc_sel;
  logic acc_a_ce;
  logic acc_a_we;
  logic [7:0] acc_a_addr;
  logic [63:0] acc_a_wdata;
  logic [63:0] acc_a_rdata;
  logic acc_b_ce;
  logic acc_b_we;
  logic [7:0] acc_b_addr;
  logic [63:0] acc_b_wdata;
  logic [63:0] acc_b_rdata;

  part_dec_buf u_dec_buf (
    .clk(clk),
    .scan_en(scan_en),
    .col_wr_en(col_wr_en),
    .col_wr_addr(col_wr_addr),
    .col_wr_data(col_wr_data),
    .col_rd_en(col_rd_en),
    .col_rd_addr(col_rd_addr),
    .col_rd_data(col_rd_data),
    .acc_sel(acc_sel),
    .a_ce(acc_a_ce),
    .a_we(acc_a_we),
    .a_addr(acc_a_addr),
    .a_wdata(acc_a_wdata),
    .a_rdata(acc_a_rdata),
    .b_ce(acc_b_ce),
    .b_we(acc_b_we),
    .b_addr(acc_b_addr),
    .b_wdata(acc_b_wdata),
    .b_rdata(acc_b_rdata)
  );

  // REFINEMENT
  logic refine_active;
  logic land;
  logic land_shift4;
  logic [1:0] land_rotate;
  logic shift1;
  logic cur_load;
  logic [3:0] cur_row;
  logic cur_right;
  logic cur_swap;
  logic [2:0] dx_index;
  logic phase;
  logic [5:0] offer_valid;
  logic [5:0] offer_legal;
  logic [5:0] offer_open;
  logic [5:0] offer_close;
  logic [5:0][1:0] offer_quad;
  logic [5:0][1:0] offer_block;
  logic [5:0][17:0] offer_sad;
  logic [5:0][13:0] offer_mvcost;
  logic [5:0][12:0] offer_vx;
  logic [5:0][12:0] offer_vy;
  logic [20:0] list_busy;

  part_refine u_refine (
    .clk(clk),
    .rst_n(rst_n),
    .check_en(check_en),
    .start(state == S_REFINE_START),
    .desc(desc),
    .cfg_pic_height(pic_height),
    .active(refine_active),
    .done(refine_done),
    .list_quad(list_quad),
    .list_index(list_index),
    .list_px(list_px),
    .list_py(list_py),
    .list_count(list_count),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_x0(win_x0),
    .win_y0(win_y0),
    .win_id(win_id),
    .win_present(win_present),
    .win_release(win_release),
    .tc_rd_en(tile_rd_en),
    .tc_rd_strip(tile_rd_strip),
    .tc_rd_pair(tile_rd_pair),
    .tc_rd_stall(tile_rd_stall),
    .cb_rd_en(cur_rd_en),
    .cb_rd_row(cur_rd_row),
    .cb_rd_half(cur_rd_half),
    .al_land(land),
    .al_land_shift4(land_shift4),
    .al_land_rotate(land_rotate),
    .al_shift1(shift1),
    .al_cur_load(cur_load),
    .al_cur_row(cur_row),
    .al_cur_right(cur_right),
    .al_cur_swap(cur_swap),
    .al_dx_index(dx_index),
    .al_phase(phase),
    .lane_sum(lane_sum),
    .q_x0(refine_q_x0),
    .q_y0(refine_q_y0),
    .q_x1(refine_q_x1),
    .q_y1(refine_q_y1),
    .q_legal(q_legal[CHECK_REFINE_BASE +: 8]),
    .acc_sel(acc_sel),
    .a_ce(acc_a_ce),
    .a_we(acc_a_we),
    .a_addr(acc_a_addr),
    .a_wdata(acc_a_wdata),
    .a_rdata(acc_a_rdata),
    .b_ce(acc_b_ce),
    .b_we(acc_b_we),
    .b_addr(acc_b_addr),
    .b_wdata(acc_b_wdata),
    .b_rdata(acc_b_rdata),
    .offer_valid(offer_valid),
    .offer_legal(offer_legal),
    .offer_open(offer_open),
    .offer_close(offer_close),
    .offer_quad(offer_quad),
    .offer_block(offer_block),
    .offer_sad(offer_sad),
    .offer_mvcost(offer_mvcost),
    .offer_vx(offer_vx),
    .offer_vy(offer_vy),
    .list_busy(list_busy),
    .rank_idle(rank_idle)
  );

  // RANK LISTS
  // The lists run on a gated clock that stops between refinements. Reset enables it, so the
  // synchronous reset still reaches them.
  logic rank_clk;
  logic rank_enable;

  assign rank_enable = !rst_n || (state == S_REFINE_START) || (state == S_REFINE) || (state == S_DRAIN);

  ibc_clock_gate u_rank_gate (
    .clk(clk),
    .enable(rank_enable),
    .scan_en(scan_en),
    .gated_clk(rank_clk)
  );

  part_rank u_rank (
    .clk(rank_clk),
    .rst_n(rst_n),
    .check_en(check_en),
    .start(state == S_REFINE_START),
    .ctu_x(desc.ctu_x),
    .ctu_y(desc.ctu_y),
    .offer_valid(offer_valid),
    .offer_legal(offer_legal),
    .offer_open(offer_open),
    .offer_close(offer_close),
    .offer_quad(offer_quad),
    .offer_block(offer_block),
    .offer_sad(offer_sad),
    .offer_mvcost(offer_mvcost),
    .offer_vx(offer_vx),
    .offer_vy(offer_vy),
    .list_busy(list_busy),
    .idle(rank_idle),
    .res_valid(rank_res_valid),
    .res_ready(res_ready_q),
    .res_data(rank_res_data)
  );

  // LANES
  logic [LANES*128-1:0] lane_cur;
  logic [LANES*128-1:0] lane_ref;
  logic coarse_issue_d;
  logic coarse_issue_dd;
  logic lane_enable;

  // A coarse job needs the lanes in its issue cycle and the LANE_LATENCY - 1 cycles after
  // it, one edge a lane stage.
  assign lane_enable = coarse_issue || coarse_issue_d || coarse_issue_dd || refine_active;

  always_ff @(posedge clk) begin
    coarse_issue_d <= coarse_issue;
    coarse_issue_dd <= coarse_issue_d;
  end

  part_align u_align (
    .clk(clk),
    .mode(refine_active),
    .coarse_cur(coarse_cur),
    .coarse_ref(coarse_ref),
    .land(land),
    .land_shift4(land_shift4),
    .land_rotate(land_rotate),
    .bank_word(tile_rd_word),
    .shift1(shift1),
    .cur_load(cur_load),
    .cur_row(cur_row),
    .cur_right(cur_right),
    .cur_word(cur_rd_data),
    .cur_swap(cur_swap),
    .dx_index(dx_index),
    .phase(phase),
    .lane_cur(lane_cur),
    .lane_ref(lane_ref)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    ibc_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable),
      .scan_en(scan_en),
      .gated_clk(group_clk)
    );

    for (genvar l = 4 * g; l < 4 * g + 4; l++) begin : g_lane
      part_lane u_lane (
        .clk(group_clk),
        .cur(lane_cur[128*l +: 128]),
        .ref_pix(lane_ref[128*l +: 128]),
        .sum(lane_sum[12*l +: 12])
      );
    end
  end

endmodule
