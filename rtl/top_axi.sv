// AXI4 read master that issues the granted fetches and broadcasts read data and the paced sweep.
module top_axi
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic grant_valid,
  input  logic [3:0] grant_id,
  input  fr_req_t grant_req,
  output logic ar_room,

  input  logic [7:0] sweep_want,
  output logic sweep_req,
  output logic [5:0] sweep_band,
  output logic [6:0] sweep_beat,
  output logic [3:0] sweep_beats_m1,
  input  logic sweep_grant,

  input  logic [5:0] cfg_pic_width,
  input  logic [11:0] cfg_pic_height,
  input  logic [7:0] cfg_addr_hi,
  input  logic fetch_stop,
  input  logic [19:0] recon_base,
  input  logic [19:0] dec_base,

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

  output logic [255:0] rd_data,
  output logic [7:0] rd_fill_valid,
  output logic rd_sweep_valid,
  output logic [5:0] rd_sweep_band,
  output logic [6:0] rd_sweep_beat,

  output logic axi_idle,
  output logic sweep_idle,
  input  logic clear_axi_error,
  output logic axi_error
);

  localparam int AR_DEPTH = 4;
  // Eight sweep beats cover 128 cycles of the pace, three times the workload's read
  // latency of 40 cycles; a longer latency only slows the sweep. Sixteen took 4,096
  // registers of the crowded spine.
  localparam int SWEEP_DEPTH = 8;
  localparam int SWEEP_AW = $clog2(SWEEP_DEPTH);
  localparam int SWEEP_BURST = 4;
  localparam int FILL_DEPTH = 4;
  localparam logic [3:0] SWEEP_ID = 4'd8;

  // TILE INDEX
  logic index_valid;
  logic [3:0] index_id;
  logic index_kind;
  logic [11:0] index_offset;
  logic [5:0] index_column;
  logic [11:0] index_low;
  logic [3:0] index_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      index_id <= grant_id;
      index_kind <= grant_req.kind;
      index_len <= grant_req.beats_m1;
      // A tile's index is tile_y * width + tile_x; the product is registered here and
      // tile_x is added in the address stage, so that neither stage holds a multiplier
      // and a carry chain together.
      if (grant_req.kind) begin
        index_offset <= {6'd0, grant_req.tile_y};
        index_column <= 6'd0;
        index_low <= {grant_req.word, 5'd0};
      end else begin
        index_offset <= {6'd0, grant_req.tile_y} * {6'd0, cfg_pic_width};
        index_column <= grant_req.tile_x;
        index_low <= {grant_req.strip, grant_req.word[3:0], 5'd0};
      end
    end
  end

  // ADDRESS
  logic address_valid;
  logic [3:0] address_id;
  logic [3:0] address_len;
  logic [39:0] address;
  logic [19:0] base;

  assign base = index_kind ? dec_base : recon_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid) begin
      address_id <= index_id;
      address_len <= index_len;
      address <= {cfg_addr_hi, base + {8'd0, index_offset} + {14'd0, index_column}, index_low};
    end
  end

  // AR QUEUE
  logic [47:0] ar_queue [AR_DEPTH];
  logic [1:0] ar_write;
  logic [1:0] ar_read;
  logic [2:0] ar_count;
  logic ar_load;
  logic ar_fire;
  logic [2:0] ar_pending;
  logic arvalid_q;

  assign ar_fire = arvalid_q && axi_arready;
  // The AR register is loaded only while empty, which keeps axi_arready off the load
  // path at the cost of one idle cycle between requests.
  assign ar_load = (ar_count != 3'd0) && !fetch_stop && !arvalid_q;
  assign ar_pending = ar_count + 3'(grant_valid) + 3'(index_valid) + 3'(address_valid);

  always_ff @(posedge clk) begin
    if (address_valid) begin
      ar_queue[ar_write] <= {address_len, address_id, address};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_write <= 2'd0;
      ar_read <= 2'd0;
      ar_count <= 3'd0;
      ar_room <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      if (address_valid) begin
        ar_write <= ar_write + 2'd1;
      end
      if (ar_load) begin
        ar_read <= ar_read + 2'd1;
      end
      ar_count <= ar_count + 3'(address_valid) - 3'(ar_load);
      ar_room <= {1'b0, ar_pending} + 4'd2 <= 4'(AR_DEPTH);
      if (ar_load) begin
        arvalid_q <= 1'b1;
      end else if (ar_fire) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_arlen <= {4'd0, ar_queue[ar_read][47:44]};
      axi_arid <= ar_queue[ar_read][43:40];
      axi_araddr <= ar_queue[ar_read][39:0];
    end
  end

  assign axi_arvalid = arvalid_q;

  // R PORT REGISTER
  logic rready_q;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [3:0] beat_id;
  logic [1:0] beat_resp;
  logic beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= axi_rdata;
    beat_id <= axi_rid;
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
  end

  assign axi_rready = rready_q;

  // OUTSTANDING BURSTS
  // Requests still queued under fetch_stop are not outstanding, so that the idle flag
  // can rise while the stop holds them.
  // The count takes each AR handshake one cycle late (ar_fire_q), so that axi_arready,
  // which arrives late from outside, meets only arvalid_q's own gate. In that cycle the
  // request is neither valid nor counted, so ar_fire_q holds the idle flag low.
  logic [7:0] outstanding;
  logic burst_done;
  logic ar_fire_q;

  assign burst_done = beat_valid && beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_fire_q <= 1'b0;
      outstanding <= 8'd0;
      axi_idle <= 1'b0;
    end else begin
      ar_fire_q <= ar_fire;
      outstanding <= outstanding + 8'(ar_fire_q) - 8'(burst_done);
      axi_idle <= (outstanding == 8'd0) && !arvalid_q && !ar_fire_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else if (beat_valid && (beat_resp != 2'd0)) begin
      axi_error <= 1'b1;
    end else if (clear_axi_error) begin
      axi_error <= 1'b0;
    end
  end

  // SWEEP GEOMETRY
  logic [5:0] band_count;
  logic [6:0] band_beats;

  always_ff @(posedge clk) begin
    band_count <= 6'((cfg_pic_height + 12'd63) >> 6);
    band_beats <= {cfg_pic_width, 1'b0};
  end

  // SWEEP ISSUE
  // A burst is requested only while the FIFO has room for all of it, counting the
  // beats still in flight, because the read channel is never stalled. The sweep starts
  // again at band 0 whenever it has gone idle, so that a new picture size never meets
  // the position of an earlier one.
  logic sweep_on;
  logic [4:0] sweep_reserved;
  logic [6:0] beats_left;
  logic [3:0] burst_m1;
  logic [4:0] burst;
  logic issue_wrap;
  logic sweep_pop;

  assign beats_left = (band_beats > sweep_beat) ? band_beats - sweep_beat : 7'd1;
  assign burst_m1 = (beats_left > 7'(SWEEP_BURST)) ? 4'(SWEEP_BURST - 1) : 4'(beats_left - 7'd1);
  assign burst = {1'b0, sweep_beats_m1} + 5'd1;
  assign issue_wrap = {1'b0, sweep_beat} + {2'd0, burst} >= {1'b0, band_beats};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_on <= 1'b0;
      sweep_req <= 1'b0;
      sweep_band <= 6'd0;
      sweep_beat <= 7'd0;
      sweep_beats_m1 <= 4'd0;
      sweep_reserved <= 5'd0;
    end else begin
      sweep_on <= sweep_want != 8'd0;
      sweep_req <= sweep_on && !sweep_grant && (sweep_reserved + {1'b0, burst_m1} < 5'(SWEEP_DEPTH));
      sweep_beats_m1 <= burst_m1;
      if (sweep_idle) begin
        sweep_beat <= 7'd0;
        sweep_band <= 6'd0;
      end else if (sweep_grant) begin
        if (issue_wrap) begin
          sweep_beat <= 7'd0;
          sweep_band <= (sweep_band + 6'd1 >= band_count) ? 6'd0 : sweep_band + 6'd1;
        end else begin
          sweep_beat <= sweep_beat + {2'd0, burst};
        end
      end
      sweep_reserved <= sweep_reserved + (sweep_grant ? burst : 5'd0) - 5'(sweep_pop);
    end
  end

  // Reserved beats are those granted and not yet broadcast, in flight or queued.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_idle <= 1'b0;
    end else begin
      sweep_idle <= !sweep_on && !sweep_req && (sweep_reserved == 5'd0);
    end
  end

  // SWEEP FIFO
  logic [255:0] sweep_fifo [SWEEP_DEPTH];
  logic [SWEEP_AW-1:0] fifo_write;
  logic [SWEEP_AW-1:0] fifo_read;
  logic [4:0] fifo_count;
  logic sweep_push;
  logic fill_beat;

  assign sweep_push = beat_valid && (beat_id == SWEEP_ID);
  assign fill_beat = beat_valid && !beat_id[3];

  always_ff @(posedge clk) begin
    if (sweep_push) begin
      sweep_fifo[fifo_write] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= 5'd0;
    end else begin
      if (sweep_push) begin
        fifo_write <= fifo_write + SWEEP_AW'(1);
      end
      if (sweep_pop) begin
        fifo_read <= fifo_read + SWEEP_AW'(1);
      end
      fifo_count <= fifo_count + 5'(sweep_push) - 5'(sweep_pop);
    end
  end

  // The read channel is never stalled, so a sweep beat must always find room.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!sweep_push || sweep_pop || (fifo_count < 5'(SWEEP_DEPTH)))
      else $error("sweep FIFO overflow");
    end
  end

  // FILL QUEUE
  // A sweep beat that is due takes the bus ahead of a fill beat, which waits here, so
  // that the sweep keeps its pace under heavy refill traffic. Only a full queue makes
  // the sweep beat wait instead, because the read channel is never stalled.
  logic [255:0] fill_data [FILL_DEPTH];
  logic [2:0] fill_id [FILL_DEPTH];
  logic [1:0] fill_write;
  logic [1:0] fill_read;
  logic [2:0] fill_count;
  logic fill_waiting;
  logic fill_send;
  logic fill_push;
  logic [255:0] fill_head;
  logic [2:0] fill_head_id;

  assign fill_waiting = fill_count != 3'd0;
  assign fill_head = fill_waiting ? fill_data[fill_read] : beat_data;
  assign fill_head_id = fill_waiting ? fill_id[fill_read] : beat_id[2:0];
  assign fill_send = (fill_waiting || fill_beat) && !sweep_pop;
  assign fill_push = fill_beat && (fill_waiting || sweep_pop);

  always_ff @(posedge clk) begin
    if (fill_push) begin
      fill_data[fill_write] <= beat_data;
      fill_id[fill_write] <= beat_id[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= 2'd0;
      fill_read <= 2'd0;
      fill_count <= 3'd0;
    end else begin
      if (fill_push) begin
        fill_write <= fill_write + 2'd1;
      end
      if (fill_send && fill_waiting) begin
        fill_read <= fill_read + 2'd1;
      end
      fill_count <= fill_count + 3'(fill_push) - 3'(fill_send && fill_waiting);
    end
  end

  // SWEEP PACE
  logic [3:0] pace;
  logic pace_done;
  logic [5:0] out_band;
  logic [6:0] out_beat;

  assign pace_done = pace >= 4'(BEAT_CYCLES - 1);
  assign sweep_pop = pace_done && (fifo_count != 5'd0) && (fill_count + 3'(fill_beat) <= 3'(FILL_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= 4'(BEAT_CYCLES - 1);
      out_band <= 6'd0;
      out_beat <= 7'd0;
    end else begin
      if (sweep_pop) begin
        pace <= 4'd0;
      end else if (!pace_done) begin
        pace <= pace + 4'd1;
      end
      if (sweep_idle) begin
        out_beat <= 7'd0;
        out_band <= 6'd0;
      end else if (sweep_pop) begin
        if (out_beat + 7'd1 >= band_beats) begin
          out_beat <= 7'd0;
          out_band <= (out_band + 6'd1 >= band_count) ? 6'd0 : out_band + 6'd1;
        end else begin
          out_beat <= out_beat + 7'd1;
        end
      end
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_fill_valid <= 8'd0;
      rd_sweep_valid <= 1'b0;
    end else begin
      rd_fill_valid <= fill_send ? (8'd1 << fill_head_id) : 8'd0;
      rd_sweep_valid <= sweep_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_pop) begin
      rd_data <= sweep_fifo[fifo_read];
    end else if (fill_send) begin
      rd_data <= fill_head;
    end
    rd_sweep_band <= out_band;
    rd_sweep_beat <= out_beat;
  end

endmodule
