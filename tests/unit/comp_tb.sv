// Compression side testbench

module comp_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 444;
  localparam int RELEASE_DELAY = 40;
  localparam int FRAME_WIDTH = 3;
  localparam logic [23:0] CHROMA_HDR = 24'h000140;
  localparam logic [23:0] CHROMA_PAY = 24'h0003F5;
  localparam int TIMEOUT_CYCLES = 400000;

  typedef enum int {SMOOTH, NOISE, EXACT640, CODED636, ZERO, MINUS_ONE} content_t;

  typedef struct packed {
    int               plane;
    int               fb;
    bit               sof;
    logic [15:0][159:0] rows;
    logic [3:0][639:0] images;
    logic [3:0][9:0]  lengths;
    logic [36:0]      hdr_addr;
    logic [23:0]      pointer;
    int               beats;
    bit               fail;
    bit               failed;
    bit               installed;
    bit               abandoned;
    bit               unpended;
    logic [3:0]       exact640;
    int               acked;
  } region_t;

  typedef struct packed {
    logic [39:0]  addr;
    logic [127:0] data;
    int           region;
  } beat_t;

  typedef struct packed {
    logic [39:0] addr;
    int          len;
    int          sent;
    logic [1:0]  resp;
  } burst_t;

  typedef struct packed {
    longint      due;
    logic [1:0]  resp;
    int          len;
  } response_t;

  // Clocks, phase and resets
  logic clk = 1'b0;
  logic clk_div4 = 1'b0;
  logic [1:0] phase = 2'd0;
  logic rst_clk = 1'b1;
  logic rst_div4 = 1'b1;
  logic init_busy = 1'b1;
  logic cfg_comp_en = 1'b0;
  logic [7:0][27:0] cfg_hdr_base;
  logic [7:0][27:0] cfg_pay_base;

  // Compressor port
  logic comp_valid = 1'b0;
  logic comp_ready;
  logic [159:0] comp_data = '0;
  logic comp_plane = 1'b0;
  logic comp_sof = 1'b0;
  logic [2:0] comp_fb = '0;
  logic comp_idle;

  // Between the units
  logic accept_rows;
  logic accept_region;
  logic buffer_idle;
  logic [1:0] beat_count;
  logic [255:0] beat_data;
  logic region_start;
  logic region_full;
  logic [36:0] region_header_addr;
  logic region_end;
  logic [63:0] region_header;
  logic [2:0] region_fb;
  logic [4:0] region_beats;

  // Header cache and AXI side
  logic ins_valid;
  logic ins_ready = 1'b0;
  logic [36:0] ins_addr;
  logic [63:0] ins_data;
  logic ins_lost;
  logic [7:0] pend_valid;
  logic [7:0][36:0] pend_addr;
  logic pw_aw_valid;
  logic pw_aw_ready = 1'b0;
  logic [39:0] pw_aw_addr;
  logic [3:0] pw_aw_len;
  logic pw_w_valid;
  logic pw_w_ready = 1'b0;
  logic [127:0] pw_w_data;
  logic pw_w_last;
  logic pw_b_valid = 1'b0;
  logic [1:0] pw_b_resp = 2'd0;
  logic payload_write_error;
  logic [2:0] payload_write_error_fb;
  logic region_installed;

  rfc_comp dut_comp (
    .clk                (clk_div4),
    .rst                (rst_div4),
    .scan_en            (1'b0),
    .comp_valid         (comp_valid),
    .comp_ready         (comp_ready),
    .comp_data          (comp_data),
    .comp_plane         (comp_plane),
    .comp_sof           (comp_sof),
    .comp_fb            (comp_fb),
    .cfg_hdr_base       (cfg_hdr_base),
    .cfg_chroma_hdr     (CHROMA_HDR),
    .cfg_chroma_pay     (CHROMA_PAY),
    .accept_rows        (accept_rows),
    .accept_region      (accept_region),
    .buffer_idle        (buffer_idle),
    .beat_count         (beat_count),
    .beat_data          (beat_data),
    .region_start       (region_start),
    .region_full        (region_full),
    .region_header_addr (region_header_addr),
    .region_end         (region_end),
    .region_header      (region_header),
    .region_fb          (region_fb),
    .region_beats       (region_beats),
    .comp_idle          (comp_idle)
  );

  rfc_pbuf dut_pbuf (
    .clk                    (clk),
    .rst                    (rst_clk),
    .scan_en                (1'b0),
    .phase                  (phase),
    .cfg_comp_en            (cfg_comp_en),
    .init_busy              (init_busy),
    .cfg_pay_base           (cfg_pay_base),
    .beat_count             (beat_count),
    .beat_data              (beat_data),
    .region_start           (region_start),
    .region_full            (region_full),
    .region_header_addr     (region_header_addr),
    .region_end             (region_end),
    .region_header          (region_header),
    .region_fb              (region_fb),
    .region_beats           (region_beats),
    .accept_rows            (accept_rows),
    .accept_region          (accept_region),
    .buffer_idle            (buffer_idle),
    .ins_valid              (ins_valid),
    .ins_ready              (ins_ready),
    .ins_addr               (ins_addr),
    .ins_data               (ins_data),
    .ins_lost               (ins_lost),
    .pend_valid             (pend_valid),
    .pend_addr              (pend_addr),
    .pw_aw_valid            (pw_aw_valid),
    .pw_aw_ready            (pw_aw_ready),
    .pw_aw_addr             (pw_aw_addr),
    .pw_aw_len              (pw_aw_len),
    .pw_w_valid             (pw_w_valid),
    .pw_w_ready             (pw_w_ready),
    .pw_w_data              (pw_w_data),
    .pw_w_last              (pw_w_last),
    .pw_b_valid             (pw_b_valid),
    .pw_b_resp              (pw_b_resp),
    .payload_write_error    (payload_write_error),
    .payload_write_error_fb (payload_write_error_fb),
    .region_installed       (region_installed)
  );

  // Test settings
  string test_name;
  int seed;
  int valid_gap_pct;
  int aw_ready_pct;
  int w_ready_pct;
  int ins_ready_pct;
  int b_latency_min;
  int b_latency_max;

  // Expected traffic
  region_t regions[$];
  beat_t aw_expect[$];
  beat_t w_expect[$];
  int install_order[$];
  int errors = 0;
  longint cycle = 0;

  // Driver state
  bit sending = 1'b0;
  int send_region = 0;
  int send_row = 0;
  int send_limit = 0;

  // Responder state
  logic [127:0] memory [logic [39:0]];
  burst_t bursts[$];
  int burst_regions[$];
  response_t responses[$];
  int error_fbs[$];
  int fail_toggle = 0;

  // Pending list model
  int pend_model [logic [36:0]];
  bit full_due = 1'b0;
  int full_due_region = 0;

  // Coverage of the interesting cases
  int pend_peak = 0;
  int raw_units = 0;
  int exact640_units = 0;
  int coded5_units = 0;
  int split_bursts = 0;
  int w_stalls = 0;
  int region_stalls = 0;
  int installs = 0;
  int failed_regions = 0;

  // Throughput
  longint first_take_div4 = -1;
  longint last_take_div4 = 0;
  longint takes = 0;
  longint div4_cycles = 0;
  bit [1:0] blocked_history = 2'b11;

  // Previous-cycle copies for the hold rules
  logic prev_aw_valid = 1'b0;
  logic prev_aw_ready = 1'b0;
  logic [39:0] prev_aw_addr;
  logic [3:0] prev_aw_len;
  logic prev_w_valid = 1'b0;
  logic prev_w_ready = 1'b0;
  logic [127:0] prev_w_data;
  logic prev_w_last;
  logic prev_ins_valid = 1'b0;
  logic prev_ins_ready = 1'b0;
  logic [36:0] prev_ins_addr;
  logic [63:0] prev_ins_data;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endtask

  // Root clock with DIV4 rising on the edges that start phase 0
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    if (phase == 2'd3) begin
      clk_div4 = 1'b1;
    end
    #HALF_PERIOD;
    clk = 1'b0;
    clk_div4 = 1'b0;
  end

  always @(posedge clk) begin
    phase <= phase + 2'd1;
  end

  // Reference coder, written from the coded-unit format
  function automatic bit fits(input int value, input int width);
    if (width == 0) begin
      return value == 0;
    end
    return value >= -(1 << (width - 1)) && value <= (1 << (width - 1)) - 1;
  endfunction

  function automatic void encode_unit(input logic [3:0][159:0] rows, output logic [639:0] image,
                                      output logic [9:0] length, output int coded_bits);
    logic [767:0] stream;
    int position;
    int up [16];
    int sample [16];
    int residual [16];
    int width [4];
    stream = '0;
    position = 0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < 16; i++) begin
        sample[i] = int'(rows[r][10*i +: 10]);
        up[i] = r == 0 ? 512 : int'(rows[r-1][10*i +: 10]);
      end
      for (int i = 0; i < 16; i++) begin
        int prediction;
        prediction = i == 0 ? up[0] : up[i] + sample[i-1] - up[i-1];
        residual[i] = (((sample[i] - prediction) % 1024) + 1024) % 1024;
        if (residual[i] >= 512) begin
          residual[i] = residual[i] - 1024;
        end
      end
      for (int g = 0; g < 4; g++) begin
        width[g] = 0;
        while (!(fits(residual[4*g], width[g]) && fits(residual[4*g+1], width[g])
                 && fits(residual[4*g+2], width[g]) && fits(residual[4*g+3], width[g]))) begin
          width[g]++;
        end
        for (int b = 0; b < 4; b++) begin
          stream[position + b] = width[g][b];
        end
        position += 4;
      end
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 4; k++) begin
          for (int b = 0; b < width[g]; b++) begin
            stream[position + b] = residual[4*g+k][b];
          end
          position += width[g];
        end
      end
    end
    coded_bits = position;
    if (position >= 640) begin
      image = rows;
      length = 10'd640;
    end else begin
      image = stream[639:0];
      length = 10'(position);
    end
  endfunction

  // Decoder, written from the coded-unit format
  function automatic bit decode_unit(input logic [639:0] image, input logic [9:0] length,
                                     output logic [3:0][159:0] rows);
    int position;
    int width [4];
    int residual [16];
    int up [16];
    int sum;
    rows = '0;
    if (length == 10'd640) begin
      rows = image;
      return 1'b1;
    end
    position = 0;
    for (int r = 0; r < 4; r++) begin
      for (int g = 0; g < 4; g++) begin
        width[g] = int'(image[position +: 4]);
        position += 4;
        if (width[g] > 10) begin
          return 1'b0;
        end
      end
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < 4; k++) begin
          int value;
          value = 0;
          for (int b = 0; b < width[g]; b++) begin
            value = value | (int'(image[position + b]) << b);
          end
          if (width[g] > 0 && image[position + width[g] - 1]) begin
            value = value - (1 << width[g]);
          end
          residual[4*g+k] = value;
          position += width[g];
        end
      end
      sum = 0;
      for (int i = 0; i < 16; i++) begin
        up[i] = r == 0 ? 512 : int'(rows[r-1][10*i +: 10]);
        sum = sum + residual[i];
        rows[r][10*i +: 10] = 10'(((up[i] + sum) % 1024 + 1024) % 1024);
      end
    end
    if (position != int'(length)) begin
      return 1'b0;
    end
    for (int b = position; b < 640; b++) begin
      if (image[b] !== 1'b0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Make unit content
  function automatic int clip(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 1023) begin
      return 1023;
    end
    return value;
  endfunction

  function automatic logic [3:0][159:0] from_residuals(input int residual [4][16]);
    logic [3:0][159:0] rows;
    for (int r = 0; r < 4; r++) begin
      int sum;
      sum = 0;
      for (int i = 0; i < 16; i++) begin
        int up;
        up = r == 0 ? 512 : int'(rows[r-1][10*i +: 10]);
        sum = sum + residual[r][i];
        rows[r][10*i +: 10] = 10'(((up + sum) % 1024 + 1024) % 1024);
      end
    end
    return rows;
  endfunction

  function automatic logic [3:0][159:0] make_unit(input content_t kind);
    logic [3:0][159:0] rows;
    int residual [4][16];
    int base;
    int slope_x;
    int slope_y;
    rows = '0;
    case (kind)
      SMOOTH: begin
        base = $urandom_range(100, 900);
        slope_x = $urandom_range(0, 12) - 6;
        slope_y = $urandom_range(0, 12) - 6;
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < 16; i++) begin
            rows[r][10*i +: 10] = 10'(clip(base + slope_x * i + slope_y * r + $urandom_range(0, 4) - 2));
          end
        end
      end
      NOISE: begin
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < 16; i++) begin
            rows[r][10*i +: 10] = 10'($urandom_range(0, 1023));
          end
        end
      end
      EXACT640, CODED636: begin
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < 16; i++) begin
            residual[r][i] = $urandom_range(0, 60) - 30;
            if (i % 4 == 0) begin
              residual[r][i] = (r + i) % 8 == 0 ? -256 : 200;
            end
            if (kind == CODED636 && r == 3 && i == 12) begin
              residual[r][i] = 127;
            end
          end
        end
        rows = from_residuals(residual);
      end
      ZERO: begin
        rows = {64{10'd512}};
      end
      MINUS_ONE: begin
        for (int r = 0; r < 4; r++) begin
          for (int i = 0; i < 16; i++) begin
            residual[r][i] = $urandom_range(0, 1) == 0 ? -1 : 0;
          end
        end
        rows = from_residuals(residual);
      end
      default: rows = '0;
    endcase
    return rows;
  endfunction

  function automatic content_t pick_content(input int noise_pct);
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < noise_pct) begin
      return NOISE;
    end
    roll = $urandom_range(0, 19);
    if (roll == 0) begin
      return EXACT640;
    end
    if (roll == 1) begin
      return CODED636;
    end
    if (roll == 2) begin
      return ZERO;
    end
    if (roll == 3) begin
      return MINUS_ONE;
    end
    return SMOOTH;
  endfunction

  // Build the region list
  function automatic void add_region(input int plane, input int fb, input bit sof, input content_t kind0,
                                     input content_t kind1, input content_t kind2, input content_t kind3);
    region_t region;
    region = '0;
    region.plane = plane;
    region.fb = fb;
    region.sof = sof;
    region.rows[3:0] = make_unit(kind0);
    region.rows[7:4] = make_unit(kind1);
    region.rows[11:8] = make_unit(kind2);
    region.rows[15:12] = make_unit(kind3);
    regions.push_back(region);
  endfunction

  function automatic void add_frame(input int fb, input int luma_regions, input int noise_pct, input bit chroma);
    for (int n = 0; n < luma_regions; n++) begin
      add_region(0, fb, n == 0, pick_content(noise_pct), pick_content(noise_pct), pick_content(noise_pct),
                 pick_content(noise_pct));
      if (chroma && n % 2 == 1) begin
        add_region(1, fb, n == 1, pick_content(noise_pct), pick_content(noise_pct), pick_content(noise_pct),
                   pick_content(noise_pct));
      end
    end
  endfunction

  // Plan the expected headers, addresses and beats from the memory format
  function automatic void plan_regions(input int first);
    int position [2];
    int pointer [2];
    for (int n = first; n < regions.size(); n++) begin
      region_t region;
      int index;
      logic [39:0] byte_addr;
      region = regions[n];
      if (region.sof) begin
        position[region.plane] = 0;
        pointer[region.plane] = region.plane == 1 ? int'(CHROMA_PAY) : 0;
      end
      index = region.plane * int'(CHROMA_HDR) + (position[region.plane] / FRAME_WIDTH) * FRAME_WIDTH
              + position[region.plane] % FRAME_WIDTH;
      byte_addr = ({12'd0, cfg_hdr_base[region.fb]} << 12) + 40'(8 * index);
      region.hdr_addr = byte_addr[39:3];
      region.pointer = 24'(pointer[region.plane]);
      region.beats = 0;
      for (int u = 0; u < 4; u++) begin
        logic [639:0] image;
        logic [9:0] length;
        int coded_bits;
        int unit_beats;
        encode_unit(region.rows[4*u +: 4], image, length, coded_bits);
        region.images[u] = image;
        region.lengths[u] = length;
        region.exact640[u] = coded_bits == 640;
        unit_beats = (int'(length) + 127) / 128;
        for (int b = 0; b < unit_beats; b++) begin
          beat_t expect_beat;
          expect_beat.addr = ({12'd0, cfg_pay_base[region.fb]} << 12) + 40'(16 * (pointer[region.plane] + region.beats + b));
          expect_beat.data = image[128*b +: 128];
          expect_beat.region = n;
          aw_expect.push_back(expect_beat);
          w_expect.push_back(expect_beat);
        end
        region.beats += unit_beats;
      end
      regions[n] = region;
      position[region.plane]++;
      pointer[region.plane] += region.beats;
    end
  endfunction

  function automatic logic [63:0] expected_header(input region_t region);
    return {region.lengths[3], region.lengths[2], region.lengths[1], region.lengths[0], region.pointer};
  endfunction

  // Decode a region from the responder's memory and compare its samples
  task automatic check_payload(input int n, input logic [63:0] header);
    int offset;
    logic [39:0] base;
    offset = 0;
    base = {12'd0, cfg_pay_base[regions[n].fb]} << 12;
    for (int u = 0; u < 4; u++) begin
      logic [9:0] length;
      logic [639:0] image;
      logic [3:0][159:0] rows;
      int unit_beats;
      length = header[24 + 10*u +: 10];
      unit_beats = (int'(length) + 127) / 128;
      image = '0;
      if (length < 10'd64) begin
        fail($sformatf("region %0d unit %0d length %0d below 64", n, u, length));
      end
      for (int b = 0; b < unit_beats; b++) begin
        logic [39:0] addr;
        addr = base + 40'(16 * (int'(header[23:0]) + offset + b));
        if (!memory.exists(addr)) begin
          fail($sformatf("region %0d unit %0d beat %0d at %h never written", n, u, b, addr));
        end else begin
          image[128*b +: 128] = memory[addr];
        end
      end
      if (!decode_unit(image, length, rows)) begin
        fail($sformatf("region %0d unit %0d does not decode (length %0d)", n, u, length));
      end else if (rows !== regions[n].rows[4*u +: 4]) begin
        fail($sformatf("region %0d unit %0d decodes to other samples", n, u));
      end
      if (regions[n].exact640[u]) begin
        exact640_units++;
        if (length != 10'd640) begin
          fail($sformatf("region %0d unit %0d codes to exactly 640 bits but is not stored raw", n, u));
        end
      end
      if (length == 10'd640) begin
        raw_units++;
      end else if (unit_beats == 5) begin
        coded5_units++;
      end
      offset += unit_beats;
    end
  endtask

  // The top gates comp_ready with rst_n, so the unit's own ready falls at the first DIV4 edge in reset
  bit reset_seen = 1'b0;

  // Compressor driver and port checks, on DIV4 edges
  task automatic div4_edge();
    bit taken;
    bit blocked;
    div4_cycles++;

    // Pending entries appear at the DIV4 edge after the last row is taken
    if (full_due) begin
      pend_model[regions[full_due_region].hdr_addr]++;
    end
    full_due = 1'b0;

    // A row may not be taken two DIV4 edges after init or COMP_EN low was seen
    taken = comp_valid && comp_ready;
    if (taken && blocked_history[1]) begin
      fail("row taken while init or COMP_EN was holding the port");
    end
    if (reset_seen && comp_ready) begin
      fail("comp_ready high after a DIV4 edge in reset");
    end
    reset_seen = rst_div4 || rst_clk;
    if (comp_valid && !comp_ready && send_row == 0 && blocked_history == 2'b00 && !rst_div4) begin
      region_stalls++;
    end
    blocked = init_busy || !cfg_comp_en;
    blocked_history = {blocked_history[0], blocked};

    // Idle flag agrees with the rows and regions outstanding before this edge
    if (comp_idle && (send_row != 0 || install_order.size() != 0)) begin
      fail("comp_idle high with regions outstanding");
    end

    if (taken) begin
      takes++;
      if (first_take_div4 < 0) begin
        first_take_div4 = div4_cycles;
      end
      last_take_div4 = div4_cycles;
      if (send_row == 15) begin
        full_due = 1'b1;
        full_due_region = send_region;
        install_order.push_back(send_region);
      end
      send_row++;
      if (send_row == 16) begin
        send_row = 0;
        send_region++;
        if (send_region % 8 == 0) begin
          $display("[%0t] comp_tb: %0d regions sent", $time, send_region);
        end
      end
    end

    // Offer the next row, holding it until taken
    if (comp_valid && !taken) begin
      return;
    end
    if (sending && send_region < send_limit && $urandom_range(0, 99) >= valid_gap_pct) begin
      comp_valid <= 1'b1;
      comp_data <= regions[send_region].rows[send_row];
      comp_plane <= regions[send_region].plane[0];
      comp_fb <= 3'(regions[send_region].fb);
      comp_sof <= send_row == 0 && regions[send_region].sof;
    end else begin
      comp_valid <= 1'b0;
      comp_data <= {16{10'($urandom_range(0, 1023))}};
      comp_sof <= 1'b0;
    end
  endtask

  // Accept and check AXI write addresses
  task automatic aw_channel();
    if (prev_aw_valid && !prev_aw_ready && (!pw_aw_valid || pw_aw_addr !== prev_aw_addr || pw_aw_len !== prev_aw_len)) begin
      fail("AW changed before it was accepted");
    end
    if (pw_aw_valid && pw_aw_ready) begin
      burst_t burst;
      int len;
      bit fail_burst;
      len = int'(pw_aw_len) + 1;
      if (pw_aw_addr[3:0] != 4'd0) begin
        fail($sformatf("AW address %h not on a beat", pw_aw_addr));
      end
      if (int'(pw_aw_addr[11:0]) + 16 * len > 4096) begin
        fail($sformatf("AW burst at %h of %0d beats crosses 4 KB", pw_aw_addr, len));
      end
      if (int'(pw_aw_addr[11:0]) + 16 * len == 4096 && len < 16) begin
        split_bursts++;
      end
      fail_burst = 1'b0;
      for (int k = 0; k < len; k++) begin
        if (aw_expect.size() == 0) begin
          fail("AW burst beyond the expected payload");
          break;
        end
        if (aw_expect[0].addr !== pw_aw_addr + 40'(16 * k)) begin
          fail($sformatf("AW beat %0d at %h, expected %h", k, pw_aw_addr + 40'(16 * k), aw_expect[0].addr));
        end
        if (regions[aw_expect[0].region].fail && !regions[aw_expect[0].region].failed) begin
          fail_burst = 1'b1;
        end
        burst_regions.push_back(aw_expect[0].region);
        void'(aw_expect.pop_front());
      end
      burst.addr = pw_aw_addr;
      burst.len = len;
      burst.sent = 0;
      burst.resp = 2'b00;
      if (fail_burst) begin
        burst.resp = fail_toggle % 2 == 0 ? 2'b10 : 2'b11;
        fail_toggle++;
        for (int k = 0; k < len; k++) begin
          regions[burst_regions[burst_regions.size() - 1 - k]].failed = 1'b1;
        end
      end
      bursts.push_back(burst);
    end
    prev_aw_valid = pw_aw_valid;
    prev_aw_ready = pw_aw_ready;
    prev_aw_addr = pw_aw_addr;
    prev_aw_len = pw_aw_len;
    pw_aw_ready <= $urandom_range(0, 99) < aw_ready_pct;
  endtask

  // Accept write data only behind its address
  task automatic w_channel();
    if (prev_w_valid && !prev_w_ready && (!pw_w_valid || pw_w_data !== prev_w_data || pw_w_last !== prev_w_last)) begin
      fail("W changed or dropped before it was accepted");
    end
    if (pw_w_valid && !pw_w_ready) begin
      w_stalls++;
    end
    if (pw_w_valid && pw_w_ready) begin
      burst_t burst;
      logic [39:0] addr;
      burst = bursts[0];
      addr = burst.addr + 40'(16 * burst.sent);
      if (pw_w_last !== (burst.sent == burst.len - 1)) begin
        fail($sformatf("WLAST %0d on beat %0d of %0d", pw_w_last, burst.sent, burst.len));
      end
      if (w_expect.size() == 0) begin
        fail("W beat beyond the expected payload");
      end else begin
        if (pw_w_data !== w_expect[0].data) begin
          fail($sformatf("W data at %h differs from the reference coder (region %0d)", addr, w_expect[0].region));
        end
        void'(w_expect.pop_front());
      end
      memory[addr] = pw_w_data;
      burst.sent++;
      if (burst.sent == burst.len) begin
        response_t response;
        longint due;
        due = cycle + longint'($urandom_range(b_latency_min, b_latency_max));
        if (responses.size() != 0 && responses[responses.size() - 1].due >= due) begin
          due = responses[responses.size() - 1].due + 1;
        end
        response.due = due;
        response.resp = burst.resp;
        response.len = burst.len;
        responses.push_back(response);
        void'(bursts.pop_front());
      end else begin
        bursts[0] = burst;
      end
    end
    prev_w_valid = pw_w_valid;
    prev_w_ready = pw_w_ready;
    prev_w_data = pw_w_data;
    prev_w_last = pw_w_last;
    pw_w_ready <= bursts.size() != 0 && $urandom_range(0, 99) < w_ready_pct;
  endtask

  // Return write responses in order
  task automatic b_channel();
    if (pw_b_valid) begin
      response_t response;
      int first;
      response = responses.pop_front();
      first = -1;
      for (int k = 0; k < response.len; k++) begin
        int n;
        n = burst_regions.pop_front();
        if (k == 0) begin
          first = n;
        end
        regions[n].acked++;
      end
      if (response.resp[1]) begin
        error_fbs.push_back(regions[first].fb);
      end
    end
    if (responses.size() != 0 && responses[0].due <= cycle) begin
      pw_b_valid <= 1'b1;
      pw_b_resp <= responses[0].resp;
    end else begin
      pw_b_valid <= 1'b0;
      pw_b_resp <= 2'b00;
    end
  endtask

  function automatic void unpend(input int n);
    regions[n].unpended = 1'b1;
    if (pend_model.exists(regions[n].hdr_addr)) begin
      pend_model[regions[n].hdr_addr]--;
      if (pend_model[regions[n].hdr_addr] == 0) begin
        pend_model.delete(regions[n].hdr_addr);
      end
    end
  endfunction

  // Check header installs and write error pulses
  task automatic install_channel();
    if (prev_ins_valid && !prev_ins_ready && (!ins_valid || ins_addr !== prev_ins_addr || ins_data !== prev_ins_data)) begin
      fail("ins changed before it was accepted");
    end
    if (ins_valid && ins_ready) begin
      int n;
      n = -1;
      if (install_order.size() != 0) begin
        n = install_order.pop_front();
      end
      if (n < 0) begin
        fail($sformatf("header %h installed with no region outstanding", ins_addr));
      end else if (regions[n].failed) begin
        // A failed region stays pending until the cache takes it as lost
        if (ins_lost !== 1'b1) begin
          fail($sformatf("region %0d offered as a header although its payload write failed", n));
        end
        if (ins_addr !== regions[n].hdr_addr) begin
          fail($sformatf("lost region %0d header address %h, expected %h", n, ins_addr, regions[n].hdr_addr));
        end
        if (regions[n].acked != regions[n].beats) begin
          fail($sformatf("lost region %0d offered after %0d of %0d beats acknowledged", n, regions[n].acked,
                         regions[n].beats));
        end
        failed_regions++;
        if (regions[n].unpended || !pend_model.exists(ins_addr)) begin
          fail($sformatf("lost region %0d offered without a pending entry", n));
        end else begin
          unpend(n);
        end
      end else begin
        if (ins_lost !== 1'b0) begin
          fail($sformatf("region %0d offered as lost although its payload was written", n));
        end
        if (ins_addr !== regions[n].hdr_addr) begin
          fail($sformatf("region %0d header address %h, expected %h", n, ins_addr, regions[n].hdr_addr));
        end
        if (ins_data !== expected_header(regions[n])) begin
          fail($sformatf("region %0d header %h, expected %h", n, ins_data, expected_header(regions[n])));
        end
        if (regions[n].acked != regions[n].beats) begin
          fail($sformatf("region %0d installed after %0d of %0d beats acknowledged", n, regions[n].acked,
                         regions[n].beats));
        end
        check_payload(n, ins_data);
        regions[n].installed = 1'b1;
        installs++;
        if (regions[n].unpended || !pend_model.exists(ins_addr)) begin
          fail($sformatf("region %0d installed without a pending entry", n));
        end else begin
          unpend(n);
        end
        if (installs % 8 == 0) begin
          $display("[%0t] comp_tb: %0d headers installed", $time, installs);
        end
      end
    end
    if (payload_write_error) begin
      if (error_fbs.size() == 0) begin
        fail("payload_write_error without an error response");
      end else begin
        if (int'(payload_write_error_fb) != error_fbs[0]) begin
          fail($sformatf("payload_write_error_fb %0d, expected %0d", payload_write_error_fb, error_fbs[0]));
        end
        void'(error_fbs.pop_front());
      end
    end
    prev_ins_valid = ins_valid;
    prev_ins_ready = ins_ready;
    prev_ins_addr = ins_addr;
    prev_ins_data = ins_data;
    ins_ready <= $urandom_range(0, 99) < ins_ready_pct;
  endtask

  // Control outputs, and the payload of every valid, are known outside reset
  task automatic check_known();
    if ($isunknown({comp_ready, comp_idle, pw_aw_valid, pw_w_valid, pw_b_valid, ins_valid, pend_valid,
                    payload_write_error, region_installed}) && !rst_div4) begin
      fail("unknown control output after reset");
    end
    if (pw_aw_valid === 1'b1 && $isunknown({pw_aw_addr, pw_aw_len})) begin
      fail("unknown AW payload");
    end
    if (pw_w_valid === 1'b1 && $isunknown({pw_w_data, pw_w_last})) begin
      fail("unknown W payload");
    end
    if (ins_valid === 1'b1 && $isunknown({ins_addr, ins_data})) begin
      fail("unknown header offered");
    end
    if (payload_write_error === 1'b1 && $isunknown(payload_write_error_fb)) begin
      fail("unknown frame buffer on a write error");
    end
    for (int e = 0; e < 8; e++) begin
      if (pend_valid[e] === 1'b1 && $isunknown(pend_addr[e])) begin
        fail("unknown pending address");
      end
    end
  endtask

  // Run the bench side of every root edge in a fixed order
  always @(posedge clk) begin
    cycle++;
    if (!rst_clk) begin
      check_known();
      if (phase == 2'd3) begin
        div4_edge();
      end
      aw_channel();
      w_channel();
      b_channel();
      install_channel();
    end else begin
      if (phase == 2'd3) begin
        blocked_history = 2'b11;
        if (reset_seen && comp_ready) begin
          fail("comp_ready high after a DIV4 edge in reset");
        end
        reset_seen = 1'b1;
      end
      pw_aw_ready <= 1'b0;
      pw_w_ready <= 1'b0;
      pw_b_valid <= 1'b0;
      ins_ready <= 1'b0;
    end
  end

  // Compare the pending list with the model between edges
  always @(negedge clk) begin
    int seen [logic [36:0]];
    int count;
    if (!rst_clk) begin
      seen.delete();
      count = 0;
      for (int e = 0; e < 8; e++) begin
        if (pend_valid[e]) begin
          seen[pend_addr[e]]++;
          count++;
        end
      end
      if (count > pend_peak) begin
        pend_peak = count;
      end
      foreach (seen[a]) begin
        if (!pend_model.exists(a) || pend_model[a] != seen[a]) begin
          fail($sformatf("pending entry %h not expected", a));
        end
      end
      foreach (pend_model[a]) begin
        if (!seen.exists(a) || seen[a] != pend_model[a]) begin
          fail($sformatf("pending entry %h missing", a));
        end
      end
    end
  end

  // Reset both domains as rst_n does, between edges
  task automatic assert_reset();
    @(negedge clk);
    rst_clk = 1'b1;
    rst_div4 = 1'b1;
    init_busy = 1'b1;
  endtask

  // Release after the minimum length, CLK first, then DIV4 two of its edges later
  // Each release comes a clock-to-output delay after its edge, as from a synchronizer flop. Released in the same
  // step, it would race the gated clocks, whose registers can then see reset already low at that edge.
  task automatic release_reset(input int init_cycles);
    repeat (32) @(negedge clk);
    @(posedge clk);
    @(posedge clk);
    rst_clk <= #(RELEASE_DELAY) 1'b0;
    repeat (2) @(posedge clk_div4);
    rst_div4 <= #(RELEASE_DELAY) 1'b0;
    repeat (init_cycles) @(posedge clk);
    init_busy <= 1'b0;
  endtask

  // Drop what was in flight at a reset
  task automatic abandon_traffic();
    for (int n = 0; n < regions.size(); n++) begin
      if (!regions[n].installed) begin
        regions[n].abandoned = 1'b1;
      end
    end
    aw_expect.delete();
    w_expect.delete();
    bursts.delete();
    burst_regions.delete();
    responses.delete();
    error_fbs.delete();
    install_order.delete();
    pend_model.delete();
    full_due = 1'b0;
    send_row = 0;
    sending = 1'b0;
    comp_valid <= 1'b0;
    prev_aw_valid = 1'b0;
    prev_w_valid = 1'b0;
    prev_ins_valid = 1'b0;
  endtask

  task automatic wait_drained(input string label);
    longint start;
    start = cycle;
    while (send_region < send_limit || install_order.size() != 0 || responses.size() != 0) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: timed out with %0d regions outstanding", label, install_order.size()));
        return;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  initial begin
    int luma;
    int noise;
    int first_after_reset;
    real rate;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("comp_tb: test %s, seed %0d", test_name, seed);

    for (int n = 0; n < 8; n++) begin
      cfg_hdr_base[n] = 28'hA000000 + 28'(n * 28'h0011) + 28'h0FFF0;
      cfg_pay_base[n] = 28'h3000000 + 28'(n * 28'h0100);
    end

    valid_gap_pct = 20;
    aw_ready_pct = 60;
    w_ready_pct = 60;
    ins_ready_pct = 50;
    b_latency_min = 2;
    b_latency_max = 40;
    luma = 12;
    noise = 10;

    case (test_name)
      "mixed": begin
      end
      "noise": begin
        noise = 80;
        w_ready_pct = 35;
      end
      "errors": begin
        luma = 16;
      end
      "wstall": begin
        noise = 90;
        w_ready_pct = 4;
        valid_gap_pct = 0;
        luma = 16;
      end
      "stall": begin
        b_latency_min = 300;
        b_latency_max = 600;
        valid_gap_pct = 0;
        luma = 20;
      end
      "throughput": begin
        valid_gap_pct = 0;
        aw_ready_pct = 100;
        w_ready_pct = 100;
        ins_ready_pct = 100;
        b_latency_min = 20;
        b_latency_max = 20;
        luma = 24;
        noise = 30;
      end
      "reset": begin
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    // Two frames in two buffers, luma and chroma interleaved at region boundaries
    add_frame(2, luma, noise, 1'b1);
    add_frame(5, luma / 2, noise, 1'b1);
    if (test_name == "mixed") begin
      add_region(0, 6, 1'b1, EXACT640, CODED636, ZERO, MINUS_ONE);
      add_region(0, 6, 1'b0, EXACT640, EXACT640, EXACT640, EXACT640);
      add_region(0, 6, 1'b0, CODED636, CODED636, CODED636, CODED636);
    end
    plan_regions(0);
    if (test_name == "errors") begin
      regions[3].fail = 1'b1;
      regions[4].fail = 1'b1;
      regions[11].fail = 1'b1;
      regions[regions.size() - 1].fail = 1'b1;
    end
    $display("comp_tb: %0d regions planned", regions.size());

    assert_reset();
    release_reset(300);
    cfg_comp_en <= 1'b1;

    if (test_name == "reset") begin
      // Reset halfway through the first frame, then send the second frame with a fresh start
      send_limit = regions.size();
      sending = 1'b1;
      while (send_region < 7 || send_row != 5) begin
        @(posedge clk);
      end
      $display("[%0t] comp_tb: reset in mid-traffic at region %0d row %0d", $time, send_region, send_row);
      assert_reset();
      abandon_traffic();
      release_reset(300);
      first_after_reset = 0;
      for (int n = 0; n < regions.size(); n++) begin
        if (regions[n].fb == 5 && regions[n].sof && first_after_reset == 0) begin
          first_after_reset = n;
        end
      end
      for (int n = first_after_reset; n < regions.size(); n++) begin
        regions[n].acked = 0;
        regions[n].abandoned = 1'b0;
        regions[n].installed = 1'b0;
      end
      plan_regions(first_after_reset);
      send_region = first_after_reset;
      cfg_comp_en <= 1'b1;
      sending = 1'b1;
      wait_drained("after reset");
    end else if (test_name == "stall") begin
      // COMP_EN low for a while in the middle of a region
      send_limit = regions.size();
      sending = 1'b1;
      while (send_region < 3 || send_row != 6) begin
        @(posedge clk);
      end
      cfg_comp_en <= 1'b0;
      $display("[%0t] comp_tb: COMP_EN cleared at region %0d row %0d", $time, send_region, send_row);
      repeat (400) @(posedge clk);
      cfg_comp_en <= 1'b1;
      wait_drained("stall");
    end else begin
      send_limit = regions.size();
      sending = 1'b1;
      wait_drained(test_name);
    end

    // Check that every region sent was installed or failed, and that the side is idle
    for (int n = 0; n < regions.size(); n++) begin
      if (!regions[n].abandoned && !regions[n].installed && !regions[n].failed) begin
        fail($sformatf("region %0d never installed", n));
      end
      if (regions[n].installed && regions[n].failed) begin
        fail($sformatf("failed region %0d was installed", n));
      end
      if (!regions[n].abandoned && regions[n].fail && !regions[n].failed) begin
        fail($sformatf("region %0d was meant to fail but had no error response", n));
      end
    end
    if (aw_expect.size() != 0 || w_expect.size() != 0) begin
      fail($sformatf("%0d AW and %0d W beats never came", aw_expect.size(), w_expect.size()));
    end
    if (error_fbs.size() != 0) begin
      fail($sformatf("%0d error responses without payload_write_error", error_fbs.size()));
    end
    if (pend_model.size() != 0 || pend_valid != 8'd0) begin
      fail("pending entries left at the end");
    end
    repeat (16) @(posedge clk);
    if (!comp_idle) begin
      fail("comp_idle low at the end");
    end

    rate = 16.0 * real'(takes) / real'(last_take_div4 - first_take_div4 + 1);
    $display("comp_tb: %0d installs, %0d failed regions, %0d raw units (%0d coded to exactly 640 bits), %0d coded five-beat units",
             installs, failed_regions, raw_units, exact640_units, coded5_units);
    $display("comp_tb: %0d bursts ended on a 4 KB boundary, pending peak %0d, %0d W stall cycles, %0d region stalls",
             split_bursts, pend_peak, w_stalls, region_stalls);
    $display("comp_tb: %0d rows in %0d DIV4 cycles, %.2f samples per DIV4 cycle", takes,
             last_take_div4 - first_take_div4 + 1, rate);
    if (test_name == "throughput") begin
      $display("FIGURE compress_samples_per_cycle %.2f", rate);
    end
    if (test_name == "stall" && (pend_peak != 8 || region_stalls == 0)) begin
      fail($sformatf("stall run never filled the pending list (peak %0d, stalls %0d)", pend_peak, region_stalls));
    end
    if (test_name == "wstall" && region_stalls == 0) begin
      fail("wstall run never filled the payload buffer");
    end
    if (test_name == "errors" && failed_regions == 0) begin
      fail("errors run dropped no region");
    end
    if (test_name == "mixed" && (exact640_units == 0 || coded5_units == 0 || split_bursts == 0)) begin
      fail("mixed run missed an exact 640-bit unit, a five-beat coded unit or a 4 KB split");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "comp_tb: %0d errors", errors);
    end
  end

  // Stop a hung run
  initial begin
    #(longint'(TIMEOUT_CYCLES) * 4 * 2 * HALF_PERIOD);
    $display("BENCH FAIL (watchdog)");
    $fatal(1, "comp_tb: watchdog");
  end

endmodule
