// Payload address wrap at 2^24 beats

`timescale 1ns/1ps

// AXI memory that keeps every write and logs the payload bursts of both channels. The locked memory model
// is not used, because it checks each header write-back against payload beats laid out linearly from the
// pointer, which fails a region that wraps at 2^24 however the design addresses it.
module wrap_tb_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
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
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int LATENCY = 6;

  typedef struct {
    logic [5:0]  id;
    logic [39:0] addr;
    int          len;
    int          size;
    int          done;
    longint      due;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } beat_t;

  logic [127:0] contents [logic [35:0]];
  burst_t aw_queue [$];
  beat_t w_queue [$];
  burst_t b_queue [$];
  burst_t r_queue [$];
  burst_t aw_log [$];
  burst_t ar_log [$];
  int wlast_errors = 0;
  longint cycle = 0;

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

  function automatic logic [39:0] beat_address(input burst_t burst, input int index);
    return (burst.size == 4) ? burst.addr + 40'(16 * index) : burst.addr;
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    beat_t beat;
    logic [39:0] address;
    logic [127:0] word;

    cycle++;
    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
    end else begin
      // Take addresses and data
      if (axi_awvalid && axi_awready) begin
        burst = '{id: axi_awid, addr: axi_awaddr, len: int'(axi_awlen), size: int'(axi_awsize), done: 0, due: 0};
        aw_queue.push_back(burst);
        if (axi_awid == 6'd0) aw_log.push_back(burst);
      end
      if (axi_wvalid && axi_wready) w_queue.push_back('{data: axi_wdata, strb: axi_wstrb, last: axi_wlast});
      if (axi_arvalid && axi_arready) begin
        burst = '{id: axi_arid, addr: axi_araddr, len: int'(axi_arlen), size: int'(axi_arsize), done: 0,
                  due: cycle + LATENCY};
        r_queue.push_back(burst);
        if (axi_arid < 6'd32) ar_log.push_back(burst);
      end

      // Store write data in address order
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        burst = aw_queue[0];
        beat = w_queue.pop_front();
        address = beat_address(burst, burst.done);
        word = contents.exists(address[39:4]) ? contents[address[39:4]] : '0;
        for (int b = 0; b < 16; b++) if (beat.strb[b]) word[8 * b +: 8] = beat.data[8 * b +: 8];
        contents[address[39:4]] = word;
        if (beat.last != (burst.done == burst.len)) wlast_errors++;
        burst.done++;
        aw_queue[0] = burst;
        if (burst.done > burst.len) begin
          burst.due = cycle + LATENCY;
          b_queue.push_back(burst);
          void'(aw_queue.pop_front());
        end
      end

      // Answer in order, holding each response until taken
      if (!axi_bvalid || axi_bready) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
          burst = b_queue.pop_front();
          axi_bvalid <= 1;
          axi_bid <= burst.id;
          axi_bresp <= 2'b00;
        end else begin
          axi_bvalid <= 0;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
          burst = r_queue[0];
          address = beat_address(burst, burst.done);
          axi_rvalid <= 1;
          axi_rid <= burst.id;
          axi_rdata <= contents.exists(address[39:4]) ? contents[address[39:4]] : '0;
          axi_rresp <= 2'b00;
          axi_rlast <= (burst.done == burst.len);
          burst.done++;
          if (burst.done > burst.len) void'(r_queue.pop_front());
          else r_queue[0] = burst;
        end else begin
          axi_rvalid <= 0;
        end
      end

      axi_awready <= 1;
      axi_wready <= 1;
      axi_arready <= 1;
    end
  end

endmodule

module wrap_tb #(
  parameter int LANES = 2
);

  import rfc_tb_ref_pkg::*;
  import rfc_tb_sb_pkg::*;

  localparam int POINTER_SPAN = 1 << 24;
  localparam int TRIALS = 2;

  // Clocks and resets
  real period_ns = 0.8889;
  realtime clk_high = 0.444;
  realtime clk_low = 0.445;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic div_sync = 0;
  logic hrst_n;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic checks_on = 0;

  logic [1:0] tb_phase = 2'd0;
  logic phase_known = 0;
  bit sync_request = 0;
  logic [1:0] phase_next;
  logic div2_edge;
  logic div4_edge;
  logic [1:0] div_phase;

  // Ports
  logic         comp_valid;
  logic         comp_ready;
  logic [159:0] comp_data;
  logic         comp_plane;
  logic         comp_sof;
  logic [2:0]   comp_fb;
  logic         fetch_req_valid;
  logic         fetch_req_ready;
  logic [13:0]  fetch_req_x;
  logic [13:0]  fetch_req_y;
  logic [4:0]   fetch_req_width;
  logic [4:0]   fetch_req_height;
  logic         fetch_req_plane;
  logic [2:0]   fetch_req_fb;
  logic [7:0]   fetch_req_tag;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_ready;
  logic [255:0] fetch_rsp_data;
  logic         fetch_rsp_last;
  logic [7:0]   fetch_rsp_tag;
  logic         fetch_rsp_error;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  rfc #(.LANES(LANES)) dut (.*);

  wrap_tb_memory u_memory (.*);
  rfc_tb_ahb u_ahb (.*);
  rfc_tb_comp u_comp (.*);
  rfc_tb_fetch u_fetch (.*);

  // Root clock from +period_ns, rounded to whole picoseconds
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    #0.707;
    forever begin
      hclk = 1;
      #1.25;
      hclk = 0;
      #1.25;
    end
  end

  // Follow the phase counter, which a root edge sampling div_sync sets to 3
  assign phase_next = div_sync ? 2'd3 : tb_phase + 2'd1;
  assign div2_edge = phase_known && !phase_next[0];
  assign div4_edge = phase_known && (phase_next == 2'd0);

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    if (div_sync) begin
      tb_phase <= 2'd3;
      phase_known <= 1;
    end else begin
      tb_phase <= tb_phase + 2'd1;
    end
    div_sync <= sync_request;
    sync_request = 0;
  end

  // Verdict
  int failures = 0;
  string step = "start";

  function automatic void report_fail(input string message);
    failures++;
    if (failures <= 60) $display("TEST FAIL: %s: %s", step, message);
  endfunction

  function automatic void progress(input string message);
    $display("wrap_tb [%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    step = "end";
    if (fail_count > 0) report_fail($sformatf("%0d scoreboard checks failed, listed as BENCH FAIL above", fail_count));
    if (u_memory.wlast_errors > 0) report_fail($sformatf("%0d write beats with WLAST misplaced", u_memory.wlast_errors));
    if (failures == 0) begin
      $display("wrap_tb: all checks passed");
      $display("TEST PASS");
    end else begin
      $display("wrap_tb: %0d checks failed", failures);
    end
    $finish(0);
  endtask

  initial begin
    #(150000.0);
    report_fail("watchdog: the run is still going after 150 us");
    finish_run();
  end

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Register access through the locked AHB master
  task automatic ahb_run(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] rdata);
    int target;
    target = ahb_done + ahb_queue.size() + 1;
    ahb_queue.push_back('{write: write, addr: address, data: data, size: 3'b010, response: -1, check_data: 0,
                          expected: '0, label: ""});
    while (ahb_done < target) @(posedge hclk);
    rdata = ahb_rdata;
    if (ahb_resp != 0) report_fail($sformatf("AHB %s at %h ended with response %0d", write ? "write" : "read",
                                             address, ahb_resp));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    ahb_run(1, address, data, rdata);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_run(0, address, '0, data);
  endtask

  // Poll a register until the masked bits match
  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(address, data);
      polls++;
    end while ((data & mask) != value && polls < limit);
    if ((data & mask) != value) report_fail($sformatf("%s: register %h reads %h after %0d polls", what, address, data, polls));
  endtask

  // Both resets, with a div_sync pulse inside, as the locked bench starts
  task automatic start_up();
    progress("both resets from time 0");
    clk_wait(8);
    sync_request = 1;
    clk_wait(12);
    checks_on = 1;
    clk_wait(11);
    hreset_hold = 0;
    @(posedge clk);
    #(clk_high / 2.0);
    rst_n = 1;
    rst_low = 0;
    rst_rise_time = $realtime;
    while (!hrst_n) @(posedge hclk);
    #25.0;
    poll(REG_STATUS, 32'h1, 32'h0, 200, "STATUS.INIT after reset");
  endtask

  // Trial choices
  int unsigned seed = 32'h1F12_3A5D;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // Unit contents from short coded units up to raw ones
  function automatic unit_t make_unit(input int style, input int fb, input int plane, input int rx, input int ry,
                                      input int index);
    unit_t unit;
    int value;
    int column;
    int row;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 16; i++) begin
        column = 16 * rx + i;
        row = 16 * ry + 4 * index + r;
        case (style)
          0: value = 180 + 3 * column + 2 * row + 41 * fb + 97 * plane;
          1: value = 300 + 5 * column - 3 * row + int'(random_word() % (1 << (random_word() % 6)));
          2: value = 512 + int'(random_word() % 96) - 48;
          default: value = int'(random_word());
        endcase
        unit[10 * (16 * r + i) +: 10] = 10'(value & 1023);
      end
    end
    return unit;
  endfunction

  task automatic queue_frame(input int fb, input int plane);
    row_request_t request;
    unit_t units [4];
    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
      for (int rx = 0; rx < frame_width; rx++) begin
        for (int k = 0; k < 4; k++) units[k] = make_unit(random_range(0, 3), fb, plane, rx, ry, k);
        for (int r = 0; r < 16; r++) begin
          request.data = units[r / 4][160 * (r % 4) +: 160];
          request.plane = plane[0];
          request.sof = (rx == 0 && ry == 0 && r == 0);
          request.fb = 3'(fb);
          comp_queue.push_back(request);
        end
      end
    end
  endtask

  // Where each payload beat belongs under the wrap rule
  typedef struct {
    int fb;
    int plane;
    int rx;
    int ry;
    logic [63:0] header;
    int beats;
    bit straddles;
  } region_info_t;

  typedef struct {
    int region;
    int unit;
    int index;
  } owner_t;

  region_info_t region_table [$];
  owner_t owner [logic [35:0]];
  int region_slot [int unsigned];

  function automatic int unsigned slot_key(input int fb, input int plane, input int rx, input int ry);
    return {3'(fb), 1'(plane), 14'(ry), 14'(rx)};
  endfunction

  function automatic logic [39:0] wrapped_beat(input int fb, input int pointer, input int j);
    return payload_address(pay_base[fb], (pointer + j) % POINTER_SPAN);
  endfunction

  // Code each region again from its samples and lay out its beats by the wrap rule. The scoreboard's own
  // payload map places the beats of one unit linearly from the unit's start, so it is not used here.
  logic [127:0] payload_data [logic [35:0]];

  task automatic map_frame(input int fb, input int plane, input int start);
    region_info_t info;
    logic [39:0] address;
    unit_t unit;
    code_t code;
    int len [4];
    int offset;
    int pointer;
    pointer = start;
    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
      for (int rx = 0; rx < frame_width; rx++) begin
        info.fb = fb;
        info.plane = plane;
        info.rx = rx;
        info.ry = ry;
        offset = 0;
        for (int u = 0; u < 4; u++) begin
          for (int r = 0; r < 4; r++)
            for (int i = 0; i < 16; i++)
              unit[10 * (16 * r + i) +: 10] = image_sample(fb, plane, 16 * ry + 4 * u + r, 16 * rx + i);
          code = code_unit(unit);
          len[u] = int'(code.len);
          for (int b = 0; b < unit_beats(len[u]); b++) begin
            address = wrapped_beat(fb, pointer, offset + b);
            if (owner.exists(address[39:4])) report_fail($sformatf("bench layout: beat %h is claimed twice", address));
            owner[address[39:4]] = '{region: region_table.size(), unit: u, index: b};
            payload_data[address[39:4]] = code.bits[128 * b +: 128];
          end
          offset += unit_beats(len[u]);
        end
        info.header = make_header(24'(pointer), len[0], len[1], len[2], len[3]);
        info.beats = offset;
        info.straddles = pointer + offset > POINTER_SPAN;
        region_slot[slot_key(fb, plane, rx, ry)] = region_table.size();
        region_table.push_back(info);
        pointer = (pointer + offset) % POINTER_SPAN;
      end
    end
  endtask

  function automatic string region_name(input int slot);
    return $sformatf("%s fb %0d region (%0d,%0d)", region_table[slot].plane ? "chroma" : "luma",
                     region_table[slot].fb, region_table[slot].rx, region_table[slot].ry);
  endfunction

  // Compare the written headers and payload beats with the reference model
  task automatic check_written(input int first_slot);
    logic [36:0] key;
    logic [63:0] header;
    logic [39:0] address;
    int offset;
    int missing;
    int wrong;
    for (int s = first_slot; s < region_table.size(); s++) begin
      key = region_key(region_table[s].fb, region_table[s].plane, region_table[s].rx, region_table[s].ry);
      header = u_memory.contents.exists(key[36:1]) ?
               (key[0] ? u_memory.contents[key[36:1]][127:64] : u_memory.contents[key[36:1]][63:0]) : 64'd0;
      if (header != region_table[s].header)
        report_fail($sformatf("%s: header at %h holds %h, expected %h", region_name(s), {key, 3'b000}, header,
                              region_table[s].header));
      missing = 0;
      wrong = 0;
      for (int j = 0; j < region_table[s].beats; j++) begin
        address = wrapped_beat(region_table[s].fb, int'(region_table[s].header[23:0]), j);
        if (!u_memory.contents.exists(address[39:4])) begin
          if (missing == 0) report_fail($sformatf("%s: payload beat %0d at %h was never written", region_name(s), j, address));
          missing++;
        end else if (u_memory.contents[address[39:4]] != payload_data[address[39:4]]) begin
          if (wrong == 0) report_fail($sformatf("%s: payload beat %0d at %h holds %h, expected %h", region_name(s), j,
                                                address, u_memory.contents[address[39:4]], payload_data[address[39:4]]));
          wrong++;
        end
      end
    end
  endtask

  // Every payload write stays inside 4 KB and lies on beats of some region
  int aw_checked = 0;

  task automatic check_write_bursts();
    logic [39:0] address;
    while (aw_checked < u_memory.aw_log.size()) begin
      if (int'(u_memory.aw_log[aw_checked].addr[11:0]) + 16 * (u_memory.aw_log[aw_checked].len + 1) > 4096)
        report_fail($sformatf("payload AW at %h len %0d crosses 4 KB", u_memory.aw_log[aw_checked].addr,
                              u_memory.aw_log[aw_checked].len));
      for (int b = 0; b <= u_memory.aw_log[aw_checked].len; b++) begin
        address = u_memory.aw_log[aw_checked].addr + 40'(16 * b);
        if (!owner.exists(address[39:4])) begin
          report_fail($sformatf("payload AW at %h len %0d: beat %h belongs to no region", u_memory.aw_log[aw_checked].addr,
                                u_memory.aw_log[aw_checked].len, address));
          break;
        end
      end
      aw_checked++;
    end
  endtask

  // List the bursts on both channels that touch a region
  function automatic bit burst_touches(input logic [39:0] address, input int len, input int slot);
    logic [39:0] beat;
    for (int b = 0; b <= len; b++) begin
      beat = address + 40'(16 * b);
      if (owner.exists(beat[39:4]) && owner[beat[39:4]].region == slot) return 1;
    end
    return 0;
  endfunction

  function automatic bit burst_strays(input logic [39:0] address, input int len);
    logic [39:0] beat;
    for (int b = 0; b <= len; b++) begin
      beat = address + 40'(16 * b);
      if (!owner.exists(beat[39:4])) return 1;
    end
    return 0;
  endfunction

  function automatic bit burst_touches_straddler(input logic [39:0] address, input int len);
    logic [39:0] beat;
    for (int b = 0; b <= len; b++) begin
      beat = address + 40'(16 * b);
      if (owner.exists(beat[39:4]) && region_table[owner[beat[39:4]].region].straddles) return 1;
    end
    return 0;
  endfunction

  function automatic string wrap_place(input int slot);
    int offset;
    int beats;
    offset = POINTER_SPAN - int'(region_table[slot].header[23:0]);
    for (int u = 0; u < 4; u++) begin
      if (offset == 0) return $sformatf("between units %0d and %0d", u - 1, u);
      beats = unit_beats(header_len(region_table[slot].header, u));
      if (offset < beats) return $sformatf("inside unit %0d, after %0d of its %0d beats", u, offset, beats);
      offset -= beats;
    end
    return "after the region";
  endfunction

  task automatic show_writes(input int slot);
    foreach (u_memory.aw_log[n])
      if (burst_touches(u_memory.aw_log[n].addr, u_memory.aw_log[n].len, slot))
        progress($sformatf("  %s written by AW at %h len %0d", region_name(slot), u_memory.aw_log[n].addr,
                           u_memory.aw_log[n].len));
  endtask

  // Regions that the current fetch covers, for judging its payload reads
  bit fetch_covers [int];
  string fetch_label = "";
  int reads_first = 0;

  always @(posedge clk) begin
    logic [39:0] beat;
    owner_t first;
    owner_t here;
    if (rst_n && checks_on && axi_arvalid && axi_arready && axi_arid < 6'd32) begin
      if (int'(axi_araddr[11:0]) + 16 * (int'(axi_arlen) + 1) > 4096)
        report_fail($sformatf("%s: payload AR at %h len %0d crosses 4 KB", fetch_label, axi_araddr, axi_arlen));
      for (int b = 0; b <= int'(axi_arlen); b++) begin
        beat = axi_araddr + 40'(16 * b);
        if (!owner.exists(beat[39:4])) begin
          report_fail($sformatf("%s: payload AR at %h len %0d reads beat %h, which the AW side never wrote for any region",
                                fetch_label, axi_araddr, axi_arlen, beat));
          break;
        end
        here = owner[beat[39:4]];
        if (b == 0) first = here;
        if (!fetch_covers.exists(here.region)) begin
          report_fail($sformatf("%s: payload AR at %h len %0d reads beat %h of %s, which the fetch does not cover",
                                fetch_label, axi_araddr, axi_arlen, beat, region_name(here.region)));
          break;
        end
        if (here.region != first.region || here.unit != first.unit || here.index != first.index + b) begin
          report_fail($sformatf("%s: payload AR at %h len %0d runs from unit %0d beat %0d of %s into unit %0d beat %0d of %s",
                                fetch_label, axi_araddr, axi_arlen, first.unit, first.index, region_name(first.region),
                                here.unit, here.index, region_name(here.region)));
          break;
        end
        if (!u_memory.contents.exists(beat[39:4])) begin
          report_fail($sformatf("%s: payload AR at %h len %0d reads beat %h, not yet written", fetch_label, axi_araddr,
                                axi_arlen, beat));
          break;
        end
      end
    end
  end

  // Response beats as the fetch port hands them over
  logic [255:0] rsp_data [$];
  bit rsp_error [$];

  always @(posedge clk) begin
    if (div2_edge && rst_n && fetch_rsp_valid && fetch_rsp_ready) begin
      rsp_data.push_back(fetch_rsp_data);
      rsp_error.push_back(fetch_rsp_error);
    end
  end

  // Fetch one block and compare its beats with the compressed samples
  int next_tag = 5;

  task automatic fetch_check(input int x, input int y, input int width, input int height, input int plane,
                             input int fb);
    int target;
    int cycles;
    int per_row;
    int beats;
    int row;
    int column;
    int errors;
    int wrong;
    int column_low;
    int column_high;
    int reads_before;
    logic [15:0] got;
    logic [15:0] expected;
    string first_wrong;
    bit straddled;
    logic [39:0] read_address;
    int read_len;

    fetch_label = $sformatf("fetch %s fb %0d x %0d y %0d %0dx%0d", plane ? "chroma" : "luma", fb, x, y, width, height);
    fetch_covers.delete();
    column_low = plane_width(frame_width);
    column_high = -1;
    for (int c = 0; c < width; c++) begin
      column = clamp_column(x + c, plane, plane_width(frame_width));
      column_low = min_int(column_low, column);
      column_high = max_int(column_high, column);
    end
    for (int rx = column_low / 16; rx <= column_high / 16; rx++)
      for (int ry = clamp_row(y, plane_height(frame_height, plane)) / 16;
           ry <= clamp_row(y + height - 1, plane_height(frame_height, plane)) / 16; ry++)
        fetch_covers[region_slot[slot_key(fb, plane, rx, ry)]] = 1;

    // Run the fetch alone, so that every payload read in the window is its own
    rsp_data.delete();
    rsp_error.delete();
    reads_before = u_memory.ar_log.size();
    target = fetch_total_done + 1;
    fetch_queue.push_back('{x: x, y: y, width: width, height: height, plane: plane, fb: fb, tag: next_tag});
    next_tag = (next_tag * 29 + 3) & 255;
    cycles = 0;
    while (fetch_total_done < target && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    if (fetch_total_done < target) begin
      report_fail($sformatf("%s: no complete response in 4000 CLK cycles (%0d beats)", fetch_label, rsp_data.size()));
      return;
    end
    clk_wait(2);

    per_row = (width > 16) ? 2 : 1;
    beats = height * per_row;
    if (rsp_data.size() != beats) report_fail($sformatf("%s: %0d beats, expected %0d", fetch_label, rsp_data.size(), beats));
    errors = 0;
    wrong = 0;
    first_wrong = "";
    for (int j = 0; j < rsp_data.size() && j < beats; j++) begin
      if (rsp_error[j]) errors++;
      row = clamp_row(y + j / per_row, plane_height(frame_height, plane));
      for (int i = 0; i < 16; i++) begin
        got = rsp_data[j][16 * i +: 16];
        expected = 16'd0;
        if (16 * (j % per_row) + i < width) begin
          column = clamp_column(x + 16 * (j % per_row) + i, plane, plane_width(frame_width));
          expected = {6'd0, image_sample(fb, plane, row, column)};
        end
        if (got != expected) begin
          if (wrong == 0) first_wrong = $sformatf("sample (%0d, %0d) is %h, expected %h", column, row, got, expected);
          wrong++;
        end
      end
    end
    if (errors > 0) report_fail($sformatf("%s: fetch_rsp_error set on %0d of %0d beats", fetch_label, errors, beats));
    if (wrong > 0) report_fail($sformatf("%s: %0d samples differ from the compressed ones, first %s", fetch_label, wrong,
                                         first_wrong));

    // Show the reads of the straddling region and any stray ones
    straddled = 0;
    foreach (fetch_covers[s]) if (region_table[s].straddles) straddled = 1;
    for (int n = reads_before; n < u_memory.ar_log.size(); n++) begin
      read_address = u_memory.ar_log[n].addr;
      read_len = u_memory.ar_log[n].len;
      if (straddled && (burst_strays(read_address, read_len) || burst_touches_straddler(read_address, read_len)))
        progress($sformatf("  %s read by AR at %h len %0d", fetch_label, read_address, read_len));
    end
  endtask

  // One frame buffer pair with the chroma pointer starting k beats below 2^24
  task automatic run_trial(input int trial, input int k, input int width, input int chroma_rows, input int odd_height,
                           input int chroma_fb, input int luma_fb, input logic [27:0] chroma_base,
                           input logic [27:0] luma_base);
    int height;
    int chroma_hdr_index;
    int first_slot;
    int straddler;
    int total;
    int failures_before;

    failures_before = failures;
    height = 2 * chroma_rows - odd_height;
    chroma_hdr_index = random_range(height * width, 4000);
    step = $sformatf("trial %0d", trial);
    progress($sformatf("trial %0d: CHROMA_PAY 2^24-%0d, chroma %0dx%0d regions in fb %0d at PAY_BASE %h, luma %0dx%0d in fb %0d at %h",
                       trial, k, width, chroma_rows, chroma_fb, chroma_base, width, height, luma_fb, luma_base));

    // Configure while idle
    reg_write(REG_CTRL, 32'h0);
    poll(REG_STATUS, 32'hC, 32'hC, 100, "idle before configuring");
    reg_write(REG_FRAME, {6'd0, 10'(height), 6'd0, 10'(width)});
    reg_write(REG_CHROMA_HDR, 32'(chroma_hdr_index));
    reg_write(REG_CHROMA_PAY, 32'(POINTER_SPAN - k));
    reg_write(REG_HDR_BASE0 + 12'(4 * chroma_fb), 32'(28'h2b3c5 + 28'(trial * 16 + chroma_fb)));
    reg_write(REG_HDR_BASE0 + 12'(4 * luma_fb), 32'(28'h61e07 + 28'(trial * 16 + luma_fb)));
    reg_write(REG_PAY_BASE0 + 12'(4 * chroma_fb), 32'(chroma_base));
    reg_write(REG_PAY_BASE0 + 12'(4 * luma_fb), 32'(luma_base));
    reg_write(REG_CNT_REGIONS, 32'h0);
    reg_write(REG_CTRL, 32'h3);

    // Compress both planes and flush
    step = $sformatf("trial %0d compress", trial);
    queue_frame(chroma_fb, 1);
    queue_frame(luma_fb, 0);
    total = comp_queue.size() / 16;
    while (comp_queue.size() > 0 || comp_valid) @(posedge clk);
    poll(REG_CNT_REGIONS, 32'hFFFF_FFFF, 32'(total), 200, "headers installed");
    reg_write(REG_FLUSH, 32'h1);
    poll(REG_FLUSH, 32'h1, 32'h0, 400, "flush");
    progress($sformatf("trial %0d: %0d regions compressed and flushed", trial, total));

    // Lay out the expected beats and check the write side
    step = $sformatf("trial %0d write side", trial);
    first_slot = region_table.size();
    map_frame(chroma_fb, 1, POINTER_SPAN - k);
    map_frame(luma_fb, 0, 0);
    straddler = -1;
    for (int s = first_slot; s < region_table.size(); s++) if (region_table[s].straddles) straddler = s;
    if (straddler < 0) report_fail("no chroma region passes pointer 2^24, so the case is not exercised");
    else begin
      progress($sformatf("trial %0d: %s holds pointers %h to %h, %0d beats", trial, region_name(straddler),
                         region_table[straddler].header[23:0], 24'(int'(region_table[straddler].header[23:0]) +
                         region_table[straddler].beats - 1), region_table[straddler].beats));
      show_writes(straddler);
      progress($sformatf("trial %0d: pointer 2^24 falls %s", trial, wrap_place(straddler)));
    end
    check_written(first_slot);
    check_write_bursts();

    // Fetch every region at its origin, chroma first, then a block across the straddling region
    step = $sformatf("trial %0d fetch", trial);
    for (int s = first_slot; s < region_table.size(); s++)
      fetch_check(16 * region_table[s].rx, 16 * region_table[s].ry, 16, 16, region_table[s].plane, region_table[s].fb);
    if (straddler >= 0)
      fetch_check(16 * region_table[straddler].rx + 9, 16 * region_table[straddler].ry + 5, 19 + 2 * (trial % 3),
                  17 + trial % 5, 1, chroma_fb);
    fetch_check(16 * (width - 1) - 7, 16 * (height - 1) - 3, 21, 13, 0, luma_fb);
    progress($sformatf("trial %0d: %0d fetches done, %0d checks failed", trial, region_table.size() - first_slot + 2,
                       failures - failures_before));
  endtask

  // Runs differ in k, frame size and bases by lane count and period
  initial begin
    real period;
    int variant;
    int k;
    int width;
    int chroma_rows;
    logic [27:0] chroma_base;
    logic [27:0] luma_base;

    lanes = LANES;
    comp_gap_pct = 0;
    fetch_gap_pct = 0;
    rsp_ready_pct = 100;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.8889;
    variant = 2 * (LANES - 1) + ((period < 0.85) ? 1 : 0);
    seed ^= 32'(variant * 32'h9E37_79B9);
    void'(random_word());

    start_up();
    for (int trial = 0; trial < TRIALS; trial++) begin
      k = 1 + (2 * variant + trial + variant / 3) % 3;
      width = 2 + (variant + trial) % 3;
      chroma_rows = 2 + (variant / 2 + 2 * trial) % 3;
      chroma_base = (variant == 0 && trial == 0) ? 28'h4724d27 : 28'(random_range(28'h0100000, 28'hEFFFFFF));
      luma_base = 28'(random_range(28'h0100000, 28'hEFFFFFF));
      run_trial(trial, k, width, chroma_rows, (variant + trial) % 2, 2 * trial + 1, 2 * trial + 2, chroma_base, luma_base);
    end
    finish_run();
  end

endmodule
