module ibc_tb_frame_store (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [3:0] axi_arid,
  input  logic [7:0] axi_arlen,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [255:0] axi_rdata,
  output logic [3:0] axi_rid,
  output logic [1:0] axi_rresp,
  output logic axi_rlast
);
  import ibc_tb_pkg::*;

  typedef struct {
    int serial;
    logic [39:0] address;
    int id;
    int beats;
    int sent;
    longint start;  // first cycle in which a beat may be driven
    int picture;
    int plane;  // 0 recon, 1 decimated, -1 not decoded
  } burst_t;

  burst_t bursts [$];
  int serial = 0;
  int active = -1;  // serial of the burst being sent without interleave
  int shown = -1;  // serial of the burst whose beat is on the bus
  longint next_beat = 0;
  logic ar_waiting = 1'b0;
  logic [51:0] ar_held = '0;
  bit idle_at_reset = 1'b0;
  int idle_reads = 0;  // quiesce: nothing may be outstanding at the next reset

  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rid = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
  end

  // ADDRESS DECODE
  function automatic bit decode(input logic [39:0] address, output int picture, output int plane,
                                output longint unsigned offset);
    longint unsigned low;
    longint unsigned recon_size;
    longint unsigned dec_size;
    picture = -1;
    plane = -1;
    offset = 0;
    if (int'(address[39:32]) != addr_hi) begin
      return 1'b0;
    end
    low = longint'(address[31:0]);
    recon_size = longint'(pic_width) * longint'(ctu_rows) * 4096;
    dec_size = longint'(ctu_rows) * 4096;
    for (int p = 0; p < picture_count; p++) begin
      if (low >= recon_base[p] && low - recon_base[p] < recon_size) begin
        picture = p;
        plane = 0;
        offset = low - recon_base[p];
        return 1'b1;
      end
      if (low >= dec_base[p] && low - dec_base[p] < dec_size) begin
        picture = p;
        plane = 1;
        offset = low - dec_base[p];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] beat_data(input logic [39:0] address);
    logic [255:0] data;
    int picture;
    int plane;
    longint unsigned offset;
    int tile;
    int tx;
    int ty;
    int strip;
    int word;
    int band;
    int column;
    data = '0;
    if (probe_mode || !decode(address, picture, plane, offset)) begin
      return data;
    end
    if (plane == 0) begin
      tile = int'(offset >> 12);
      tx = tile % pic_width;
      ty = tile / pic_width;
      strip = int'((offset >> 9) & 7);
      word = int'((offset >> 5) & 15);
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 8; j++) begin
          data[8 * (8 * i + j) +: 8] = plane_value(picture, 0, 64 * tx + 8 * strip + j, 64 * ty + 4 * word + i);
        end
      end
    end else begin
      band = int'(offset >> 12);
      column = int'((offset >> 5) & 127);
      for (int j = 0; j < 4; j++) begin
        for (int r = 0; r < 8; r++) begin
          data[8 * (8 * j + r) +: 8] = plane_value(picture, 1, 4 * column + j, 8 * band + r);
        end
      end
    end
    return data;
  endfunction

  // SWEEP PLANE
  // A sweep burst must lie in bands 0 to R - 1 and words 0 to 2 W_c - 1 of the decimated plane
  // whose base the block took from the last pic_start descriptor.
  function automatic void check_sweep(input logic [39:0] address, input int length);
    logic [39:0] base;
    longint offset;
    int band;
    int word;
    base = {8'(addr_hi), held_dec_base};
    offset = longint'(address) - longint'(base);
    band = offset < 0 ? -1 : int'(offset >> 12);
    word = int'((offset >> 5) & 127);
    sweep_address = address;
    sweep_beats = length + 1;
    check(band >= 0 && band < ctu_rows && word + length + 1 <= 2 * pic_width,
          $sformatf("sweep AR %010h, %0d beats: band %0d words %0d to %0d, outside the plane at %010h of %0d bands of %0d words",
                    address, length + 1, band, word, word + length, base, ctu_rows, 2 * pic_width));
  endfunction

  // REQUEST CHECKS
  task automatic accept_request(input logic [39:0] address, input int id, input int length);
    burst_t burst;
    int picture;
    int plane;
    longint unsigned offset;
    int tx;
    int ty;
    int holder;
    burst.serial = serial++;
    burst.address = address;
    burst.id = id;
    burst.beats = length + 1;
    burst.sent = 0;
    burst.start = cycle + longint'(axi_latency) - 1;
    burst.picture = -1;
    burst.plane = -1;
    ar_count++;

    check(id <= 8, $sformatf("AR id %0d above 8", id));
    check(length <= 15, $sformatf("AR %010h length %0d beats", address, length + 1));
    check(address[4:0] == 5'd0, $sformatf("AR %010h not 32-byte aligned", address));
    check(int'(address[11:0]) + 32 * (length + 1) <= 4096, $sformatf("AR %010h, %0d beats, crosses 4 KB", address, length + 1));

    if (!probe_mode && id == 8) begin
      check_sweep(address, length);
    end

    if (probe_mode) begin
      if (!probe_seen) begin
        probe_address = address;
        probe_seen = 1'b1;
      end
    end else if (!decode(address, picture, plane, offset)) begin

      // Between cases the sweep may still run on the previous picture size until the new one reaches the core.
      if (id == 8 && ctus_accepted == 0) begin
        idle_reads++;
        if (idle_reads <= 3) begin
          $display("note: sweep AR %010h outside the planes before the first CTU of case %s", address, case_name);
        end
      end else begin
        fail($sformatf("AR %010h id %0d outside both planes (addr_hi %02h)", address, id, addr_hi));
      end
    end else begin
      burst.picture = picture;
      burst.plane = plane;
      if (plane == 0) begin

        // refill rules
        tx = int'(offset >> 12) % pic_width;
        ty = int'(offset >> 12) / pic_width;
        check(id < 8, $sformatf("refill AR %010h with sweep id %0d", address, id));
        check(picture == current_picture, $sformatf("refill AR %010h reads picture %0d during picture %0d",
                                                    address, picture, current_picture));
        check(int'(offset & 511) + 32 * (length + 1) <= 512, $sformatf("refill AR %010h, %0d beats, leaves its strip",
                                                                       address, length + 1));
        check(done_cols[ty] > tx, $sformatf("refill AR %010h id %0d for tile %0d,%0d before its done message",
                                            address, id, tx, ty));
        if (id < 8) begin
          holder = partition_ctu[id];
          if (holder < 0) begin
            fail($sformatf("refill AR %010h id %0d from a partition without a CTU", address, id));
          end else begin
            if (!refilled[holder]) begin
              refilled[holder] = 1'b1;
              refill_order.push_back(holder);
            end
            check(reachable(ctu_desc[holder], tx, ty), $sformatf("refill AR id %0d for tile %0d,%0d unreachable from CTU %0d,%0d",
                                                                 id, tx, ty, ctu_desc[holder][5:0], ctu_desc[holder][11:6]));
          end

          // Only partitions that hold a refinement slot refill, so no more than SEARCH.slots
          // partitions can have refills in flight at once.
          begin
            bit refilling [8];
            int count;
            for (int i = 0; i < 8; i++) begin
              refilling[i] = 1'b0;
            end
            refilling[id] = 1'b1;
            for (int k = 0; k < bursts.size(); k++) begin
              if (bursts[k].plane == 0 && bursts[k].id < 8) begin
                refilling[bursts[k].id] = 1'b1;
              end
            end
            count = 0;
            for (int i = 0; i < 8; i++) begin
              count += int'(refilling[i]);
            end
            check(count <= slots, $sformatf("refill AR id %0d makes %0d partitions refill at once with %0d slots",
                                            id, count, slots));
          end
        end
      end
    end
    if (bursts.size() == 0) begin
      outstanding_change = cycle;
    end
    bursts.push_back(burst);
    outstanding = bursts.size();
  endtask

  // BEAT CHOICE
  // A burst may send when no older burst of its ID is pending and its latency has passed.
  function automatic int choose();
    int eligible [$];
    bit id_seen [16];
    for (int i = 0; i < 16; i++) begin
      id_seen[i] = 1'b0;
    end
    for (int n = 0; n < bursts.size(); n++) begin
      if (!id_seen[bursts[n].id]) begin
        id_seen[bursts[n].id] = 1'b1;
        if (bursts[n].start <= cycle) begin
          if (!interleave && bursts[n].serial == active) begin
            return n;
          end
          eligible.push_back(n);
        end
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (!interleave) begin
      return active < 0 ? eligible[0] : -1;
    end
    return eligible[random_below(eligible.size())];
  endfunction

  function automatic int find(int wanted);
    for (int n = 0; n < bursts.size(); n++) begin
      if (bursts[n].serial == wanted) begin
        return n;
      end
    end
    return -1;
  endfunction

  // CHANNEL PROCESS
  always @(posedge core_clk or negedge core_rst_n) begin
    int n;
    if (!core_rst_n) begin
      if (idle_at_reset) begin
        check(bursts.size() == 0, $sformatf("%0d reads outstanding at a reset after quiesce", bursts.size()));
        idle_at_reset = 1'b0;
      end
      if (bursts.size() != 0) begin
        outstanding_change = cycle;
      end
      bursts.delete();
      outstanding = 0;
      active = -1;
      shown = -1;
      ar_waiting = 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
    end else begin

      // address channel rules
      if (ar_waiting) begin
        check(axi_arvalid && {axi_araddr, axi_arid, axi_arlen} == ar_held,
              "AR changed or dropped before arready");
      end
      ar_waiting = axi_arvalid && !axi_arready;
      ar_held = {axi_araddr, axi_arid, axi_arlen};

      // data beat taken
      if (axi_rvalid && axi_rready) begin
        n = find(shown);
        r_beats++;
        if (n >= 0) begin
          if (bursts[n].plane == 0) begin
            refill_beats++;
          end
          bursts[n].sent++;
          if (bursts[n].sent == bursts[n].beats) begin
            bursts.delete(n);
            if (active == shown) begin
              active = -1;
            end
            if (bursts.size() == 0) begin
              outstanding_change = cycle;
            end
          end else if (!interleave) begin
            active = shown;
          end
        end
        outstanding = bursts.size();
        shown = -1;
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
        next_beat = cycle + longint'(axi_gap);
      end

      // address taken
      if (axi_arvalid && axi_arready) begin
        accept_request(axi_araddr, int'(axi_arid), int'(axi_arlen));
      end
      axi_arready <= !chance(ar_stall_pct);

      // next data beat
      if (shown < 0 && cycle >= next_beat && !chance(r_stall_pct)) begin
        n = choose();
        if (n >= 0) begin
          shown = bursts[n].serial;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(bursts[n].id);
          axi_rdata <= beat_data(bursts[n].address + 40'(32 * bursts[n].sent));
          axi_rlast <= bursts[n].sent + 1 == bursts[n].beats;
          axi_rresp <= inject_error ? 2'b10 : 2'b00;
          inject_error = 1'b0;
        end
      end
    end
  end

endmodule
