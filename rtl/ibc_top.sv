// Top level of the search engine with its eight partitions and the spine logic.
module ibc_top
  import ibc_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic ctu_valid,
  output logic ctu_ready,
  input  logic [127:0] ctu_data,

  input  logic ctu_done_valid,
  output logic ctu_done_ready,
  input  logic [5:0] ctu_done_x,
  input  logic [5:0] ctu_done_y,

  output logic res_valid,
  input  logic res_ready,
  output logic [RES_W-1:0] res_data,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [39:0] axi_araddr,
  output logic [3:0] axi_arid,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,

  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  input  logic [SCAN_TOP-1:0] scan_in,
  output logic [SCAN_TOP-1:0] scan_out
);

  localparam int SCAN_OWN = SCAN_TOP_CORE + SCAN_TOP_REG;

  // RESETS
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  ibc_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  // The AXI port on the west edge, the CTU ports on the north edge and the result port on
  // the east edge each gate their handshake outputs with a synchronizer of their own,
  // placed beside the port, so that the gating does not cross the die from the centre or
  // wait behind the core reset's buffer tree. A copy may release one cycle
  // apart from the core's synchronizer; the gated registers are low then, since no read
  // can be granted and no result collected in the first cycles after the release.
  logic axi_rst_sync_n;
  logic ctu_rst_sync_n;
  logic res_rst_sync_n;

  ibc_reset_sync u_axi_reset_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(axi_rst_sync_n)
  );

  ibc_reset_sync u_ctu_reset_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(ctu_rst_sync_n)
  );

  ibc_reset_sync u_res_reset_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .rst_n(res_rst_sync_n)
  );

  ibc_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .arst_n(reg_rst_n),
    .rst_n(reg_rst_sync_n)
  );

  // PORT HANDSHAKE GATES
  // The handshake outputs are gated with the synchronized resets, which fall as soon as
  // a reset is asserted, so the ports close at the assertion and not at the next clock
  // edge. The raw reset pins then reach nothing but their synchronizers.
  logic cfg_ack_q;
  logic ctu_ready_q;
  logic ctu_done_ready_q;
  logic axi_arvalid_q;
  logic axi_rready_q;
  logic res_valid_q;

  assign cfg_ack = cfg_ack_q && reg_rst_sync_n;
  assign ctu_ready = ctu_ready_q && ctu_rst_sync_n;
  assign ctu_done_ready = ctu_done_ready_q && ctu_rst_sync_n;
  assign axi_arvalid = axi_arvalid_q && axi_rst_sync_n;
  assign axi_rready = axi_rready_q && axi_rst_sync_n;
  assign res_valid = res_valid_q && res_rst_sync_n;

  // REGISTERS
  logic fetch_stop;
  logic [5:0] pic_width;
  logic [11:0] pic_height;
  logic [5:0] lag;
  logic [3:0] slots;
  logic [7:0] addr_hi;
  logic axi_idle;
  logic pic_open;
  logic done_order_error;
  logic axi_error;
  logic clear_done_order_error;
  logic clear_axi_error;
  logic [7:0] busy_spine;
  logic [7:0] slot_grant;

  top_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .cfg_req(cfg_req),
    .cfg_ack(cfg_ack_q),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .core_fetch_stop(fetch_stop),
    .core_pic_width(pic_width),
    .core_pic_height(pic_height),
    .core_lag(lag),
    .core_slots(slots),
    .core_addr_hi(addr_hi),
    .core_axi_idle(axi_idle),
    .core_pic_open(pic_open),
    .core_done_order_error(done_order_error),
    .core_axi_error(axi_error),
    .core_busy(busy_spine),
    .core_slot_grant(slot_grant),
    .core_clear_done_order_error(clear_done_order_error),
    .core_clear_axi_error(clear_axi_error)
  );

  // DISPATCH AND TRACKING
  logic [7:0] part_ctu_valid;
  logic [7:0] part_ctu_ready;
  logic [127:0] part_ctu_data;
  logic pic_start_ok;
  // A pic_start descriptor also waits until no sweep beat of the old picture is queued
  // or in flight, so that none is broadcast under the new picture's plane.
  logic sweep_idle;
  logic ctu_accept;
  logic [5:0] accept_x;
  logic [5:0] accept_y;
  logic pic_clear;
  logic [19:0] recon_base;
  logic [19:0] dec_base;
  logic [8*6-1:0] desc_x;
  logic [8*6-1:0] desc_y;
  logic [8*6-1:0] desc_tile_x1;
  logic [8*6-1:0] desc_tile_y0;
  logic [8*6-1:0] desc_slice_y;
  logic [MAX_CTU_ROWS*6-1:0] done_cols;

  top_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .ctu_valid(ctu_valid),
    .ctu_ready(ctu_ready_q),
    .ctu_data(ctu_data),
    .part_valid(part_ctu_valid),
    .part_data(part_ctu_data),
    .part_busy(busy_spine),
    .pic_start_ok(pic_start_ok && sweep_idle),
    .pic_open(pic_open),
    .ctu_accept(ctu_accept),
    .accept_x(accept_x),
    .accept_y(accept_y),
    .pic_clear(pic_clear),
    .recon_base(recon_base),
    .dec_base(dec_base),
    .desc_x(desc_x),
    .desc_y(desc_y),
    .desc_tile_x1(desc_tile_x1),
    .desc_tile_y0(desc_tile_y0),
    .desc_slice_y(desc_slice_y)
  );

  top_track u_track (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .done_valid(ctu_done_valid),
    .done_ready(ctu_done_ready_q),
    .done_x(ctu_done_x),
    .done_y(ctu_done_y),
    .cfg_pic_width(pic_width),
    .cfg_pic_height(pic_height),
    .ctu_accept(ctu_accept),
    .accept_x(accept_x),
    .accept_y(accept_y),
    .pic_clear(pic_clear),
    .pic_start_ok(pic_start_ok),
    .pic_open(pic_open),
    .done_cols(done_cols),
    .clear_done_order_error(clear_done_order_error),
    .done_order_error(done_order_error)
  );

  // FETCH
  logic [7:0] fetch_valid_spine;
  logic [8*FR_W-1:0] fetch_data_spine;
  logic [7:0] fetch_ready;
  logic [7:0] slot_req_spine;
  logic [7:0] sweep_want_spine;
  logic sweep_req;
  logic [5:0] sweep_band;
  logic [6:0] sweep_beat;
  logic [3:0] sweep_beats_m1;
  logic sweep_grant;
  logic ar_room;
  logic grant_valid;
  logic [3:0] grant_id;
  fr_req_t grant_req;

  top_fetch u_fetch (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .req_valid(fetch_valid_spine),
    .req_data(fetch_data_spine),
    .req_ready(fetch_ready),
    .slot_req(slot_req_spine),
    .slot_grant(slot_grant),
    .desc_x(desc_x),
    .desc_y(desc_y),
    .desc_tile_x1(desc_tile_x1),
    .desc_tile_y0(desc_tile_y0),
    .desc_slice_y(desc_slice_y),
    .done_cols(done_cols),
    .pic_clear(pic_clear),
    .pic_open(pic_open),
    .cfg_pic_width(pic_width),
    .cfg_lag(lag),
    .cfg_slots(slots),
    .fetch_stop(fetch_stop),
    .sweep_req(sweep_req),
    .sweep_band(sweep_band),
    .sweep_beat(sweep_beat),
    .sweep_beats_m1(sweep_beats_m1),
    .sweep_grant(sweep_grant),
    .ar_room(ar_room),
    .grant_valid(grant_valid),
    .grant_id(grant_id),
    .grant_req(grant_req)
  );

  // AXI MASTER
  logic [255:0] rd_data;
  logic [7:0] rd_fill_valid;
  logic rd_sweep_valid;
  logic [5:0] rd_sweep_band;
  logic [6:0] rd_sweep_beat;

  top_axi u_axi (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .grant_valid(grant_valid),
    .grant_id(grant_id),
    .grant_req(grant_req),
    .ar_room(ar_room),
    .sweep_want(sweep_want_spine),
    .sweep_req(sweep_req),
    .sweep_band(sweep_band),
    .sweep_beat(sweep_beat),
    .sweep_beats_m1(sweep_beats_m1),
    .sweep_grant(sweep_grant),
    .cfg_pic_width(pic_width),
    .cfg_pic_height(pic_height),
    .cfg_addr_hi(addr_hi),
    .fetch_stop(fetch_stop),
    .recon_base(recon_base),
    .dec_base(dec_base),
    .axi_arvalid(axi_arvalid_q),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready_q),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .rd_data(rd_data),
    .rd_fill_valid(rd_fill_valid),
    .rd_sweep_valid(rd_sweep_valid),
    .rd_sweep_band(rd_sweep_band),
    .rd_sweep_beat(rd_sweep_beat),
    .axi_idle(axi_idle),
    .sweep_idle(sweep_idle),
    .clear_axi_error(clear_axi_error),
    .axi_error(axi_error)
  );

  // RESULT COLLECTOR
  logic [7:0] result_valid_spine;
  logic [8*RES_W-1:0] result_data_spine;
  logic [7:0] result_ready;

  top_collect u_collect (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .in_valid(result_valid_spine),
    .in_data(result_data_spine),
    .in_ready(result_ready),
    .res_valid(res_valid_q),
    .res_ready(res_ready),
    .res_data(res_data)
  );

  // BROADCAST SPINE STAGES
  // The read-data broadcast runs along the spine as one chain of register stages, one
  // stage beside each column of partitions (column c holds partitions c and c + 4, one in
  // each row). Stage 0 takes the AXI master's outputs, stage c takes stage c - 1's, and
  // column c's two partitions read stage c. Only one copy of the bus then runs along any
  // part of the spine. Partition p gets its data, valids and flush (p mod 4) + 1 cycles
  // after the AXI master, the same delay for all of them, so their order is the master's.
  logic [255:0] col_rd_data [4];
  logic [7:0] col_fill_valid [4];
  logic col_sweep_valid [4];
  logic [5:0] col_sweep_band [4];
  logic [6:0] col_sweep_beat [4];
  logic col_flush [4];
  logic [5:0] col_pic_width [4];
  logic [11:0] col_pic_height [4];
  logic [5:0] col_lag [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      col_fill_valid[0] <= 8'd0;
      col_sweep_valid[0] <= 1'b0;
      col_flush[0] <= 1'b0;
    end else begin
      col_fill_valid[0] <= rd_fill_valid;
      col_sweep_valid[0] <= rd_sweep_valid;
      col_flush[0] <= pic_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    col_rd_data[0] <= rd_data;
    col_sweep_band[0] <= rd_sweep_band;
    col_sweep_beat[0] <= rd_sweep_beat;
    col_pic_width[0] <= pic_width;
    col_pic_height[0] <= pic_height;
    col_lag[0] <= lag;
  end

  for (genvar c = 1; c < 4; c++) begin : g_col
    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        col_fill_valid[c] <= 8'd0;
        col_sweep_valid[c] <= 1'b0;
        col_flush[c] <= 1'b0;
      end else begin
        col_fill_valid[c] <= col_fill_valid[c-1];
        col_sweep_valid[c] <= col_sweep_valid[c-1];
        col_flush[c] <= col_flush[c-1];
      end
    end

    always_ff @(posedge core_clk) begin
      col_rd_data[c] <= col_rd_data[c-1];
      col_sweep_band[c] <= col_sweep_band[c-1];
      col_sweep_beat[c] <= col_sweep_beat[c-1];
      col_pic_width[c] <= col_pic_width[c-1];
      col_pic_height[c] <= col_pic_height[c-1];
      col_lag[c] <= col_lag[c-1];
    end
  end

  // The CTU broadcast leaves the dispatcher near the die's centre for the stages of the
  // two inner columns (1 and 2), and each of those feeds the stage of the outer column on
  // its side (0 and 3). An inner column's partitions get a beat two cycles after the
  // dispatcher sends it, an outer column's three. The partitions' ready is not read back
  // (top_dispatch, PARTITION OUTPUT). An inner stage carries the valids of its own column
  // and of the outer one; bit r of a column's valid is the partition in row r.
  logic [127:0] ctu_col_data [4];
  logic [1:0] ctu_col_valid [4];
  logic [1:0] ctu_outer_valid [3];

  for (genvar c = 1; c < 3; c++) begin : g_ctu_inner
    localparam int OUTER = (c == 1) ? 0 : 3;

    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        ctu_col_valid[c] <= 2'd0;
        ctu_outer_valid[c] <= 2'd0;
      end else begin
        ctu_col_valid[c] <= {part_ctu_valid[c+4], part_ctu_valid[c]};
        ctu_outer_valid[c] <= {part_ctu_valid[OUTER+4], part_ctu_valid[OUTER]};
      end
    end

    always_ff @(posedge core_clk) begin
      ctu_col_data[c] <= part_ctu_data;
    end
  end

  for (genvar c = 0; c < 4; c += 3) begin : g_ctu_outer
    localparam int INNER = (c == 0) ? 1 : 2;

    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        ctu_col_valid[c] <= 2'd0;
      end else begin
        ctu_col_valid[c] <= ctu_outer_valid[INNER];
      end
    end

    always_ff @(posedge core_clk) begin
      ctu_col_data[c] <= ctu_col_data[INNER];
    end
  end

  // Every beat meets a high ready at its partition's pins.
  for (genvar p = 0; p < 8; p++) begin : g_ctu_check
    always_ff @(posedge core_clk) begin
      if (core_rst_sync_n) begin
        assert (!ctu_col_valid[p%4][p/4] || part_ctu_ready[p])
          else $error("CTU beat at partition %0d while its ready is low", p);
      end
    end
  end

  // PARTITIONS
  // Every request, grant and result path has one spine register stage, and results
  // have a second one ahead of the collector.
  logic [7:0] part_busy;
  logic [7:0] fetch_valid_part;
  logic [FR_W-1:0] fetch_data_part [8];
  logic [7:0] fetch_ready_spine;
  logic [7:0] slot_req_part;
  logic [7:0] slot_grant_spine;
  logic [7:0] sweep_want_part;
  logic [7:0] result_valid_part;
  logic [RES_W-1:0] result_data_part [8];
  logic [7:0] result_valid_stage;
  logic [RES_W-1:0] result_data_stage [8];
  logic [7:0] result_ready_spine;

  ibc_part u_part0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[0][0]),
    .ctu_ready(part_ctu_ready[0]),
    .ctu_data(ctu_col_data[0]),
    .cfg_pic_width(col_pic_width[0]),
    .cfg_pic_height(col_pic_height[0]),
    .cfg_lag(col_lag[0]),
    .fr_valid(fetch_valid_part[0]),
    .fr_ready(fetch_ready_spine[0]),
    .fr_data(fetch_data_part[0]),
    .fr_slot_req(slot_req_part[0]),
    .fr_slot_grant(slot_grant_spine[0]),
    .fr_sweep_req(sweep_want_part[0]),
    .rd_data(col_rd_data[0]),
    .rd_sweep_valid(col_sweep_valid[0]),
    .rd_sweep_band(col_sweep_band[0]),
    .rd_sweep_beat(col_sweep_beat[0]),
    .rd_fill_valid(col_fill_valid[0][0]),
    .rd_flush(col_flush[0]),
    .res_valid(result_valid_part[0]),
    .res_ready(result_ready_spine[0]),
    .res_data(result_data_part[0]),
    .busy(part_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*0 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*0 +: SCAN_PART])
  );

  ibc_part u_part1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[1][0]),
    .ctu_ready(part_ctu_ready[1]),
    .ctu_data(ctu_col_data[1]),
    .cfg_pic_width(col_pic_width[1]),
    .cfg_pic_height(col_pic_height[1]),
    .cfg_lag(col_lag[1]),
    .fr_valid(fetch_valid_part[1]),
    .fr_ready(fetch_ready_spine[1]),
    .fr_data(fetch_data_part[1]),
    .fr_slot_req(slot_req_part[1]),
    .fr_slot_grant(slot_grant_spine[1]),
    .fr_sweep_req(sweep_want_part[1]),
    .rd_data(col_rd_data[1]),
    .rd_sweep_valid(col_sweep_valid[1]),
    .rd_sweep_band(col_sweep_band[1]),
    .rd_sweep_beat(col_sweep_beat[1]),
    .rd_fill_valid(col_fill_valid[1][1]),
    .rd_flush(col_flush[1]),
    .res_valid(result_valid_part[1]),
    .res_ready(result_ready_spine[1]),
    .res_data(result_data_part[1]),
    .busy(part_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*1 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*1 +: SCAN_PART])
  );

  ibc_part u_part2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[2][0]),
    .ctu_ready(part_ctu_ready[2]),
    .ctu_data(ctu_col_data[2]),
    .cfg_pic_width(col_pic_width[2]),
    .cfg_pic_height(col_pic_height[2]),
    .cfg_lag(col_lag[2]),
    .fr_valid(fetch_valid_part[2]),
    .fr_ready(fetch_ready_spine[2]),
    .fr_data(fetch_data_part[2]),
    .fr_slot_req(slot_req_part[2]),
    .fr_slot_grant(slot_grant_spine[2]),
    .fr_sweep_req(sweep_want_part[2]),
    .rd_data(col_rd_data[2]),
    .rd_sweep_valid(col_sweep_valid[2]),
    .rd_sweep_band(col_sweep_band[2]),
    .rd_sweep_beat(col_sweep_beat[2]),
    .rd_fill_valid(col_fill_valid[2][2]),
    .rd_flush(col_flush[2]),
    .res_valid(result_valid_part[2]),
    .res_ready(result_ready_spine[2]),
    .res_data(result_data_part[2]),
    .busy(part_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*2 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*2 +: SCAN_PART])
  );

  ibc_part u_part3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[3][0]),
    .ctu_ready(part_ctu_ready[3]),
    .ctu_data(ctu_col_data[3]),
    .cfg_pic_width(col_pic_width[3]),
    .cfg_pic_height(col_pic_height[3]),
    .cfg_lag(col_lag[3]),
    .fr_valid(fetch_valid_part[3]),
    .fr_ready(fetch_ready_spine[3]),
    .fr_data(fetch_data_part[3]),
    .fr_slot_req(slot_req_part[3]),
    .fr_slot_grant(slot_grant_spine[3]),
    .fr_sweep_req(sweep_want_part[3]),
    .rd_data(col_rd_data[3]),
    .rd_sweep_valid(col_sweep_valid[3]),
    .rd_sweep_band(col_sweep_band[3]),
    .rd_sweep_beat(col_sweep_beat[3]),
    .rd_fill_valid(col_fill_valid[3][3]),
    .rd_flush(col_flush[3]),
    .res_valid(result_valid_part[3]),
    .res_ready(result_ready_spine[3]),
    .res_data(result_data_part[3]),
    .busy(part_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*3 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*3 +: SCAN_PART])
  );

  ibc_part u_part4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[0][1]),
    .ctu_ready(part_ctu_ready[4]),
    .ctu_data(ctu_col_data[0]),
    .cfg_pic_width(col_pic_width[0]),
    .cfg_pic_height(col_pic_height[0]),
    .cfg_lag(col_lag[0]),
    .fr_valid(fetch_valid_part[4]),
    .fr_ready(fetch_ready_spine[4]),
    .fr_data(fetch_data_part[4]),
    .fr_slot_req(slot_req_part[4]),
    .fr_slot_grant(slot_grant_spine[4]),
    .fr_sweep_req(sweep_want_part[4]),
    .rd_data(col_rd_data[0]),
    .rd_sweep_valid(col_sweep_valid[0]),
    .rd_sweep_band(col_sweep_band[0]),
    .rd_sweep_beat(col_sweep_beat[0]),
    .rd_fill_valid(col_fill_valid[0][4]),
    .rd_flush(col_flush[0]),
    .res_valid(result_valid_part[4]),
    .res_ready(result_ready_spine[4]),
    .res_data(result_data_part[4]),
    .busy(part_busy[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*4 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*4 +: SCAN_PART])
  );

  ibc_part u_part5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[1][1]),
    .ctu_ready(part_ctu_ready[5]),
    .ctu_data(ctu_col_data[1]),
    .cfg_pic_width(col_pic_width[1]),
    .cfg_pic_height(col_pic_height[1]),
    .cfg_lag(col_lag[1]),
    .fr_valid(fetch_valid_part[5]),
    .fr_ready(fetch_ready_spine[5]),
    .fr_data(fetch_data_part[5]),
    .fr_slot_req(slot_req_part[5]),
    .fr_slot_grant(slot_grant_spine[5]),
    .fr_sweep_req(sweep_want_part[5]),
    .rd_data(col_rd_data[1]),
    .rd_sweep_valid(col_sweep_valid[1]),
    .rd_sweep_band(col_sweep_band[1]),
    .rd_sweep_beat(col_sweep_beat[1]),
    .rd_fill_valid(col_fill_valid[1][5]),
    .rd_flush(col_flush[1]),
    .res_valid(result_valid_part[5]),
    .res_ready(result_ready_spine[5]),
    .res_data(result_data_part[5]),
    .busy(part_busy[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*5 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*5 +: SCAN_PART])
  );

  ibc_part u_part6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[2][1]),
    .ctu_ready(part_ctu_ready[6]),
    .ctu_data(ctu_col_data[2]),
    .cfg_pic_width(col_pic_width[2]),
    .cfg_pic_height(col_pic_height[2]),
    .cfg_lag(col_lag[2]),
    .fr_valid(fetch_valid_part[6]),
    .fr_ready(fetch_ready_spine[6]),
    .fr_data(fetch_data_part[6]),
    .fr_slot_req(slot_req_part[6]),
    .fr_slot_grant(slot_grant_spine[6]),
    .fr_sweep_req(sweep_want_part[6]),
    .rd_data(col_rd_data[2]),
    .rd_sweep_valid(col_sweep_valid[2]),
    .rd_sweep_band(col_sweep_band[2]),
    .rd_sweep_beat(col_sweep_beat[2]),
    .rd_fill_valid(col_fill_valid[2][6]),
    .rd_flush(col_flush[2]),
    .res_valid(result_valid_part[6]),
    .res_ready(result_ready_spine[6]),
    .res_data(result_data_part[6]),
    .busy(part_busy[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*6 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*6 +: SCAN_PART])
  );

  ibc_part u_part7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .ctu_valid(ctu_col_valid[3][1]),
    .ctu_ready(part_ctu_ready[7]),
    .ctu_data(ctu_col_data[3]),
    .cfg_pic_width(col_pic_width[3]),
    .cfg_pic_height(col_pic_height[3]),
    .cfg_lag(col_lag[3]),
    .fr_valid(fetch_valid_part[7]),
    .fr_ready(fetch_ready_spine[7]),
    .fr_data(fetch_data_part[7]),
    .fr_slot_req(slot_req_part[7]),
    .fr_slot_grant(slot_grant_spine[7]),
    .fr_sweep_req(sweep_want_part[7]),
    .rd_data(col_rd_data[3]),
    .rd_sweep_valid(col_sweep_valid[3]),
    .rd_sweep_band(col_sweep_band[3]),
    .rd_sweep_beat(col_sweep_beat[3]),
    .rd_fill_valid(col_fill_valid[3][7]),
    .rd_flush(col_flush[3]),
    .res_valid(result_valid_part[7]),
    .res_ready(result_ready_spine[7]),
    .res_data(result_data_part[7]),
    .busy(part_busy[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_OWN + SCAN_PART*7 +: SCAN_PART]),
    .scan_out(scan_out[SCAN_OWN + SCAN_PART*7 +: SCAN_PART])
  );

  // PARTITION SPINE STAGES
  for (genvar p = 0; p < 8; p++) begin : g_spine
    always_ff @(posedge core_clk) begin
      if (!core_rst_sync_n) begin
        fetch_valid_spine[p] <= 1'b0;
        fetch_ready_spine[p] <= 1'b0;
        slot_req_spine[p] <= 1'b0;
        slot_grant_spine[p] <= 1'b0;
        sweep_want_spine[p] <= 1'b0;
        busy_spine[p] <= 1'b0;
        result_valid_stage[p] <= 1'b0;
        result_valid_spine[p] <= 1'b0;
        result_ready_spine[p] <= 1'b0;
      end else begin
        fetch_valid_spine[p] <= fetch_valid_part[p];
        fetch_ready_spine[p] <= fetch_ready[p];
        slot_req_spine[p] <= slot_req_part[p];
        slot_grant_spine[p] <= slot_grant[p];
        sweep_want_spine[p] <= sweep_want_part[p];
        busy_spine[p] <= part_busy[p];
        result_valid_stage[p] <= result_valid_part[p];
        result_valid_spine[p] <= result_valid_stage[p];
        result_ready_spine[p] <= result_ready[p];
      end
    end

    always_ff @(posedge core_clk) begin
      fetch_data_spine[FR_W*p +: FR_W] <= fetch_data_part[p];
      result_data_stage[p] <= result_data_part[p];
      result_data_spine[RES_W*p +: RES_W] <= result_data_stage[p];
    end
  end


  // TOP SCAN CHAINS
  // The top's own chains are stitched in the layout, so their outputs are tied low here.
  logic unused_scan;

  assign scan_out[SCAN_OWN-1:0] = '0;
  assign unused_scan = ^scan_in[SCAN_OWN-1:0];

endmodule
