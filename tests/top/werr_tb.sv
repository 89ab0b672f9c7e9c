// Fetches of headers lost to write errors

`timescale 1ns/1ps

module werr_tb #(
  parameter int LANES = 2
);

  import rfc_tb_ref_pkg::*;

  // Clocks and resets
  real period_ns = 0.8889;
  realtime clk_high = 0.444;
  realtime clk_low = 0.445;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hrst_n = 0;
  logic div_sync = 0;
  logic [1:0] div_phase;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Ports
  logic         comp_valid = 0;
  logic         comp_ready;
  logic [159:0] comp_data = '0;
  logic         comp_plane = 0;
  logic         comp_sof = 0;
  logic [2:0]   comp_fb = '0;
  logic         fetch_req_valid = 0;
  logic         fetch_req_ready;
  logic [13:0]  fetch_req_x = '0;
  logic [13:0]  fetch_req_y = '0;
  logic [4:0]   fetch_req_width = 5'd16;
  logic [4:0]   fetch_req_height = 5'd16;
  logic         fetch_req_plane = 0;
  logic [2:0]   fetch_req_fb = '0;
  logic [7:0]   fetch_req_tag = '0;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_ready = 0;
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
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  assign ahb_hready = ahb_hreadyout;

  rfc #(.LANES(LANES)) dut (.*);

  werr_axi_mem u_mem (.*);

  // Take the root period from +period_ns, rounded to whole picoseconds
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

  // Count CLK rises, and find the divided edges from div_phase, which holds the phase of the ending cycle
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  wire div4_edge = rst_n && (div_phase === 2'd3);
  wire div2_edge = rst_n && (div_phase[0] === 1'b1);

  // Print failures and progress
  int failures = 0;
  string step = "";

  function automatic void fail(input string what);
    failures++;
    $display("TEST FAIL: %s: %s", step, what);
  endfunction

  function automatic void progress(input string what);
    $display("werr_tb: [%0.1f ns] %s", $realtime, what);
  endfunction

  // Make noise samples, so that every unit is stored raw
  function automatic logic [9:0] sample_value(input int version, input int fb, input int plane, input int rx,
                                              input int ry, input int row, input int column);
    int unsigned h;
    h = 32'h2545_F491 ^ (version * 32'h9E37_79B1) ^ ((fb * 2 + plane) * 32'h85EB_CA6B) ^
        ((ry * 64 + rx) * 32'hC2B2_AE35) ^ ((row * 16 + column) * 32'h27D4_EB2F);
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h[9:0];
  endfunction

  function automatic unit_t region_unit(input int version, input int fb, input int plane, input int rx, input int ry,
                                        input int index);
    unit_t unit;
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 16; i++) unit[10 * (16 * r + i) +: 10] = sample_value(version, fb, plane, rx, ry, 4 * index + r, i);
    return unit;
  endfunction

  function automatic int region_beats(input int version, input int fb, input int plane, input int rx, input int ry);
    code_t code;
    int beats;
    beats = 0;
    for (int k = 0; k < 4; k++) begin
      code = code_unit(region_unit(version, fb, plane, rx, ry, k));
      beats += unit_beats(int'(code.len));
    end
    return beats;
  endfunction

  function automatic logic [63:0] region_header(input int version, input int fb, input int plane, input int rx,
                                                input int ry, input int pointer);
    int len [4];
    code_t code;
    for (int k = 0; k < 4; k++) begin
      code = code_unit(region_unit(version, fb, plane, rx, ry, k));
      len[k] = int'(code.len);
    end
    return make_header(24'(pointer), len[0], len[1], len[2], len[3]);
  endfunction

  // Place headers and payloads
  int frame_width = 2;
  int frame_height = 2;
  int header_stride = 0;
  localparam int CHROMA_HEADER = 64;
  localparam int CHROMA_PAYLOAD = 32'h4000;

  function automatic logic [27:0] header_base(input int fb);
    return 28'h100 + 28'(16 * fb);
  endfunction

  function automatic logic [27:0] payload_base(input int fb);
    return 28'h800 + 28'(256 * fb);
  endfunction

  function automatic logic [39:0] header_location(input int fb, input int plane, input int rx, input int ry);
    return header_address(header_base(fb), plane, CHROMA_HEADER, header_pitch(header_stride, frame_width), rx, ry);
  endfunction

  // Sum the payload beats of the regions before this one since comp_sof
  function automatic int region_pointer(input int version, input int fb, input int plane, input int rx, input int ry);
    int pointer;
    pointer = (plane == 0) ? 0 : CHROMA_PAYLOAD;
    for (int y = 0; y <= ry; y++)
      for (int x = 0; x < frame_width; x++)
        if (y < ry || x < rx) pointer += region_beats(version, fb, plane, x, y);
    return pointer;
  endfunction

  // Drive the compressor port
  typedef struct {
    logic [159:0] data;
    bit plane;
    bit sof;
    logic [2:0] fb;
    int region;
    bit last;
  } comp_row_t;

  comp_row_t comp_rows [$];
  comp_row_t comp_current;
  longint region_done [int];
  int rows_queued = 0;
  int rows_taken = 0;
  int region_serial = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      comp_valid <= 0;
    end else if (div4_edge) begin
      if (comp_valid && comp_ready) begin
        rows_taken++;
        if (comp_current.last) region_done[comp_current.region] = cycle;
      end
      if (!(comp_valid && !comp_ready)) begin
        if (comp_rows.size() > 0) begin
          comp_current = comp_rows.pop_front();
          comp_valid <= 1;
          comp_data <= comp_current.data;
          comp_plane <= comp_current.plane;
          comp_sof <= comp_current.sof;
          comp_fb <= comp_current.fb;
        end else begin
          comp_valid <= 0;
        end
      end
    end
  end

  // Queue the 16 rows of one region
  function automatic int queue_region(input int version, input int fb, input int plane, input int rx, input int ry,
                                      input bit sof);
    comp_row_t row;
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 16; i++) row.data[10 * i +: 10] = sample_value(version, fb, plane, rx, ry, r, i);
      row.plane = plane[0];
      row.sof = sof && (r == 0);
      row.fb = 3'(fb);
      row.region = region_serial;
      row.last = (r == 15);
      comp_rows.push_back(row);
      rows_queued++;
    end
    region_serial++;
    return region_serial - 1;
  endfunction

  // Drive the fetch port and record the responses
  typedef struct {
    int x;
    int y;
    int width;
    int height;
    int plane;
    int fb;
    int number;
  } fetch_t;

  localparam int FETCHES = 64;
  localparam int BEATS = 48;

  fetch_t fetch_queue [$];
  fetch_t fetch_current;
  fetch_t fetch_list [FETCHES];
  longint fetch_taken [FETCHES];
  longint fetch_first [FETCHES];
  longint fetch_done [FETCHES];
  int fetch_beats [FETCHES];
  int fetch_errors [FETCHES];
  logic [255:0] fetch_data [FETCHES][BEATS];
  int fetches_queued = 0;
  int fetches_taken = 0;
  int fetches_done = 0;
  int beat_index = 0;

  function automatic int beats_of(input fetch_t request);
    return request.height * ((request.width > 16) ? 2 : 1);
  endfunction

  always @(posedge clk) begin
    int id;
    if (!rst_n) begin
      fetch_req_valid <= 0;
      fetch_rsp_ready <= 0;
      beat_index = 0;
    end else if (div2_edge) begin
      fetch_rsp_ready <= 1;

      // Record a request taken on this edge
      if (fetch_req_valid && fetch_req_ready) begin
        id = fetches_taken % FETCHES;
        fetch_list[id] = fetch_current;
        fetch_taken[id] = cycle;
        fetch_first[id] = -1;
        fetch_done[id] = -1;
        fetch_beats[id] = 0;
        fetch_errors[id] = 0;
        fetches_taken++;
      end

      // Record a response beat taken on this edge
      if (fetch_rsp_valid && fetch_rsp_ready) begin
        if (fetches_done >= fetches_taken) begin
          fail("response beat with no fetch outstanding");
        end else begin
          id = fetches_done % FETCHES;
          if (beat_index == 0) fetch_first[id] = cycle;
          if (fetch_rsp_tag !== 8'(fetches_done))
            fail($sformatf("fetch %0d beat %0d: tag %0d, expected %0d", fetches_done, beat_index, fetch_rsp_tag,
                           8'(fetches_done)));
          if (beat_index < BEATS) fetch_data[id][beat_index] = fetch_rsp_data;
          if (fetch_rsp_error === 1'b1) fetch_errors[id]++;
          else if (fetch_rsp_error !== 1'b0) fail($sformatf("fetch %0d beat %0d: error flag %b", fetches_done, beat_index,
                                                            fetch_rsp_error));
          beat_index++;
          fetch_beats[id] = beat_index;
          if (fetch_rsp_last !== (beat_index == beats_of(fetch_list[id])))
            fail($sformatf("fetch %0d beat %0d of %0d: last is %b", fetches_done, beat_index - 1,
                           beats_of(fetch_list[id]), fetch_rsp_last));
          if (fetch_rsp_last === 1'b1) begin
            fetch_done[id] = cycle;
            fetches_done++;
            beat_index = 0;
          end
        end
      end

      // Offer the next request, holding an offered one until taken
      if (!(fetch_req_valid && !fetch_req_ready)) begin
        if (fetch_queue.size() > 0) begin
          fetch_current = fetch_queue.pop_front();
          fetch_req_valid <= 1;
          fetch_req_x <= 14'(fetch_current.x);
          fetch_req_y <= 14'(fetch_current.y);
          fetch_req_width <= 5'(fetch_current.width);
          fetch_req_height <= 5'(fetch_current.height);
          fetch_req_plane <= fetch_current.plane[0];
          fetch_req_fb <= 3'(fetch_current.fb);
          fetch_req_tag <= 8'(fetch_current.number);
        end else begin
          fetch_req_valid <= 0;
        end
      end
    end
  end

  // Queue a 16x16 fetch of one region
  function automatic int queue_fetch(input int fb, input int plane, input int rx, input int ry);
    fetch_queue.push_back('{x: 16 * rx, y: 16 * ry, width: 16, height: 16, plane: plane, fb: fb, number: fetches_queued});
    fetches_queued++;
    return fetches_queued - 1;
  endfunction

  // Compare a response with one version of a region
  function automatic bit fetch_matches(input int number, input int version, input int fb, input int plane, input int rx,
                                       input int ry);
    int id;
    id = number % FETCHES;
    for (int j = 0; j < 16; j++)
      for (int i = 0; i < 16; i++)
        if (fetch_data[id][j][16 * i +: 16] !== {6'd0, sample_value(version, fb, plane, rx, ry, j, i)}) return 0;
    return 1;
  endfunction

  function automatic bit fetch_zero(input int number);
    int id;
    id = number % FETCHES;
    for (int j = 0; j < beats_of(fetch_list[id]); j++) if (fetch_data[id][j] !== '0) return 0;
    return 1;
  endfunction

  // Wait, failing on a limit
  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_taken(input int number, input int limit);
    for (int n = 0; n < limit && fetches_taken <= number; n++) @(posedge clk);
    if (fetches_taken <= number) fail($sformatf("fetch %0d not taken in %0d cycles", number, limit));
  endtask

  task automatic wait_done(input int number, input int limit);
    for (int n = 0; n < limit && fetches_done <= number; n++) @(posedge clk);
    if (fetches_done <= number) fail($sformatf("fetch %0d not answered in %0d cycles", number, limit));
  endtask

  task automatic wait_region(input int serial, input int limit);
    for (int n = 0; n < limit && !region_done.exists(serial); n++) @(posedge clk);
    if (!region_done.exists(serial)) fail($sformatf("compressor port did not take region %0d in %0d cycles", serial, limit));
  endtask

  task automatic wait_rows(input int limit);
    for (int n = 0; n < limit && rows_taken < rows_queued; n++) @(posedge clk);
    if (rows_taken < rows_queued) fail($sformatf("compressor port took %0d of %0d rows", rows_taken, rows_queued));
  endtask

  // Run one AHB-Lite transfer
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    int cycles;
    @(posedge hclk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 1000);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 1000);
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0) || cycles >= 1000;
    if (error) fail($sformatf("AHB %s at %h ended with ERROR or timed out", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1, address, data, rdata, error);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'h0, data, error);
  endtask

  // Reset both domains, then program the frame, the bases and the WERR interrupt
  task automatic start_up(input int width, input int height, input int stride);
    logic [31:0] status;
    int polls;
    @(posedge clk);
    #(clk_high / 2.0);
    rst_n = 0;
    hrst_n = 0;

    // Drop what a failed trial left outstanding
    comp_rows.delete();
    rows_queued = rows_taken;
    fetch_queue.delete();
    fetches_taken = fetches_queued;
    fetches_done = fetches_queued;

    // Start the phase counter
    clk_wait(8);
    div_sync <= 1;
    @(posedge clk);
    div_sync <= 0;
    clk_wait(31);
    @(posedge hclk);
    hrst_n <= 1;
    @(posedge clk);
    #(clk_high / 2.0);
    rst_n = 1;
    #30.0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    if (status[0] !== 1'b0) fail("STATUS.INIT still set after 200 polls");

    frame_width = width;
    frame_height = height;
    header_stride = stride;
    reg_write(REG_FRAME, {6'd0, 10'(height), 6'd0, 10'(width)});
    reg_write(REG_HDR_STRIDE, 32'(stride));
    reg_write(REG_CHROMA_HDR, 32'(CHROMA_HEADER));
    reg_write(REG_CHROMA_PAY, 32'(CHROMA_PAYLOAD));
    for (int n = 0; n < 8; n++) begin
      reg_write(REG_HDR_BASE0 + 12'(4 * n), 32'(header_base(n)));
      reg_write(REG_PAY_BASE0 + 12'(4 * n), 32'(payload_base(n)));
    end
    reg_write(REG_IRQ_EN, 32'h2);
    reg_write(REG_CTRL, 32'h3);
  endtask

  task automatic flush();
    logic [31:0] data;
    int polls;
    reg_write(REG_FLUSH, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_FLUSH, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 400);
    if (data[0] !== 1'b0) fail("FLUSH still reads 1 after 400 polls");
  endtask

  // Queue one luma frame in raster order
  task automatic queue_frame(input int version, input int fb, output int serials [16]);
    for (int ry = 0; ry < frame_height; ry++)
      for (int rx = 0; rx < frame_width; rx++)
        serials[ry * frame_width + rx] = queue_region(version, fb, 0, rx, ry, rx == 0 && ry == 0);
  endtask

  // Check the headers of a luma frame in memory
  function automatic void check_memory_headers(input int version, input int fb, input string when);
    logic [39:0] address;
    logic [63:0] expected;
    logic [63:0] found;
    for (int ry = 0; ry < frame_height; ry++) begin
      for (int rx = 0; rx < frame_width; rx++) begin
        address = header_location(fb, 0, rx, ry);
        expected = region_header(version, fb, 0, rx, ry, region_pointer(version, fb, 0, rx, ry));
        found = u_mem.header_at(address);
        if (found !== expected)
          fail($sformatf("%s: header of region (%0d,%0d) at %h is %h, expected %h", when, rx, ry, address, found, expected));
      end
    end
  endfunction

  // Sort the rows of a response by version
  function automatic bit row_matches(input int number, input int row, input int version, input int fb, input int plane,
                                     input int rx, input int ry);
    for (int i = 0; i < 16; i++)
      if (fetch_data[number % FETCHES][row][16 * i +: 16] !== {6'd0, sample_value(version, fb, plane, rx, ry, row, i)})
        return 0;
    return 1;
  endfunction

  function automatic string describe(input int number, input int old_version, input int new_version, input int fb,
                                     input int plane, input int rx, input int ry);
    int id;
    int old_rows;
    int new_rows;
    int zero_rows;
    id = number % FETCHES;
    old_rows = 0;
    new_rows = 0;
    zero_rows = 0;
    for (int j = 0; j < fetch_beats[id] && j < 16; j++) begin
      if (fetch_data[id][j] === '0) zero_rows++;
      else if (row_matches(number, j, old_version, fb, plane, rx, ry)) old_rows++;
      else if (row_matches(number, j, new_version, fb, plane, rx, ry)) new_rows++;
    end
    return $sformatf("fetch_rsp_error 1 on %0d of %0d beats, rows: %0d of the old frame, %0d of the new, %0d zero, %0d other",
                     fetch_errors[id], fetch_beats[id], old_rows, new_rows, zero_rows,
                     fetch_beats[id] - old_rows - new_rows - zero_rows);
  endfunction

  // Require the error flag and zero rows on every beat
  function automatic void expect_error(input int number, input int old_version, input int new_version, input int fb,
                                       input int plane, input int rx, input int ry, input string what);
    int id;
    id = number % FETCHES;
    if (fetch_done[id] < 0) return;
    if (fetch_errors[id] != fetch_beats[id] || !fetch_zero(number))
      fail($sformatf("%s: %s, expected the error flag on every beat and zero rows", what,
                     describe(number, old_version, new_version, fb, plane, rx, ry)));
    else progress($sformatf("%s: %s", what, describe(number, old_version, new_version, fb, plane, rx, ry)));
  endfunction

  // Check WERR, FB_WERR and the interrupt
  task automatic expect_werr(input logic [7:0] fb_werr);
    logic [31:0] data;
    reg_read(REG_FB_WERR, data);
    if (data !== 32'(fb_werr)) fail($sformatf("FB_WERR reads %h, expected %h", data, fb_werr));
    reg_read(REG_ERROR, data);
    if (data[ERR_WERR] !== 1'b1) fail($sformatf("ERROR reads %h, WERR not set", data));
    if (ahb_irq !== 1'b1) fail($sformatf("ahb_irq is %b with WERR set and enabled", ahb_irq));
  endtask

  // Check that no write error shows yet
  task automatic expect_no_werr();
    logic [31:0] data;
    reg_read(REG_FB_WERR, data);
    if (data !== 32'h0) fail($sformatf("FB_WERR reads %h before the error response", data));
    reg_read(REG_ERROR, data);
    if (data[ERR_WERR] !== 1'b0) fail($sformatf("ERROR reads %h before the error response", data));
    if (ahb_irq !== 1'b0) fail($sformatf("ahb_irq is %b before the error response", ahb_irq));
  endtask

  // Take a fetch some DIV4 cycles after a region's last row
  task automatic fetch_after(input int serial, input int delay, input int fb, input int plane, input int rx, input int ry,
                             output int number);
    longint due;
    due = region_done[serial] + 4 * delay - 3;
    while (cycle < due) @(posedge clk);
    number = queue_fetch(fb, plane, rx, ry);
    wait_taken(number, 200);
  endtask

  function automatic real div4_cycles_after(input int number, input int serial);
    return real'(fetch_taken[number % FETCHES] - region_done[serial]) / 4.0;
  endfunction

  // Require at least one DIV4 cycle after the last row
  function automatic void check_taken_after(input int number, input int serial);
    if (fetch_taken[number % FETCHES] - region_done[serial] < 4)
      fail($sformatf("fetch %0d taken %0d CLK cycles after the region's last row, under one DIV4 cycle", number,
                     fetch_taken[number % FETCHES] - region_done[serial]));
  endfunction

  task automatic expect_waiting(input int number, input int cycles, input string what);
    clk_wait(cycles);
    if (fetch_first[number % FETCHES] >= 0)
      fail($sformatf("%s answered %0d cycles after it was taken, before its region's B response", what,
                     fetch_first[number % FETCHES] - fetch_taken[number % FETCHES]));
  endtask

  // Case A: a payload write of the fetched region fails while the fetch waits for its header
  task automatic payload_error(input int trial, input int fb, input int rx, input int ry, input int delay);
    int serials [16];
    int target;
    int number;
    int later;
    int other;
    int old_version;
    int new_version;
    int pointer;
    logic [39:0] first;
    old_version = 10 * trial + 1;
    new_version = 10 * trial + 2;
    step = $sformatf("case A trial %0d (fb %0d, region (%0d,%0d), %0d DIV4 cycles)", trial, fb, rx, ry, delay);
    progress($sformatf("%s: start", step));
    start_up(2, 2, 0);

    // Write the old frame
    queue_frame(old_version, fb, serials);
    wait_rows(4000);
    flush();
    check_memory_headers(old_version, fb, "old frame after its flush");
    reg_write(REG_ERROR, 32'hF);

    // Compress the new frame, holding the region's B
    pointer = region_pointer(new_version, fb, 0, rx, ry);
    first = payload_address(payload_base(fb), pointer);
    u_mem.arm(0, 6'd0, first, region_beats(new_version, fb, 0, rx, ry), RESP_SLVERR);
    queue_frame(new_version, fb, serials);
    target = serials[ry * frame_width + rx];
    wait_region(target, 4000);
    fetch_after(target, delay, fb, 0, rx, ry, number);
    check_taken_after(number, target);
    progress($sformatf("fetch taken %0.2f DIV4 cycles after the region's last row", div4_cycles_after(number, target)));
    expect_waiting(number, 300, "fetch of the region");
    if (!u_mem.holds_matched(0)) fail("no payload burst of the region reached the held B response");
    expect_no_werr();

    // Answer SLVERR
    progress("payload B answered SLVERR");
    u_mem.release_hold(0);
    wait_done(number, 4000);
    expect_error(number, old_version, new_version, fb, 0, rx, ry, "fetch that waited for the lost header");
    expect_werr(8'(1 << fb));

    // Fetch again after FB_WERR is set
    wait_rows(4000);
    later = queue_fetch(fb, 0, rx, ry);
    other = queue_fetch(fb, 0, 1 - rx, 1 - ry);
    wait_done(other, 4000);
    expect_error(later, old_version, new_version, fb, 0, rx, ry, "fetch of the region after FB_WERR");
    expect_error(other, old_version, new_version, fb, 0, 1 - rx, 1 - ry, "fetch of another region after FB_WERR");
  endtask

  // Case B: the write-back of an evicted header fails while a fetch of it waits
  task automatic writeback_error(input int trial, input int fb, input int width, input int column, input int lag);
    int serials [16];
    int number;
    int later;
    int old_version;
    int new_version;
    int pointer;
    int ry;
    logic [39:0] address;
    logic [63:0] written;
    logic [63:0] expected;
    code_t code;
    logic [35:0] beat;
    old_version = 10 * trial + 1;
    new_version = 10 * trial + 2;
    step = $sformatf("case B trial %0d (fb %0d, column %0d of %0d, fetch %0d cycles after the write-back)", trial, fb,
                     column, width, lag);
    progress($sformatf("%s: start", step));

    // Use five region rows 256 headers apart, so that each column shares one set
    start_up(width, 5, 256);

    // Store version 1, its payloads clear of those of version 2
    pointer = 32'h2000;
    for (int y = 0; y < 5; y++) begin
      for (int x = 0; x < width; x++) begin
        u_mem.write_header(header_location(fb, 0, x, y), region_header(old_version, fb, 0, x, y, pointer));
        for (int k = 0; k < 4; k++) begin
          code = code_unit(region_unit(old_version, fb, 0, x, y, k));
          for (int b = 0; b < unit_beats(int'(code.len)); b++) begin
            beat = payload_address(payload_base(fb), pointer) >> 4;
            u_mem.memory[beat] = code.bits[128 * b +: 128];
            pointer++;
          end
        end
      end
    end

    // Compress version 2, holding the B of the column's first write-back
    u_mem.arm_exact(0, 6'd1, header_location(fb, 0, column, 0), RESP_SLVERR);
    queue_frame(new_version, fb, serials);
    for (int n = 0; n < 8000 && !u_mem.holds_matched(0); n++) @(posedge clk);
    if (!u_mem.holds_matched(0)) begin
      fail($sformatf("five inserts into the set of column %0d wrote back no header of region (%0d,0)", column, column));
      u_mem.release_hold(0);
      return;
    end
    ry = 0;
    address = u_mem.hold_address(0);
    written = u_mem.hold_header(0);
    expected = region_header(new_version, fb, 0, column, ry, region_pointer(new_version, fb, 0, column, ry));
    progress($sformatf("header of region (%0d,%0d) at %h written back, its B held", column, ry, address));
    if (written !== expected)
      fail($sformatf("write-back at %h holds %h, expected version 2 of region (%0d,%0d), %h", address, written, column, ry,
                     expected));

    // Fetch the evicted region
    clk_wait(lag);
    number = queue_fetch(fb, 0, column, ry);
    wait_taken(number, 200);
    check_taken_after(number, serials[ry * width + column]);
    expect_waiting(number, 500, "fetch of the evicted region");
    expect_no_werr();

    progress("write-back B answered SLVERR");
    u_mem.release_hold(0);
    wait_done(number, 4000);
    expect_error(number, old_version, new_version, fb, 0, column, ry, "fetch that waited for the written-back header");
    expect_werr(8'hFF);

    // Fetch again after FB_WERR is set
    wait_rows(4000);
    later = queue_fetch(fb, 0, column, ry);
    wait_done(later, 4000);
    expect_error(later, old_version, new_version, fb, 0, column, ry, "fetch of the region after FB_WERR");
    later = queue_fetch(fb, 0, 0, 2);
    wait_done(later, 4000);
    expect_error(later, old_version, new_version, fb, 0, 0, 2, "fetch of another region after FB_WERR");
  endtask

  // Case C: the fetch waits behind another pending region, so its lookup arrives after the loss
  task automatic queued_lookup(input int trial, input int fb, input int rx, input int ry, input int delay);
    int serials [16];
    int target;
    int blocker;
    int chroma_fb;
    int ahead;
    int number;
    int old_version;
    int new_version;
    logic [39:0] first;
    old_version = 10 * trial + 1;
    new_version = 10 * trial + 2;
    chroma_fb = (fb + 1) % 8;
    step = $sformatf("case C trial %0d (fb %0d, region (%0d,%0d), %0d DIV4 cycles)", trial, fb, rx, ry, delay);
    progress($sformatf("%s: start", step));
    start_up(2, 2, 0);

    queue_frame(old_version, fb, serials);
    wait_rows(4000);
    flush();
    check_memory_headers(old_version, fb, "old frame after its flush");
    reg_write(REG_ERROR, 32'hF);

    // Hold the region's B, to fail, and the B of a chroma region of another frame buffer after it
    first = payload_address(payload_base(fb), region_pointer(new_version, fb, 0, rx, ry));
    u_mem.arm(0, 6'd0, first, region_beats(new_version, fb, 0, rx, ry), RESP_SLVERR);
    first = payload_address(payload_base(chroma_fb), CHROMA_PAYLOAD);
    u_mem.arm(1, 6'd0, first, region_beats(new_version, chroma_fb, 1, 0, 0), RESP_OKAY);
    for (int y = 0; y < frame_height; y++) begin
      for (int x = 0; x < frame_width; x++) begin
        serials[y * frame_width + x] = queue_region(new_version, fb, 0, x, y, x == 0 && y == 0);
        if (x == rx && y == ry) blocker = queue_region(new_version, chroma_fb, 1, 0, 0, 1);
      end
    end
    target = serials[ry * frame_width + rx];

    // Queue the region's fetch behind a waiting chroma fetch
    wait_region(blocker, 4000);
    fetch_after(blocker, delay, chroma_fb, 1, 0, 0, ahead);
    number = queue_fetch(fb, 0, rx, ry);
    wait_taken(number, 200);
    check_taken_after(ahead, blocker);
    check_taken_after(number, target);
    progress($sformatf("fetches taken %0.2f and %0.2f DIV4 cycles after their regions' last rows",
                       div4_cycles_after(ahead, blocker), div4_cycles_after(number, target)));
    expect_waiting(ahead, 300, "chroma fetch");
    expect_no_werr();

    // Fail the payload write while both wait
    progress("payload B answered SLVERR, chroma B still held");
    u_mem.release_hold(0);
    clk_wait(200);
    if (fetch_first[ahead % FETCHES] >= 0) fail("chroma fetch answered before its region's B response");
    expect_werr(8'(1 << fb));

    progress("chroma B answered OKAY");
    u_mem.release_hold(1);
    wait_done(number, 4000);
    if (fetch_done[ahead % FETCHES] >= 0) begin
      if (fetch_errors[ahead % FETCHES] != 0 || !fetch_matches(ahead, new_version, chroma_fb, 1, 0, 0))
        fail($sformatf("chroma fetch ahead: %s, expected the new samples without error",
                       describe(ahead, old_version, new_version, chroma_fb, 1, 0, 0)));
    end
    expect_error(number, old_version, new_version, fb, 0, rx, ry, "fetch whose lookup came after the loss");
    wait_rows(4000);
  endtask

  // Place a luma frame in memory directly, its payloads from a given beat on
  function automatic void store_frame(input int version, input int fb, input int pointer);
    code_t code;
    logic [35:0] beat;
    for (int y = 0; y < frame_height; y++) begin
      for (int x = 0; x < frame_width; x++) begin
        u_mem.write_header(header_location(fb, 0, x, y), region_header(version, fb, 0, x, y, pointer));
        for (int k = 0; k < 4; k++) begin
          code = code_unit(region_unit(version, fb, 0, x, y, k));
          for (int b = 0; b < unit_beats(int'(code.len)); b++) begin
            beat = payload_address(payload_base(fb), pointer) >> 4;
            u_mem.memory[beat] = code.bits[128 * b +: 128];
            pointer++;
          end
        end
      end
    end
  endfunction

  // Count header lookups from CNT_HITS and CNT_MISSES
  task automatic clear_lookups();
    reg_write(REG_CNT_HITS, 32'h0);
    reg_write(REG_CNT_MISSES, 32'h0);
  endtask

  task automatic read_lookups(output int lookups);
    logic [31:0] hits;
    logic [31:0] misses;
    reg_read(REG_CNT_HITS, hits);
    reg_read(REG_CNT_MISSES, misses);
    lookups = int'(hits + misses);
  endtask

  // Clear FB_WERR bits and check that they read 0
  task automatic clear_werr(input logic [7:0] bits);
    logic [31:0] data;
    reg_write(REG_FB_WERR, 32'(bits));
    reg_read(REG_FB_WERR, data);
    if ((data & 32'(bits)) !== 32'h0) fail($sformatf("FB_WERR reads %h after a write of %h", data, bits));
  endtask

  // Require no error flag on a completed fetch
  function automatic void expect_clean(input int number, input string what);
    int id;
    id = number % FETCHES;
    if (fetch_done[id] < 0) return;
    if (fetch_errors[id] != 0)
      fail($sformatf("%s: fetch_rsp_error 1 on %0d of %0d beats, expected 0", what, fetch_errors[id], fetch_beats[id]));
    else progress($sformatf("%s: no error flag on %0d beats", what, fetch_beats[id]));
  endfunction

  // Fetch every region of a stored frame in turn, one header lookup each, and check the samples
  task automatic other_lookups(input int version, input int fb, input int count);
    int first;
    int number;
    int bad;
    int rx;
    int ry;
    first = fetches_queued;
    for (int n = 0; n < count; n++) begin
      rx = n % frame_width;
      ry = (n / frame_width) % frame_height;
      number = queue_fetch(fb, 0, rx, ry);
    end
    wait_done(number, 300 * count);
    bad = 0;
    for (int n = first; n <= number; n++) begin
      rx = (n - first) % frame_width;
      ry = ((n - first) / frame_width) % frame_height;
      if (fetch_done[n % FETCHES] >= 0 && (fetch_errors[n % FETCHES] != 0 || !fetch_matches(n, version, fb, 0, rx, ry)))
        bad++;
    end
    if (bad != 0) fail($sformatf("%0d of %0d fetches of fb %0d returned the error flag or wrong samples", bad, count, fb));
    else progress($sformatf("%0d fetches of fb %0d returned their samples without error", count, fb));
  endtask

  // Check that the lost header still answers with an error once FB_WERR is clear, and no longer after the window
  task automatic window_checks(input int old_version, input int new_version, input int fb, input int rx, input int ry,
                               input logic [7:0] bits, input int other_fb);
    int number;
    int lookups;
    logic [31:0] data;

    // Clear FB_WERR and fetch the lost region within the window
    clear_werr(bits);
    number = queue_fetch(fb, 0, rx, ry);
    wait_done(number, 4000);
    read_lookups(lookups);
    progress($sformatf("%0d header lookups since the loss", lookups));
    if (lookups >= 32) fail($sformatf("%0d header lookups since the loss before the fetch in the window, expected under 32",
                                      lookups));
    expect_error(number, old_version, new_version, fb, 0, rx, ry, "fetch of the lost region with FB_WERR clear");

    // Spend the window on other regions
    other_lookups(old_version, other_fb, 44);
    read_lookups(lookups);
    progress($sformatf("%0d header lookups since the loss", lookups));
    if (lookups < 40) fail($sformatf("%0d header lookups since the loss, expected at least 40", lookups));
    reg_read(REG_FB_WERR, data);
    if (data !== 32'h0) begin
      fail($sformatf("FB_WERR reads %h after the window with no new write error", data));
      clear_werr(8'hFF);
    end

    // Fetch the lost region after the window
    number = queue_fetch(fb, 0, rx, ry);
    wait_done(number, 4000);
    expect_clean(number, "fetch of the lost region after the window");
  endtask

  // Case D: a payload write fails as in case A, then FB_WERR is cleared before and after the window of 32 lookups
  task automatic payload_window(input int trial, input int fb, input int rx, input int ry, input int delay);
    int serials [16];
    int target;
    int number;
    int old_version;
    int new_version;
    int other_fb;
    logic [39:0] first;
    old_version = 10 * trial + 1;
    new_version = 10 * trial + 2;
    other_fb = (fb + 3) % 8;
    step = $sformatf("case D trial %0d (fb %0d, region (%0d,%0d), %0d DIV4 cycles)", trial, fb, rx, ry, delay);
    progress($sformatf("%s: start", step));
    start_up(2, 2, 0);

    // Write the old frame and store another frame buffer's frame
    queue_frame(old_version, fb, serials);
    wait_rows(4000);
    flush();
    check_memory_headers(old_version, fb, "old frame after its flush");
    store_frame(old_version, other_fb, 32'h2000);
    reg_write(REG_ERROR, 32'hF);

    // Compress the new frame, holding the region's B
    first = payload_address(payload_base(fb), region_pointer(new_version, fb, 0, rx, ry));
    u_mem.arm(0, 6'd0, first, region_beats(new_version, fb, 0, rx, ry), RESP_SLVERR);
    queue_frame(new_version, fb, serials);
    target = serials[ry * frame_width + rx];
    wait_region(target, 4000);
    fetch_after(target, delay, fb, 0, rx, ry, number);
    check_taken_after(number, target);
    expect_waiting(number, 300, "fetch of the region");
    if (!u_mem.holds_matched(0)) fail("no payload burst of the region reached the held B response");
    expect_no_werr();

    // Answer SLVERR, counting lookups from here
    clear_lookups();
    progress("payload B answered SLVERR");
    u_mem.release_hold(0);
    wait_done(number, 4000);
    expect_error(number, old_version, new_version, fb, 0, rx, ry, "fetch that waited for the lost header");
    expect_werr(8'(1 << fb));
    wait_rows(4000);

    window_checks(old_version, new_version, fb, rx, ry, 8'(1 << fb), other_fb);
  endtask

  // Case D with a failed write-back as in case B
  task automatic writeback_window(input int trial, input int fb, input int width, input int column, input int lag);
    int serials [16];
    int number;
    int old_version;
    int new_version;
    int other_fb;
    old_version = 10 * trial + 1;
    new_version = 10 * trial + 2;
    other_fb = (fb + 3) % 8;
    step = $sformatf("case D trial %0d (fb %0d, write-back of column %0d of %0d, fetch %0d cycles after it)", trial, fb,
                     column, width, lag);
    progress($sformatf("%s: start", step));
    start_up(width, 5, 256);

    // Store version 1 of both frame buffers
    store_frame(old_version, fb, 32'h2000);
    store_frame(old_version, other_fb, 32'h2000);

    // Compress version 2, holding the B of the column's first write-back
    u_mem.arm_exact(0, 6'd1, header_location(fb, 0, column, 0), RESP_SLVERR);
    queue_frame(new_version, fb, serials);
    for (int n = 0; n < 8000 && !u_mem.holds_matched(0); n++) @(posedge clk);
    if (!u_mem.holds_matched(0)) begin
      fail($sformatf("five inserts into the set of column %0d wrote back no header of region (%0d,0)", column, column));
      u_mem.release_hold(0);
      return;
    end
    progress($sformatf("header of region (%0d,0) written back, its B held", column));

    // Fetch the evicted region
    clk_wait(lag);
    number = queue_fetch(fb, 0, column, 0);
    wait_taken(number, 200);
    expect_waiting(number, 500, "fetch of the evicted region");
    expect_no_werr();

    // Answer SLVERR, counting lookups from here
    clear_lookups();
    progress("write-back B answered SLVERR");
    u_mem.release_hold(0);
    wait_done(number, 4000);
    expect_error(number, old_version, new_version, fb, 0, column, 0, "fetch that waited for the written-back header");
    expect_werr(8'hFF);
    wait_rows(4000);

    window_checks(old_version, new_version, fb, column, 0, 8'hFF, other_fb);
  endtask

  // Stop a hung run
  initial begin
    #200000.0;
    step = "watchdog";
    fail("run still going after 200 us");
    $display("TEST FAIL: %0d checks failed", failures);
    $finish(0);
  end

  initial begin
    realtime started;
    progress($sformatf("LANES %0d, CLK period %0.3f ns", LANES, clk_low + clk_high));

    started = $realtime;

    // Run each case on several regions, frame buffers and delays
    payload_error(0, 1, 1, 0, 2);
    payload_error(1, 3, 0, 1, 4);
    payload_error(2, 6, 1, 1, 7);
    payload_error(3, 0, 0, 0, 3);

    writeback_error(4, 2, 1, 0, 0);
    writeback_error(5, 5, 2, 1, 40);
    writeback_error(6, 7, 3, 2, 150);

    queued_lookup(7, 4, 0, 0, 2);
    queued_lookup(8, 1, 1, 0, 5);
    queued_lookup(9, 6, 0, 1, 3);

    payload_window(10, 2, 0, 1, 3);
    payload_window(11, 5, 1, 0, 6);
    writeback_window(12, 3, 2, 1, 20);

    step = "end";
    progress($sformatf("%0d checks failed in %0.1f us", failures, ($realtime - started) / 1000.0));
    if (failures == 0) $display("TEST PASS");
    $finish(0);
  end

endmodule

// AXI memory whose B responses can be held one burst at a time and answered with a chosen response
module werr_axi_mem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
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

  localparam int LATENCY = 4;

  logic [127:0] memory [logic [35:0]];

  typedef struct {
    logic [5:0] id;
    logic [39:0] addr;
    int beats;
    int done;
    int first;
  } write_t;

  typedef struct {
    logic [5:0] id;
    logic [39:0] addr;
    int beats;
    int first;
    longint due;
    int hold;
  } response_t;

  typedef struct {
    logic [5:0] id;
    logic [39:0] addr;
    int beats;
    int next;
    bit size8;
    longint due;
  } read_t;

  // One held B response a slot, matched by ID and by an overlap with a beat range, by its exact address, or by ID alone
  typedef struct {
    bit armed;
    bit matched;
    bit released;
    bit exact;
    logic [39:0] target;
    logic [5:0] id;
    logic [35:0] low;
    logic [35:0] high;
    logic [1:0] resp;
    logic [39:0] addr;
    logic [127:0] data;
    logic [15:0] strb;
  } hold_t;

  write_t writes [$];
  logic [127:0] w_data [$];
  logic [15:0] w_strb [$];
  response_t responses [$];
  response_t answer;
  read_t reads [$];
  read_t reading;
  bit reading_valid = 0;
  hold_t holds [2];
  logic [127:0] staged_data [int];
  logic [15:0] staged_strb [int];
  logic [35:0] staged_beat [int];
  int staged = 0;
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
    for (int s = 0; s < 2; s++) holds[s] = '{default: '0};
  end

  function automatic void arm(input int slot, input logic [5:0] id, input logic [39:0] address, input int beats,
                              input logic [1:0] resp);
    holds[slot] = '{default: '0};
    holds[slot].armed = 1;
    holds[slot].id = id;
    holds[slot].low = address[39:4];
    holds[slot].high = address[39:4] + 36'(beats);
    holds[slot].resp = resp;
  endfunction

  function automatic void arm_exact(input int slot, input logic [5:0] id, input logic [39:0] address,
                                    input logic [1:0] resp);
    arm(slot, id, address, 0, resp);
    holds[slot].exact = 1;
    holds[slot].target = address;
  endfunction

  function automatic void release_hold(input int slot);
    holds[slot].released = 1;
  endfunction

  function automatic bit holds_matched(input int slot);
    return holds[slot].matched;
  endfunction

  function automatic logic [39:0] hold_address(input int slot);
    return holds[slot].addr;
  endfunction

  // Read the header of a held write-back by its strobe half
  function automatic logic [63:0] hold_header(input int slot);
    return holds[slot].strb[8] ? holds[slot].data[127:64] : holds[slot].data[63:0];
  endfunction

  function automatic logic [63:0] header_at(input logic [39:0] address);
    logic [127:0] word;
    word = memory.exists(address[39:4]) ? memory[address[39:4]] : '0;
    return address[3] ? word[127:64] : word[63:0];
  endfunction

  function automatic void write_header(input logic [39:0] address, input logic [63:0] header);
    logic [127:0] word;
    word = memory.exists(address[39:4]) ? memory[address[39:4]] : '0;
    if (address[3]) word[127:64] = header;
    else word[63:0] = header;
    memory[address[39:4]] = word;
  endfunction

  // Hold the first burst that an armed slot matches
  function automatic int hold_of(input response_t burst);
    for (int s = 0; s < 2; s++) begin
      if (!holds[s].armed || holds[s].matched || holds[s].id != burst.id) continue;
      if (holds[s].exact && burst.addr != holds[s].target) continue;
      if (holds[s].high != holds[s].low &&
          (burst.addr[39:4] + 36'(burst.beats) <= holds[s].low || burst.addr[39:4] >= holds[s].high)) continue;
      holds[s].matched = 1;
      holds[s].addr = burst.addr;
      holds[s].data = staged_data[burst.first];
      holds[s].strb = staged_strb[burst.first];
      return s;
    end
    return -1;
  endfunction

  // Pick the oldest due response of an ID that no held one blocks
  function automatic int pick_response();
    bit blocked;
    foreach (responses[i]) begin
      blocked = 0;
      for (int j = 0; j < i; j++) if (responses[j].id == responses[i].id) blocked = 1;
      if (blocked || responses[i].due > cycle) continue;
      if (responses[i].hold >= 0 && !holds[responses[i].hold].released) continue;
      return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    write_t write;
    response_t response;
    logic [1:0] resp;
    logic [127:0] word;
    int pick;
    cycle++;

    if (!rst_n) begin
      // Abandon every transaction, as the fabric endpoint does
      writes.delete();
      w_data.delete();
      w_strb.delete();
      responses.delete();
      reads.delete();
      reading_valid = 0;
      for (int s = 0; s < 2; s++) holds[s].armed = 0;
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
    end else begin
      // Apply a burst to memory at an OKAY response
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp == 2'b00) begin
          for (int b = 0; b < answer.beats; b++) begin
            word = memory.exists(staged_beat[answer.first + b]) ? memory[staged_beat[answer.first + b]] : '0;
            for (int k = 0; k < 16; k++)
              if (staged_strb[answer.first + b][k]) word[8 * k +: 8] = staged_data[answer.first + b][8 * k +: 8];
            memory[staged_beat[answer.first + b]] = word;
          end
        end
        for (int b = 0; b < answer.beats; b++) begin
          staged_data.delete(answer.first + b);
          staged_strb.delete(answer.first + b);
          staged_beat.delete(answer.first + b);
        end
      end

      // Advance the read on a taken beat
      if (axi_rvalid && axi_rready) begin
        reading.next++;
        if (reading.next == reading.beats) reading_valid = 0;
      end

      // Pair write data with addresses in order
      if (axi_awvalid && axi_awready)
        writes.push_back('{id: axi_awid, addr: axi_awaddr, beats: int'(axi_awlen) + 1, done: 0, first: 0});
      if (axi_wvalid && axi_wready) begin
        w_data.push_back(axi_wdata);
        w_strb.push_back(axi_wstrb);
      end
      while (writes.size() > 0 && w_data.size() > 0) begin
        write = writes[0];
        if (write.done == 0) write.first = staged;
        staged_data[staged] = w_data.pop_front();
        staged_strb[staged] = w_strb.pop_front();
        staged_beat[staged] = write.addr[39:4] + 36'(write.done);
        staged++;
        write.done++;
        writes[0] = write;
        if (write.done == write.beats) begin
          response = '{id: write.id, addr: write.addr, beats: write.beats, first: write.first, due: cycle + LATENCY,
                       hold: -1};
          response.hold = hold_of(response);
          responses.push_back(response);
          void'(writes.pop_front());
        end
      end

      if (axi_arvalid && axi_arready)
        reads.push_back('{id: axi_arid, addr: axi_araddr, beats: int'(axi_arlen) + 1, next: 0,
                          size8: axi_arsize == 3'd3, due: cycle + LATENCY});

      // Drive B, holding each until taken
      if (!axi_bvalid || axi_bready) begin
        pick = pick_response();
        if (pick >= 0) begin
          answer = responses[pick];
          responses.delete(pick);
          resp = (answer.hold >= 0) ? holds[answer.hold].resp : 2'b00;
          axi_bvalid <= 1;
          axi_bid <= answer.id;
          axi_bresp <= resp;
        end else begin
          axi_bvalid <= 0;
        end
      end

      // Drive R, one burst at a time in AR order
      if (!axi_rvalid || axi_rready) begin
        if (!reading_valid && reads.size() > 0 && reads[0].due <= cycle) begin
          reading = reads.pop_front();
          reading_valid = 1;
        end
        if (reading_valid) begin
          word = memory.exists(reading.addr[39:4] + 36'(reading.next)) ? memory[reading.addr[39:4] + 36'(reading.next)] : '0;
          axi_rvalid <= 1;
          axi_rid <= reading.id;
          axi_rdata <= word;
          axi_rresp <= 2'b00;
          axi_rlast <= (reading.next == reading.beats - 1);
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
