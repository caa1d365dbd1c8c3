// Wavefront tracker of the done CTU columns of every row, fed by CTU-done messages.
module top_track
  import ibc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic done_valid,
  output logic done_ready,
  input  logic [5:0] done_x,
  input  logic [5:0] done_y,

  input  logic [5:0] cfg_pic_width,
  input  logic [11:0] cfg_pic_height,

  input  logic ctu_accept,  // any descriptor accepted
  input  logic [5:0] accept_x,
  input  logic [5:0] accept_y,
  input  logic pic_clear,  // pic_start descriptor accepted
  output logic pic_start_ok,
  output logic pic_open,

  output logic [MAX_CTU_ROWS*6-1:0] done_cols,

  input  logic clear_done_order_error,
  output logic done_order_error
);

  // PORT REGISTER
  // The port takes a message every other cycle, so that a message reads its row only
  // after the one before it has written there.
  logic ready_q;
  logic message_valid;
  logic [5:0] message_x;
  logic [5:0] message_y;
  logic transfer;

  assign transfer = done_valid && done_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      message_valid <= 1'b0;
    end else begin
      ready_q <= !transfer;
      message_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    message_x <= done_x;
    message_y <= done_y;
  end

  assign done_ready = ready_q;

  // PICTURE GEOMETRY
  logic [5:0] ctu_rows;
  logic [11:0] ctu_total;

  always_ff @(posedge clk) begin
    ctu_rows <= 6'((cfg_pic_height + 12'd63) >> 6);
    ctu_total <= {6'd0, cfg_pic_width} * {6'd0, ctu_rows};
  end

  // MESSAGE CHECK
  // The row is read in the cycle after the port register and compared in the next. A
  // table clear in between also clears the value read, so that a message taken with a
  // pic_start descriptor counts in the new picture.
  logic [5:0] columns [MAX_CTU_ROWS];
  logic table_clear;
  logic check_valid;
  logic [5:0] check_x;
  logic [5:0] check_y;
  logic [5:0] check_columns;
  logic check_range;
  logic in_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= message_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_x <= message_x;
    check_y <= message_y;
    check_range <= (message_y < ctu_rows) && (message_x < cfg_pic_width) && (message_y < 6'(MAX_CTU_ROWS));
    if (table_clear || (message_y >= 6'(MAX_CTU_ROWS))) begin
      check_columns <= 6'd0;
    end else begin
      check_columns <= columns[message_y];
    end
  end

  assign in_order = check_valid && check_range && (check_columns == check_x);

  // DONE COUNT
  logic [11:0] done_count;
  logic picture_complete;

  assign picture_complete = pic_open && (done_count == ctu_total);
  assign table_clear = pic_clear || picture_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || table_clear) begin
      done_count <= 12'd0;
    end else if (in_order) begin
      done_count <= done_count + 12'd1;
    end
  end

  // SENT COLUMNS
  // CTUs of a row are sent in column order, so the last column sent in each row tells
  // whether every CTU sent since the picture start is done. Done messages for CTUs that
  // were never sent count in the table but not here. A CTU taken while the picture
  // completes belongs to it, and every CTU of that picture is done.
  logic [5:0] sent_column [MAX_CTU_ROWS];
  logic [MAX_CTU_ROWS-1:0] sent;
  logic [MAX_CTU_ROWS-1:0] row_done;

  for (genvar r = 0; r < MAX_CTU_ROWS; r++) begin : g_sent
    always_ff @(posedge clk) begin
      if (!rst_n || (picture_complete && !pic_clear)) begin
        sent[r] <= 1'b0;
      end else if (ctu_accept && (accept_y == 6'(r))) begin
        sent[r] <= 1'b1;
      end else if (pic_clear) begin
        sent[r] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ctu_accept && (accept_y == 6'(r))) begin
        sent_column[r] <= accept_x;
      end
    end

    assign row_done[r] = !sent[r] || (columns[r] > sent_column[r]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pic_start_ok <= 1'b0;
      pic_open <= 1'b0;
    end else begin
      pic_start_ok <= &row_done;
      if (pic_clear) begin
        pic_open <= 1'b1;
      end else if (picture_complete) begin
        pic_open <= 1'b0;
      end
    end
  end

  // DONE COLUMNS
  // The table is emptied when the last CTU of a picture is done, so a descriptor
  // without pic_start after a finished picture finds nothing done.
  for (genvar r = 0; r < MAX_CTU_ROWS; r++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n || table_clear) begin
        columns[r] <= 6'd0;
      end else if (in_order && (check_y == 6'(r))) begin
        columns[r] <= check_columns + 6'd1;
      end
    end

    assign done_cols[6*r +: 6] = columns[r];
  end

  // ORDER ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_order_error <= 1'b0;
    end else if (check_valid && !in_order) begin
      done_order_error <= 1'b1;
    end else if (clear_done_order_error) begin
      done_order_error <= 1'b0;
    end
  end

endmodule
