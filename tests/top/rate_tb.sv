// Decoding rate against the throughput formula

`timescale 1ns/1ps

module rate_tb #(
  parameter int LANES = 2
);

  import rfc_tb_ref_pkg::*;
  import rfc_tb_sb_pkg::*;

  localparam int FRAME_WIDTH = 8;
  localparam int FRAME_HEIGHT = 4;
  localparam int SMOOTH_FB = 0;
  localparam int FLAT_FB = 1;
  localparam int WARM_FETCHES = 8;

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

  rfc #(
    .LANES (LANES)
  ) dut (.*);

  rfc_tb_axi_mem u_mem (.*);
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
  end

  // Time from each payload AR to its first R beat, both taken at the port
  longint ar_taken [32][$];
  bit r_open [32];
  int read_wait_low = 1000;
  int read_wait_high = 0;

  always @(posedge clk) begin
    int wait_cycles;
    if (rst_n && axi_rvalid && axi_rready && axi_rid < 6'd32 && !r_open[axi_rid] && ar_taken[axi_rid].size() > 0) begin
      wait_cycles = int'(clk_count - ar_taken[axi_rid].pop_front());
      read_wait_low = min_int(read_wait_low, wait_cycles);
      read_wait_high = max_int(read_wait_high, wait_cycles);
    end
    if (rst_n && axi_rvalid && axi_rready && axi_rid < 6'd32) r_open[axi_rid] = !axi_rlast;
    if (rst_n && axi_arvalid && axi_arready && axi_arid < 6'd32) ar_taken[axi_arid].push_back(clk_count);
  end

  // Run settings and results
  int requests = 200;
  int failures = 0;
  int next_tag = 0;
  int fetches_pushed = 0;
  int rows_pushed = 0;
  int unsigned seed = 32'h3C6E_F372;
  int seed_arg = 0;
  bit any_order = 0;
  realtime run_limit_ns = 2000000.0;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void test_fail(input string message);
    failures++;
    $display("TEST FAIL: %s", message);
  endfunction

  function automatic void progress(input string message);
    $display("[%0.1f ns] rate_tb: %s", $realtime, message);
  endfunction

  // Give the verdict and stop
  task automatic finish_run();
    if (fail_count > 0) test_fail($sformatf("%0d scoreboard checks failed (BENCH FAIL lines above)", fail_count));
    if (failures == 0) $display("TEST PASS");
    $finish(0);
  endtask

  initial begin
    #(run_limit_ns);
    test_fail($sformatf("watchdog: run still going after %0.0f ns", run_limit_ns));
    finish_run();
  end

  // Register access over AHB
  task automatic ahb_run(input ahb_request_t request, output logic [31:0] rdata);
    int target;
    target = ahb_done + ahb_queue.size() + 1;
    ahb_queue.push_back(request);
    while (ahb_done < target) @(posedge hclk);
    rdata = ahb_rdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    ahb_run('{write: 1, addr: address, data: data, size: 3'b010, response: 0, check_data: 0, expected: '0, label: ""},
            rdata);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_run('{write: 0, addr: address, data: '0, size: 3'b010, response: 0, check_data: 0, expected: '0, label: ""},
            data);
  endtask

  // Hold both resets, pulse div_sync inside rst_n as the clock controller does, and release
  task automatic start_up();
    progress("both resets from time 0");
    repeat (8) @(posedge clk);
    @(negedge clk) div_sync = 1;
    @(negedge clk) div_sync = 0;
    repeat (12) @(posedge clk);
    checks_on = 1;
    repeat (11) @(posedge clk);
    hreset_hold = 0;
    @(posedge clk);
    #(clk_high / 2.0);
    rst_n = 1;
    rst_low = 0;
    rst_rise_time = $realtime;
    while (!hrst_n) @(posedge hclk);
    repeat (16) @(posedge hclk);
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) test_fail("STATUS.INIT still set after 200 polls");
  endtask

  task automatic configure();
    reg_write(REG_FRAME, {6'd0, 10'(FRAME_HEIGHT), 6'd0, 10'(FRAME_WIDTH)});
    reg_write(REG_CHROMA_HDR, 32'd64);
    reg_write(REG_CHROMA_PAY, 32'h4000);
    for (int n = 0; n < 2; n++) begin
      reg_write(REG_HDR_BASE0 + 12'(4 * n), 32'h100 + 32'(16 * n));
      reg_write(REG_PAY_BASE0 + 12'(4 * n), 32'h800 + 32'(256 * n));
    end
    reg_write(REG_CTRL, 32'h3);
  endtask

  // Sample content
  // The smooth frame is a slow vertical ramp around 512 with a texture of +-3. Its gradient residuals need
  // 4 to 5 bits, so every unit codes to 257 to 384 bits: two return buffer entries and three read beats.
  function automatic int texture(input int column, input int row);
    int unsigned value;
    value = 32'(column) * 32'd374761393 + 32'(row) * 32'd668265263;
    value = (value ^ (value >> 13)) * 32'd1274126177;
    value ^= value >> 16;
    return int'(value % 7) - 3;
  endfunction

  function automatic logic [9:0] sample(input int fb, input int column, input int row);
    if (fb == FLAT_FB) return 10'(300 + 37 * (column / 16) + 91 * (row / 4));
    return 10'(512 + row / 4 + texture(column, row));
  endfunction

  // Queue one frame on the compressor port, region by region
  task automatic compress_frame(input int fb);
    row_request_t request;
    for (int ry = 0; ry < FRAME_HEIGHT; ry++) begin
      for (int rx = 0; rx < FRAME_WIDTH; rx++) begin
        for (int r = 0; r < 16; r++) begin
          for (int i = 0; i < 16; i++) request.data[10 * i +: 10] = sample(fb, 16 * rx + i, 16 * ry + r);
          request.plane = 0;
          request.sof = (rx == 0 && ry == 0 && r == 0);
          request.fb = 3'(fb);
          comp_queue.push_back(request);
          rows_pushed++;
        end
      end
    end
  endtask

  task automatic wait_rows(input int limit);
    int cycles;
    cycles = 0;
    while (comp_rows_taken < rows_pushed && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (comp_rows_taken < rows_pushed)
      test_fail($sformatf("compressor port took %0d of %0d rows in %0d CLK cycles", comp_rows_taken, rows_pushed,
                          limit));
  endtask

  task automatic wait_installed(input int count);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CNT_REGIONS, data);
      polls++;
    end while (int'(data) < count && polls < 300);
    if (int'(data) < count) test_fail($sformatf("CNT_REGIONS is %0d, expected %0d headers installed", data, count));
  endtask

  task automatic flush();
    logic [31:0] data;
    int polls;
    reg_write(REG_FLUSH, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[0] && polls < 400);
    if (data[0]) test_fail("FLUSH still reads 1 after 400 polls");
  endtask

  // Check the unit lengths that the block wrote into the headers
  task automatic check_lengths(input int fb, input int low, input int high, input string name);
    logic [63:0] header;
    int length;
    int shortest;
    int longest;
    int outside;
    shortest = 1024;
    longest = 0;
    outside = 0;
    for (int ry = 0; ry < FRAME_HEIGHT; ry++) begin
      for (int rx = 0; rx < FRAME_WIDTH; rx++) begin
        header = memory_header(region_key(fb, 0, rx, ry));
        for (int u = 0; u < 4; u++) begin
          length = header_len(header, u);
          shortest = min_int(shortest, length);
          longest = max_int(longest, length);
          if (length < low || length > high) outside++;
        end
      end
    end
    progress($sformatf("%s frame: unit lengths %0d to %0d bits in the headers", name, shortest, longest));
    if (outside > 0)
      test_fail($sformatf("%s frame: %0d units outside %0d to %0d bits (%0d to %0d seen)", name, outside, low, high,
                          shortest, longest));
  endtask

  task automatic fetch_block(input int x, input int y, input int width, input int height, input int fb);
    fetch_queue.push_back('{x: x, y: y, width: width, height: height, plane: 0, fb: fb, tag: next_tag});
    next_tag = (next_tag + 1) & 255;
    fetches_pushed++;
  endtask

  task automatic wait_fetches(input int limit);
    int cycles;
    cycles = 0;
    while (fetch_total_done < fetches_pushed && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (fetch_total_done < fetches_pushed)
      test_fail($sformatf("%0d of %0d fetches answered in %0d CLK cycles", fetch_total_done, fetches_pushed, limit));
  endtask

  // Formula of one fetch in DIV2 cycles: the longest of its lane rows, aligner beats and half its read beats
  // The lane rows are those of the bank that gets the most units, or every row with one lane.
  function automatic int formula_cycles(input int fb, input int x, input int y, input int width, input int height);
    int banks;
    int bank_units [3];
    int lane_rows;
    int aligner_beats;
    int read_beats;
    logic [63:0] header;
    banks = max_int(2, LANES);
    bank_units = '{0, 0, 0};
    read_beats = 0;
    for (int uc = x / 16; uc <= (x + width - 1) / 16; uc++) begin
      for (int ur = y / 4; ur <= (y + height - 1) / 4; ur++) begin
        bank_units[(uc + ur) % banks]++;
        header = memory_header(region_key(fb, 0, uc, ur / 4));
        read_beats += unit_beats(header_len(header, ur % 4));
      end
    end
    lane_rows = 0;
    if (LANES == 1) lane_rows = 4 * (bank_units[0] + bank_units[1]);
    else for (int b = 0; b < banks; b++) lane_rows = max_int(lane_rows, 4 * bank_units[b]);
    aligner_beats = height * ((width > 16) ? 2 : 1);
    return max_int(max_int(lane_rows, aligner_beats), (read_beats + 1) / 2);
  endfunction

  // Formula of each mix at LANES 1, 2 and 3 with every unit covered as the mix states
  // 16x2: four units, two beats. Lane rows 16, 8 and 8, read beats at most 16.
  // 16x23: 14 units in 7 unit rows, 23 beats. Lane rows 56, 28 and 20, read beats 42 at three a unit.
  function automatic real derived_formula(input int height, input int lane_count);
    if (height == 2) return (lane_count == 1) ? 256.0 / 16.0 : 256.0 / 8.0;
    if (lane_count == 1) return 896.0 / 56.0;
    if (lane_count == 2) return 896.0 / 28.0;
    return 896.0 / 23.0;
  endfunction

  // Run one mix back to back and judge its rate
  task automatic measure(input int fb, input string content, input int height);
    int first;
    int last;
    int x;
    int y;
    int positions [$];
    longint samples;
    longint bound;
    longint cycles;
    real rate;
    real formula;
    real goal;
    string name;

    name = $sformatf("%s_16x%0d", content, height);
    progress($sformatf("%s: %0d requests of 16x%0d back to back, formula %0.2f, %0.2f and %0.2f at LANES 1, 2 and 3",
                       name, requests, height, derived_formula(height, 1), derived_formula(height, 2),
                       derived_formula(height, 3)));
    first = done_units.size();
    for (int k = 0; k < requests; k++) begin
      // Pick two unit columns and, for 16x2, a unit row boundary, for 16x23, seven unit rows
      x = 16 * random_range(0, FRAME_WIDTH - 2) + random_range(1, 15);
      if (height == 2) y = 4 * random_range(0, 4 * FRAME_HEIGHT - 2) + 3;
      else y = 4 * random_range(0, 4 * FRAME_HEIGHT - 7) + random_range(2, 3);
      positions.push_back(x);
      positions.push_back(y);
      fetch_block(x, y, 16, height, fb);
    end
    wait_fetches(400 * requests);
    if (done_units.size() - first != requests) begin
      test_fail($sformatf("%s at LANES %0d: %0d of %0d fetches completed", name, LANES, done_units.size() - first,
                          requests));
      return;
    end

    // Count rebuilt rows and formula cycles after the warm-up fetches
    samples = 0;
    bound = 0;
    for (int k = WARM_FETCHES; k < requests; k++) begin
      samples += 64 * done_units[first + k];
      bound += formula_cycles(fb, positions[2 * k], positions[2 * k + 1], 16, height);
    end
    last = first + requests - 1;
    cycles = done_div2[last] - done_div2[first + WARM_FETCHES - 1];
    rate = real'(samples) / real'(cycles);
    formula = real'(samples) / real'(bound);
    goal = 0.95 * formula;
    progress($sformatf("%s at LANES %0d: %0d samples in %0d DIV2 cycles over %0d fetches", name, LANES, samples, cycles,
                       requests - WARM_FETCHES));
    $display("RATE %s LANES %0d  measured %6.2f  formula %6.2f  goal %6.2f  %s", name, LANES, rate, formula, goal,
             rate >= goal ? "met" : "missed");
    $display("FIGURE %s_samples_per_cycle=%0.2f", name, rate);
    $display("FIGURE %s_formula_samples_per_cycle=%0.2f", name, formula);
    if (formula < derived_formula(height, LANES) - 0.005 || formula > derived_formula(height, LANES) + 0.005)
      test_fail($sformatf("%s at LANES %0d: formula %0.2f from the headers, %0.2f derived for the mix", name, LANES,
                          formula, derived_formula(height, LANES)));
    if (any_order)
      progress($sformatf("%s at LANES %0d: goal not judged, since the formula is stated for reads answered in AR order",
                         name, LANES));
    else if (rate < goal)
      test_fail($sformatf("%s at LANES %0d decodes %0.2f samples a DIV2 cycle, below %0.2f (95%% of the formula %0.2f)",
                          name, LANES, rate, goal, formula));
  endtask

  initial begin
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [31:0] hits;
    lanes = LANES;
    axi_latency_min = 2;
    axi_latency_max = 8;
    rsp_ready_pct = 100;
    fetch_gap_pct = 0;
    comp_gap_pct = 0;
    if ($value$plusargs("requests=%d", requests)) progress($sformatf("%0d requests a mix", requests));
    // +seed=N draws other block positions; +any_order answers due payload reads in a random ID order, beat by beat;
    // +latency_min=N and +latency_max=N set the read latency range in CLK cycles
    if ($value$plusargs("seed=%d", seed_arg)) begin
      seed = seed ^ (32'h9E37_79B9 * seed_arg);
      if (seed == 0) seed = 32'h3C6E_F372;
      progress($sformatf("seed %0d", seed_arg));
    end
    any_order = $test$plusargs("any_order");
    axi_shuffle = any_order;
    void'($value$plusargs("latency_min=%d", axi_latency_min));
    void'($value$plusargs("latency_max=%d", axi_latency_max));
    if (axi_latency_min < 1 || axi_latency_max < axi_latency_min) begin
      test_fail($sformatf("read latency %0d to %0d CLK cycles is no range", axi_latency_min, axi_latency_max));
      finish_run();
    end
    if (requests <= WARM_FETCHES) begin
      test_fail($sformatf("+requests=%0d leaves no fetch after the %0d warm-up fetches", requests, WARM_FETCHES));
      finish_run();
    end
    progress($sformatf("LANES %0d, CLK period %0.3f ns, payload reads answered %0d to %0d CLK cycles after AR, %s",
                       LANES, clk_low + clk_high, axi_latency_min, axi_latency_max,
                       any_order ? "in any order among those due" : "in AR order"));

    start_up();
    wait_init();
    configure();

    // Compress and flush a smooth and a flat frame
    progress("compressing the smooth frame into frame buffer 0 and the flat frame into frame buffer 1");
    compress_frame(SMOOTH_FB);
    compress_frame(FLAT_FB);
    wait_rows(40000);
    wait_installed(2 * FRAME_WIDTH * FRAME_HEIGHT);
    flush();
    check_lengths(SMOOTH_FB, 257, 384, "smooth");
    check_lengths(FLAT_FB, 64, 256, "flat");

    // Fetch every region once to warm the header cache
    progress("warming the header cache with one fetch of every region");
    for (int fb = 0; fb < 2; fb++)
      for (int ry = 0; ry < FRAME_HEIGHT; ry++)
        for (int rx = 0; rx < FRAME_WIDTH; rx++) fetch_block(16 * rx, 16 * ry, 16, 16, fb);
    wait_fetches(40000);
    reg_read(REG_CNT_MISSES, misses_before);

    measure(SMOOTH_FB, "smooth", 2);
    measure(SMOOTH_FB, "smooth", 23);
    measure(FLAT_FB, "flat", 2);
    measure(FLAT_FB, "flat", 23);

    // Require every measured lookup to hit
    reg_read(REG_CNT_MISSES, misses_after);
    reg_read(REG_CNT_HITS, hits);
    progress($sformatf("payload reads: first R beat taken %0d to %0d CLK cycles after AR, queueing on R included",
                       read_wait_low, read_wait_high));
    progress($sformatf("header cache: %0d hits, %0d misses in all, %0d during the measurements", hits, misses_after,
                       misses_after - misses_before));
    if (misses_after != misses_before)
      test_fail($sformatf("%0d header misses during the measurements, so the cache was not warm",
                          misses_after - misses_before));
    finish_run();
  end

endmodule
