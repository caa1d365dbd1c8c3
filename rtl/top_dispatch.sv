// CTU dispatcher that sends each CTU to partition y mod 8 and applies the pic_start rule.
module top_dispatch
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ctu_valid,
  output logic ctu_ready,
  input  logic [127:0] ctu_data,

  output logic [7:0] part_valid,
  output logic [127:0] part_data,
  input  logic [7:0] part_busy,

  input  logic pic_start_ok,
  input  logic pic_open,
  output logic ctu_accept,
  output logic [5:0] accept_x,
  output logic [5:0] accept_y,
  output logic pic_clear,

  output logic [19:0] recon_base,
  output logic [19:0] dec_base,

  output logic [8*6-1:0] desc_x,
  output logic [8*6-1:0] desc_y,
  output logic [8*6-1:0] desc_tile_x1,
  output logic [8*6-1:0] desc_tile_y0,
  output logic [8*6-1:0] desc_slice_y
);

  localparam logic [8:0] LAST_BEAT = 9'd256;

  // PORT READY
  // The ready flop is set from the beat waiting at the port, which the source holds
  // until the transfer, so a descriptor is taken only once its partition is free and
  // the pic_start rule holds. The transfer is then the acceptance itself. Everything
  // else sees the transfer one cycle later, from the port register. Once 256 beats of a
  // CTU are in, the ready toggles every cycle until the last one, as the partition's does
  // (PARTITION OUTPUT), and it is low for a cycle after the last beat.
  logic ready_q;
  logic ready_next;
  logic transfer;
  logic transfer_q;
  logic [127:0] beat_q;
  logic [8:0] beat_index;
  logic [8:0] beats_taken;
  logic [8:0] beats_next;
  logic [7:0] occupied;
  logic [2:0] port_part;
  logic port_ok;

  assign port_part = ctu_data[8:6];  // ctu_y mod 8
  // A pic_start descriptor also waits until every partition is free, so that the tag
  // flush and the tracker clear never meet a CTU of the previous picture.
  assign port_ok = !part_busy[port_part] && !occupied[port_part]
                   && (!ctu_data[12] || (pic_start_ok && (part_busy == 8'd0) && (occupied == 8'd0)));
  assign transfer = ctu_valid && ctu_ready;
  assign beats_taken = beat_index + 9'(transfer_q);
  assign beats_next = (beats_taken > LAST_BEAT) ? 9'd0 : beats_taken;

  always_comb begin
    if (beats_next == 9'd0) begin
      ready_next = ctu_valid && port_ok;
    end else if (beats_next == LAST_BEAT) begin
      ready_next = !ready_q;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      transfer_q <= 1'b0;
      beat_index <= 9'd0;
    end else begin
      ready_q <= ready_next;
      transfer_q <= transfer;
      beat_index <= beats_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= ctu_data;
  end

  assign ctu_ready = ready_q;

  // BEAT DECODE
  ctu_desc_t desc;
  logic desc_valid;
  logic [2:0] desc_part;
  logic [2:0] ctu_part;
  logic unused_desc;

  assign desc = ctu_desc_t'(beat_q);
  assign desc_part = desc.ctu_y[2:0];
  assign desc_valid = transfer_q && (beat_index == 9'd0);
  assign unused_desc = ^{desc.zero, desc.mvp_y, desc.mvp_x, desc.lambda, desc.slice_x, desc.tile_y1, desc.tile_x0};

  // CTU WITH NO PICTURE
  // A descriptor without pic_start while no picture is open goes to its partition with a
  // tile of the CTU alone, so nothing is reachable and it finds no vectors.
  ctu_desc_t alone_desc;
  logic alone;

  assign alone = !desc.pic_start && !pic_open;

  always_comb begin
    alone_desc = desc;
    alone_desc.tile_x0 = desc.ctu_x;
    alone_desc.tile_x1 = desc.ctu_x;
    alone_desc.tile_y0 = desc.ctu_y;
    alone_desc.tile_y1 = desc.ctu_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctu_part <= 3'd0;
    end else if (desc_valid) begin
      ctu_part <= desc_part;
    end
  end

  // A partition stays occupied from its descriptor until its busy flag is seen.
  for (genvar p = 0; p < 8; p++) begin : g_occupied
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[p] <= 1'b0;
      end else if (desc_valid && (desc_part == 3'(p))) begin
        occupied[p] <= 1'b1;
      end else if (part_busy[p]) begin
        occupied[p] <= 1'b0;
      end
    end
  end

  // TRACKER EVENTS
  // The clear is taken straight from the port register, so that a done message that
  // arrives after the pic_start transfer is counted in the new picture.
  assign ctu_accept = desc_valid;
  assign accept_x = desc.ctu_x;
  assign accept_y = desc.ctu_y;
  assign pic_clear = desc_valid && desc.pic_start;

  // PICTURE BASES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recon_base <= 20'd0;
      dec_base <= 20'd0;
    end else if (pic_clear) begin
      recon_base <= desc.recon_base;
      dec_base <= desc.dec_base;
    end
  end

  // DESCRIPTOR COPIES
  for (genvar p = 0; p < 8; p++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_x[6*p +: 6] <= 6'd0;
        desc_y[6*p +: 6] <= 6'd0;
        desc_tile_x1[6*p +: 6] <= 6'd0;
        desc_tile_y0[6*p +: 6] <= 6'd0;
        desc_slice_y[6*p +: 6] <= 6'd0;
      end else if (desc_valid && (desc_part == 3'(p))) begin
        desc_x[6*p +: 6] <= desc.ctu_x;
        desc_y[6*p +: 6] <= desc.ctu_y;
        desc_tile_x1[6*p +: 6] <= desc.tile_x1;
        desc_tile_y0[6*p +: 6] <= desc.tile_y0;
        desc_slice_y[6*p +: 6] <= desc.slice_y;
      end
    end
  end

  // PARTITION OUTPUT
  // Each beat leaves one cycle after the port register, for the spine's CTU stages, which
  // bring it to its partition two or three cycles later. Nothing holds a beat back, and
  // the partition's ready is not read back. That ready, from free, stays high until 256
  // beats are in and then toggles every cycle until the last one (ibc_part's CTU
  // sequence), so the partition takes the last beat only an odd number of cycles after
  // the 256th. The port's ready toggles in the same way before a CTU's last beat (PORT
  // READY), and the port register, this register and the stages keep every gap between
  // beats as it was, so the last beat meets a high ready. ibc_top asserts at each
  // partition that no beat meets a low ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 8'd0;
    end else begin
      part_valid <= transfer_q ? 8'd1 << (desc_valid ? desc_part : ctu_part) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_q) begin
      part_data <= (desc_valid && alone) ? 128'(alone_desc) : beat_q;
    end
  end

endmodule
