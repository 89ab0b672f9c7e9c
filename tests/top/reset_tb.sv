// Reset bench for the phase counter and the ports

`timescale 1ns/1ps

module reset_tb #(
  parameter int LANES = 2
);

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_FRAME = 12'h018;
  localparam logic [11:0] REG_HDR_BASE0 = 12'h040;
  localparam logic [11:0] REG_PAY_BASE0 = 12'h060;

  localparam logic [27:0] HDR_BASE = 28'h100;
  localparam logic [27:0] PAY_BASE = 28'h800;

  localparam int REQUEST = 0;
  localparam int ROW = 1;
  localparam int RESPONSE = 2;

  // Reset length in root edges, and the edge that samples the controller's pulse
  localparam int RESET_EDGES = 36;
  localparam int RESET_SYNC_EDGE = 12;
  localparam int WINDOW = 16;

  // Clocks and resets
  real period_ns = 0.8889;
  realtime clk_high = 0.444;
  realtime clk_low = 0.445;
  realtime mid_offset = 0.356;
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
  logic [2:0]   comp_fb = 3'd1;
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
  logic         fetch_rsp_ready = 1;
  logic [255:0] fetch_rsp_data;
  logic         fetch_rsp_last;
  logic [7:0]   fetch_rsp_tag;
  logic         fetch_rsp_error;
  logic         axi_awvalid;
  logic         axi_awready = 1;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [5:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 0;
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

  // Verdict
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 60) $display("TEST FAIL: %s (LANES %0d, period %0.4f ns)", message, LANES, period_ns);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] reset_tb: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      note("all checks passed");
      $display("TEST PASS");
    end else begin
      note($sformatf("%0d checks failed", failures));
    end
    $finish(0);
  endtask

  initial begin
    #(60000.0);
    fail("watchdog: run still going after 60000 ns");
    finish_run();
  end

  // Root clock from +period_ns, rounded to whole picoseconds
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    mid_offset = $floor(period_ns * 400.0 + 0.5) / 1000.0;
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

  // Phase counter as the interface describes it
  // Every rst_n fall in this bench lies mid-cycle, so the restart is due on the third root edge after it.
  longint edges = 0;
  longint fall_edge = -1000;
  longint resync_edge = -1;
  logic [1:0] phase = 2'd0;
  logic [2:0] sync_seen = 3'b000;
  logic [1:0] phase_next;
  logic restart_due;
  logic div2_edge;
  logic div4_edge;

  assign restart_due = (edges + 1 - fall_edge == 3) && sync_seen == 3'b000;
  assign phase_next = div_sync ? 2'd3 : restart_due ? 2'd0 : (edges + 1 == resync_edge) ? div_phase + 2'd1 : phase + 2'd1;
  assign div2_edge = !phase_next[0];
  assign div4_edge = phase_next == 2'd0;

  always @(posedge clk) begin
    edges <= edges + 1;
    phase <= phase_next;
    sync_seen <= {sync_seen[1:0], div_sync};
  end

  // div_phase after each of the first edges of a reset, and against the model after them
  logic [1:0] window_seen [1:WINDOW];
  logic [1:0] window_model [1:WINDOW];
  bit hold_armed = 0;
  string trial = "start-up";

  always @(posedge clk) begin
    longint k;
    k = edges - fall_edge;
    if (k >= 1 && k <= WINDOW) begin
      window_seen[k] = div_phase;
      window_model[k] = phase;
      if (div_phase !== phase) hold_armed = 0;
    end else if (hold_armed && div_phase !== phase) begin
      fail($sformatf("div_phase %0d where the counter should be in phase %0d, %0d root edges after the fall (%s)",
                     div_phase, phase, k, trial));
      hold_armed = 0;
    end
  end

  // Outputs and handshakes at every root edge while rst_n is low, by edge number after the fall
  typedef struct {
    longint first;
    longint last;
    longint passed;
  } record_t;

  bit watch_ports = 0;
  record_t comp_ready_high;
  record_t req_ready_high;
  record_t rsp_valid_high;
  record_t row_handshake;
  record_t request_handshake;
  record_t beat_handshake;

  function automatic void mark(inout record_t record, input bit seen, input longint k, input bit port_edge);
    if (!seen) return;
    if (record.first < 0) record.first = k;
    record.last = k;
    if (port_edge && record.passed < 0) record.passed = k;
  endfunction

  always @(posedge clk) begin
    longint k;
    k = edges + 1 - fall_edge;
    if (watch_ports && !rst_n) begin
      mark(comp_ready_high, comp_ready !== 1'b0, k, 0);
      mark(req_ready_high, fetch_req_ready !== 1'b0, k, 0);
      mark(rsp_valid_high, fetch_rsp_valid !== 1'b0, k, 0);
      mark(row_handshake, comp_valid && comp_ready !== 1'b0, k, div4_edge);
      mark(request_handshake, fetch_req_valid && fetch_req_ready !== 1'b0, k, div2_edge);
      mark(beat_handshake, fetch_rsp_valid !== 1'b0 && fetch_rsp_ready, k, div2_edge);
    end
  end

  // Codec side, on its own dividers, which follow div_sync and ignore rst_n
  typedef struct {
    logic [159:0] data;
    bit sof;
  } row_t;

  row_t row_queue [$];
  logic [7:0] request_queue [$];
  logic [7:0] response_queue [$];
  int rows_taken = 0;
  int requests_taken = 0;
  int responses_done = 0;
  int beat_index = 0;
  bit response_bad = 0;

  function automatic logic [9:0] sample(input int row, input int column);
    return 10'((37 * row + 11 * column + 5) & 1023);
  endfunction

  function automatic logic [255:0] beat_expected(input int row);
    logic [255:0] beat;
    beat = '0;
    for (int i = 0; i < 16; i++) beat[16 * i +: 16] = {6'd0, sample(row, i)};
    return beat;
  endfunction

  always @(posedge clk) begin
    if (div4_edge) begin
      if (comp_valid && comp_ready === 1'b1) begin
        rows_taken++;
        comp_valid <= 0;
      end
      if ((!comp_valid || comp_ready === 1'b1) && row_queue.size() > 0) begin
        row_t row;
        row = row_queue.pop_front();
        comp_valid <= 1;
        comp_data <= row.data;
        comp_sof <= row.sof;
      end
    end

    if (div2_edge) begin
      if (fetch_req_valid && fetch_req_ready === 1'b1) begin
        requests_taken++;
        response_queue.push_back(fetch_req_tag);
        fetch_req_valid <= 0;
      end
      if ((!fetch_req_valid || fetch_req_ready === 1'b1) && request_queue.size() > 0) begin
        fetch_req_valid <= 1;
        fetch_req_tag <= request_queue.pop_front();
      end

      // Check each beat taken against the stored region
      if (fetch_rsp_valid === 1'b1 && fetch_rsp_ready) begin
        if (response_queue.size() == 0) begin
          fail($sformatf("response beat with tag %h and no request outstanding (%s)", fetch_rsp_tag, trial));
        end else begin
          if (!response_bad && (fetch_rsp_tag !== response_queue[0] || fetch_rsp_error !== 1'b0 ||
              fetch_rsp_last !== (beat_index == 15) || fetch_rsp_data !== beat_expected(beat_index))) begin
            fail($sformatf("beat %0d of the response to tag %h: tag %h error %b last %b, data %s (%s)", beat_index,
                           response_queue[0], fetch_rsp_tag, fetch_rsp_error, fetch_rsp_last,
                           fetch_rsp_data === beat_expected(beat_index) ? "as stored" : "not as stored", trial));
            response_bad = 1;
          end
          beat_index++;
          if (fetch_rsp_last === 1'b1 || beat_index == 16) begin
            if (beat_index == 16 && fetch_rsp_last === 1'b1) responses_done++;
            void'(response_queue.pop_front());
            beat_index = 0;
            response_bad = 0;
          end
        end
      end
    end
  end

  // Memory behind the AXI port, one entry for each 16-byte beat
  typedef struct {
    logic [5:0]  id;
    logic [39:0] address;
    int          beats;
  } burst_t;

  logic [127:0] memory [longint];
  burst_t read_queue [$];
  burst_t write_queue [$];
  logic [143:0] data_queue [$];
  logic [5:0] response_ids [$];
  int read_beat = 0;
  int write_beat = 0;

  function automatic logic [127:0] memory_word(input logic [39:0] address);
    return memory.exists(longint'(address[39:4])) ? memory[longint'(address[39:4])] : '0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      read_queue.delete();
      write_queue.delete();
      data_queue.delete();
      response_ids.delete();
      read_beat = 0;
      write_beat = 0;
      axi_rvalid <= 0;
      axi_bvalid <= 0;
    end else begin
      burst_t burst;
      logic [39:0] address;
      logic [127:0] word;

      if (axi_rvalid && axi_rready) begin
        read_beat++;
        if (read_beat == read_queue[0].beats) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end
      end
      if (axi_bvalid && axi_bready) void'(response_ids.pop_front());

      if (axi_arvalid && axi_arready) read_queue.push_back('{id: axi_arid, address: axi_araddr, beats: int'(axi_arlen) + 1});
      if (axi_awvalid && axi_awready) write_queue.push_back('{id: axi_awid, address: axi_awaddr, beats: int'(axi_awlen) + 1});

      // Store write beats in address order
      if (axi_wvalid && axi_wready) data_queue.push_back({axi_wstrb, axi_wdata});
      while (write_queue.size() > 0 && data_queue.size() > 0) begin
        logic [143:0] beat;
        beat = data_queue.pop_front();
        address = write_queue[0].address + 40'(16 * write_beat);
        word = memory_word(address);
        for (int b = 0; b < 16; b++) if (beat[128 + b]) word[8 * b +: 8] = beat[8 * b +: 8];
        memory[longint'(address[39:4])] = word;
        write_beat++;
        if (write_beat == write_queue[0].beats) begin
          response_ids.push_back(write_queue[0].id);
          void'(write_queue.pop_front());
          write_beat = 0;
        end
      end

      if (read_queue.size() > 0) begin
        burst = read_queue[0];
        axi_rvalid <= 1;
        axi_rid <= burst.id;
        axi_rdata <= memory_word(burst.address + 40'(16 * read_beat));
        axi_rresp <= 2'b00;
        axi_rlast <= (read_beat == burst.beats - 1);
      end else begin
        axi_rvalid <= 0;
      end
      axi_bvalid <= response_ids.size() > 0;
      if (response_ids.size() > 0) axi_bid <= response_ids[0];
    end
  end

  // Store luma region (0,0) of frame buffer 0 raw, with the header that points at it
  initial begin
    logic [639:0] unit;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++)
        for (int i = 0; i < 16; i++) unit[10 * (16 * r + i) +: 10] = sample(4 * k + r, i);
      for (int b = 0; b < 5; b++) memory[{PAY_BASE, 8'h00} + 5 * k + b] = unit[128 * b +: 128];
    end
    memory[{HDR_BASE, 8'h00}] = {64'd0, 10'd640, 10'd640, 10'd640, 10'd640, 24'd0};
  end

  // AHB master
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit error);
    int cycles;
    cycles = 0;
    @(posedge hclk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 2000);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? data : 32'h0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 2000);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (cycles >= 2000) begin
      fail($sformatf("AHB access to %h took %0d HCLK cycles", address, cycles));
      error = 1;
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb(1, address, data, rdata, error);
    if (error) fail($sformatf("AHB write of %h to %h got ERROR (%s)", data, address, trial));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb(0, address, 32'h0, data, error);
    if (error) fail($sformatf("AHB read of %h got ERROR (%s)", address, trial));
  endtask

  // Move to the middle of the next root cycle
  task automatic step();
    @(posedge clk);
    #(mid_offset);
  endtask

  task automatic step_to_phase(input logic [1:0] target);
    do step(); while (phase != target);
  endtask

  // Take the model's phase from div_phase, so that a counter that went astray in one trial is judged afresh
  task automatic resync();
    step();
    resync_edge = edges + 1;
    step();
    step();
    hold_armed = 1;
  endtask

  // Frame of 2x1 regions, frame buffer 0 for fetches and 1 for rows, both ports on
  task automatic configure();
    logic [31:0] status;
    int polls;
    reg_write(REG_FRAME, {6'd0, 10'd1, 6'd0, 10'd2});
    reg_write(REG_HDR_BASE0, 32'(HDR_BASE));
    reg_write(REG_PAY_BASE0, 32'(PAY_BASE));
    reg_write(REG_HDR_BASE0 + 12'h4, 32'(HDR_BASE + 28'h10));
    reg_write(REG_PAY_BASE0 + 12'h4, 32'(PAY_BASE + 28'h100));
    reg_write(REG_CTRL, 32'h3);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    if (status[0] !== 1'b0) fail($sformatf("STATUS.INIT still set after %0d reads (%s)", polls, trial));
  endtask

  // Drop rst_n mid-cycle, hold it for RESET_EDGES root edges with div_sync sampled by edge pulse_edge
  // (0 for none), and release it mid-cycle
  task automatic reset_pulse(input int pulse_edge);
    div_sync = (pulse_edge == 1);
    rst_n = 0;
    fall_edge = edges;
    hold_armed = 0;
    for (int k = 1; k <= RESET_EDGES; k++) begin
      step();
      div_sync = (k == pulse_edge - 1);
      if (k == 1) hold_armed = 1;
    end
    rst_n = 1;
  endtask

  function automatic string window_text(input int last, input bit model);
    string text;
    text = "";
    for (int k = 1; k <= last; k++)
      text = {text, $sformatf("%s%0d", k == 1 ? "" : " ", model ? window_model[k] : window_seen[k])};
    return text;
  endfunction

  // Compare div_phase after e1 to e16 with the model, and read ERROR once the AHB answers again
  task automatic check_window(input string when);
    bit same;
    logic [31:0] data;
    same = 1;
    for (int k = 1; k <= WINDOW; k++) if (window_seen[k] !== window_model[k]) same = 0;
    if (!same)
      fail($sformatf("div_phase after e1..e16 is %s, expected %s (%s)", window_text(WINDOW, 0), window_text(WINDOW, 1),
                     when));
    else note($sformatf("%s: div_phase after e1..e7 is %s", when, window_text(7, 0)));
    #(25.0);
    reg_read(REG_ERROR, data);
    if (data[2] !== 1'b0) fail($sformatf("ERROR reads %h after the reset, SYNC set (%s)", data, when));
  endtask

  // Phase after an rst_n fall, with div_sync sampled by e1, e2, e3, in mid-reset or never
  task automatic phase_trial(input logic [1:0] fall_phase, input int pulse_edge);
    resync();
    step_to_phase(fall_phase);
    trial = pulse_edge == 0 ? $sformatf("fall in phase %0d, no div_sync", fall_phase) :
            $sformatf("fall in phase %0d, div_sync sampled by e%0d", fall_phase, pulse_edge);
    reset_pulse(pulse_edge);
    check_window(trial);
    repeat (8) step();
  endtask

  function automatic string edge_span(input record_t record);
    if (record.first == record.last) return $sformatf("at root edge e%0d", record.first);
    return $sformatf("at root edges e%0d to e%0d", record.first, record.last);
  endfunction

  function automatic void flag_handshake(input record_t record, input string signals, input string clock,
                                           input string transfer);
    if (record.first < 0) return;
    fail($sformatf("%s both 1 %s after the rst_n fall%s (%s)", signals, edge_span(record),
                   record.passed > 0 ? $sformatf(", so the %s passed on the %s edge e%0d", transfer, clock, record.passed) : "",
                   trial));
  endfunction

  function automatic void flag_output(input record_t record, input string signal);
    if (record.first < 0) return;
    fail($sformatf("%s 1 %s after the rst_n fall, expected 0 from e1 (%s)", signal, edge_span(record), trial));
  endfunction

  // Ports at an rst_n fall, then one more transfer after the reset
  task automatic port_trial(input int kind, input logic [1:0] fall_phase);
    int cycles;
    int rows_before;
    int requests_before;
    int responses_before;
    string name;
    logic [7:0] tag;

    name = kind == REQUEST ? "request offered" : kind == ROW ? "row offered" : "response in flight";
    trial = $sformatf("%s, fall in phase %0d", name, fall_phase);
    tag = 8'(16 * kind + fall_phase + 1);
    resync();

    // Offer the transfer on its own clock's edge and fall before the next
    case (kind)
      REQUEST: begin
        step_to_phase(fall_phase[1] ? 2'd1 : 2'd3);
        request_queue.push_back(tag);
        step();
        if (fall_phase[0]) step();
        if (fetch_req_valid !== 1'b1 || fetch_req_ready !== 1'b1)
          fail($sformatf("before the fall fetch_req_valid %b fetch_req_ready %b, expected both 1 (%s)", fetch_req_valid,
                         fetch_req_ready, trial));
      end
      ROW: begin
        step_to_phase(2'd3);
        row_queue.push_back('{data: {5{32'h1234_5678 + 32'(fall_phase)}}, sof: 1});
        step();
        repeat (fall_phase) step();
        if (comp_valid !== 1'b1 || comp_ready !== 1'b1)
          fail($sformatf("before the fall comp_valid %b comp_ready %b, expected both 1 (%s)", comp_valid, comp_ready,
                         trial));
      end
      default: begin
        request_queue.push_back(tag);
        beat_index = 0;
        cycles = 0;
        do begin
          step();
          cycles++;
        end while (!(phase == fall_phase && fetch_rsp_valid === 1'b1 && beat_index >= 2) && cycles < 3000);
        if (cycles >= 3000) fail($sformatf("no response beat offered in a cycle of phase %0d (%s)", fall_phase, trial));
        else note($sformatf("%s: beat %0d offered", trial, beat_index));
      end
    endcase

    comp_ready_high = '{-1, -1, -1};
    req_ready_high = '{-1, -1, -1};
    rsp_valid_high = '{-1, -1, -1};
    row_handshake = '{-1, -1, -1};
    request_handshake = '{-1, -1, -1};
    beat_handshake = '{-1, -1, -1};
    watch_ports = 1;
    rows_before = rows_taken;
    requests_before = requests_taken;
    reset_pulse(RESET_SYNC_EDGE);
    watch_ports = 0;

    // Name each port once, with the root edges that broke the rule
    flag_handshake(row_handshake, "comp_valid and comp_ready", "DIV4", "row");
    flag_handshake(request_handshake, "fetch_req_valid and fetch_req_ready", "DIV2", "request");
    flag_handshake(beat_handshake, "fetch_rsp_valid and fetch_rsp_ready", "DIV2", "response beat");
    flag_output(comp_ready_high, "comp_ready");
    flag_output(req_ready_high, "fetch_req_ready");
    flag_output(rsp_valid_high, "fetch_rsp_valid");
    if (row_handshake.first < 0 && request_handshake.first < 0 && beat_handshake.first < 0 &&
        comp_ready_high.first < 0 && req_ready_high.first < 0 && rsp_valid_high.first < 0)
      note($sformatf("%s: no handshake, and all three outputs 0 from e1 to e%0d", trial, RESET_EDGES));

    // Forget any response that the reset abandoned
    response_queue.delete();
    beat_index = 0;
    response_bad = 0;
    check_window(trial);
    configure();

    // Finish the held transfer, or a new fetch, after the reset
    responses_before = responses_done;
    if (kind == RESPONSE) request_queue.push_back(tag + 8'h80);
    if (kind == ROW) begin
      for (int r = 1; r < 16; r++) row_queue.push_back('{data: {5{32'h0F0F_0000 + 32'(r)}}, sof: 0});
      cycles = 0;
      while (rows_taken - rows_before < 16 && cycles < 3000) begin
        step();
        cycles++;
      end
      if (rows_taken - rows_before != 16)
        fail($sformatf("%0d of the 16 rows taken within 3000 cycles after the reset (%s)", rows_taken - rows_before, trial));
      else note($sformatf("%s: 16 rows taken after the reset", trial));
    end else begin
      cycles = 0;
      while (responses_done == responses_before && cycles < 3000) begin
        step();
        cycles++;
      end
      if (responses_done == responses_before)
        fail($sformatf("no response ended with its last beat within 3000 cycles after the reset, %0d request(s) taken since the fall (%s)",
                       requests_taken - requests_before, trial));
      else note($sformatf("%s: a 16x16 fetch answered in full after the reset", trial));
    end
    repeat (8) step();
  endtask

  initial begin
    note($sformatf("LANES %0d, root period %0.4f ns", LANES, period_ns));

    // Start both resets at once, with the controller's pulse inside
    repeat (10) @(posedge clk);
    #(mid_offset);
    div_sync = 1;
    step();
    div_sync = 0;
    repeat (24) step();
    rst_n = 1;
    @(posedge hclk);
    hrst_n <= 1;
    #(25.0);
    trial = "start-up";
    configure();
    hold_armed = 1;

    note("phase counter: rst_n falls in each phase");
    for (int pulse = 0; pulse < 5; pulse++)
      for (int p = 0; p < 4; p++) phase_trial(2'(p), pulse == 4 ? RESET_SYNC_EDGE : pulse);

    note("ports: rst_n falls in each phase");
    configure();
    for (int kind = REQUEST; kind <= RESPONSE; kind++)
      for (int p = 0; p < 4; p++) port_trial(kind, 2'(p));

    finish_run();
  end

endmodule
