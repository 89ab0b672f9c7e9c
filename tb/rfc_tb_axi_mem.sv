// AXI memory model and checker

`timescale 1ns/1ps

module rfc_tb_axi_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  import rfc_tb_ref_pkg::*;
  import rfc_tb_sb_pkg::*;

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          beats;
    int          done;
    int          serial;
    logic [1:0]  resp;
  } write_burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [5:0]   id;
    int           serial;
    logic [1:0]   resp;
    longint       due;
  } response_t;

  typedef struct {
    int           serial;
    logic [35:0]  beat;
    logic [127:0] data;
    logic [15:0]  strb;
  } commit_t;

  typedef struct {
    logic [5:0]   id;
    int           serial;
    int           beats;
    int           next;
    logic [1:0]   resp;
    longint       due;
  } read_burst_t;

  write_burst_t aw_queue [$];
  write_beat_t w_queue [$];
  response_t b_queue [$];
  commit_t commits [$];
  read_burst_t r_queue [$];
  logic [127:0] read_data [longint];
  int serial = 0;
  int unsigned random_state = 32'h2545_F491;
  int high_cycles = 0;
  int low_cycles = 0;
  int r_active = -1;
  int b_serial = 0;
  int r_serial = 0;

  // Previous cycle, for the hold rules
  logic aw_waiting = 0;
  logic w_waiting = 0;
  logic ar_waiting = 0;
  logic [65:0] aw_held = '0;
  logic [145:0] w_held = '0;
  logic [65:0] ar_held = '0;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 0;
  end

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'((random_state & 32'h7FFF_FFFF) % limit);
  endfunction

  function automatic longint latency(input bit fill);
    return clk_count + axi_latency_min + random_below(axi_latency_max - axi_latency_min + 1) +
           (fill ? axi_fill_extra : 0);
  endfunction

  function automatic logic [1:0] worst(input logic [1:0] a, input logic [1:0] b);
    if (a == RESP_DECERR || b == RESP_DECERR) return RESP_DECERR;
    if (a == RESP_SLVERR || b == RESP_SLVERR) return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // Check one write address against the burst table
  function automatic void check_aw();
    int beats;
    beats = int'(axi_awlen) + 1;
    if (axi_awburst != 2'b01) fail($sformatf("AW burst %b at %h", axi_awburst, axi_awaddr));
    if (axi_awcache != 4'b0011) fail($sformatf("AW cache %b at %h", axi_awcache, axi_awaddr));
    if (axi_awprot != 3'b000) fail($sformatf("AW prot %b at %h", axi_awprot, axi_awaddr));
    if (axi_awid == 6'd0) begin
      if (axi_awsize != 3'd4) fail($sformatf("payload AW size %0d at %h", axi_awsize, axi_awaddr));
      if (axi_awlen > 8'd15) fail($sformatf("payload AW len %0d at %h", axi_awlen, axi_awaddr));
      if (axi_awaddr[3:0] != 4'd0) fail($sformatf("payload AW address %h not on a beat", axi_awaddr));
      if (int'(axi_awaddr[11:0]) + 16 * beats > 4096) fail($sformatf("payload AW at %h len %0d crosses 4 KB", axi_awaddr, axi_awlen));
    end else if (axi_awid == 6'd1) begin
      if (axi_awsize != 3'd3) fail($sformatf("write-back AW size %0d at %h", axi_awsize, axi_awaddr));
      if (axi_awlen != 8'd0) fail($sformatf("write-back AW len %0d at %h", axi_awlen, axi_awaddr));
      if (axi_awaddr[2:0] != 3'd0) fail($sformatf("write-back AW address %h not on a header", axi_awaddr));
      writeback_aw_keys.push_back(axi_awaddr[39:3]);
      writeback_aw_cycles.push_back(clk_count);
    end else begin
      fail($sformatf("AW with ID %0d at %h", axi_awid, axi_awaddr));
    end
  endfunction

  // Check one write beat against what the compressor port made due
  function automatic void check_w(input write_burst_t burst, input write_beat_t beat, input logic [39:0] address);
    logic [35:0] index;
    logic [36:0] key;
    logic [63:0] header;
    region_t region;
    index = address[39:4];
    if (beat.last != (burst.done == burst.beats - 1))
      fail($sformatf("W last %0b on beat %0d of %0d at %h", beat.last, burst.done, burst.beats, address));
    if (burst.id == 6'd0) begin
      if (beat.strb != 16'hFFFF) fail($sformatf("payload W strobes %h at %h", beat.strb, address));
      if (!payload_expect.exists(index)) fail($sformatf("payload W to %h, which holds no coded unit", address));
      else if (payload_expect[index] != beat.data)
        fail($sformatf("payload W at %h: %h, expected %h", address, beat.data, payload_expect[index]));
    end else if (burst.id == 6'd1) begin
      key = address[39:3];
      header = key[0] ? beat.data[127:64] : beat.data[63:0];
      if (beat.strb != (key[0] ? 16'hFF00 : 16'h00FF)) fail($sformatf("write-back W strobes %h at %h", beat.strb, address));
      writeback_seen++;
      writeback_keys.push_back(key);
      if (!regions.exists(key)) begin
        fail($sformatf("write-back to %h, which is no region's header", address));
        return;
      end
      region = regions[key];

      // A flush may still write back the header that a new compression of the region replaced
      if (header == region.previous && header != region.header) return;
      if (region.failed) fail($sformatf("write-back of the header at %h, whose payload write failed", address));
      if (header != region.header)
        fail($sformatf("write-back at %h: %h, expected %h", address, header, region.header));

      // Require the payload in memory before its header
      for (int b = 0; b < region.beats; b++) begin
        if (!memory.exists(region.first_beat + 36'(b)) ||
            memory[region.first_beat + 36'(b)] != payload_expect[region.first_beat + 36'(b)]) begin
          fail($sformatf("write-back at %h before its payload beat %h was written", address,
                         {region.first_beat + 36'(b), 4'h0}));
          break;
        end
      end
    end
  endfunction

  // Check one read address
  function automatic void check_ar();
    int beats;
    logic [35:0] first;
    beats = int'(axi_arlen) + 1;
    if (axi_arburst != 2'b01) fail($sformatf("AR burst %b at %h", axi_arburst, axi_araddr));
    if (axi_arcache != 4'b0011) fail($sformatf("AR cache %b at %h", axi_arcache, axi_araddr));
    if (axi_arprot != 3'b000) fail($sformatf("AR prot %b at %h", axi_arprot, axi_araddr));
    if (axi_arid >= 6'd32 && axi_arid <= 6'd39) begin
      if (axi_arsize != 3'd3) fail($sformatf("fill AR size %0d at %h", axi_arsize, axi_araddr));
      if (axi_arlen != 8'd0) fail($sformatf("fill AR len %0d at %h", axi_arlen, axi_araddr));
      if (axi_araddr[2:0] != 3'd0) fail($sformatf("fill AR address %h not on a header", axi_araddr));
      fill_keys.push_back(axi_araddr[39:3]);
      fill_ids.push_back(axi_arid);
    end else if (axi_arid < 6'd32) begin
      if (axi_arsize != 3'd4) fail($sformatf("payload AR size %0d at %h", axi_arsize, axi_araddr));
      if (axi_arlen > 8'd4) fail($sformatf("payload AR len %0d at %h", axi_arlen, axi_araddr));
      if (axi_araddr[3:0] != 4'd0) fail($sformatf("payload AR address %h not on a beat", axi_araddr));
      if (int'(axi_araddr[11:0]) + 16 * beats > 4096) fail($sformatf("payload AR at %h len %0d crosses 4 KB", axi_araddr, axi_arlen));
      first = axi_araddr[39:4];
      if (!unit_first.exists(first)) begin
        fail($sformatf("payload AR at %h, where no unit starts", axi_araddr));
      end else begin
        for (int b = 0; b < beats; b++) begin
          if (!unit_first.exists(first + 36'(b)) || unit_first[first + 36'(b)] != unit_first[first] ||
              first + 36'(b) >= unit_first[first] + 36'(unit_count[first])) begin
            fail($sformatf("payload AR at %h len %0d reaches past its unit", axi_araddr, axi_arlen));
            break;
          end
        end
      end
    end else begin
      fail($sformatf("AR with ID %0d at %h", axi_arid, axi_araddr));
    end
  endfunction

  // Apply a finished write burst at its B response
  function automatic void write_response(input response_t response);
    logic [35:0] index;
    logic [127:0] word;
    logic [36:0] key;
    if (response.resp != RESP_OKAY) begin
      error_expect[ERR_WERR] = 1;
      irq_event();
    end
    for (int i = 0; i < commits.size(); ) begin
      if (commits[i].serial != response.serial) begin
        i++;
        continue;
      end
      index = commits[i].beat;
      if (response.resp == RESP_OKAY) begin
        word = memory.exists(index) ? memory[index] : '0;
        for (int b = 0; b < 16; b++) if (commits[i].strb[b]) word[8*b +: 8] = commits[i].data[8*b +: 8];
        memory[index] = word;
      end else if (response.id == 6'd0 && payload_fb.exists(index)) begin
        fb_werr_expect[payload_fb[index]] = 1;
        key = payload_region[index];
        if (regions.exists(key) && !regions[key].failed) begin
          regions[key].failed = 1;
          regions[key].unknown = 1;
          regions_installed--;
        end
      end else if (response.id == 6'd1) begin
        fb_werr_expect = 8'hFF;
      end
      commits.delete(i);
    end
  endfunction

  // Pick the oldest due response of some ID, in a random ID order when shuffling
  function automatic int pick_b();
    int choice;
    int count;
    bit older;
    choice = -1;
    count = 0;
    foreach (b_queue[i]) begin
      if (b_queue[i].due > clk_count) continue;
      if (axi_hold_writeback && b_queue[i].id == 6'd1) continue;
      if (axi_hold_payload && b_queue[i].id == 6'd0) continue;
      older = 0;
      for (int j = 0; j < i; j++) if (b_queue[j].id == b_queue[i].id) older = 1;
      if (older) continue;
      count++;
      if (choice < 0 || (axi_shuffle && random_below(count) == 0)) choice = i;
    end
    return choice;
  endfunction

  function automatic int pick_r();
    int choice;
    int count;
    bit older;
    choice = -1;
    if (r_active >= 0 && !axi_shuffle) begin
      foreach (r_queue[i]) if (r_queue[i].serial == r_active) choice = i;
      return choice;
    end
    count = 0;
    foreach (r_queue[i]) begin
      if (r_queue[i].due > clk_count) continue;
      older = 0;
      for (int j = 0; j < i; j++) if (r_queue[j].id == r_queue[i].id) older = 1;
      if (older) continue;
      count++;
      if (choice < 0 || (axi_shuffle && random_below(count) == 0)) choice = i;
    end
    return choice;
  endfunction

  always @(posedge clk) begin
    write_burst_t burst;
    write_beat_t beat;
    response_t response;
    read_burst_t read;
    logic [1:0] resp;
    logic [39:0] address;
    int pick;

    if (!rst_n) begin
      // Abandon everything, as the fabric endpoint does
      high_cycles = 0;
      low_cycles++;
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      commits.delete();
      r_queue.delete();
      read_data.delete();
      r_active = -1;
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      if (checks_on && low_cycles > 8 && (axi_awvalid || axi_wvalid || axi_arvalid))
        fail("AXI valid asserted while rst_n is low");
    end else begin
      low_cycles = 0;
      high_cycles++;

      if (checks_on && high_cycles > 4 && (axi_bready !== 1'b1 || axi_rready !== 1'b1))
        fail($sformatf("BREADY %b RREADY %b outside reset", axi_bready, axi_rready));

      // Hold rules on AW, W and AR
      if (checks_on && aw_waiting && (!axi_awvalid ||
          aw_held != {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot}))
        fail("AW valid or payload changed before AWREADY");
      if (checks_on && w_waiting && (!axi_wvalid || w_held != {axi_wdata, axi_wstrb, axi_wlast, 1'b1}))
        fail("W valid or payload changed before WREADY");
      if (checks_on && ar_waiting && (!axi_arvalid ||
          ar_held != {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot}))
        fail("AR valid or payload changed before ARREADY");
      aw_waiting <= axi_awvalid && !axi_awready;
      w_waiting <= axi_wvalid && !axi_wready;
      ar_waiting <= axi_arvalid && !axi_arready;
      aw_held <= {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
      w_held <= {axi_wdata, axi_wstrb, axi_wlast, 1'b1};
      ar_held <= {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot};

      // Responses that completed on this edge
      if (axi_bvalid && axi_bready) begin
        for (int i = 0; i < b_queue.size(); i++) begin
          if (b_queue[i].serial == b_serial) begin
            write_response(b_queue[i]);
            b_queue.delete(i);
            break;
          end
        end
      end
      if (axi_rvalid && axi_rready) begin
        for (int i = 0; i < r_queue.size(); i++) begin
          if (r_queue[i].serial == r_serial) begin
            if (r_queue[i].resp != RESP_OKAY && r_queue[i].next == 0) begin
              error_expect[ERR_RERR] = 1;
              irq_event();
            end
            r_queue[i].next++;
            r_active = r_serial;
            if (r_queue[i].next == r_queue[i].beats) begin
              r_queue.delete(i);
              r_active = -1;
            end
            break;
          end
        end
      end

      // Addresses and data taken on this edge
      if (axi_awvalid && axi_awready) begin
        check_aw();
        burst.id = axi_awid;
        burst.addr = axi_awaddr;
        burst.beats = int'(axi_awlen) + 1;
        burst.done = 0;
        burst.serial = serial++;
        burst.resp = RESP_OKAY;
        aw_queue.push_back(burst);
      end
      if (axi_wvalid && axi_wready) begin
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beat.last = axi_wlast;
        w_queue.push_back(beat);
      end

      // Pair write data with addresses in AW order
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        burst = aw_queue[0];
        beat = w_queue.pop_front();
        address = burst.addr + 40'(16 * burst.done);
        if (burst.id == 6'd1) address = burst.addr;
        check_w(burst, beat, address);
        if (write_error.exists(address[39:4])) burst.resp = worst(burst.resp, write_error[address[39:4]]);
        commits.push_back('{serial: burst.serial, beat: address[39:4], data: beat.data, strb: beat.strb});
        burst.done++;
        aw_queue[0] = burst;
        if (burst.done == burst.beats) begin
          response.id = burst.id;
          response.serial = burst.serial;
          response.resp = burst.resp;
          response.due = latency(0);
          b_queue.push_back(response);
          void'(aw_queue.pop_front());
        end
      end

      if (axi_arvalid && axi_arready) begin
        check_ar();
        read.id = axi_arid;
        read.serial = serial++;
        read.beats = int'(axi_arlen) + 1;
        read.next = 0;
        read.resp = RESP_OKAY;
        read.due = latency(axi_arid >= 6'd32);
        for (int b = 0; b < read.beats; b++) begin
          address = axi_araddr + 40'(16 * b);
          if (axi_arsize == 3'd3) address = axi_araddr;
          read_data[longint'(read.serial) * 8 + b] = memory.exists(address[39:4]) ? memory[address[39:4]] : '0;
          if (read_error.exists(address[39:4])) read.resp = worst(read.resp, read_error[address[39:4]]);
        end
        r_queue.push_back(read);
      end

      // Drive B and R, holding each until taken
      if (!axi_bvalid || axi_bready) begin
        pick = pick_b();
        if (pick >= 0) begin
          axi_bvalid <= 1;
          axi_bid <= b_queue[pick].id;
          axi_bresp <= b_queue[pick].resp;
          b_serial <= b_queue[pick].serial;
        end else begin
          axi_bvalid <= 0;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        pick = pick_r();
        if (pick >= 0) begin
          read = r_queue[pick];
          axi_rvalid <= 1;
          axi_rid <= read.id;
          axi_rdata <= read_data[longint'(read.serial) * 8 + read.next];
          axi_rresp <= read.resp;
          axi_rlast <= (read.next == read.beats - 1);
          r_serial <= read.serial;
        end else begin
          axi_rvalid <= 0;
        end
      end

      // Back-pressure on the request channels
      axi_awready <= random_below(100) < axi_aw_ready_pct;
      axi_wready <= random_below(100) < axi_w_ready_pct;
      axi_arready <= random_below(100) < axi_ar_ready_pct;
    end
  end

endmodule
