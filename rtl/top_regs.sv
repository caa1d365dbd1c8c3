// Register port on reg_clk with the configuration crossing to core_clk and status back.
module top_regs (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,

  input  logic cfg_req,
  output logic cfg_ack,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  output logic core_fetch_stop,
  output logic [5:0] core_pic_width,
  output logic [11:0] core_pic_height,
  output logic [5:0] core_lag,
  output logic [3:0] core_slots,
  output logic [7:0] core_addr_hi,

  input  logic core_axi_idle,
  input  logic core_pic_open,
  input  logic core_done_order_error,
  input  logic core_axi_error,
  input  logic [7:0] core_busy,
  input  logic [7:0] core_slot_grant,
  output logic core_clear_done_order_error,
  output logic core_clear_axi_error
);

  localparam logic [31:0] ID_VALUE = 32'h1BC0_0100;
  localparam logic [5:0] ADDR_ID = 6'd0;
  localparam logic [5:0] ADDR_CTRL = 6'd1;
  localparam logic [5:0] ADDR_PIC_SIZE = 6'd2;
  localparam logic [5:0] ADDR_SEARCH = 6'd3;
  localparam logic [5:0] ADDR_ADDR_HI = 6'd4;
  localparam logic [5:0] ADDR_STATUS = 6'd5;
  localparam logic [5:0] ADDR_STATUS_CLEAR = 6'd6;
  localparam int STATUS_BITS = 20;
  localparam int SHADOW_BITS = 37;
  localparam logic [SHADOW_BITS-1:0] SHADOW_DEFAULT = {1'b0, 6'd60, 12'd2160, 6'd1, 4'd3, 8'd0};

  // REGISTERS
  logic fetch_stop;
  logic [5:0] pic_width;
  logic [11:0] pic_height;
  logic [5:0] lag;
  logic [3:0] slots;
  logic [7:0] addr_hi;
  logic [STATUS_BITS-1:0] status_sync;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic access;
  logic unused_wdata;

  assign status_word = {8'd0, status_sync[19:12], status_sync[11:4], 4'd0, status_sync[3:0]};
  assign access = cfg_req && !cfg_ack;
  assign unused_wdata = ^{cfg_wdata[31:28], cfg_wdata[15:12]};

  always_comb begin
    case (cfg_addr)
      ADDR_ID: read_word = ID_VALUE;
      ADDR_CTRL: read_word = {31'd0, fetch_stop};
      ADDR_PIC_SIZE: read_word = {4'd0, pic_height, 10'd0, pic_width};
      ADDR_SEARCH: read_word = {20'd0, slots, 2'd0, lag};
      ADDR_ADDR_HI: read_word = {24'd0, addr_hi};
      ADDR_STATUS: read_word = status_word;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      fetch_stop <= 1'b0;
      pic_width <= 6'd60;
      pic_height <= 12'd2160;
      lag <= 6'd1;
      slots <= 4'd3;
      addr_hi <= 8'd0;
    end else if (access && cfg_write) begin
      case (cfg_addr)
        ADDR_CTRL: fetch_stop <= cfg_wdata[0];
        ADDR_PIC_SIZE: begin
          pic_width <= cfg_wdata[5:0];
          pic_height <= cfg_wdata[27:16];
        end
        ADDR_SEARCH: begin
          lag <= cfg_wdata[5:0];
          slots <= cfg_wdata[11:8];
        end
        ADDR_ADDR_HI: addr_hi <= cfg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // HANDSHAKE
  logic ack_q;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!cfg_req) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (access) begin
      cfg_rdata <= cfg_write ? 32'd0 : read_word;
    end
  end

  assign cfg_ack = ack_q;

  // STICKY CLEAR TOGGLES
  logic clear_order_toggle;
  logic clear_axi_toggle;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      clear_order_toggle <= 1'b0;
      clear_axi_toggle <= 1'b0;
    end else if (access && cfg_write && (cfg_addr == ADDR_STATUS_CLEAR)) begin
      clear_order_toggle <= clear_order_toggle ^ cfg_wdata[2];
      clear_axi_toggle <= clear_axi_toggle ^ cfg_wdata[3];
    end
  end

  // REGISTER RESET IN THE CORE
  // The register side's reset clears the sticky bits and restarts the handshake's
  // acknowledge, but leaves the core's copy as it is.
  logic reg_run;

  ibc_sync2 u_reg_run_sync (
    .clk(core_clk),
    .d(reg_rst_n),
    .q(reg_run)
  );

  // SHADOW TRANSFER
  // The reg side starts a new transfer whenever the acknowledge equals the request, so
  // the core copy follows the registers and is refreshed after a reset of either side.
  // The shadow changes only together with the request toggle, and the core captures it
  // after the toggle has passed its synchronizer. A register reset restarts both toggles
  // at 0 and keeps the shadow, so the core can only capture the values it held before.
  logic [SHADOW_BITS-1:0] shadow;
  logic request_toggle;
  logic ack_sync;
  logic transfer_start;

  assign transfer_start = ack_sync == request_toggle;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_toggle <= 1'b0;
    end else if (transfer_start) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst_n && transfer_start) begin
      shadow <= {fetch_stop, pic_width, pic_height, lag, slots, addr_hi};
    end
  end

  // CORE CAPTURE
  logic request_sync;
  logic request_seen;
  logic [SHADOW_BITS-1:0] core_copy;

  ibc_sync2 u_request_sync (
    .clk(core_clk),
    .d(request_toggle),
    .q(request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      core_copy <= SHADOW_DEFAULT;
    end else if (!reg_run) begin
      request_seen <= 1'b0;
    end else if (request_sync != request_seen) begin
      request_seen <= request_sync;
      core_copy <= shadow;
    end
  end

  assign {core_fetch_stop, core_pic_width, core_pic_height, core_lag, core_slots, core_addr_hi} = core_copy;

  ibc_sync2 u_ack_sync (
    .clk(reg_clk),
    .d(request_seen),
    .q(ack_sync)
  );

  // CORE CLEAR PULSES
  logic [1:0] clear_sync;
  logic [1:0] clear_seen;

  ibc_sync2 u_clear_order_sync (
    .clk(core_clk),
    .d(clear_order_toggle),
    .q(clear_sync[0])
  );

  ibc_sync2 u_clear_axi_sync (
    .clk(core_clk),
    .d(clear_axi_toggle),
    .q(clear_sync[1])
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_seen <= 2'd0;
      core_clear_done_order_error <= 1'b0;
      core_clear_axi_error <= 1'b0;
    end else begin
      clear_seen <= clear_sync;
      core_clear_done_order_error <= (clear_sync[0] != clear_seen[0]) || !reg_run;
      core_clear_axi_error <= (clear_sync[1] != clear_seen[1]) || !reg_run;
    end
  end

  // STATUS CROSSING
  // Every status bit leaves a core flop and crosses on its own, since the bits are
  // independent levels.
  logic [STATUS_BITS-1:0] status_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_core <= '0;
    end else begin
      status_core <= {core_slot_grant, core_busy, core_axi_error, core_done_order_error, core_pic_open, core_axi_idle};
    end
  end

  for (genvar i = 0; i < STATUS_BITS; i++) begin : g_status
    ibc_sync2 u_status_sync (
      .clk(reg_clk),
      .d(status_core[i]),
      .q(status_sync[i])
    );
  end

endmodule
