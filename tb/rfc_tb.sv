// Kaduna-RFC top-level testbench

`timescale 1ns/1ps

module rfc_tb #(
  parameter int LANES = 2
);

  import rfc_tb_ref_pkg::*;
  import rfc_tb_sb_pkg::*;

  localparam int SMOOTH = 0;
  localparam int NOISE = 1;
  localparam int MIXED = 2;
  localparam int FLAT = 3;
  localparam int EXACT_640 = 4;
  localparam int CODED_636 = 5;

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

  // Phase model, in which a root edge that samples div_sync loads phase 3
  logic [1:0] tb_phase = 2'd0;
  logic phase_known = 0;
  logic rst_n_seen = 0;
  bit sync_request = 0;
  int sync_phase = -1;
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

  // Single slave, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  // Pass LANES down only in direct runs (make bench-lanes), because the sign-off bench must run the design
  // with its own parameters. Without RFC_TB_DIRECT the bench refuses any LANES but the design's 2.
`ifdef RFC_TB_DIRECT
  rfc #(
    .LANES (LANES)
  ) dut (.*);
`else
  rfc dut (.*);
`endif

  rfc_tb_axi_mem u_mem (.*);
  rfc_tb_ahb u_ahb (.*);
  rfc_tb_comp u_comp (.*);
  rfc_tb_fetch u_fetch (.*);
  rfc_tb_check u_check (.*);
  rfc_tb_hit u_hit (.*);

  initial begin
    lanes = LANES;
`ifndef RFC_TB_DIRECT
    if (LANES != 2) fail($sformatf("LANES %0d reaches the design only with RFC_TB_DIRECT", LANES));
`endif
  end

  // Root clock from +period_ns, rounded to whole picoseconds
  // The scan capture test stops it at its low level through clk_held, as a tester does in scan mode.
  bit clk_held = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    forever begin
      if (clk_held) wait (!clk_held);
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  // AHB clock, started at an offset that keeps its phase against clk wandering
  initial begin
    #0.707;
    forever begin
      hclk = 1;
      #1.25;
      hclk = 0;
      #1.25;
    end
  end

  assign phase_next = div_sync ? 2'd3 : tb_phase + 2'd1;
  assign div2_edge = phase_known && !phase_next[0];
  assign div4_edge = phase_known && (phase_next == 2'd0);

  // Control outputs in reset (interface specification, section Resets): from the eighth CLK cycle
  // of a reset on, when every DIV4 register has seen a reset edge, no port offers or takes a transfer,
  // and fetch_rsp_last and fetch_rsp_error are 0.
  int reset_low_cycles = 0;
  always @(posedge clk) begin
    reset_low_cycles <= rst_n ? 0 : reset_low_cycles + 1;
    if (checks_on && !rst_n && reset_low_cycles >= 8 &&
        {comp_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_last, fetch_rsp_error, axi_awvalid, axi_wvalid,
         axi_arvalid} !== 8'd0)
      fail($sformatf("in reset: comp_ready %b fetch_req_ready %b fetch_rsp_valid %b last %b error %b awvalid %b wvalid %b arvalid %b",
                     comp_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_last, fetch_rsp_error, axi_awvalid,
                     axi_wvalid, axi_arvalid));
  end

  // CLK rises, counted from 1, for placing AHB transfers and div_sync pulses against each other
  longint rises = 0;
  realtime rise_time = 0.0;
  longint sync_rise = -1;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    rst_n_seen <= rst_n;
    rises++;
    rise_time = $realtime;

    // Follow the block's phase counter
    if (div_sync) begin
      if (checks_on && rst_n && rst_n_seen && phase_known && tb_phase != 2'd2) begin
        error_expect[ERR_SYNC] = 1;
        irq_event();
      end
      tb_phase <= 2'd3;
      phase_known <= 1;
    end else begin
      tb_phase <= tb_phase + 2'd1;
      if (!rst_n && rst_n_seen) phase_known <= 0;
    end

    // Pulse div_sync in a cycle of the requested phase, or for the rise in sync_rise
    if (sync_request && (sync_phase < 0 || (phase_known && phase_next == 2'(sync_phase)))) begin
      div_sync <= 1;
      sync_request = 0;
    end else begin
      div_sync <= (rises + 1 == sync_rise);
    end
  end

  // Payload and fill addresses taken on AR while a test watches the channel
  bit ar_watch = 0;
  longint ar_cycles [$];
  logic [39:0] ar_addresses [$];
  logic [5:0] ar_ids [$];

  always @(posedge clk) begin
    if (ar_watch && axi_arvalid && axi_arready) begin
      ar_cycles.push_back(clk_count);
      ar_addresses.push_back(axi_araddr);
      ar_ids.push_back(axi_arid);
    end
  end

  // Random numbers for the tests
  int unsigned seed = 32'h9E37_79B9;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  int rows_pushed = 0;
  int fetches_pushed = 0;
  int next_tag = 0;
  realtime run_limit_ns = 400000.0;

  // Finish the run with its verdict
  task automatic finish_run();
    note($sformatf("%0d header hits taken without contention reached axi_arvalid in at most %0d CLK cycles (limit %0d)",
                   hit_count, hit_worst, hit_cycles_limit));
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test=%s", fail_count, test_name);
    $finish(0);
  endtask

  initial begin
    #(run_limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", run_limit_ns));
    finish_run();
  end

  // Stop early once a run has clearly failed
  always @(posedge clk) if (fail_count > 25) finish_run();

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Drop rst_n and forget what the CLK side abandons
  task automatic drop_rst();
    rst_n = 0;
    rst_low = 1;
    rst_fall_time = $realtime;
    clk_reset();
    rows_pushed = comp_rows_taken;
    fetches_pushed = fetch_total_done;
  endtask

  // Assert rst_n in the middle of the next cycle, or of the next cycle of a given phase
  task automatic assert_rst();
    @(posedge clk);
    #(clk_high / 2.0);
    drop_rst();
  endtask

  task automatic assert_rst_in_phase(input logic [1:0] target);
    do begin
      @(posedge clk);
      #(clk_high / 2.0);
    end while (tb_phase != target);
    drop_rst();
  endtask

  task automatic release_rst();
    @(posedge clk);
    #(clk_high / 2.0);
    rst_n = 1;
    rst_low = 0;
    rst_rise_time = $realtime;
  endtask

  // Hold rst_n for the given rising edges with a div_sync pulse inside, as the clock controller does
  task automatic pulse_rst(input int cycles, input int sync_at);
    assert_rst();
    clk_wait(sync_at);
    sync_phase = -1;
    sync_request = 1;
    clk_wait(cycles - sync_at - 1);
    release_rst();
  endtask

  task automatic wait_rise(input longint target);
    while (rises < target) @(posedge clk);
  endtask

  // Drop rst_n in the given CLK cycle of the next register access, counting the cycle that starts with the
  // first CLK rise after its address phase as 1, and hold it for 32 cycles with a div_sync pulse inside
  task automatic pulse_rst_in_access(input int cycle, output realtime fall_time);
    int started;
    longint dropped;
    started = ahb_started;
    while (ahb_started == started) @(posedge clk);
    repeat (cycle - 1) @(posedge clk);
    #(clk_high / 2.0);
    drop_rst();
    fall_time = $realtime;
    dropped = rises;
    wait_rise(dropped + 10);
    sync_phase = -1;
    sync_request = 1;
    wait_rise(dropped + 31);
  endtask

  // Run an AHB transfer, whose resp is 0 for OKAY, 1 for ERROR and 2 when hrst_n cut it
  task automatic ahb_run(input ahb_request_t request, output logic [31:0] rdata, output int resp);
    int target;
    target = ahb_done + ahb_queue.size() + 1;
    ahb_queue.push_back(request);
    while (ahb_done < target) @(posedge hclk);
    rdata = ahb_rdata;
    resp = ahb_resp;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    ahb_run('{write: write, addr: address, data: data, size: size, response: 2, check_data: 0, expected: '0, label: ""},
            rdata, resp);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    ahb_run('{write: 1, addr: address, data: data, size: 3'b010, response: -1, check_data: 0, expected: '0, label: ""},
            rdata, resp);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int resp;
    ahb_run('{write: 0, addr: address, data: '0, size: 3'b010, response: -1, check_data: 0, expected: '0, label: ""},
            data, resp);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    int resp;
    ahb_run('{write: 0, addr: address, data: '0, size: 3'b010, response: -1, check_data: 1, expected: expected,
              label: name}, data, resp);
  endtask

  // Timing of an HCLK edge against CLK: the CLK rise after each of it and its next seven HCLK edges.
  // Transfers started on edges with the same offsets reach the registers the same number of rises
  // after their edge. Edges within 5 ps of a rise are refused, so that no edge order is left to the simulator.
  localparam longint HCLK_PS = 2500;
  longint timing_target [8];

  function automatic longint to_ps(input realtime value);
    return longint'($rtoi(value * 1000.0 + 0.5));
  endfunction

  function automatic bit edge_timing(input realtime edge_time, output longint first_rise, output longint offsets [8]);
    longint period;
    longint delta;
    longint rest;
    longint rise;
    period = to_ps(clk_low + clk_high);
    first_rise = 0;
    for (int j = 0; j < 8; j++) begin
      delta = to_ps(edge_time) + HCLK_PS * j - to_ps(rise_time);
      rest = delta % period;
      if (rest < 5 || rest > period - 5) return 0;
      rise = rises + delta / period + 1;
      if (j == 0) first_rise = rise;
      offsets[j] = rise - first_rise;
    end
    return 1;
  endfunction

  // Phase of the CLK cycle that starts on a given rise, with no div_sync before it
  function automatic logic [1:0] phase_from(input longint rise);
    return tb_phase + 2'(rise - rises);
  endfunction

  // Pick the most frequent timing among the next 64 HCLK edges
  task automatic choose_timing();
    longint offsets [64][8];
    bit usable [64];
    longint first;
    int best;
    int best_count;
    int count;
    bit same;
    realtime edge_time;
    @(negedge hclk);
    edge_time = $realtime + 1.25;
    @(negedge clk);
    for (int m = 0; m < 64; m++) usable[m] = edge_timing(edge_time + 2.5 * m, first, offsets[m]);
    best = -1;
    best_count = 0;
    for (int m = 0; m < 64; m++) begin
      if (!usable[m]) continue;
      count = 0;
      for (int n = 0; n < 64; n++) begin
        same = usable[n];
        for (int j = 0; j < 8; j++) if (offsets[n][j] != offsets[m][j]) same = 0;
        if (same) count++;
      end
      if (count > best_count) begin
        best = m;
        best_count = count;
      end
    end
    if (best < 0) fail("no HCLK edge clear of the CLK rises");
    else timing_target = offsets[best];
    note($sformatf("HCLK edges with CLK rises %0d %0d %0d %0d %0d %0d %0d %0d after them: %0d of the next 64",
                   timing_target[0], timing_target[1], timing_target[2], timing_target[3], timing_target[4],
                   timing_target[5], timing_target[6], timing_target[7], best_count));
  endtask

  // Start a register access lag HCLK edges after an edge of the chosen timing, with a div_sync pulse
  // sampled out of phase on the rise that lies pulse rises after that edge (none for a negative pulse)
  task automatic timed_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int lag,
                              input int pulse, output logic [31:0] rdata, output logic [1:0] start_phase);
    longint offsets [8];
    longint first;
    bit ok;
    int target;
    realtime edge_time;
    do begin
      @(negedge hclk);
      edge_time = $realtime + 1.25;
      @(negedge clk);
      ok = edge_timing(edge_time, first, offsets);
      for (int j = 0; j < 8; j++) if (offsets[j] != timing_target[j]) ok = 0;
      if (pulse >= 0 && (first + pulse - 1 <= rises || phase_from(first + pulse - 1) == 2'd2)) ok = 0;
    end while (!ok);
    if (pulse >= 0) sync_rise = first + pulse;
    start_phase = phase_from(first);
    repeat (lag) @(negedge hclk);
    target = ahb_done + 1;
    ahb_queue.push_back('{write: write, addr: address, data: data, size: 3'b010, response: -1, check_data: 0,
                          expected: '0, label: ""});
    while (ahb_done < target) @(posedge hclk);
    rdata = ahb_rdata;
    while (pulse >= 0 && rises < sync_rise + 4) @(posedge clk);
  endtask

  // Reset values of every register that rst_n clears
  task automatic check_reset_values_body();
    reg_expect(REG_CTRL, 32'h0, "CTRL after reset");
    reg_expect(REG_FLUSH, 32'h0, "FLUSH after reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR after reset");
    reg_expect(REG_IRQ_EN, 32'h0, "IRQ_EN after reset");
    reg_expect(REG_FB_WERR, 32'h0, "FB_WERR after reset");
    reg_expect(REG_FRAME, 32'h0, "FRAME after reset");
    reg_expect(REG_CHROMA_HDR, 32'h0, "CHROMA_HDR after reset");
    reg_expect(REG_CHROMA_PAY, 32'h0, "CHROMA_PAY after reset");
    reg_expect(REG_HDR_STRIDE, 32'h0, "HDR_STRIDE after reset");
    reg_expect(REG_HDR_BASE0, 32'h0, "HDR_BASE0 after reset");
    reg_expect(REG_PAY_BASE0 + 12'h01C, 32'h0, "PAY_BASE7 after reset");
    reg_expect(REG_CNT_REGIONS, 32'h0, "CNT_REGIONS after reset");
    reg_expect(REG_CNT_FETCHES, 32'h0, "CNT_FETCHES after reset");
    reg_expect(REG_CNT_HITS, 32'h0, "CNT_HITS after reset");
    reg_expect(REG_CNT_MISSES, 32'h0, "CNT_MISSES after reset");
  endtask

  function automatic logic [27:0] hdr_base_value(input int fb);
    return 28'h100 + 28'(16 * fb);
  endfunction

  function automatic logic [27:0] pay_base_value(input int fb);
    return 28'h800 + 28'(256 * fb);
  endfunction

  // Program the frame, the bases of the listed frame buffers and the enables
  task automatic configure_body(input int width, input int height, input int chroma_header, input int chroma_payload,
                           input logic [7:0] fb_mask, input logic [3:0] irq_enable);
    reg_write(REG_FRAME, {6'd0, 10'(height), 6'd0, 10'(width)});
    reg_write(REG_CHROMA_HDR, 32'(chroma_header));
    reg_write(REG_CHROMA_PAY, 32'(chroma_payload));
    for (int n = 0; n < 8; n++) begin
      if (fb_mask[n]) begin
        reg_write(REG_HDR_BASE0 + 12'(4 * n), 32'(hdr_base_value(n)));
        reg_write(REG_PAY_BASE0 + 12'(4 * n), 32'(pay_base_value(n)));
      end
    end
    reg_write(REG_IRQ_EN, 32'(irq_enable));
    reg_write(REG_CTRL, 32'h3);
  endtask

  // Both resets from the start, at their minimum lengths
  task automatic start_up();
    note("both resets from time 0");
    clk_wait(8);
    sync_phase = -1;
    sync_request = 1;
    clk_wait(12);
    checks_on = 1;
    clk_wait(11);
    hreset_hold = 0;
    release_rst();
    while (!hrst_n) @(posedge hclk);
    hclk_wait(8);
  endtask

  task automatic wait_init_body();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) fail("STATUS.INIT still set after 200 polls");
  endtask

  // Region contents
  function automatic unit_t unit_from_residuals(input int residual [4][16]);
    unit_t unit;
    int above;
    int sum;
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      sum = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) begin
        above = (r == 0) ? 512 : int'(unit_sample(unit, r - 1, i));
        sum += residual[r][i];
        unit[10 * (16 * r + i) +: 10] = 10'((above + sum) & 1023);
      end
    end
    return unit;
  endfunction

  function automatic unit_t make_unit(input int style, input int fb, input int plane, input int rx,
                                      input int ry, input int index);
    unit_t unit;
    int residual [4][16];
    int column;
    int row;
    int value;
    int level;
    level = random_range(0, 1023);
    /*verilator unroll_disable*/
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 16; i++) begin
        column = 16 * rx + i;
        row = 16 * ry + 4 * index + r;
        case (style)
          SMOOTH: value = 200 + 3 * column + 2 * row + ((column * row) >> 6) + 37 * fb + 101 * plane;
          NOISE: value = int'(random_word());
          MIXED: value = 300 + 5 * column - 3 * row + 64 * fb + int'(random_word() % (1 << (random_word() % 7)));
          FLAT: value = level;
          default: value = 0;
        endcase
        unit[10 * (16 * r + i) +: 10] = 10'(value & 1023);
        residual[r][i] = random_range(-256, 255);
        if (i % 4 == 0) residual[r][i] = (random_word() % 2 == 1) ? 200 : -200;
        if (style == CODED_636 && r == 0 && i < 4) residual[r][i] = (i == 0) ? 100 : random_range(-128, 127);
      end
    end
    if (style == EXACT_640 || style == CODED_636) unit = unit_from_residuals(residual);
    return unit;
  endfunction

  task automatic make_region(input int style, input int fb, input int plane, input int rx, input int ry,
                             output unit_t units [4]);
    int kind;
    for (int k = 0; k < 4; k++) begin
      kind = style;
      if (style < 0) kind = random_range(0, 3);
      units[k] = make_unit(kind, fb, plane, rx, ry, k);
    end
  endtask

  // Queue the 16 rows of one region on the compressor port
  task automatic compress_region(input int fb, input int plane, input unit_t units [4], input bit sof);
    row_request_t request;
    for (int r = 0; r < 16; r++) begin
      request.data = units[r / 4][160 * (r % 4) +: 160];
      request.plane = plane[0];
      request.sof = sof && (r == 0);
      request.fb = 3'(fb);
      comp_queue.push_back(request);
      rows_pushed++;
    end
  endtask

  task automatic compress_frame_body(input int fb, input int plane, input int style);
    unit_t units [4];
    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
      for (int rx = 0; rx < frame_width; rx++) begin
        make_region(style, fb, plane, rx, ry, units);
        compress_region(fb, plane, units, rx == 0 && ry == 0);
      end
    end
  endtask

  // Store a frame in memory as if written earlier, payloads from the given pointer
  task automatic preload_frame_body(input int fb, input int plane, input int style, input int pointer);
    unit_t units [4];
    logic [36:0] key;
    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
      for (int rx = 0; rx < frame_width; rx++) begin
        make_region(style, fb, plane, rx, ry, units);
        preload_region(fb, plane, rx, ry, pointer, units);
        key = region_key(fb, plane, rx, ry);
        pointer += regions[key].beats;
      end
    end
  endtask

  task automatic fetch_block(input int x, input int y, input int width, input int height, input int plane,
                             input int fb);
    fetch_queue.push_back('{x: x, y: y, width: width, height: height, plane: plane, fb: fb, tag: next_tag});
    next_tag = (next_tag * 37 + 11) & 255;
    fetches_pushed++;
  endtask

  task automatic random_fetch(input int fb, input int margin);
    int plane;
    int width_samples;
    int height_samples;
    plane = random_range(0, 1);
    width_samples = plane_width(frame_width);
    height_samples = plane_height(frame_height, plane);
    fetch_block(random_range(-margin - 22, width_samples + margin), random_range(-margin - 22, height_samples + margin),
                random_range(1, 23), random_range(1, 23), plane, fb);
  endtask

  // Waits, each failing the run when it runs out
  task automatic wait_rows(input int limit);
    int cycles;
    cycles = 0;
    while (comp_rows_taken < rows_pushed && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (comp_rows_taken < rows_pushed)
      fail($sformatf("compressor port took %0d of %0d rows in %0d cycles", comp_rows_taken, rows_pushed, limit));
  endtask

  task automatic wait_fetches(input int limit);
    int cycles;
    cycles = 0;
    while (fetch_total_done < fetches_pushed && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (fetch_total_done < fetches_pushed)
      fail($sformatf("%0d of %0d fetches answered in %0d cycles", fetch_total_done, fetches_pushed, limit));
  endtask

  task automatic wait_installed_body(input int count);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CNT_REGIONS, data);
      polls++;
    end while (int'(data) < count && polls < 300);
    if (int'(data) < count) fail($sformatf("CNT_REGIONS is %0d, expected %0d headers installed", data, count));
  endtask

  // Flush and wait for FLUSH to read 0
  task automatic flush_body();
    logic [31:0] data;
    int polls;
    if (irq_enable_expect[ERR_FLUSH_DONE]) irq_unknown = 1;
    reg_write(REG_FLUSH, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[0] && polls < 400);
    if (data[0]) fail("FLUSH still reads 1 after 400 polls");
    error_expect[ERR_FLUSH_DONE] = 1;
    irq_unknown = 0;
    irq_event();
  endtask

  // Every region taken in full before the given cycle has its header in memory
  function automatic void check_headers_body(input longint limit_cycle, input string when);
    logic [36:0] key;
    int checked;
    checked = 0;
    if (regions.first(key)) begin
      do begin
        if (regions[key].complete && !regions[key].failed && !regions[key].unknown &&
            regions[key].epoch == reset_epoch && regions[key].taken_cycle < limit_cycle) begin
          checked++;
          if (memory_header(key) != regions[key].header)
            fail($sformatf("%s: header at %h is %h, expected %h (fb %0d plane %0d region %0d,%0d)", when,
                           {key, 3'b000}, memory_header(key), regions[key].header, regions[key].fb,
                           regions[key].plane, regions[key].rx, regions[key].ry));
        end
      end while (regions.next(key));
    end
    note($sformatf("%s: %0d headers checked in memory", when, checked));
  endfunction

  // Counters against the traffic seen since the last reset
  task automatic check_counters_body();
    logic [31:0] hits;
    logic [31:0] misses;
    reg_expect(REG_CNT_REGIONS, 32'(regions_installed), "CNT_REGIONS");
    reg_expect(REG_CNT_FETCHES, 32'(fetches_completed), "CNT_FETCHES");
    reg_read(REG_CNT_HITS, hits);
    reg_read(REG_CNT_MISSES, misses);
    if (hits + misses < 32'(lookups_expected) || hits + misses > 32'(lookups_expected + lookups_optional))
      fail($sformatf("CNT_HITS %0d + CNT_MISSES %0d, expected %0d lookups and up to %0d more", hits, misses,
                     lookups_expected, lookups_optional));
    note($sformatf("%0d regions, %0d fetches, %0d hits, %0d misses", regions_installed, fetches_completed, hits, misses));
  endtask

  task automatic check_idle_body();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[3:0] != 4'b1100) fail($sformatf("STATUS %h when idle, expected INIT 0 FLUSH 0 COMP_IDLE 1 FETCH_IDLE 1", status));
  endtask

  // Decode rate over the fetches after the warm-up
  function automatic real decode_rate(input int first, input int warm, output real bubbles, output real bound);
    longint cycles;
    longint samples;
    longint beats;
    longint bound_cycles;
    int last;
    last = done_units.size() - 1;
    samples = 0;
    beats = 0;
    bound_cycles = 0;
    for (int k = first + warm; k <= last; k++) begin
      samples += 64 * done_units[k];
      beats += done_beats[k];
      bound_cycles += done_bound[k];
    end
    cycles = done_div2[last] - done_div2[first + warm - 1];
    bubbles = real'(cycles - beats) / real'(last - first - warm + 1);
    bound = real'(samples) / real'(bound_cycles);
    return real'(samples) / real'(cycles);
  endfunction

  // Heavy steps run in one executor process, so that each is built once
  localparam int JOB_CONFIGURE = 0;
  localparam int JOB_WAIT_INIT = 1;
  localparam int JOB_COMPRESS_FRAME = 2;
  localparam int JOB_PRELOAD_FRAME = 3;
  localparam int JOB_COMPRESS_REGION = 4;
  localparam int JOB_WAIT_INSTALLED = 5;
  localparam int JOB_FLUSH = 6;
  localparam int JOB_CHECK_HEADERS = 7;
  localparam int JOB_CHECK_COUNTERS = 8;
  localparam int JOB_CHECK_IDLE = 9;
  localparam int JOB_CHECK_RESET = 10;

  typedef struct {
    int kind;
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    int styles [4];
    longint limit;
    string label;
  } job_t;

  job_t jobs [$];
  int jobs_done = 0;

  task automatic run_job(input job_t job);
    int target;
    target = jobs_done + jobs.size() + 1;
    jobs.push_back(job);
    while (jobs_done < target) @(posedge clk);
  endtask

  function automatic job_t new_job(input int kind, input int a = 0, input int b = 0, input int c = 0, input int d = 0,
                                   input int e = 0, input int f = 0);
    job_t job;
    job.kind = kind;
    job.a = a;
    job.b = b;
    job.c = c;
    job.d = d;
    job.e = e;
    job.f = f;
    job.styles = '{0, 0, 0, 0};
    job.limit = 0;
    job.label = "";
    return job;
  endfunction

  // Compress one region whose units have the given styles
  task automatic compress_region_body(input int fb, input int plane, input int rx, input int ry, input int styles [4],
                                      input bit sof);
    unit_t units [4];
    code_t code;
    for (int k = 0; k < 4; k++) begin
      units[k] = make_unit(styles[k] < 0 ? random_range(0, 3) : styles[k], fb, plane, rx, ry, k);
      code = code_unit(units[k]);
      if (styles[k] == EXACT_640 && (code.len != 10'd640 || code.bits != units[k]))
        fail("bench generator: the 640-bit unit is not stored raw");
      if (styles[k] == CODED_636 && code.len != 10'd636)
        fail($sformatf("bench generator: the 636-bit unit codes to %0d bits", code.len));
    end
    compress_region(fb, plane, units, sof);
  endtask

  initial begin
    job_t job;
    forever begin
      while (jobs.size() == 0) @(posedge clk);
      job = jobs.pop_front();
      case (job.kind)
        JOB_CONFIGURE: configure_body(job.a, job.b, job.c, job.d, 8'(job.e), 4'(job.f));
        JOB_WAIT_INIT: wait_init_body();
        JOB_COMPRESS_FRAME: compress_frame_body(job.a, job.b, job.c);
        JOB_PRELOAD_FRAME: preload_frame_body(job.a, job.b, job.c, job.d);
        JOB_COMPRESS_REGION: compress_region_body(job.a, job.b, job.c, job.d, job.styles, job.e != 0);
        JOB_WAIT_INSTALLED: wait_installed_body(job.a);
        JOB_FLUSH: flush_body();
        JOB_CHECK_HEADERS: check_headers_body(job.limit, job.label);
        JOB_CHECK_COUNTERS: check_counters_body();
        JOB_CHECK_IDLE: check_idle_body();
        JOB_CHECK_RESET: check_reset_values_body();
        default: fail($sformatf("no job of kind %0d", job.kind));
      endcase
      jobs_done++;
    end
  end

  task automatic configure(input int width, input int height, input int chroma_header, input int chroma_payload,
                           input logic [7:0] fb_mask, input logic [3:0] irq_enable);
    run_job(new_job(JOB_CONFIGURE, width, height, chroma_header, chroma_payload, int'(fb_mask), int'(irq_enable)));
  endtask

  task automatic wait_init();
    run_job(new_job(JOB_WAIT_INIT));
  endtask

  task automatic compress_frame(input int fb, input int plane, input int style);
    run_job(new_job(JOB_COMPRESS_FRAME, fb, plane, style));
  endtask

  task automatic preload_frame(input int fb, input int plane, input int style, input int pointer);
    run_job(new_job(JOB_PRELOAD_FRAME, fb, plane, style, pointer));
  endtask

  task automatic compress_styled(input int fb, input int plane, input int rx, input int ry, input int style0,
                                 input int style1, input int style2, input int style3, input bit sof);
    job_t job;
    job = new_job(JOB_COMPRESS_REGION, fb, plane, rx, ry, int'(sof));
    job.styles = '{style0, style1, style2, style3};
    run_job(job);
  endtask

  task automatic compress_one(input int fb, input int plane, input int rx, input int ry, input int style, input bit sof);
    compress_styled(fb, plane, rx, ry, style, style, style, style, sof);
  endtask

  task automatic wait_installed(input int count);
    run_job(new_job(JOB_WAIT_INSTALLED, count));
  endtask

  task automatic flush();
    run_job(new_job(JOB_FLUSH));
  endtask

  task automatic check_headers(input longint limit_cycle, input string when);
    job_t job;
    job = new_job(JOB_CHECK_HEADERS);
    job.limit = limit_cycle;
    job.label = when;
    run_job(job);
  endtask

  task automatic check_counters();
    run_job(new_job(JOB_CHECK_COUNTERS));
  endtask

  task automatic check_idle();
    run_job(new_job(JOB_CHECK_IDLE));
  endtask

  task automatic check_reset_values();
    run_job(new_job(JOB_CHECK_RESET));
  endtask

  // Sustained throughput on header hits
  task automatic test_workload();
    int first;
    int rows_before;
    longint valid_before;
    real rate;
    real bubbles;
    real bound;
    axi_latency_min = 20;
    axi_latency_max = 20;
    start_up();
    configure(8, 4, 64, 32'h4000, 8'h01, 4'h0);
    wait_init();

    note("compressing a smooth 128x64 luma frame with comp_valid held");
    rows_before = comp_rows_taken;
    valid_before = comp_valid_cycles;
    compress_frame(0, 0, SMOOTH);
    wait_rows(20000);
    rate = 16.0 * real'(comp_rows_taken - rows_before) / real'(comp_valid_cycles - valid_before);
    $display("FIGURE compress_samples_per_cycle %0.2f", rate);
    wait_installed(32);

    note("fetching 64 blocks of 16x16 back to back");
    first = done_units.size();
    for (int k = 0; k < 64; k++) fetch_block(random_range(0, 112), random_range(0, 48), 16, 16, 0, 0);
    wait_fetches(40000);
    if (done_units.size() - first == 64) begin
      rate = decode_rate(first, 8, bubbles, bound);
      $display("FIGURE decode_samples_per_cycle %0.2f", rate);
      $display("FIGURE decode_bubbles_per_fetch %0.2f", bubbles);
    end
    check_counters();
    check_idle();
    if (hit_count == 0) fail("no header hit was taken without contention, so the hit latency went unchecked");
  endtask

  // Random compression and fetch traffic against a busy memory
  task automatic test_random();
    axi_latency_min = 1;
    axi_latency_max = 40;
    axi_shuffle = 1;
    axi_aw_ready_pct = 70;
    axi_w_ready_pct = 60;
    axi_ar_ready_pct = 70;
    rsp_ready_pct = 70;
    comp_gap_pct = 30;
    fetch_gap_pct = 30;
    start_up();
    configure(6, 4, 64, 32'h4000, 8'h07, 4'h0);
    preload_frame(1, 0, -1, 0);
    preload_frame(1, 1, -1, 32'h4000);
    preload_frame(2, 0, -1, 0);
    wait_init();

    note("compressing frame buffer 0 while fetching from both");
    fork
      begin
        int luma;
        int chroma;
        int plane;
        int index;
        luma = 0;
        chroma = 0;
        for (int n = 0; n < 36; n++) begin
          plane = (chroma < 12 && (luma >= 24 || n % 3 == 2)) ? 1 : 0;
          index = plane ? chroma : luma;
          if (plane) chroma++;
          else luma++;
          compress_one(0, plane, index % 6, index / 6, -1, index == 0);
          while (rows_pushed - comp_rows_taken > 24) clk_wait(4);
        end
      end
      begin
        int x;
        int y;
        int width;
        int height;
        int plane;
        bit found;
        for (int k = 0; k < 70; k++) begin
          found = 0;
          if (random_range(0, 9) < 4) begin
            for (int attempt = 0; attempt < 10 && !found; attempt++) begin
              plane = random_range(0, 1);
              width = random_range(1, 23);
              height = random_range(1, 23);
              x = random_range(-30, 96);
              y = random_range(-30, plane ? 32 : 64);
              found = block_settled(x, y, width, height, plane, 0);
            end
          end
          if (found) fetch_block(x, y, width, height, plane, 0);
          else random_fetch(1, 8);
          while (fetches_pushed - fetch_total_done > 6) clk_wait(8);
          clk_wait(random_range(0, 40));
        end
      end
    join
    wait_rows(40000);
    wait_fetches(40000);

    note("back-to-back fetches over nine regions each, missing in the cache, with slow memory");
    axi_latency_min = 30;
    axi_latency_max = 90;
    for (int k = 0; k < 16; k++)
      fetch_block(16 * random_range(0, 4) - 3 + random_range(0, 6), 16 * random_range(0, 2) - 3 + random_range(0, 6),
                  23, 23, 0, 2);
    wait_fetches(40000);
    axi_latency_min = 1;
    axi_latency_max = 40;

    flush();
    check_headers(clk_count, "after flush");
    check_counters();
    check_idle();
  endtask

  // Bus errors on each kind of transfer, and the sticky FB_WERR
  task automatic test_errors();
    logic [36:0] key;
    logic [63:0] header;
    logic [35:0] beat;
    axi_latency_min = 2;
    axi_latency_max = 12;
    axi_shuffle = 1;
    start_up();
    configure(4, 2, 64, 32'h4000, 8'h0F, 4'hF);
    preload_frame(1, 0, -1, 0);
    wait_init();

    note("SLVERR on a header fill");
    key = region_key(1, 0, 1, 0);
    read_error[key[36:1]] = RESP_SLVERR;
    fetch_block(16, 0, 16, 16, 0, 1);
    fetch_block(40, 3, 8, 9, 0, 1);
    wait_fetches(8000);
    reg_expect(REG_ERROR, 32'h1, "ERROR after a failed fill");
    read_error.delete();
    reg_write(REG_ERROR, 32'h1);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing RERR");

    note("DECERR on a payload read");
    key = region_key(1, 0, 2, 1);
    header = memory_header(key);
    beat = payload_address(pay_base[1], int'(header[23:0]) + unit_beats(header_len(header, 0))) >> 4;
    read_error[beat] = RESP_DECERR;
    fetch_block(32, 20, 16, 4, 0, 1);
    fetch_block(32, 16, 16, 4, 0, 1);
    fetch_block(30, 10, 23, 23, 0, 1);
    wait_fetches(8000);
    reg_expect(REG_ERROR, 32'h1, "ERROR after a failed payload read");
    read_error.delete();
    reg_write(REG_ERROR, 32'h1);

    note("SLVERR on a payload write");
    write_error[payload_address(pay_base[0], 0) >> 4] = RESP_SLVERR;
    compress_one(0, 0, 0, 0, MIXED, 1);
    compress_one(0, 0, 1, 0, MIXED, 0);
    wait_rows(4000);
    wait_installed(1);
    clk_wait(200);
    reg_expect(REG_CNT_REGIONS, 32'h1, "CNT_REGIONS with one payload write failed");
    reg_expect(REG_FB_WERR, 32'h01, "FB_WERR after a failed payload write");
    reg_expect(REG_ERROR, 32'h2, "ERROR after a failed payload write");
    fetch_block(16, 0, 16, 16, 0, 0);
    fetch_block(0, 0, 16, 16, 0, 1);
    wait_fetches(8000);
    clk_wait(300);
    reg_write(REG_FB_WERR, 32'h0);
    reg_expect(REG_FB_WERR, 32'h01, "FB_WERR stays set");
    fetch_block(20, 2, 9, 9, 0, 0);
    wait_fetches(8000);
    reg_write(REG_FB_WERR, 32'h01);
    reg_expect(REG_FB_WERR, 32'h00, "FB_WERR after clearing");
    reg_write(REG_ERROR, 32'h2);
    fetch_block(16, 0, 16, 16, 0, 0);
    fetch_block(0, 0, 16, 16, 0, 0);
    wait_fetches(8000);
    write_error.delete();

    note("SLVERR on a header write-back");
    compress_one(2, 0, 0, 0, MIXED, 1);
    wait_rows(4000);
    wait_installed(2);
    key = region_key(2, 0, 0, 0);
    write_error[key[36:1]] = RESP_SLVERR;
    flush();
    reg_expect(REG_FB_WERR, 32'hFF, "FB_WERR after a failed write-back");
    reg_expect(REG_ERROR, 32'hA, "ERROR after a failed write-back and its flush");
    fetch_block(4, 4, 12, 12, 0, 1);
    wait_fetches(8000);
    write_error.delete();
    reg_write(REG_FB_WERR, 32'hFF);
    reg_write(REG_ERROR, 32'hF);
    fetch_block(4, 4, 12, 12, 0, 1);

    note("fetch of a header that was never written");
    fetch_block(0, 0, 8, 8, 0, 3);
    wait_fetches(8000);
    reg_expect(REG_ERROR, 32'h0, "ERROR after a fetch of an unwritten header");
    check_counters();
  endtask

  // rst_n alone in mid-traffic, at its minimum length, with ports opening straight after init
  task automatic test_reset_clk();
    logic [31:0] data;
    longint released;
    axi_latency_min = 1;
    axi_latency_max = 30;
    axi_shuffle = 1;
    axi_aw_ready_pct = 80;
    axi_w_ready_pct = 80;
    axi_ar_ready_pct = 80;
    start_up();
    configure(4, 2, 64, 32'h4000, 8'h07, 4'h0);
    preload_frame(1, 0, -1, 0);
    preload_frame(1, 1, -1, 32'h4000);
    wait_init();

    compress_frame(0, 0, MIXED);
    for (int k = 0; k < 24; k++) random_fetch(1, 4);
    clk_wait(500);
    note("rst_n alone for 32 cycles in mid-traffic, AHB read inside it");
    fork
      pulse_rst(32, 10);
      begin
        clk_wait(16);
        reg_read(REG_CTRL, data);
      end
    join
    released = clk_count;

    // Requests wait at the ports while the registers are set again
    hclk_wait(9);
    reg_write(REG_FRAME, {6'd0, 10'd2, 6'd0, 10'd4});
    for (int k = 0; k < 6; k++) random_fetch(1, 4);
    reg_write(REG_HDR_BASE0 + 12'h004, 32'(hdr_base_value(1)));
    reg_write(REG_PAY_BASE0 + 12'h004, 32'(pay_base_value(1)));
    reg_write(REG_HDR_BASE0 + 12'h008, 32'(hdr_base_value(2)));
    reg_write(REG_PAY_BASE0 + 12'h008, 32'(pay_base_value(2)));
    compress_frame(2, 0, SMOOTH);
    reg_write(REG_CHROMA_PAY, 32'h4000);
    reg_write(REG_CHROMA_HDR, 32'd64);
    reg_write(REG_CTRL, 32'h3);
    note($sformatf("enables written %0d cycles after rst_n rose", clk_count - released));
    wait_rows(20000);
    wait_fetches(20000);

    note("rst_n for 100 cycles in mid-traffic, then the reset values");
    for (int k = 0; k < 24; k++) random_fetch(1, 4);
    compress_frame(2, 0, NOISE);
    clk_wait(700);
    pulse_rst(100, 40);
    hclk_wait(9);
    reg_read(REG_STATUS, data);
    if (!data[0]) fail($sformatf("STATUS %h right after rst_n, INIT expected", data));
    check_reset_values();
    configure(4, 2, 64, 32'h4000, 8'h07, 4'h0);
    wait_init();
    for (int k = 0; k < 16; k++) random_fetch(1, 4);
    compress_frame(2, 1, MIXED);
    wait_rows(20000);
    wait_fetches(20000);
    flush();
    check_headers(clk_count, "after flush");
    check_counters();
    check_idle();
    reset_access_sweep();
    reset_crossing_sweep();
    stride_reset();
  endtask

  // Judge an access that rst_n may have cut. It ends with OKAY before the fall, with ERROR once the
  // reset has had 10 ns to reach HCLK, and with either in between.
  function automatic void judge_cut(input string what, input int cycle, input int resp, input realtime fall_time);
    realtime late;
    late = ahb_end_time - fall_time;
    if (resp != 0 && resp != 1) fail($sformatf("%s cut by rst_n in cycle %0d ended with response %0d", what, cycle, resp));
    else if (late < 0.0 && resp != 0)
      fail($sformatf("%s ended with ERROR %0.3f ns before rst_n fell in cycle %0d", what, -late, cycle));
    else if (late > 10.0 && resp != 1)
      fail($sformatf("%s ended with OKAY %0.3f ns after rst_n fell in cycle %0d, ERROR expected", what, late, cycle));
    if (late > 31.0 * period_ns)
      fail($sformatf("%s cut by rst_n in cycle %0d was still open when the reset ran out", what, cycle));
  endfunction

  // rst_n in each CLK cycle of a register write and of a read, each followed by an access in the first
  // HCLK cycle after rst_n rises
  task automatic reset_access_sweep();
    logic [31:0] data;
    logic [31:0] frame_value;
    logic [3:0] value;
    logic [3:0] next_value;
    int resp;
    int write_length;
    int read_length;
    int okay [2];
    int refused [2];
    realtime fall_time;

    // Measure both accesses in CLK cycles
    reg_write(REG_IRQ_EN, 32'h0);
    write_length = $rtoi((ahb_end_time - ahb_start_time) / period_ns) + 1;
    reg_read(REG_FRAME, data);
    read_length = $rtoi((ahb_end_time - ahb_start_time) / period_ns) + 1;
    note($sformatf("rst_n in each of the %0d CLK cycles of a register write and the %0d of a read", write_length,
                   read_length));
    okay = '{0, 0};
    refused = '{0, 0};

    for (int cycle = 1; cycle <= write_length + 1; cycle++) begin
      // Cut a write, then write again and read back
      value = 4'(cycle % 15 + 1);
      next_value = ~value;
      fork
        ahb_access(1, REG_IRQ_EN, 32'(value), 3'b010, data, resp);
        pulse_rst_in_access(cycle, fall_time);
      join
      judge_cut("IRQ_EN write", cycle, resp, fall_time);
      if (ahb_end_time > fall_time && resp == 0) okay[0]++;
      irq_enable_expect = 4'h0;
      irq_event();
      release_rst();
      ahb_access(1, REG_IRQ_EN, 32'(next_value), 3'b010, data, resp);
      if (resp == 0) okay[1]++;
      else if (resp == 1) refused[1]++;
      else fail($sformatf("IRQ_EN write after rst_n (cut in cycle %0d) ended with response %0d", cycle, resp));
      hclk_wait(8);
      reg_expect(REG_IRQ_EN, (resp == 0) ? 32'(next_value) : 32'h0, "IRQ_EN written right after rst_n");
      reg_write(REG_IRQ_EN, 32'h0);
    end

    for (int cycle = 1; cycle <= read_length + 1; cycle++) begin
      // Cut a read of a known FRAME, then read FRAME at its reset value
      frame_value = {6'd0, 10'(cycle + 1), 6'd0, 10'(3 * cycle + 2)};
      reg_write(REG_FRAME, frame_value);
      fork
        ahb_access(0, REG_FRAME, 32'h0, 3'b010, data, resp);
        pulse_rst_in_access(cycle, fall_time);
      join
      judge_cut("FRAME read", cycle, resp, fall_time);
      if (resp == 0 && data != frame_value && !(ahb_end_time > fall_time && data == 32'h0))
        fail($sformatf("FRAME read cut by rst_n in cycle %0d returned %h, expected %h%s", cycle, data, frame_value,
                       ahb_end_time > fall_time ? " or its reset value 0" : ""));
      if (ahb_end_time > fall_time && resp == 0) okay[0]++;
      release_rst();
      ahb_access(0, REG_FRAME, 32'h0, 3'b010, data, resp);
      if (resp == 0) okay[1]++;
      else if (resp == 1) refused[1]++;
      else fail($sformatf("FRAME read after rst_n (cut in cycle %0d) ended with response %0d", cycle, resp));
      if (resp == 0 && data != 32'h0)
        fail($sformatf("FRAME read right after rst_n (cut in cycle %0d) returned %h, expected 0", cycle, data));
      hclk_wait(8);
    end
    note($sformatf("%0d accesses ended with OKAY after rst_n fell, the first access after rst_n got OKAY %0d times and ERROR %0d times",
                   okay[0], okay[1], refused[1]));
  endtask

  // rst_n in every phase while compressor beats cross into the payload buffer and while the lanes read the
  // return buffer, each followed by an access and transfers offered in the first cycle after rst_n rises
  task automatic reset_crossing_sweep();
    logic [31:0] data;
    int resp;
    int base;
    int busy [2][4];
    bit crossing;
    longint dropped;
    string kinds [2];
    kinds = '{"compressor beats into the payload buffer", "return buffer reads into the lanes"};
    for (int kind = 0; kind < 2; kind++) busy[kind] = '{0, 0, 0, 0};
    configure(4, 2, 64, 32'h4000, 8'h03, 4'h0);
    preload_frame(1, 0, NOISE, 0);
    wait_init();

    // Raw units keep both crossings busy in most cycles. A unit takes 4 cycles of the divided clock on
    // either side, so four successive cycles meet every alignment of the stream.
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("rst_n in each phase of 4 successive %s cycles, with %s in flight", kind == 0 ? "DIV4" : "DIV2",
                     kinds[kind]));
      for (int phase = 0; phase < 4; phase++) begin
        for (int offset = 0; offset < 4; offset++) begin
          // Raw compression or back-to-back fetches until the stream is steady
          if (kind == 0) begin
            base = comp_rows_taken;
            compress_frame(0, 0, NOISE);
            while (comp_rows_taken - base < 20 || (comp_rows_taken - base) % 4 != 0) @(posedge clk);
            clk_wait(4 * offset);
          end else begin
            base = fetch_total_done;
            for (int n = 0; n < 12; n++) fetch_block(random_range(0, 48), random_range(0, 16), 16, 16, 0, 1);
            while (fetch_total_done - base < 2) @(posedge clk);
            clk_wait(2 * offset);
          end

          assert_rst_in_phase(2'(phase));
          dropped = rises;
          crossing = 0;
`ifdef RFC_TB_DIRECT
          crossing = (kind == 0) ? (dut.beat_count != 2'd0) : (|dut.rbuf_rd_en);
`endif
          if (crossing) busy[kind][phase]++;

          // Offer a region and a fetch from the first cycle after the reset
          compress_one(0, 0, 0, 0, MIXED, 1);
          fetch_block(5, 3, 20, 11, 0, 1);
          wait_rise(dropped + 10);
          sync_phase = -1;
          sync_request = 1;
          wait_rise(dropped + 31);
          release_rst();
          ahb_access(0, REG_CTRL, 32'h0, 3'b010, data, resp);
          if (resp > 1 || (resp == 0 && data != 32'h0))
            fail($sformatf("CTRL read right after rst_n in phase %0d: response %0d data %h", phase, resp, data));

          // Open the ports and read the new region back
          hclk_wait(8);
          configure(4, 2, 64, 32'h4000, 8'h03, 4'h0);
          wait_init();
          wait_rows(8000);
          wait_fetches(8000);
          wait_installed(1);
          fetch_block(0, 0, 16, 16, 0, 0);
          wait_fetches(8000);
        end
      end
`ifdef RFC_TB_DIRECT
      note($sformatf("resets that found %s busy, by phase: %0d %0d %0d %0d", kinds[kind], busy[kind][0], busy[kind][1],
                     busy[kind][2], busy[kind][3]));
      for (int phase = 0; phase < 4; phase++)
        if (busy[kind][phase] == 0) fail($sformatf("no reset in phase %0d found %s busy", phase, kinds[kind]));
`endif
    end
    check_counters();
    check_idle();
  endtask

  // hrst_n alone in mid-traffic and in each cycle of a register access
  task automatic test_reset_hclk();
    logic [31:0] data;
    int resp;
    int write_length;
    int read_length;
    int resets_before;
    logic [3:0] value;
    logic [3:0] previous;
    axi_latency_min = 1;
    axi_latency_max = 20;
    axi_shuffle = 1;
    start_up();
    configure(4, 2, 64, 32'h4000, 8'h03, 4'h0);
    preload_frame(1, 0, -1, 0);
    wait_init();

    fork
      begin
        compress_frame(0, 0, MIXED);
        compress_frame(0, 1, MIXED);
        for (int k = 0; k < 30; k++) begin
          random_fetch(1, 4);
          clk_wait(random_range(20, 120));
        end
      end
      begin
        reg_write(REG_IRQ_EN, 32'h0);
        write_length = ahb_cycles;
        reg_read(REG_FRAME, data);
        read_length = ahb_cycles;
        note($sformatf("a register write takes %0d hclk cycles and a read %0d", write_length, read_length));

        note("hrst_n alone with no access in flight");
        hreset_now = 1;
        ahb_access(0, REG_FRAME, 32'h0, 3'b010, data, resp);
        if (resp != 0 || data != {6'd0, 10'd2, 6'd0, 10'd4})
          fail($sformatf("first access after hrst_n: response %0d data %h", resp, data));

        note("hrst_n in each cycle of a write and of a read");
        for (int k = 0; k < write_length + read_length; k++) begin
          resets_before = hresets_done;
          if (k < write_length) begin
            // Cut a write, then read in the first cycle after the reset
            hreset_at = k;
            previous = irq_enable_expect;
            value = 4'(k % 15 + 1);
            ahb_access(1, REG_IRQ_EN, 32'(value), 3'b010, data, resp);
            if (resp != 2) fail($sformatf("write cut at cycle %0d ended with response %0d", k, resp));
            ahb_access(0, REG_IRQ_EN, 32'h0, 3'b010, data, resp);
            if (resp != 0 || (data[3:0] != previous && data[3:0] != value) || data[31:4] != 0)
              fail($sformatf("IRQ_EN after a write cut at cycle %0d: response %0d data %h, expected %h or %h",
                             k, resp, data, previous, value));
            irq_enable_expect = data[3:0];
            irq_event();
          end else begin
            // Cut a read, then read another register in the first cycle after the reset
            hreset_at = k - write_length;
            ahb_access(0, REG_FRAME, 32'h0, 3'b010, data, resp);
            if (resp != 2) fail($sformatf("read cut at cycle %0d ended with response %0d", k - write_length, resp));
            ahb_access(0, REG_IRQ_EN, 32'h0, 3'b010, data, resp);
            if (resp != 0 || data != 32'(irq_enable_expect))
              fail($sformatf("IRQ_EN after a read cut at cycle %0d: response %0d data %h, expected %h",
                             k - write_length, resp, data, irq_enable_expect));
          end
          hreset_at = -1;
          if (hresets_done == resets_before) fail($sformatf("no hrst_n in step %0d of the sweep", k));
          hclk_wait(random_range(0, 7));
        end
        reg_write(REG_IRQ_EN, 32'h0);
      end
    join
    wait_rows(20000);
    wait_fetches(20000);
    flush();
    check_headers(clk_count, "after flush");
    check_counters();
    check_idle();
  endtask

  // Both resets together and overlapping
  task automatic test_reset_both();
    logic [31:0] data;
    int resp;
    axi_latency_min = 1;
    axi_latency_max = 20;
    axi_shuffle = 1;
    start_up();
    configure(4, 2, 64, 32'h4000, 8'h03, 4'h2);
    preload_frame(1, 0, -1, 0);
    wait_init();

    compress_frame(0, 0, MIXED);
    for (int k = 0; k < 16; k++) random_fetch(1, 4);
    clk_wait(400);
    note("both resets together in mid-traffic; AHB access right after hrst_n, inside rst_n");
    fork
      pulse_rst(32, 12);
      begin
        hreset_length = 4;
        hreset_now = 1;
        hclk_wait(1);
        ahb_access(0, REG_CTRL, 32'h0, 3'b010, data, resp);
        if (resp != 1) fail($sformatf("access after hrst_n while rst_n is low: response %0d, expected ERROR", resp));
      end
    join
    hclk_wait(9);
    check_reset_values();
    configure(4, 2, 64, 32'h4000, 8'h03, 4'h2);
    wait_init();
    compress_frame(0, 1, MIXED);
    for (int k = 0; k < 12; k++) random_fetch(1, 4);
    clk_wait(300);

    note("rst_n first, hrst_n inside it and released first");
    fork
      pulse_rst(40, 8);
      begin
        clk_wait(9);
        hreset_length = 5;
        hreset_now = 1;
        hclk_wait(1);
        ahb_access(0, REG_CTRL, 32'h0, 3'b010, data, resp);
        if (resp != 1) fail($sformatf("access after hrst_n while rst_n is low: response %0d, expected ERROR", resp));
      end
    join
    hclk_wait(9);
    configure(4, 2, 64, 32'h4000, 8'h03, 4'h2);
    wait_init();
    compress_frame(0, 0, SMOOTH);
    for (int k = 0; k < 12; k++) random_fetch(1, 4);
    clk_wait(300);

    note("hrst_n first, rst_n inside it and released first");
    hreset_hold = 1;
    hreset_now = 1;
    hclk_wait(2);
    pulse_rst(32, 9);
    hclk_wait(12);
    hreset_hold = 0;
    hreset_length = 0;
    ahb_access(0, REG_CTRL, 32'h0, 3'b010, data, resp);
    if (resp != 0 || data != 32'h0) fail($sformatf("first access after hrst_n: response %0d data %h", resp, data));
    hreset_length = 4;
    check_reset_values();
    configure(4, 2, 64, 32'h4000, 8'h03, 4'h2);
    wait_init();
    compress_frame(0, 1, SMOOTH);
    for (int k = 0; k < 12; k++) random_fetch(1, 4);
    wait_rows(20000);
    wait_fetches(20000);
    flush();
    check_headers(clk_count, "after flush");
    check_counters();
    check_idle();
  endtask

  // Right and bottom edges of frames 511 and 512 regions across or tall, where the plane size
  // reaches bits 12 and 13. Only the regions at the far edge are stored, and a coordinate stays
  // within the 14-bit request range, so no column past 8191 is asked for.
  task automatic far_edges();
    int across [4];
    int down [4];
    int width_samples;
    int height_samples;
    int pointer;
    int rx;
    int ry;
    int x;
    int y;
    unit_t units [4];
    across = '{511, 512, 2, 2};
    down = '{2, 2, 511, 512};
    pointer = 32'h1000;
    for (int size = 0; size < 4; size++) begin
      note($sformatf("far edges of a frame of %0d x %0d regions", across[size], down[size]));
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_FRAME, {6'd0, 10'(down[size]), 6'd0, 10'(across[size])});
      reg_write(REG_CHROMA_HDR, 32'(across[size] * down[size]));
      // Headers of each size at a base of their own: the cache may still hold the headers of the
      // last size's addresses, and the regions below are stored behind it, not through the block
      reg_write(REG_HDR_BASE0 + 12'h008, 32'(hdr_base_value(2) + 28'h4000 + 28'(16 * size)));
      reg_write(REG_PAY_BASE0 + 12'h008, 32'(pay_base_value(2)));
      reg_write(REG_CTRL, 32'h3);

      // Store the last two regions of each plane along the far edge
      for (int plane = 0; plane < 2; plane++) begin
        for (int k = 0; k < 4; k++) begin
          rx = (size < 2) ? across[size] - 2 + k % 2 : k % 2;
          ry = (size < 2) ? k / 2 : plane_region_rows(down[size], plane) - 2 + k / 2;
          if (ry < 0 || ry >= plane_region_rows(down[size], plane)) continue;
          make_region(-1, 2, plane, rx, ry, units);
          preload_region(2, plane, rx, ry, pointer, units);
          pointer += regions[region_key(2, plane, rx, ry)].beats;
        end
      end

      // Fetch across the edge, and past it where the coordinate range allows
      for (int plane = 0; plane < 2; plane++) begin
        width_samples = plane_width(across[size]);
        height_samples = plane_height(down[size], plane);
        for (int k = 0; k < 6; k++) begin
          if (size < 2) begin
            x = min_int(width_samples - 23 + 6 * k, 8191);
            y = random_range(-4, height_samples - 1);
          end else begin
            x = random_range(-4, width_samples - 1);
            y = min_int(height_samples - 23 + 6 * k, 8191);
          end
          fetch_block(x, y, random_range(1, 23), random_range(1, 23), plane, 2);
        end
      end
      wait_fetches(20000);
    end
  endtask

  // Fetches across every frame edge and corner
  task automatic test_edges();
    int xs [14];
    int ys [14];
    int widths [7];
    int heights [7];
    int size;
    int plane_height_samples;
    axi_latency_min = 2;
    axi_latency_max = 20;
    axi_shuffle = 1;
    rsp_ready_pct = 80;
    start_up();
    configure(4, 4, 64, 32'h4000, 8'h02, 4'h0);
    preload_frame(1, 0, -1, 0);
    preload_frame(1, 1, -1, 32'h4000);
    wait_init();

    widths = '{23, 17, 1, 16, 5, 23, 1};
    heights = '{23, 5, 1, 16, 17, 1, 23};
    size = 0;
    for (int plane = 0; plane < 2; plane++) begin
      plane_height_samples = plane ? 32 : 64;
      note($sformatf("corners and edges of plane %0d", plane));
      xs = '{-30, -12, -1, 54, 68, -7, 52, 66, -23, 64, -9, 57, 26, 30};
      ys = '{-30, -7, -1, -5, -23, plane_height_samples - 10, plane_height_samples - 12, plane_height_samples + 3,
             -23, plane_height_samples, plane_height_samples / 2, plane_height_samples / 2 - 2, -3,
             plane_height_samples - 2};
      for (int k = 0; k < 14; k++) begin
        for (int s = 0; s < 3 - plane; s++) begin
          fetch_block(xs[k], ys[k], widths[size], heights[size], plane, 1);
          size = (size + 1) % 7;
        end
      end
    end

    note("chroma column parity at both edges");
    for (int x = -4; x <= 1; x++) fetch_block(x, 5, 3, 2, 1, 1);
    for (int x = 61; x <= 66; x++) fetch_block(x, 7, 3, 2, 1, 1);
    fetch_block(-22, 0, 23, 4, 1, 1);
    fetch_block(63, 28, 23, 23, 1, 1);

    note("largest fetch at offset (10, 2)");
    fetch_block(10, 2, 23, 23, 0, 1);
    fetch_block(26, 18, 23, 23, 0, 1);
    fetch_block(26, 38, 23, 23, 0, 1);
    fetch_block(42, 34, 23, 23, 0, 1);
    fetch_block(10, 2, 23, 23, 1, 1);
    fetch_block(26, 6, 23, 23, 1, 1);
    wait_fetches(60000);
    far_edges();
    check_counters();
    check_idle();
    stride_edges();
  endtask

  // Raw content with the 640-bit unit, and rates against the payload bandwidth bound
  task automatic test_raw();
    int first;
    int rows_before;
    longint valid_before;
    real rate;
    real bubbles;
    real bound;
    axi_latency_min = 20;
    axi_latency_max = 20;
    start_up();
    configure(4, 4, 64, 32'h4000, 8'h01, 4'h0);
    wait_init();

    note("compressing noise, with a unit of exactly 640 coded bits and one of 636");
    rows_before = comp_rows_taken;
    valid_before = comp_valid_cycles;
    compress_styled(0, 0, 0, 0, EXACT_640, CODED_636, NOISE, FLAT, 1);
    for (int region = 1; region < 16; region++) compress_one(0, 0, region % 4, region / 4, NOISE, 0);
    wait_rows(20000);
    rate = 16.0 * real'(comp_rows_taken - rows_before) / real'(comp_valid_cycles - valid_before);
    $display("FIGURE raw_compress_samples_per_cycle %0.2f", rate);
    wait_installed(16);

    note("fetching the special units, then 40 blocks of 16x16 back to back");
    fetch_block(0, 0, 16, 16, 0, 0);
    fetch_block(0, 4, 16, 4, 0, 0);
    wait_fetches(8000);
    first = done_units.size();
    for (int k = 0; k < 40; k++) fetch_block(random_range(0, 48), random_range(0, 48), 16, 16, 0, 0);
    wait_fetches(40000);
    if (done_units.size() - first == 40) begin
      rate = decode_rate(first, 6, bubbles, bound);
      $display("FIGURE raw_decode_samples_per_cycle %0.2f", rate);
      $display("FIGURE raw_decode_bound_samples_per_cycle %0.2f", bound);
    end
    check_counters();
    check_idle();
    read_cadence();
  endtask

  // A region row's payload reads leave one a CLK cycle once its last region is loaded (interface chapter,
  // section AXI4 master). Every unit here is raw and takes three return buffer entries, and every row wrap
  // puts two units of one lane back to back, so each lane must reserve a unit's entries in the cycle after
  // its last.
  task automatic read_cadence();
    int block_x [2] = '{16, 0};
    int block_y [2] = '{16, 32};
    logic [36:0] key;
    logic [39:0] start;
    int position;
    int late;
    for (int k = 0; k < 2; k++) begin
      note($sformatf("payload reads of the raw 23x16 block at %0d,%0d with axi_arready held at 1", block_x[k], block_y[k]));
      axi_ar_ready_pct = 100;
      key = region_key(0, 0, block_x[k] / 16 + 1, block_y[k] / 16);
      start = {regions[key].first_beat, 4'h0};
      ar_cycles.delete();
      ar_addresses.delete();
      ar_ids.delete();
      ar_watch = 1;
      fetch_block(block_x[k], block_y[k], 23, 16, 0, 0);
      wait_fetches(8000);
      ar_watch = 0;

      // Find the read of the second region's first unit
      position = -1;
      foreach (ar_addresses[n]) begin
        if (ar_ids[n] >= 6'd32) fail($sformatf("header fill at %h, but every region of the block hits", ar_addresses[n]));
        if (ar_addresses[n] == start && position < 0) position = n;
      end
      if (position < 0) begin
        fail($sformatf("no payload read at %h, the first unit of the block's second region", start));
        continue;
      end
      if (ar_addresses.size() - position < 7)
        fail($sformatf("%0d payload reads from the second region's first unit on, expected 7 or more",
                       ar_addresses.size() - position));

      // Check that every later read follows the one before in the next cycle
      late = 0;
      for (int n = position + 1; n < ar_cycles.size(); n++) begin
        if (ar_cycles[n] - ar_cycles[n - 1] != 1) begin
          late++;
          fail($sformatf("payload read %0d at %h left %0d CLK cycles after read %0d, expected 1", n, ar_addresses[n],
                         ar_cycles[n] - ar_cycles[n - 1], n - 1));
        end
      end
      note($sformatf("%0d payload reads, from read %0d on one a cycle but for %0d", ar_cycles.size(), position, late));
    end
    check_idle();
  endtask

  // Replacement order in every set, over ten rounds of lookups of five frame buffers (A to E).
  // The headers were never written, so each fetch carries the error flag and reads no payload.
  // Every set sees the same lookups, so one model of a set serves all 256.
  task automatic replacement_rounds();
    string order;
    string outcome;
    string missing;
    int ways [4];
    logic [2:0] lru;
    logic [1:0] way;
    bit hit;
    bit found;
    int letter;
    int fb;
    int first;
    int hits;
    int misses;
    bit seen [256];
    logic [36:0] key;
    order = "ABCDAECBDC";
    ways = '{-1, -1, -1, -1};
    lru = 3'b000;
    hits = 0;
    misses = 0;
    for (int round = 0; round < order.len(); round++) begin
      letter = int'(order[round]) - int'("A");
      fb = 3 + letter;

      // Predict a hit, else the lowest invalid way, else the way that the bits point to
      hit = 0;
      for (int w = 0; w < 4; w++) begin
        if (ways[w] == letter) begin
          hit = 1;
          way = 2'(w);
        end
      end
      if (!hit) begin
        found = 0;
        for (int w = 0; w < 4 && !found; w++) begin
          if (ways[w] < 0) begin
            found = 1;
            way = 2'(w);
          end
        end
        if (!found) way = lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};
        ways[way] = letter;
      end
      lru[0] = !way[1];
      if (way[1]) lru[2] = !way[0];
      else lru[1] = !way[0];
      if (hit) hits++;
      else misses++;

      // Look up the frame buffer's header in every set, four regions a fetch
      first = fill_keys.size();
      for (int by = 0; by < 8; by++)
        for (int bx = 0; bx < 8; bx++) fetch_block(32 * bx + 15, 32 * by + 15, 2, 2, 0, fb);
      wait_fetches(40000);

      // Compare the fills with the prediction, set by set
      seen = '{default: 0};
      for (int k = first; k < fill_keys.size(); k++) begin
        key = fill_keys[k];
        if (key != region_key(fb, 0, int'(key[3:0]), int'(key[7:4])))
          fail($sformatf("round %0d: fill of %h, which is not a header of frame buffer %0d", round, {key, 3'b000}, fb));
        else if (seen[key[7:0]])
          fail($sformatf("round %0d: second fill of set %0d", round, key[7:0]));
        else
          seen[key[7:0]] = 1;
      end
      if (fill_keys.size() - first != (hit ? 0 : 256)) begin
        missing = "";
        for (int set = 0; set < 256 && missing.len() < 40; set++)
          if (seen[set] == hit) missing = {missing, $sformatf(" %0d", set)};
        fail($sformatf("round %0d (%s): %0d fills, expected %0d, sets differing:%s", round, order.substr(round, round),
                       fill_keys.size() - first, hit ? 0 : 256, missing));
      end
      outcome = "misses and goes";
      if (hit) outcome = "hits";
      note($sformatf("round %0d: frame buffer %0d %s in way %0d of every set, %0d fills", round, fb, outcome, way,
                     fill_keys.size() - first));
    end
    reg_expect(REG_CNT_HITS, 32'(256 * hits), "CNT_HITS after the replacement rounds");
    reg_expect(REG_CNT_MISSES, 32'(256 * misses), "CNT_MISSES after the replacement rounds");
  endtask

  // Scan timing of a flush on an idle cache, with single dirty headers outside way 0.
  // After the replacement rounds every set holds D, C, E and B in ways 0 to 3.
  task automatic flush_scan_timing();
    logic [36:0] keys [$];
    int dirty [256];
    int steps_ahead [256];
    int rank [256];
    int first;
    int position;
    int start;
    int set;
    longint expected;
    longint gap;
    int found;

    // Dirty C alone in sets 3 to 5, C and E in sets 0 to 2, and D alone in sets 128 and 129 through its chroma headers
    note("dirtying 11 headers in 8 sets for a timed flush");
    for (int rx = 0; rx < 6; rx++) compress_one(5, 0, rx, 0, MIXED, rx == 0);
    for (int rx = 0; rx < 3; rx++) compress_one(7, 0, rx, 0, MIXED, rx == 0);
    for (int rx = 0; rx < 2; rx++) compress_one(6, 1, rx, 0, MIXED, rx == 0);
    for (int rx = 0; rx < 6; rx++) keys.push_back(region_key(5, 0, rx, 0));
    for (int rx = 0; rx < 3; rx++) keys.push_back(region_key(7, 0, rx, 0));
    for (int rx = 0; rx < 2; rx++) keys.push_back(region_key(6, 1, rx, 0));
    wait_rows(8000);
    wait_installed(11);

    // Place every write-back on its scan step
    dirty = '{default: 0};
    foreach (keys[k]) dirty[keys[k][7:0]]++;
    position = 0;
    for (int s = 0; s < 256; s++) begin
      steps_ahead[s] = position;
      position += (dirty[s] > 1) ? dirty[s] : 1;
    end
    note($sformatf("a flush of this cache takes %0d scan steps", position));

    axi_latency_min = 2;
    axi_latency_max = 2;
    axi_aw_ready_pct = 100;
    axi_w_ready_pct = 100;
    first = writeback_aw_keys.size();
    flush();

    // Every write-back leaves 4 cycles per scan step after the first one
    if (writeback_aw_keys.size() - first != keys.size())
      fail($sformatf("timed flush wrote back %0d headers, expected %0d", writeback_aw_keys.size() - first, keys.size()));
    rank = '{default: 0};
    start = 0;
    for (int k = first; k < writeback_aw_keys.size(); k++) begin
      found = 0;
      foreach (keys[n]) if (keys[n] == writeback_aw_keys[k]) found++;
      if (found != 1) fail($sformatf("timed flush wrote back %h, which was not dirty", {writeback_aw_keys[k], 3'b000}));
      set = int'(writeback_aw_keys[k][7:0]);
      position = steps_ahead[set] + rank[set];
      rank[set]++;
      if (k == first) start = position;
      expected = 4 * longint'(position - start);
      gap = writeback_aw_cycles[k] - writeback_aw_cycles[first];
      if (gap != expected)
        fail($sformatf("write-back of set %0d left %0d cycles after the first, expected %0d (scan step %0d)", set, gap,
                       expected, position));
    end
    note($sformatf("timed flush: %0d write-backs over %0d cycles", writeback_aw_keys.size() - first,
                   writeback_aw_cycles[writeback_aw_cycles.size() - 1] - writeback_aw_cycles[first]));
    check_headers(clk_count, "after the timed flush");
    reg_write(REG_ERROR, 32'h8);
  endtask

  // Flush coverage, write-through during a flush, and a fetch right behind the compressor
  task automatic test_flush();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] status;
    longint requested;
    longint part_start;
    int installed_during;
    int in_memory;
    int polls;
    logic [36:0] key;
    axi_latency_min = 2;
    axi_latency_max = 12;
    axi_shuffle = 1;
    axi_aw_ready_pct = 90;
    axi_w_ready_pct = 90;
    start_up();
    configure(16, 16, 128, 32'h2000, 8'hF8, 4'h0);
    wait_init();
    replacement_rounds();
    flush_scan_timing();

    reg_write(REG_CTRL, 32'h0);
    axi_latency_min = 2;
    axi_latency_max = 12;
    axi_aw_ready_pct = 90;
    axi_w_ready_pct = 90;
    configure(4, 2, 64, 32'h4000, 8'h01, 4'h8);
    preload_frame(0, 0, MIXED, 32'h8000);
    preload_frame(0, 1, MIXED, 32'hC000);

    note("fetch of each region as soon as its last row is taken");
    fetch_on_complete = 1;
    fetches_pushed += 8;
    compress_frame(0, 0, SMOOTH);
    wait_rows(20000);
    wait_fetches(20000);
    fetch_on_complete = 0;

    note("flush during compression, with write-back responses held");
    reg_write(REG_CNT_REGIONS, 32'h0);
    part_start = clk_count;
    compress_frame(0, 1, MIXED);
    compress_frame(0, 0, MIXED);
    while (regions_total_done < 10 && comp_rows_taken < rows_pushed) clk_wait(4);
    axi_hold_writeback = 1;
    irq_unknown = 1;
    requested = clk_count;
    reg_write(REG_FLUSH, 32'h1);

    // Count installs seen while the flush is still busy
    installed_during = 0;
    polls = 0;
    do begin
      reg_read(REG_CNT_REGIONS, count);
      reg_read(REG_FLUSH, data);
      if (data[0]) installed_during = int'(count);
      if (polls == 4) begin
        reg_read(REG_STATUS, status);
        if (!data[0] || !status[1]) fail($sformatf("FLUSH %h STATUS %h while write-back responses are held", data, status));
      end
      polls++;
      if (polls == 12) axi_hold_writeback = 0;
    end while (data[0] && polls < 400);
    axi_hold_writeback = 0;
    if (data[0]) fail("FLUSH still reads 1 after 400 polls");
    error_expect[ERR_FLUSH_DONE] = 1;
    irq_unknown = 0;
    irq_event();
    check_headers(requested, "when FLUSH reads 0");
    reg_expect(REG_ERROR, 32'h8, "ERROR after the flush");
    note($sformatf("%0d headers installed while the flush was busy", installed_during));

    // Headers installed during the flush reach memory without another flush
    wait_rows(20000);
    wait_installed(12);
    clk_wait(600);
    in_memory = 0;
    if (regions.first(key)) begin
      do begin
        if (regions[key].complete && regions[key].taken_cycle >= part_start &&
            memory_header(key) == regions[key].header) in_memory++;
      end while (regions.next(key));
    end
    if (in_memory < installed_during)
      fail($sformatf("%0d headers in memory, but %0d were installed during the flush and must be written through",
                     in_memory, installed_during));
    reg_write(REG_ERROR, 32'h8);

    note("final flush");
    flush();
    check_headers(clk_count, "after the final flush");
    check_counters();
    check_idle();
    stride_evictions();
  endtask

  // div_phase against the divided edges, div_sync in and out of phase
  task automatic test_sync();
    int phases [3];
    int restarts;
    logic [31:0] data;
    bit kept [24];
    bit seen [2][24];
    int split;
    bit exact;
    int first_kept;
    logic [3:0] values_seen;
    logic [1:0] difference;
    logic [1:0] offset;
    logic [1:0] start_phase;
    int mismatches;
    start_up();
    configure(4, 2, 64, 32'h4000, 8'h02, 4'h4);
    preload_frame(1, 0, -1, 0);
    wait_init();

    note("div_sync in phase during traffic");
    for (int k = 0; k < 12; k++) random_fetch(1, 4);
    for (int k = 0; k < 3; k++) begin
      sync_phase = 2;
      sync_request = 1;
      clk_wait(random_range(30, 90));
    end
    wait_fetches(20000);
    reg_expect(REG_ERROR, 32'h0, "ERROR after div_sync in phase");

    phases = '{0, 1, 3};
    for (int k = 0; k < 3; k++) begin
      note($sformatf("div_sync in a cycle of phase %0d", phases[k]));
      sync_phase = phases[k];
      sync_request = 1;
      clk_wait(40);
      reg_expect(REG_ERROR, 32'h4, "ERROR after div_sync out of phase");
      hclk_wait(40);
      reg_write(REG_ERROR, 32'h4);
      reg_expect(REG_ERROR, 32'h0, "ERROR after clearing SYNC");
    end

    // A read of ERROR that reaches the registers in some cycle sees the events before it, and a write
    // of 1 there keeps the events of that cycle and later. For transfers of one timing, each pulse is
    // therefore seen by the read or kept by the write, and exactly one of the two. A write crosses an
    // HCLK edge after a read, because its data follows its address, so reads are also started one
    // edge late, and one of the two lags must split the pulses that way.
    note("W1C write of ERROR.SYNC against a SYNC event in each cycle of the access");
    reg_write(REG_IRQ_EN, 32'h0);
    choose_timing();
    for (int pulse = 0; pulse < 24; pulse++) begin
      kept[pulse] = 0;
      seen[0][pulse] = 0;
      seen[1][pulse] = 0;
    end
    for (int pulse = 1; pulse < 24; pulse++) begin
      timed_access(1, REG_ERROR, 32'h4, 0, pulse, data, start_phase);
      reg_read(REG_ERROR, data);
      kept[pulse] = data[2];
      reg_write(REG_ERROR, 32'h4);
      for (int lag = 0; lag < 2; lag++) begin
        timed_access(0, REG_ERROR, 32'h0, lag, pulse, data, start_phase);
        seen[lag][pulse] = data[2];
        reg_write(REG_ERROR, 32'h4);
      end
    end
    split = -1;
    for (int lag = 1; lag >= 0; lag--) begin
      exact = 1;
      for (int pulse = 1; pulse < 24; pulse++) if (seen[lag][pulse] == kept[pulse]) exact = 0;
      if (exact && split < 0) split = lag;
    end
    first_kept = -1;
    for (int pulse = 23; pulse >= 1; pulse--) if (kept[pulse]) first_kept = pulse;
    if (first_kept <= 1 || !kept[23]) fail("the pulses did not span the cycle in which the write reached ERROR");
    else if (split < 0) begin
      for (int pulse = 1; pulse < 24; pulse++)
        note($sformatf("pulse %0d: kept by the write %0b, seen by the read %0b, by the late read %0b", pulse,
                       kept[pulse], seen[0][pulse], seen[1][pulse]));
      fail("a SYNC event was lost to, or seen by both, a read and a write of ERROR that reach it in the same cycle");
    end else begin
      note($sformatf("the write keeps pulses from rise %0d after its edge, the read with lag %0d sees all before",
                     first_kept, split));
    end

    // Sample the phase counter through STATUS, at the same timing
    note("STATUS phase counter against the model");
    values_seen = 4'b0000;
    mismatches = 0;
    for (int k = 0; k < 16; k++) begin
      timed_access(0, REG_STATUS, 32'h0, 0, -1, data, start_phase);
      values_seen[data[5:4]] = 1;
      difference = data[5:4] - start_phase;
      if (k == 0) offset = difference;
      else if (difference != offset) mismatches++;
    end
    if (mismatches > 0)
      fail($sformatf("%0d of 16 STATUS reads at one timing were not %0d phases ahead of the counter like the first",
                     mismatches, offset));
    if (values_seen != 4'b1111) fail($sformatf("STATUS phase showed only the values %b", values_seen));
    note($sformatf("STATUS reads the counter %0d phases after the edge that starts the read", offset));
    reg_write(REG_IRQ_EN, 32'h4);

    note("rst_n falling in cycles of phase 0 and of phase 2 restarts the counter");
    restarts = phase_restarts;
    for (int k = 0; k < 2; k++) begin
      assert_rst_in_phase(2'(2 * k));
      clk_wait(12);
      sync_phase = -1;
      sync_request = 1;
      clk_wait(19);
      release_rst();
      clk_wait(40);
    end
    if (phase_restarts - restarts < 1) fail("div_phase showed no restart at phase 0 after rst_n fell");

    note("rst_n with div_sync inside it, then traffic");
    pulse_rst(40, 13);
    hclk_wait(9);
    reg_expect(REG_ERROR, 32'h0, "ERROR after a reset with div_sync");
    configure(4, 2, 64, 32'h4000, 8'h02, 4'h4);
    wait_init();
    for (int k = 0; k < 12; k++) random_fetch(1, 4);
    wait_fetches(20000);
    check_counters();
    check_idle();
    scan_capture();
  endtask

  // Capture in scan mode, where every register takes scan_clk alone (specification, section Scan,
  // capture and reset). clk stops, hclk runs on, and a div_sync pulse outside reset sets ERROR.SYNC.
  // The flag then reaches ahb_irq through the HCLK synchronizer only on scan_clk edges, so ahb_irq
  // must rise within a few of them and never change between them.
  task automatic scan_capture();
    logic settled;
    int raised_on;
    note("capture on scan_clk in scan mode, with clk stopped and hclk running");
    reg_write(REG_IRQ_EN, 32'h4);
    reg_expect(REG_ERROR, 32'h0, "ERROR before the scan capture");
    hclk_wait(8);
    if (ahb_irq !== 1'b0) fail($sformatf("ahb_irq %b before the scan capture, ERROR clear", ahb_irq));

    // Stop clk after the rise that starts a cycle of phase 0, where a div_sync pulse sets SYNC
    do begin
      @(posedge clk);
      #(clk_high / 2.0);
    end while (tb_phase != 2'd0);
    clk_held = 1;
    @(negedge clk);
    #1.0;
    irq_unknown = 1;
    scan_mode = 1;
    div_sync = 1;

    // Pulse scan_clk at its 10 ns period and compare ahb_irq just after each rise with its value
    // just before the next. The pulses are 1 ns wide, so that hclk rises at least three times in
    // every gap and a register that still takes hclk shows within one gap.
    raised_on = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      #0.5;
      scan_clk = 1;
      #0.5;
      settled = ahb_irq;
      if (edge_count == 1) div_sync = 0;
      if (settled === 1'b1 && raised_on == 0) raised_on = edge_count;
      #0.5;
      scan_clk = 0;
      #8.0;
      if (ahb_irq !== settled)
        fail($sformatf("ahb_irq went from %b to %b between scan_clk edges %0d and %0d, while hclk ran", settled,
                       ahb_irq, edge_count, edge_count + 1));
      #0.5;
    end
    if (raised_on == 0) fail($sformatf("ahb_irq %b after 8 scan_clk edges in scan mode, expected 1 from ERROR.SYNC",
                                       ahb_irq));
    else note($sformatf("ahb_irq rose on scan_clk edge %0d", raised_on));

    // Return to functional mode with SYNC set
    scan_mode = 0;
    #1.0;
    error_expect[ERR_SYNC] = 1;
    irq_unknown = 0;
    irq_event();
    clk_held = 0;
    reg_expect(REG_ERROR, 32'h4, "ERROR after the scan capture");
    reg_write(REG_ERROR, 32'h4);
    reg_expect(REG_ERROR, 32'h0, "ERROR after clearing SYNC");
    check_idle();
  endtask

  // Write-back in flight, insert against a fill, W held under back-pressure
  task automatic test_hazards();
    logic [36:0] key;
    int seen;
    int waited;
    int taken;
    int first;
    region_t region;
    axi_latency_min = 2;
    axi_latency_max = 10;
    axi_shuffle = 1;
    start_up();
    configure(2, 1, 8, 32'h100, 8'hFF, 4'h0);
    preload_frame(0, 0, MIXED, 32'h8000);
    wait_init();

    note("compressor insert while the fill of the same header is in flight");
    axi_fill_extra = 400;
    fetch_block(0, 0, 16, 16, 0, 0);
    clk_wait(40);
    compress_one(0, 0, 0, 0, SMOOTH, 1);
    wait_rows(4000);
    wait_fetches(8000);
    axi_fill_extra = 0;
    fetch_block(0, 0, 16, 16, 0, 0);
    fetch_block(16, 0, 16, 16, 0, 0);
    fetch_block(5, 3, 20, 11, 0, 0);
    wait_fetches(8000);

    note("fetches of headers whose write-back is in flight, W back-pressure on raw payloads");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRAME, {6'd0, 10'd1, 6'd0, 10'd1});
    reg_write(REG_CHROMA_HDR, 32'd256);
    reg_write(REG_CTRL, 32'h3);
    axi_hold_writeback = 1;
    axi_w_ready_pct = 30;
    axi_aw_ready_pct = 50;
    for (int fb = 0; fb < 8; fb++) begin
      for (int plane = 0; plane < 2; plane++) begin
        compress_one(fb, plane, 0, 0, (fb + plane) % 2 == 0 ? NOISE : MIXED, 1);
      end
    end
    // Fetch each region as soon as its write-back is seen, and release the responses later
    seen = 0;
    waited = 0;
    for (int cycle = 0; cycle < 6000 && waited < 300; cycle++) begin
      @(posedge clk);
      if (comp_rows_taken >= rows_pushed) waited++;
      while (seen < writeback_keys.size()) begin
        key = writeback_keys[seen];
        seen++;
        if (regions.exists(key)) begin
          region = regions[key];
          fetch_queue.push_front('{x: 0, y: 0, width: 16, height: 16, plane: region.plane, fb: region.fb,
                                   tag: 200 + seen});
          fetches_pushed++;
        end
      end
    end
    axi_hold_writeback = 0;
    wait_rows(20000);
    wait_fetches(20000);
    note($sformatf("%0d header write-backs seen before the flush", writeback_seen));
    if (writeback_seen == 0) fail("no header write-back happened, so no miss met one in flight");
    for (int fb = 0; fb < 8; fb++) fetch_block(-3, -3, 23, 23, fb % 2, fb);
    wait_fetches(20000);
    axi_w_ready_pct = 100;
    axi_aw_ready_pct = 100;
    flush();
    check_headers(clk_count, "after flush");

    // Fill one set with dirty headers, then let a flush meet an insert that evicts one of them
    note("insert written through during a flush while it evicts a dirty header");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_CHROMA_HDR, 32'd128);
    reg_write(REG_CTRL, 32'h3);
    for (int fb = 0; fb < 4; fb++) compress_one(fb, 1, 0, 0, MIXED, 1);
    wait_rows(8000);
    wait_installed(21);
    axi_latency_min = 150;
    axi_latency_max = 150;
    compress_one(4, 1, 0, 0, MIXED, 1);
    wait_rows(8000);
    flush();
    axi_latency_min = 2;
    axi_latency_max = 10;
    check_headers(clk_count, "after a flush that met an evicting insert");

    // Queue large fetches behind a lookup that waits for a header still pending
    note("fetches queued behind a lookup that waits for a pending header");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRAME, {6'd0, 10'd2, 6'd0, 10'd4});
    reg_write(REG_HDR_BASE0 + 12'h018, 32'h300);
    reg_write(REG_CTRL, 32'h3);
    preload_frame(6, 0, MIXED, 32'h800);
    axi_latency_min = 300;
    axi_latency_max = 300;
    compress_one(6, 0, 0, 0, SMOOTH, 1);
    wait_rows(8000);
    clk_wait(8);
    fetch_block(0, 0, 16, 16, 0, 6);
    for (int k = 0; k < 8; k++) fetch_block(13 - 8 * (k % 2), 13 - 10 * (k / 4), 23, 23, 0, 6);
    wait_fetches(40000);
    axi_latency_min = 2;
    axi_latency_max = 10;

    // Hold every lookup behind a pending region and count the requests taken meanwhile
    for (int waiting = 6; waiting <= 7; waiting++) begin
      note($sformatf("requests taken while the lookups wait, with %0d region descriptors queued", waiting));
      axi_hold_payload = 1;
      compress_one(5, 0, 0, 0, SMOOTH, 1);
      wait_rows(8000);
      clk_wait(16);
      taken = fetch_next_id;

      // Queue the descriptors behind the pending region, then offer three one-region requests
      if (waiting == 6) begin
        fetch_block(8, 0, 16, 4, 0, 5);
        fetch_block(8, 8, 16, 16, 0, 6);
      end else begin
        fetch_block(0, 0, 16, 16, 0, 5);
        fetch_block(15, 8, 18, 16, 0, 6);
      end
      clk_wait(400);
      if (fetch_next_id - taken != 2) fail($sformatf("%0d of the first 2 requests taken", fetch_next_id - taken));
      fetch_block(40, 2, 8, 8, 0, 6);
      fetch_block(52, 20, 8, 8, 0, 6);
      fetch_block(20, 18, 8, 8, 0, 6);
      clk_wait(400);
      if (fetch_next_id - taken != (waiting == 6 ? 4 : 3))
        fail($sformatf("%0d requests taken with %0d descriptors queued, expected %0d", fetch_next_id - taken, waiting,
                       waiting == 6 ? 4 : 3));
      axi_hold_payload = 0;
      wait_fetches(20000);
    end

    // Flush the dirty headers with their B responses held, and miss on a header that none of them is
    note("miss on another header while write-backs wait for their responses");
    axi_hold_writeback = 1;
    first = writeback_aw_keys.size();
    fork
      flush();
      begin
        for (int cycle = 0; cycle < 4000 && writeback_aw_keys.size() == first; cycle++) @(posedge clk);
        if (writeback_aw_keys.size() == first) fail("the flush wrote nothing back");
        fetch_block(52, 20, 8, 8, 0, 4);
        wait_fetches(3000);
        axi_hold_writeback = 0;
      end
    join
    check_headers(clk_count, "after a flush with its responses held");
    check_counters();
    check_idle();
    replay_behind_fill();
  endtask

  // Evict one of five dirty headers in set 0 with its B response held, and give its frame buffer and key
  task automatic evict_held(output int evicted_fb, output logic [36:0] key);
    int first;

    // Flush first, because the scoreboard cannot judge an old header written back while its region is taken again
    flush();
    axi_hold_writeback = 1;
    first = writeback_aw_keys.size();
    for (int fb = 0; fb < 5; fb++) compress_one(fb, 0, 0, 0, MIXED, 1);
    wait_rows(8000);
    wait_installed(regions_installed);
    for (int cycle = 0; cycle < 2000 && writeback_aw_keys.size() == first; cycle++) @(posedge clk);
    evicted_fb = 0;
    key = '0;
    if (writeback_aw_keys.size() == first) begin
      fail("five dirty headers in one set evicted none");
      return;
    end
    key = writeback_aw_keys[first];
    if (regions.exists(key)) evicted_fb = regions[key].fb;
    note($sformatf("header of frame buffer %0d at %h evicted, its response held", evicted_fb, {key, 3'b000}));
  endtask

  // Lookups of a header whose eviction waits for its B response park on the write-back, and replay on the
  // response (run test=hazards). With two of them, the first misses again and opens a fill, and the second
  // misses again and must park on that fill. A slow fill in miss entry 0 ends first, so a second lookup left
  // waiting on entry 0 is never woken. A lone lookup behind six slow fills in entries 0 to 5 takes entry 6,
  // and it must leave its retry on the result of its own replay, since no other replay resolves meanwhile.
  // The fetch port has at most four requests in flight, so the six fills come from two blocks over four and
  // two regions.
  task automatic replay_behind_fill();
    int evicted_fb;
    logic [36:0] evicted_key;
    int first_fill;
    int released;
    int found;
    note("lookups that miss again on their replay behind a write-back");
    set_layout(4, 2, 0, 64);
    for (int fb = 0; fb < 6; fb++) fresh_bases(fb);
    reg_write(REG_CTRL, 32'h3);
    preload_frame(5, 0, -1, 0);

    // Hold entry 0 with a slow fill, then look up the evicted header twice
    evict_held(evicted_fb, evicted_key);
    axi_fill_extra = 400;
    fetch_block(16, 0, 16, 16, 0, 5);
    clk_wait(40);
    fetch_block(0, 0, 16, 16, 0, evicted_fb);
    fetch_block(4, 4, 8, 8, 0, evicted_fb);
    clk_wait(60);
    axi_hold_writeback = 0;
    wait_fetches(3000);
    axi_fill_extra = 0;

    // Hold entries 0 to 5 with slow fills of every region of row 1 and regions 2 and 3 of row 0
    evict_held(evicted_fb, evicted_key);
    axi_fill_extra = 400;
    first_fill = fill_keys.size();
    fetch_block(40, 8, 16, 16, 0, 5);
    fetch_block(0, 24, 24, 8, 0, 5);
    clk_wait(80);

    // Look up the evicted header once, then release its B response
    fetch_block(0, 0, 16, 16, 0, evicted_fb);
    clk_wait(60);
    released = fill_keys.size();
    axi_hold_writeback = 0;
    wait_fetches(3000);
    axi_fill_extra = 0;

    // Find the fill that the replay opened, which names the lookup's miss entry
    found = -1;
    for (int k = first_fill; k < fill_keys.size(); k++) if (fill_keys[k] == evicted_key) found = k;
    if (released - first_fill != 6)
      fail($sformatf("%0d slow header fills before the B response, expected 6", released - first_fill));
    if (found < 0) fail($sformatf("no header fill at %h after its write-back", {evicted_key, 3'b000}));
    else if (found < released) fail($sformatf("header fill at %h left before its B response", {evicted_key, 3'b000}));
    else if (fill_ids[found] != 6'd38)
      fail($sformatf("lone lookup replayed from miss entry %0d, not 6 (fill ID %0d)", fill_ids[found] - 6'd32,
                     fill_ids[found]));
    else note($sformatf("lone lookup parked on the write-back and replayed from miss entry %0d", fill_ids[found] - 6'd32));
    flush();
    check_headers(clk_count, "after lookups behind a write-back");
    check_counters();
    check_idle();
  endtask

  // Register map, access rules and counters
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values [16];
    int resp;
    logic [11:0] unmapped [7];
    row_request_t held_rows [$];
    start_up();
    check_reset_values();
    wait_init();
    reg_read(REG_STATUS, data);
    if ((data & ~32'h30) != 32'hC) fail($sformatf("STATUS %h when idle after reset", data));

    note("read and write every field");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h3, "CTRL");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_IRQ_EN, 32'hFFFF_FFF5);
    reg_expect(REG_IRQ_EN, 32'h5, "IRQ_EN");
    reg_write(REG_FRAME, 32'hFFFF_FFFF);
    reg_expect(REG_FRAME, 32'h03FF_03FF, "FRAME");
    reg_write(REG_CHROMA_HDR, 32'hFFFF_FFFF);
    reg_expect(REG_CHROMA_HDR, 32'h00FF_FFFF, "CHROMA_HDR");
    reg_write(REG_CHROMA_PAY, 32'hA5A5_A5A5);
    reg_expect(REG_CHROMA_PAY, 32'h00A5_A5A5, "CHROMA_PAY");
    reg_write(REG_HDR_STRIDE, 32'hFFFF_FFFF);
    reg_expect(REG_HDR_STRIDE, 32'h0000_0FFF, "HDR_STRIDE");
    reg_write(REG_HDR_STRIDE, 32'h5A5A_5A5A);
    reg_expect(REG_HDR_STRIDE, 32'h0000_0A5A, "HDR_STRIDE");
    reg_write(REG_HDR_STRIDE, 32'hA5A5_A5A5);
    reg_expect(REG_HDR_STRIDE, 32'h0000_05A5, "HDR_STRIDE");
    reg_write(REG_HDR_STRIDE, 32'hFFFF_F000);
    reg_expect(REG_HDR_STRIDE, 32'h0, "HDR_STRIDE");
    for (int n = 0; n < 16; n++) begin
      values[n] = random_word() | 32'hF000_0000;
      reg_write((n < 8 ? REG_HDR_BASE0 : REG_PAY_BASE0) + 12'(4 * (n % 8)), values[n]);
    end
    for (int n = 0; n < 16; n++)
      reg_expect((n < 8 ? REG_HDR_BASE0 : REG_PAY_BASE0) + 12'(4 * (n % 8)), values[n] & 32'h0FFF_FFFF,
                 $sformatf("%s_BASE%0d", n < 8 ? "HDR" : "PAY", n % 8));
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, data);
    if ((data & ~32'h30) != 32'hC) fail($sformatf("STATUS %h after a write to it", data));
    reg_write(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0, "ERROR after writing ones");
    reg_write(REG_FB_WERR, 32'hFFFF_FFFF);
    reg_expect(REG_FB_WERR, 32'h0, "FB_WERR after writing ones");

    note("unmapped addresses and sizes other than a word get ERROR");
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h090, 12'h0FC, 12'h400, 12'hFFC};
    for (int k = 0; k < 7; k++) begin
      ahb_access(k % 2, unmapped[k], 32'hFFFF_FFFF, 3'b010, data, resp);
      if (resp != 1) fail($sformatf("access to unmapped %h: response %0d", unmapped[k], resp));
    end
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_access(1, REG_IRQ_EN, 32'h0, 3'(size), data, resp);
      if (resp != 1) fail($sformatf("write of size %0d: response %0d", size, resp));
      ahb_access(0, REG_IRQ_EN, 32'h0, 3'(size), data, resp);
      if (resp != 1) fail($sformatf("read of size %0d: response %0d", size, resp));
    end
    reg_expect(REG_IRQ_EN, 32'h5, "IRQ_EN after refused writes");

    note("flush of a clean cache sets FLUSH_DONE and the interrupt");
    reg_write(REG_IRQ_EN, 32'h8);
    flush();
    reg_expect(REG_ERROR, 32'h8, "ERROR after a flush");
    hclk_wait(40);
    reg_write(REG_ERROR, 32'h8);
    hclk_wait(40);

    note("counters count and clear");
    configure(4, 2, 64, 32'h4000, 8'h02, 4'h0);
    preload_frame(1, 0, -1, 0);
    for (int k = 0; k < 6; k++) random_fetch(1, 2);
    wait_fetches(20000);
    check_counters();
    reg_write(REG_CNT_FETCHES, 32'h1234);
    reg_write(REG_CNT_HITS, 32'h0);
    reg_write(REG_CNT_MISSES, 32'h0);
    lookups_expected = 0;
    lookups_optional = 0;
    for (int k = 0; k < 3; k++) random_fetch(1, 2);
    wait_fetches(20000);
    check_counters();
    reg_write(REG_CNT_REGIONS, 32'h0);
    reg_expect(REG_CNT_REGIONS, 32'h0, "CNT_REGIONS after a write");
    check_idle();

    note("STATUS with a response held and with half a region taken");
    rsp_ready_pct = 0;
    fetch_block(3, 5, 16, 16, 0, 1);
    clk_wait(600);
    reg_read(REG_STATUS, data);
    if (data[3] !== 1'b0) fail($sformatf("STATUS %h with a fetch response held, FETCH_IDLE expected 0", data));
    rsp_ready_pct = 100;
    wait_fetches(8000);
    compress_one(1, 0, 0, 0, MIXED, 1);
    for (int k = 0; k < 8; k++) held_rows.push_front(comp_queue.pop_back());
    rows_pushed -= 8;
    wait_rows(2000);
    clk_wait(200);
    reg_read(REG_STATUS, data);
    if (data[2] !== 1'b0) fail($sformatf("STATUS %h with half a region taken, COMP_IDLE expected 0", data));
    while (held_rows.size() > 0) begin
      comp_queue.push_back(held_rows.pop_front());
      rows_pushed++;
    end
    wait_rows(2000);
    wait_installed(1);
    check_idle();
    stride_changes();
    stride_in_flight();
  endtask

  // Header rows at a stride

  // Header and payload areas that no earlier step of a run has used. Header areas are 128 MB apart, so that
  // a chroma plane can start near the top of the 24-bit header index.
  logic [27:0] next_header_page = 28'h10_0000;
  logic [27:0] next_payload_page = 28'h100_0000;

  task automatic fresh_bases(input int fb);
    reg_write(REG_HDR_BASE0 + 12'(4 * fb), 32'(next_header_page));
    reg_write(REG_PAY_BASE0 + 12'(4 * fb), 32'(next_payload_page));
    next_header_page += 28'h8000;
    next_payload_page += 28'h100;
  endtask

  // Set the frame and its stride while the ports are off and the block is idle
  task automatic set_layout(input int width, input int height, input int stride, input int chroma_header);
    reg_write(REG_CTRL, 32'h0);
    check_idle();
    reg_write(REG_FRAME, {6'd0, 10'(height), 6'd0, 10'(width)});
    reg_write(REG_CHROMA_HDR, 32'(chroma_header));
    reg_write(REG_CHROMA_PAY, 32'h4000);
    reg_write(REG_HDR_STRIDE, 32'hFFFF_F000 | 32'(stride));
    reg_expect(REG_HDR_STRIDE, 32'(stride), "HDR_STRIDE");
  endtask

  // Header addresses that the block may use, with the pitch given by the test
  bit layout_keys [logic [36:0]];

  function automatic void expect_headers(input int fb, input int plane, input int pitch, input int count);
    logic [39:0] address;
    for (int n = 0; n < count; n++) begin
      address = header_address(hdr_base[fb], plane, chroma_hdr, pitch, n % frame_width, n / frame_width);
      layout_keys[address[39:3]] = 1;
    end
  endfunction

  function automatic void expect_frame(input int fb, input int pitch);
    for (int plane = 0; plane < 2; plane++)
      expect_headers(fb, plane, pitch, frame_width * plane_region_rows(frame_height, plane));
  endfunction

  // Every header written back from position first on lies at an expected address, and every expected one was written
  function automatic void check_writebacks(input int first, input string when);
    bit written [logic [36:0]];
    logic [36:0] key;
    int stray;
    int missing;
    stray = 0;
    missing = 0;
    for (int k = first; k < writeback_keys.size(); k++) begin
      key = writeback_keys[k];
      written[key] = 1;
      if (!layout_keys.exists(key)) begin
        stray++;
        if (stray <= 3) fail($sformatf("%s: header written back at %h, where no region of the layout has its header", when,
                                       {key, 3'b000}));
      end
    end
    if (layout_keys.first(key)) begin
      do begin
        if (!written.exists(key)) begin
          missing++;
          if (missing <= 3) fail($sformatf("%s: no header written back at %h", when, {key, 3'b000}));
        end
      end while (layout_keys.next(key));
    end
    note($sformatf("%s: %0d write-backs to %0d header addresses, %0d elsewhere, %0d missing", when,
                   writeback_keys.size() - first, layout_keys.size(), stray, missing));
  endfunction

  // Header slots from the width to the pitch in every region row of a plane hold a mark that the bench writes
  // before the frame, so that any write there shows. A padding slot shares its 128-bit beat with a header, and
  // the memory model merges a strobed header write into the beat it holds, so a beat that the model never held
  // would take its other half from the array's default: under random initialization the simulator returned a
  // random value there rather than the zero that the model asks for.
  function automatic logic [63:0] padding_mark(input int fb, input int plane, input int rx, input int ry);
    return {16'hBAD0, 4'(fb), 4'(plane), 12'(rx), 12'(ry), 16'h0DAB};
  endfunction

  function automatic void mark_padding(input int fb, input int plane, input int pitch);
    logic [39:0] address;
    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
      for (int rx = frame_width; rx < pitch; rx++) begin
        address = header_address(hdr_base[fb], plane, chroma_hdr, pitch, rx, ry);
        write_memory_header(address[39:3], padding_mark(fb, plane, rx, ry));
      end
    end
  endfunction

  function automatic void check_padding(input int fb, input int plane, input int pitch, input string when);
    logic [39:0] address;
    int slots;
    int written;
    slots = 0;
    written = 0;
    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
      for (int rx = frame_width; rx < pitch; rx++) begin
        address = header_address(hdr_base[fb], plane, chroma_hdr, pitch, rx, ry);
        slots++;
        if (memory_header(address[39:3]) != padding_mark(fb, plane, rx, ry)) begin
          written++;
          if (written <= 3) fail($sformatf("%s: padding slot %0d,%0d of plane %0d at %h holds %h", when, rx, ry, plane,
                                           address, memory_header(address[39:3])));
        end
      end
    end
    note($sformatf("%s: %0d of %0d padding slots of plane %0d written", when, written, slots, plane));
  endfunction

  // Every header fill from position first on reads an expected address
  function automatic int check_fills(input int first, input string when);
    int stray;
    stray = 0;
    for (int k = first; k < fill_keys.size(); k++) begin
      if (!layout_keys.exists(fill_keys[k])) begin
        stray++;
        if (stray <= 3) fail($sformatf("%s: header fill at %h, where no region of the layout has its header", when,
                                       {fill_keys[k], 3'b000}));
      end
    end
    note($sformatf("%s: %0d header fills, %0d elsewhere", when, fill_keys.size() - first, stray));
    return fill_keys.size() - first;
  endfunction

  // Blocks over every edge and corner of both planes, 23x23 ones walking three region rows where the frame allows
  task automatic fetch_edges(input int fb);
    int width_samples;
    int height_samples;
    int xs [3];
    int ys [3];
    width_samples = plane_width(frame_width);
    for (int plane = 0; plane < 2; plane++) begin
      height_samples = plane_height(frame_height, plane);
      xs = '{-9, width_samples / 2 - 11, width_samples - 14};
      ys = '{-9, height_samples / 2 - 11, height_samples - 14};
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++) fetch_block(xs[i], ys[j], 23, 23, plane, fb);
      fetch_block(width_samples - 1, height_samples - 1, 1, 1, plane, fb);
      fetch_block(-40, -40, 5, 17, plane, fb);
      fetch_block(width_samples + 20, 3, 17, 5, plane, fb);
      fetch_block(7, height_samples + 8, 16, 16, plane, fb);
    end
  endtask

  // One frame compressed and one preloaded at a layout, the headers checked in memory and both fetched twice
  task automatic stride_frame(input int width, input int height, input int stride, input int chroma_header,
                              input int compressed, input int preloaded);
    int pitch;
    int first;
    int first_fill;
    int fills;
    logic [31:0] hits [2];
    logic [31:0] misses [2];
    string when;
    pitch = max_int(stride, width);
    when = $sformatf("%0d x %0d regions at stride %0d", width, height, stride);
    set_layout(width, height, stride, chroma_header);
    fresh_bases(compressed);
    fresh_bases(preloaded);
    reg_write(REG_CTRL, 32'h3);
    preload_frame(preloaded, 0, -1, 0);
    preload_frame(preloaded, 1, -1, 32'h4000);

    // Fetch each region as soon as its last row is taken, so that the lookup waits for the pending header
    note($sformatf("%s: compressing frame buffer %0d, each region fetched right behind", when, compressed));
    layout_keys.delete();
    expect_frame(compressed, pitch);
    mark_padding(compressed, 0, pitch);
    mark_padding(compressed, 1, pitch);
    first = writeback_keys.size();
    first_fill = fill_keys.size();
    fetch_on_complete = 1;
    fetches_pushed += width * (height + (height + 1) / 2);
    compress_frame(compressed, 0, MIXED);
    compress_frame(compressed, 1, MIXED);
    wait_rows(40000);
    wait_fetches(40000);
    fetch_on_complete = 0;
    wait_installed(regions_installed);
    flush();
    check_headers(clk_count, when);
    check_writebacks(first, when);
    check_padding(compressed, 0, pitch, when);
    check_padding(compressed, 1, pitch, when);

    note($sformatf("%s: fetching frame buffers %0d and %0d twice", when, compressed, preloaded));
    expect_frame(preloaded, pitch);
    reg_read(REG_CNT_HITS, hits[0]);
    reg_read(REG_CNT_MISSES, misses[0]);
    for (int pass = 0; pass < 2; pass++) begin
      fetch_edges(compressed);
      fetch_edges(preloaded);
      wait_fetches(60000);
    end
    fills = check_fills(first_fill, when);
    reg_read(REG_CNT_HITS, hits[1]);
    reg_read(REG_CNT_MISSES, misses[1]);
    note($sformatf("%s: %0d hits and %0d misses", when, hits[1] - hits[0], misses[1] - misses[0]));
    if (fills == 0 || misses[1] == misses[0] || hits[1] == hits[0])
      fail($sformatf("%s: the fetches gave %0d fills, %0d hits and %0d misses, so hits and misses were not both checked",
                     when, fills, hits[1] - hits[0], misses[1] - misses[0]));
  endtask

  // Regions at the far right or bottom edge of a large frame, stored behind the block and fetched across the edge
  task automatic stride_far_edge(input int across, input int down, input int stride, input int fb);
    int pitch;
    int rx;
    int ry;
    int pointer;
    int first;
    int width_samples;
    int height_samples;
    int x;
    int y;
    unit_t units [4];
    string when;
    pitch = max_int(stride, across);
    when = $sformatf("far edges of %0d x %0d regions at stride %0d", across, down, stride);
    note(when);
    set_layout(across, down, stride, down * pitch);
    fresh_bases(fb);
    reg_write(REG_CTRL, 32'h3);
    layout_keys.delete();
    pointer = 0;
    for (int plane = 0; plane < 2; plane++) begin
      for (int k = 0; k < 4; k++) begin
        rx = (across > 2) ? across - 2 + k % 2 : k % 2;
        ry = (across > 2) ? k / 2 : plane_region_rows(down, plane) - 2 + k / 2;
        if (ry < 0 || ry >= plane_region_rows(down, plane)) continue;
        make_region(-1, fb, plane, rx, ry, units);
        preload_region(fb, plane, rx, ry, pointer, units);
        layout_keys[region_key(fb, plane, rx, ry)] = 1;
        pointer += regions[region_key(fb, plane, rx, ry)].beats;
      end
    end
    first = fill_keys.size();
    width_samples = plane_width(across);
    for (int plane = 0; plane < 2; plane++) begin
      height_samples = plane_height(down, plane);
      for (int k = 0; k < 6; k++) begin
        if (across > 2) begin
          x = min_int(width_samples - 23 + 6 * k, 8191);
          y = random_range(-4, height_samples - 1);
        end else begin
          x = random_range(-4, width_samples - 1);
          y = min_int(height_samples - 23 + 6 * k, 8191);
        end
        fetch_block(x, y, random_range(1, 23), random_range(1, 23), plane, fb);
      end
    end
    wait_fetches(20000);
    if (check_fills(first, when) == 0) fail($sformatf("%s: no header fill", when));
  endtask

  // A row of 1023 regions, so that the column count reaches every bit, and the start of the next row
  task automatic stride_wide_row(input int fb);
    int first;
    set_layout(1023, 2, 1100, 2 * 1100);
    fresh_bases(fb);
    reg_write(REG_CTRL, 32'h3);
    note("compressing 1023 regions and two more at stride 1100");
    layout_keys.delete();
    expect_headers(fb, 0, 1100, 1025);
    mark_padding(fb, 0, 1100);
    first = writeback_keys.size();
    for (int n = 0; n < 1025; n++) begin
      compress_one(fb, 0, n % 1023, n / 1023, FLAT, n == 0);
      while (rows_pushed - comp_rows_taken > 64) clk_wait(16);
    end
    wait_rows(20000);
    wait_installed(regions_installed);
    flush();
    check_headers(clk_count, "row of 1023 regions at stride 1100");
    check_writebacks(first, "row of 1023 regions at stride 1100");
    check_padding(fb, 0, 1100, "row of 1023 regions at stride 1100");
  endtask

  // Strided layouts over the stride's bit patterns and the frame edges (run test=edges)
  task automatic stride_edges();
    stride_frame(4, 4, 6, 29, 4, 5);
    stride_frame(2, 4, 4095, 4 * 4095 + 3, 6, 7);
    // Chroma headers near the top of the index, so that the compressor's count reaches bits 15 to 23 at a row end
    stride_frame(3, 3, 12'hAAA, 24'hFF8000, 4, 5);
    stride_frame(5, 2, 12'h555, 2 * 12'h555 + 1, 6, 7);
    stride_far_edge(512, 2, 600, 3);
    stride_far_edge(512, 2, 300, 3);
    stride_far_edge(2, 512, 3000, 3);
    stride_wide_row(6);
    check_counters();
    check_idle();
  endtask

  // Frames of one buffer at strides above, equal to and below the width, and 0, each set while idle
  // (run test=registers). The buffer keeps its bases, so each frame overwrites headers of the one before.
  task automatic stride_changes();
    int strides [6];
    int pitch;
    int first;
    string when;
    strides = '{7, 4, 3, 1, 0, 4095};

    // Write back what the register checks left dirty, so that each flush below holds one frame alone
    flush();
    reg_write(REG_CTRL, 32'h0);
    fresh_bases(0);
    for (int k = 0; k < 6; k++) begin
      pitch = max_int(strides[k], 4);
      when = $sformatf("frame at stride %0d", strides[k]);
      note($sformatf("%s, header rows %0d apart", when, pitch));
      set_layout(4, 2, strides[k], 8192);
      reg_write(REG_CTRL, 32'h3);
      layout_keys.delete();
      expect_frame(0, pitch);
      first = writeback_keys.size();
      compress_frame(0, 0, MIXED);
      compress_frame(0, 1, MIXED);
      wait_rows(20000);
      wait_installed(regions_installed);
      fetch_block(0, 0, 16, 16, 0, 0);
      fetch_block(10, 6, 23, 23, 0, 0);
      fetch_block(50, 20, 23, 12, 0, 0);
      fetch_block(-3, 2, 23, 16, 1, 0);
      fetch_block(44, 0, 23, 16, 1, 0);
      wait_fetches(20000);
      flush();
      check_headers(clk_count, when);
      check_writebacks(first, when);
    end
    check_counters();
    check_idle();
  endtask

  // rst_n in mid-traffic with a stride set, after which HDR_STRIDE reads 0 and the width sets the layout
  // (run test=reset_clk). Frame buffer 1 is stored at stride 9 and fetched again after the reset, when its
  // second region row must be looked up at the width, where nothing was written.
  task automatic stride_reset();
    logic [27:0] stored_header;
    logic [27:0] stored_payload;
    int first;
    set_layout(4, 2, 9, 64);
    fresh_bases(0);
    stored_header = next_header_page;
    stored_payload = next_payload_page;
    fresh_bases(1);
    reg_write(REG_CTRL, 32'h3);
    preload_frame(1, 0, -1, 0);
    preload_frame(1, 1, -1, 32'h4000);
    note("rst_n for 32 cycles in mid-traffic with HDR_STRIDE at 9");
    compress_frame(0, 0, MIXED);
    for (int k = 0; k < 24; k++) random_fetch(1, 4);
    clk_wait(500);
    pulse_rst(32, 10);
    hclk_wait(9);
    check_reset_values();

    note("first frame after the reset, with HDR_STRIDE left at 0");
    configure(4, 2, 64, 32'h4000, 8'h07, 4'h0);
    reg_write(REG_CTRL, 32'h0);
    fresh_bases(0);
    fresh_bases(2);
    reg_write(REG_HDR_BASE0 + 12'h004, 32'(stored_header));
    reg_write(REG_PAY_BASE0 + 12'h004, 32'(stored_payload));
    reg_write(REG_CTRL, 32'h3);
    wait_init();
    preload_frame(2, 0, -1, 0);
    layout_keys.delete();
    expect_frame(0, 4);
    first = writeback_keys.size();
    compress_frame(0, 0, MIXED);
    compress_frame(0, 1, MIXED);
    wait_rows(20000);
    wait_installed(regions_installed);
    flush();
    check_headers(clk_count, "first frame after the reset");
    check_writebacks(first, "first frame after the reset");

    note("fetches after the reset at the width layout");
    expect_frame(1, 4);
    expect_frame(2, 4);
    first = fill_keys.size();
    fetch_block(0, 0, 16, 16, 0, 0);
    fetch_block(30, 10, 23, 23, 0, 0);
    fetch_block(0, 0, 16, 16, 0, 1);
    fetch_block(20, 16, 16, 16, 0, 1);
    fetch_block(40, 10, 23, 23, 0, 1);
    fetch_block(10, 10, 23, 23, 0, 2);
    fetch_block(45, -5, 23, 23, 0, 2);
    wait_fetches(20000);
    if (check_fills(first, "fetches after the reset") == 0) fail("no header fill after the reset");
    check_counters();
    check_idle();
  endtask

  // Five frame buffers at one strided layout put five dirty headers in each set that they use, so dirty
  // headers are evicted at strided addresses before the flush (run test=flush)
  task automatic stride_evictions();
    int first;
    int evicted;
    set_layout(4, 2, 6, 16);
    for (int fb = 0; fb < 6; fb++) fresh_bases(fb);
    reg_write(REG_CTRL, 32'h3);
    preload_frame(5, 0, -1, 0);
    note("compressing five frame buffers at stride 6 into the same 12 sets");
    layout_keys.delete();
    for (int fb = 0; fb < 5; fb++) begin
      expect_frame(fb, 6);
      mark_padding(fb, 0, 6);
      mark_padding(fb, 1, 6);
    end
    first = writeback_keys.size();
    for (int fb = 0; fb < 5; fb++) begin
      compress_frame(fb, 0, MIXED);
      compress_frame(fb, 1, MIXED);
    end
    wait_rows(40000);
    wait_installed(regions_installed);
    clk_wait(200);
    evicted = writeback_keys.size() - first;
    note($sformatf("%0d dirty headers evicted before the flush", evicted));
    if (evicted < 12) fail($sformatf("%0d dirty headers evicted, expected at least one in each of the 12 sets", evicted));
    flush();
    check_headers(clk_count, "five frame buffers at stride 6");
    check_writebacks(first, "five frame buffers at stride 6");
    for (int fb = 0; fb < 5; fb++) begin
      check_padding(fb, 0, 6, "five frame buffers at stride 6");
      check_padding(fb, 1, 6, "five frame buffers at stride 6");
    end

    note("fetching the five frame buffers, partly from memory");
    first = fill_keys.size();
    for (int fb = 0; fb < 5; fb++) begin
      fetch_block(-5, -5, 23, 23, 0, fb);
      fetch_block(30, 12, 23, 23, 0, fb);
      fetch_block(44, 0, 23, 16, 1, fb);
    end
    wait_fetches(40000);
    if (check_fills(first, "five frame buffers at stride 6") == 0) fail("no header fill after the evictions");

    // Hold the B responses of a flush, and miss on a header that none of its write-backs holds. The fill must
    // leave at once. Its install needs a free write-back entry, so the fetch ends only after the responses.
    note("miss at stride 6 while the write-backs of a flush wait for their responses");
    compress_frame(0, 0, MIXED);
    wait_rows(8000);
    wait_installed(regions_installed);
    axi_hold_writeback = 1;
    first = writeback_aw_keys.size();
    fork
      flush();
      begin
        for (int cycle = 0; cycle < 4000 && writeback_aw_keys.size() == first; cycle++) @(posedge clk);
        if (writeback_aw_keys.size() == first) fail("the flush wrote nothing back");
        first = fill_keys.size();
        fetch_block(20, 20, 8, 8, 0, 5);
        clk_wait(600);
        if (fill_keys.size() == first)
          fail("the miss on frame buffer 5 sent no header fill while the write-back responses were held");
        else
          note($sformatf("header fill at %h while the write-back responses were held", {fill_keys[first], 3'b000}));
        axi_hold_writeback = 0;
      end
    join
    wait_fetches(8000);
    check_headers(clk_count, "after a flush with its responses held");
    check_counters();
    check_idle();
  endtask

  // Error flags on fetch response beats, counted while a test watches them
  bit rsp_error_watch = 0;
  int rsp_error_beats = 0;

  always @(posedge clk) begin
    if (rsp_error_watch && div2_edge && rst_n && fetch_rsp_valid && fetch_rsp_ready && fetch_rsp_error)
      rsp_error_beats++;
  end

  // Preload a frame at two strides with the same headers and payloads, so that a fetch reads the same
  // samples from either layout
  task automatic preload_twice(input int fb, input int stride_a, input int stride_b);
    unit_t stored [$];
    unit_t units [4];
    int pointer;
    int index;
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(REG_HDR_STRIDE, 32'(pass == 0 ? stride_a : stride_b));
      index = 0;
      for (int plane = 0; plane < 2; plane++) begin
        pointer = plane ? 32'h4000 : 0;
        for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
          for (int rx = 0; rx < frame_width; rx++) begin
            if (pass == 0) begin
              make_region(-1, fb, plane, rx, ry, units);
              for (int k = 0; k < 4; k++) stored.push_back(units[k]);
            end else begin
              for (int k = 0; k < 4; k++) units[k] = stored[4 * index + k];
            end
            preload_region(fb, plane, rx, ry, pointer, units);
            pointer += regions[region_key(fb, plane, rx, ry)].beats;
            index++;
          end
        end
      end
    end
    reg_write(REG_HDR_STRIDE, 32'(stride_a));
  endtask

  // A region row placed after a stride change starts at the new stride after the row before it, so row ry
  // lies at c * old + (ry - c) * new for some c from 0 to ry. The scoreboard keys each region of the frame in
  // flight once, where its own count of the compressor's header index puts it, which is one of these places.
  // Each region is entered, as unknown, at every one of them. Its write-backs can then land at any of them,
  // and its headers stay out of the memory checks.
  function automatic void place_in_flight(input int fb, input int stride_old, input int stride_new,
                                          input longint since);
    region_t flight [$];
    region_t region;
    logic [36:0] key;
    logic [36:0] low;
    logic [36:0] high;
    logic [39:0] address;
    int start;
    low = {hdr_base[fb], 9'd0};
    high = {hdr_base[fb] + 28'h8000, 9'd0};

    // Take the regions closed since the change began
    if (regions.first(key)) begin
      do begin
        if (key >= low && key < high && regions[key].complete && regions[key].epoch == reset_epoch &&
            regions[key].taken_cycle >= since)
          flight.push_back(regions[key]);
      end while (regions.next(key));
    end
    if (flight.size() != 24)
      fail($sformatf("%0d regions of the frame in flight closed under one key each, expected 24", flight.size()));

    // Enter each region at every place that its row can have
    foreach (flight[n]) begin
      region = flight[n];
      region.unknown = 1;
      for (int c = 0; c <= region.ry; c++) begin
        start = c * header_pitch(stride_old, frame_width) + (region.ry - c) * header_pitch(stride_new, frame_width);
        address = header_at(hdr_base[fb], region.plane * chroma_hdr + start + region.rx);
        regions[address[39:3]] = region;
      end
    end
  endfunction

  // HDR_STRIDE written while both ports carry traffic (run test=registers). Frame buffer 1 is compressed
  // across the change. Frame buffers 2 and 3 are stored at both strides, 2 is fetched in its chroma plane
  // throughout and 3 in its luma plane at the change. With a width of 4, strides 8 and 64 and chroma headers
  // from 260, the places that either value can give a header never coincide for two regions, and no set of
  // the cache takes more than two of this step's headers, so that no dirty header of frame buffer 1 is
  // evicted before its places are entered.
  task automatic stride_in_flight();
    int first;
    int first_fill;
    int regions_before;
    int old_layout;
    int new_layout;
    int elsewhere;
    longint flight_start;
    bit random_held;
    logic [36:0] key;
    logic [31:0] hits [2];
    logic [31:0] misses [2];
    string when;

    // Set up the frame buffers at stride 8
    set_layout(4, 4, 8, 260);
    fresh_bases(1);
    fresh_bases(2);
    fresh_bases(3);
    preload_twice(2, 8, 64);
    preload_twice(3, 8, 64);
    reg_write(REG_ERROR, 32'hF);
    reg_write(REG_CTRL, 32'h3);

    // Change the stride in mid-frame, with rows and fetches still queued
    note("HDR_STRIDE from 8 to 64 while frame buffer 1 is compressed and frame buffers 2 and 3 are fetched");
    regions_before = regions_total_done;
    flight_start = clk_count;
    random_held = 0;
    rsp_error_beats = 0;
    rsp_error_watch = 1;
    fork
      begin
        compress_frame(1, 0, MIXED);
        compress_frame(1, 1, MIXED);
      end
      begin
        for (int k = 0; k < 48; k++) begin
          while (random_held) clk_wait(8);
          fetch_block(random_range(-26, 68), random_range(-26, 36), random_range(1, 23), random_range(1, 23), 1, 2);
          while (fetches_pushed - fetch_total_done > 4) clk_wait(8);
          clk_wait(random_range(0, 24));
        end
      end
      begin
        while (regions_total_done - regions_before < 3) @(posedge clk);

        // Stall blocks over region rows 1 to 3 of frame buffer 3 on slow header fills, so that the change
        // meets a block in its walk
        random_held = 1;
        wait_fetches(4000);
        axi_fill_extra = 400;
        rsp_ready_pct = 0;
        for (int k = 0; k < 12; k++) fetch_block(16 * (k % 3) + 7, 26, 23, 23, 0, 3);
        clk_wait(200);
        if (comp_rows_taken >= rows_pushed || fetch_total_done >= fetches_pushed)
          fail($sformatf("stride change with %0d of %0d rows taken and %0d of %0d fetches answered, so a port was idle",
                         comp_rows_taken, rows_pushed, fetch_total_done, fetches_pushed));
        reg_write(REG_HDR_STRIDE, 32'd64);
        note($sformatf("HDR_STRIDE written with %0d regions of frame buffer 1 in and %0d fetches open",
                       regions_total_done - regions_before, fetches_pushed - fetch_total_done));
        clk_wait(100);
        axi_fill_extra = 0;
        rsp_ready_pct = 100;
        random_held = 0;
      end
    join

    // Check that both ports finish and the block goes idle without an error
    note($sformatf("%0d of %0d rows taken when the stride step ended", comp_rows_taken, rows_pushed));
    wait_rows(20000);
    wait_fetches(20000);
    rsp_error_watch = 0;
    wait_installed(regions_installed);
    check_idle();
    reg_expect(REG_ERROR, 32'h0, "ERROR after the stride change");
    reg_expect(REG_FB_WERR, 32'h0, "FB_WERR after the stride change");
    if (rsp_error_beats != 0) fail($sformatf("%0d fetch response beats flagged an error across the stride change",
                                             rsp_error_beats));
    note($sformatf("traffic across the stride change ended with %0d rows and %0d fetches, no error",
                   comp_rows_taken, fetch_total_done));

    // Write back the frame in flight wherever either stride placed it
    place_in_flight(1, 8, 64, flight_start);
    first = writeback_keys.size();
    flush();
    old_layout = 0;
    new_layout = 0;
    elsewhere = 0;
    for (int k = first; k < writeback_keys.size(); k++) begin
      key = writeback_keys[k];
      if (!regions.exists(key)) continue;
      if (key == region_key(1, regions[key].plane, regions[key].rx, regions[key].ry)) new_layout++;
      else if ((key - region_key(1, regions[key].plane, 0, 0)) == 37'(8 * regions[key].ry + regions[key].rx))
        old_layout++;
      else elsewhere++;
    end
    note($sformatf("frame in flight: %0d regions, written back %0d times at the new layout, %0d at the old and %0d between",
                   regions_total_done - regions_before, new_layout, old_layout, elsewhere));

    // Compress the frame again at stride 64 and fetch it with the preloaded one
    when = "frame compressed again after the stride change";
    note(when);
    reg_write(REG_CTRL, 32'h0);
    check_idle();
    fresh_bases(4);
    preload_frame(4, 0, -1, 0);
    preload_frame(4, 1, -1, 32'h4000);
    layout_keys.delete();
    expect_frame(1, 64);
    mark_padding(1, 0, 64);
    mark_padding(1, 1, 64);
    first = writeback_keys.size();
    first_fill = fill_keys.size();
    reg_write(REG_CTRL, 32'h3);
    fetch_on_complete = 1;
    fetches_pushed += 4 * (4 + 2);
    compress_frame(1, 0, MIXED);
    compress_frame(1, 1, MIXED);
    wait_rows(20000);
    wait_fetches(20000);
    fetch_on_complete = 0;
    wait_installed(regions_installed);
    flush();
    check_headers(clk_count, when);
    check_writebacks(first, when);
    check_padding(1, 0, 64, when);
    check_padding(1, 1, 64, when);

    expect_frame(2, 64);
    expect_frame(4, 64);
    reg_read(REG_CNT_HITS, hits[0]);
    reg_read(REG_CNT_MISSES, misses[0]);
    for (int pass = 0; pass < 2; pass++) begin
      fetch_edges(1);
      fetch_edges(2);
      fetch_edges(4);
      wait_fetches(60000);
    end
    reg_read(REG_CNT_HITS, hits[1]);
    reg_read(REG_CNT_MISSES, misses[1]);
    if (check_fills(first_fill, when) == 0 || hits[1] == hits[0] || misses[1] == misses[0])
      fail($sformatf("%s: %0d hits and %0d misses, so hits and misses were not both checked", when,
                     hits[1] - hits[0], misses[1] - misses[0]));
    check_counters();
    check_idle();
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    if ($value$plusargs("seed=%d", seed)) seed = seed | 1;
    $display("rfc_tb: test=%s period_ns=%0.4f LANES=%0d", test_name, period_ns, LANES);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "reset_clk": test_reset_clk();
      "reset_hclk": test_reset_hclk();
      "reset_both": test_reset_both();
      "edges": test_edges();
      "raw": test_raw();
      "flush": test_flush();
      "sync": test_sync();
      "hazards": test_hazards();
      "registers": test_registers();
      default: fail($sformatf("no test named %s", name));
    endcase
    finish_run();
  end

endmodule
