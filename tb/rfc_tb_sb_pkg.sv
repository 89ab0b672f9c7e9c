// Testbench scoreboard

`timescale 1ns/1ps

package rfc_tb_sb_pkg;

  import rfc_tb_ref_pkg::*;

  // Run state
  string test_name = "";
  int fail_count = 0;
  longint clk_count = 0;
  longint div2_count = 0;
  int reset_epoch = 0;
  int phase_restarts = 0;

  // Configuration as written over AHB
  int frame_width = 1;
  int frame_height = 1;
  int chroma_hdr = 0;
  int chroma_pay = 0;
  int hdr_stride = 0;
  logic [27:0] hdr_base [8] = '{default: '0};
  logic [27:0] pay_base [8] = '{default: '0};

  // Memory behind the AXI port, one entry per 16-byte beat
  logic [127:0] memory [logic [35:0]];
  logic [1:0] read_error [logic [35:0]];
  logic [1:0] write_error [logic [35:0]];

  // Payload beats that the compressor port has made due
  logic [127:0] payload_expect [logic [35:0]];
  logic [2:0] payload_fb [logic [35:0]];
  logic [36:0] payload_region [logic [35:0]];
  logic [35:0] unit_first [logic [35:0]];
  int unit_count [logic [35:0]];

  // Regions, by header address bits [39:3]
  typedef struct {
    int fb;
    int plane;
    int rx;
    int ry;
    logic [63:0] header;
    logic [63:0] previous;
    logic [35:0] first_beat;
    int beats;
    int version;
    bit complete;
    bit failed;
    bit unknown;
    int epoch;
    longint taken_cycle;
  } region_t;
  region_t regions [logic [36:0]];

  // Samples, by {fb, plane, row, column}, and those that the last compression of a region replaced
  logic [9:0] image [int unsigned];
  logic [9:0] image_old [int unsigned];

  // Compressor port state for each plane
  int comp_fb [2] = '{0, 0};
  int comp_rx [2] = '{0, 0};
  int comp_ry [2] = '{0, 0};
  int comp_pointer [2] = '{0, 0};
  int comp_row [2] = '{0, 0};
  int comp_row_index [2] = '{0, 0};
  logic [36:0] comp_key [2] = '{default: '0};
  unit_t comp_unit [2][4];
  int comp_len [2][4];

  // Expected register state
  logic [7:0] fb_werr_expect = 8'h00;
  logic [3:0] error_expect = 4'h0;
  logic [3:0] irq_enable_expect = 4'h0;
  realtime irq_event_time = 0.0;
  bit irq_unknown = 0;
  bit irq_write_pending = 0;
  int regions_installed = 0;
  int fetches_completed = 0;
  int lookups_expected = 0;
  int lookups_optional = 0;

  // Requests for the port drivers
  typedef struct {
    logic [159:0] data;
    bit plane;
    bit sof;
    logic [2:0] fb;
  } row_request_t;
  row_request_t comp_queue [$];

  typedef struct {
    int x;
    int y;
    int width;
    int height;
    int plane;
    int fb;
    int tag;
  } fetch_request_t;
  fetch_request_t fetch_queue [$];

  // AHB transfers, with the response required (0 OKAY, 1 ERROR, 2 either, -1 from the reset state)
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    int response;
    bit check_data;
    logic [31:0] expected;
    string label;
  } ahb_request_t;
  ahb_request_t ahb_queue [$];
  int ahb_done = 0;
  logic [31:0] ahb_rdata = '0;
  int ahb_resp = 0;
  int ahb_cycles = 0;
  int ahb_started = 0;
  realtime ahb_start_time = 0.0;
  realtime ahb_end_time = 0.0;

  // Expected fetch responses, in request order
  typedef struct {
    int id;
    int x;
    int y;
    int width;
    int height;
    int plane;
    int fb;
    int tag;
    int error;
    int beats;
    int units;
    int bound;
    int nregions;
    logic [36:0] region_key [9];
    int region_version [9];
    bit region_dont_care [9];
    bit region_recent [9];
  } fetch_expect_t;
  fetch_expect_t fetch_expect [$];
  logic [255:0] beat_expect [$];
  int fetch_next_id = 0;
  int beat_index = 0;

  // Throughput records
  int done_units [$];
  int done_beats [$];
  int done_bound [$];
  longint done_div2 [$];
  longint first_div2 [$];
  int comp_rows_taken = 0;
  longint comp_valid_cycles = 0;

  // Port driver settings
  int comp_gap_pct = 0;
  int fetch_gap_pct = 0;
  int rsp_ready_pct = 100;
  int axi_latency_min = 4;
  int axi_latency_max = 4;
  int axi_fill_extra = 0;
  int axi_aw_ready_pct = 100;
  int axi_w_ready_pct = 100;
  int axi_ar_ready_pct = 100;
  bit axi_hold_writeback = 0;
  bit axi_hold_payload = 0;
  bit axi_shuffle = 0;
  int writeback_seen = 0;
  logic [36:0] writeback_keys [$];
  int fetch_total_done = 0;
  int regions_total_done = 0;
  bit fetch_on_complete = 0;
  int last_done_fb = 0;
  int last_done_plane = 0;
  int last_done_rx = 0;
  int last_done_ry = 0;
  int lanes = 2;

  // Hit latency, from the DIV2 edge that takes a quiet fetch to its first AR
  int hit_cycles_limit = 10;
  bit hit_watch = 0;
  longint hit_taken_cycle = 0;
  int hit_fetch_id = 0;
  longint busy_cycle = -1000;
  bit flush_open = 0;
  int hit_count = 0;
  int hit_worst = 0;

  // Header fills and write-back addresses as they are taken at AR and AW
  logic [36:0] fill_keys [$];
  logic [5:0] fill_ids [$];
  logic [36:0] writeback_aw_keys [$];
  longint writeback_aw_cycles [$];

  // AHB reset requests, at cycle hreset_at of the next transfer or at once
  int hreset_at = -1;
  bit hreset_now = 0;
  bit hreset_hold = 1;
  int hreset_length = 4;
  int hresets_done = 0;

  // Reset pin history, for the response that an AHB transfer must get
  bit rst_low = 1;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = -1.0e9;

  function automatic int ahb_expected_resp();
    if (rst_low && $realtime - rst_fall_time > 10.0) return 1;
    if (!rst_low && $realtime - rst_rise_time > 20.0) return 0;
    return 2;
  endfunction

  function automatic void fail(input string message);
    fail_count++;
    if (fail_count <= 25) $display("BENCH FAIL %0.3f ns test=%s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned image_key(input int fb, input int plane, input int row, input int column);
    return {3'(fb), 1'(plane), 14'(row), 14'(column)};
  endfunction

  function automatic logic [9:0] image_sample(input int fb, input int plane, input int row, input int column);
    int unsigned key;
    key = image_key(fb, plane, row, column);
    return image.exists(key) ? image[key] : 10'd0;
  endfunction

  function automatic logic [36:0] region_key(input int fb, input int plane, input int rx, input int ry);
    logic [39:0] address;
    address = header_address(hdr_base[fb], plane, chroma_hdr, header_pitch(hdr_stride, frame_width), rx, ry);
    return address[39:3];
  endfunction

  // Key of the region that the compressor opens, from its own header index. The index steps by the pitch
  // at the end of each region row, so a row opened after a stride change lies one new pitch after the row
  // before it, as the compressor places it.
  function automatic logic [36:0] comp_region_key(input int plane);
    logic [39:0] address;
    address = header_at(hdr_base[comp_fb[plane]], comp_row_index[plane] + comp_rx[plane]);
    return address[39:3];
  endfunction

  function automatic logic [63:0] memory_header(input logic [36:0] key);
    logic [35:0] beat;
    beat = key[36:1];
    if (!memory.exists(beat)) return 64'd0;
    return key[0] ? memory[beat][127:64] : memory[beat][63:0];
  endfunction

  function automatic void write_memory_header(input logic [36:0] key, input logic [63:0] header);
    logic [35:0] beat;
    logic [127:0] word;
    beat = key[36:1];
    word = memory.exists(beat) ? memory[beat] : '0;
    if (key[0]) word[127:64] = header;
    else word[63:0] = header;
    memory[beat] = word;
  endfunction

  // Mark every ERROR or IRQ_EN change so the interrupt check waits for it
  function automatic void irq_event();
    irq_event_time = $realtime;
  endfunction

  function automatic bit irq_expect();
    return |(error_expect & irq_enable_expect);
  endfunction

  // Code one unit for a region and record its payload beats
  function automatic void record_unit(input int plane, input int unit_index, input logic [36:0] key);
    code_t code;
    int offset;
    logic [35:0] beat;
    logic [35:0] first;
    int count;

    code = code_unit(comp_unit[plane][unit_index]);
    comp_len[plane][unit_index] = int'(code.len);
    offset = 0;
    for (int k = 0; k < unit_index; k++) offset += unit_beats(comp_len[plane][k]);
    count = unit_beats(int'(code.len));
    first = payload_address(pay_base[comp_fb[plane]], (comp_pointer[plane] + offset) & 24'hFFFFFF) >> 4;
    for (int b = 0; b < count; b++) begin
      beat = first + 36'(b);
      payload_expect[beat] = code.bits[128 * b +: 128];
      payload_fb[beat] = 3'(comp_fb[plane]);
      payload_region[beat] = key;
      unit_first[beat] = first;
      unit_count[beat] = count;
    end
  endfunction

  // Follow the compressor port through one taken row
  function automatic void row_taken(input row_request_t request);
    int plane;
    int row;
    logic [36:0] key;
    region_t region;
    int beats;

    plane = request.plane;
    if (request.sof) begin
      comp_rx[plane] = 0;
      comp_ry[plane] = 0;
      comp_pointer[plane] = (plane == 0) ? 0 : chroma_pay;
      comp_row[plane] = 0;
      comp_row_index[plane] = plane * chroma_hdr;
    end
    comp_fb[plane] = request.fb;
    row = comp_row[plane];

    // Key the region once, on its first row, and keep the key until it closes
    if (row == 0) comp_key[plane] = comp_region_key(plane);
    key = comp_key[plane];

    // Open the region on its first row
    if (row == 0) begin
      if (regions.exists(key)) region = regions[key];
      else begin
        region.version = 0;
        region.header = memory_header(key);
        region.first_beat = '0;
        region.beats = 0;
        region.taken_cycle = 0;
      end
      region.previous = region.header;
      region.fb = comp_fb[plane];
      region.plane = plane;
      region.rx = comp_rx[plane];
      region.ry = comp_ry[plane];
      region.version++;
      region.complete = 0;
      region.failed = 0;
      region.unknown = 0;
      region.epoch = reset_epoch;
      regions[key] = region;
    end

    comp_unit[plane][row / 4][160 * (row % 4) +: 160] = request.data;
    if (row % 4 == 3) record_unit(plane, row / 4, key);

    // Close the region on its last row
    if (row == 15) begin
      region = regions[key];
      beats = 0;
      for (int k = 0; k < 4; k++) beats += unit_beats(comp_len[plane][k]);
      region.header = make_header(24'(comp_pointer[plane]), comp_len[plane][0], comp_len[plane][1],
                                  comp_len[plane][2], comp_len[plane][3]);
      region.first_beat = payload_address(pay_base[comp_fb[plane]], comp_pointer[plane]) >> 4;
      region.beats = beats;
      region.version++;
      region.complete = 1;
      region.taken_cycle = clk_count;
      regions[key] = region;
      /*verilator unroll_disable*/
      for (int r = 0; r < 16; r++) begin
        for (int i = 0; i < 16; i++) begin
          image_old[image_key(comp_fb[plane], plane, 16 * comp_ry[plane] + r, 16 * comp_rx[plane] + i)] =
              image_sample(comp_fb[plane], plane, 16 * comp_ry[plane] + r, 16 * comp_rx[plane] + i);
          image[image_key(comp_fb[plane], plane, 16 * comp_ry[plane] + r, 16 * comp_rx[plane] + i)] =
              unit_sample(comp_unit[plane][r / 4], r % 4, i);
        end
      end
      regions_installed++;
      regions_total_done++;
      last_done_fb = comp_fb[plane];
      last_done_plane = plane;
      last_done_rx = comp_rx[plane];
      last_done_ry = comp_ry[plane];
      comp_pointer[plane] = (comp_pointer[plane] + beats) & 24'hFFFFFF;
      comp_rx[plane]++;
      if (comp_rx[plane] == frame_width) begin
        comp_rx[plane] = 0;
        comp_ry[plane]++;
        comp_row_index[plane] += header_pitch(hdr_stride, frame_width);
      end
      comp_row[plane] = 0;
    end else begin
      comp_row[plane] = row + 1;
    end
  endfunction

  // Store a whole region straight into memory, as a frame written earlier
  function automatic void preload_region(input int fb, input int plane, input int rx, input int ry,
                                         input int pointer, input unit_t units [4]);
    code_t code;
    int offset;
    int len [4];
    logic [35:0] first;
    logic [35:0] beat;
    logic [36:0] key;
    region_t region;

    offset = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      code = code_unit(units[k]);
      len[k] = int'(code.len);
      first = payload_address(pay_base[fb], (pointer + offset) & 24'hFFFFFF) >> 4;
      for (int b = 0; b < unit_beats(len[k]); b++) begin
        beat = first + 36'(b);
        memory[beat] = code.bits[128 * b +: 128];
        unit_first[beat] = first;
        unit_count[beat] = unit_beats(len[k]);
      end
      offset += unit_beats(len[k]);
    end
    key = region_key(fb, plane, rx, ry);
    region.fb = fb;
    region.plane = plane;
    region.rx = rx;
    region.ry = ry;
    region.header = make_header(24'(pointer), len[0], len[1], len[2], len[3]);
    region.previous = region.header;
    region.first_beat = payload_address(pay_base[fb], pointer) >> 4;
    region.beats = offset;
    region.version = regions.exists(key) ? regions[key].version + 2 : 0;
    region.complete = 1;
    region.failed = 0;
    region.unknown = 0;
    region.epoch = -1;
    region.taken_cycle = 0;
    regions[key] = region;
    write_memory_header(key, region.header);
    /*verilator unroll_disable*/
    for (int r = 0; r < 16; r++) begin
      for (int i = 0; i < 16; i++) image[image_key(fb, plane, 16 * ry + r, 16 * rx + i)] = unit_sample(units[r / 4], r % 4, i);
    end
  endfunction

  // Header that a fetch will see for a region
  function automatic logic [63:0] visible_header(input logic [36:0] key);
    if (regions.exists(key) && regions[key].complete && !regions[key].failed && regions[key].epoch == reset_epoch)
      return regions[key].header;
    return memory_header(key);
  endfunction

  function automatic bit region_cached(input logic [36:0] key);
    return regions.exists(key) && regions[key].complete && !regions[key].failed && regions[key].epoch == reset_epoch;
  endfunction

  // Expected error flag of a fetch, which is 2 when either value is allowed
  function automatic int fetch_error(input fetch_expect_t request, input int rows_first [9], input int rows_last [9]);
    int error;
    logic [63:0] header;
    logic [36:0] key;
    logic [35:0] first;
    int offset;

    error = fb_werr_expect[request.fb] ? 1 : 0;
    for (int n = 0; n < request.nregions; n++) begin
      key = request.region_key[n];
      if (request.region_dont_care[n] || request.region_recent[n]) return 2;
      header = visible_header(key);
      if (!region_cached(key) && read_error.exists(key[36:1])) error = 1;
      for (int u = 0; u < 4; u++) if (header_len(header, u) < 64 || header_len(header, u) > 640) error = 1;
      if (error == 1) continue;
      offset = 0;
      for (int u = 0; u < 4; u++) begin
        first = payload_address(pay_base[request.fb], (int'(header[23:0]) + offset) & 24'hFFFFFF) >> 4;
        if (u >= rows_first[n] && u <= rows_last[n]) begin
          for (int b = 0; b < unit_beats(header_len(header, u)); b++)
            if (read_error.exists(first + 36'(b))) error = 1;
        end
        offset += unit_beats(header_len(header, u));
      end
    end
    return error;
  endfunction

  // Bound a fetch by its lane rows, its aligner beats or half its AXI beats, in DIV2 cycles
  function automatic int fetch_bound(input fetch_request_t request, input int column_low, input int column_high,
                                     input int row_low, input int row_high, input int per_row);
    int bank_units [3];
    int axi_beats;
    int lane_rows;
    logic [63:0] header;
    int banks;
    banks = max_int(2, lanes);
    bank_units = '{0, 0, 0};
    axi_beats = 0;
    for (int uc = column_low; uc <= column_high; uc++) begin
      for (int ur = row_low; ur <= row_high; ur++) begin
        bank_units[(uc + ur) % banks]++;
        header = visible_header(region_key(request.fb, request.plane, uc, ur / 4));
        axi_beats += unit_beats(header_len(header, ur % 4));
      end
    end
    lane_rows = 0;
    if (lanes == 1) lane_rows = 4 * (bank_units[0] + bank_units[1]);
    else for (int b = 0; b < banks; b++) lane_rows = max_int(lane_rows, 4 * bank_units[b]);
    return max_int(max_int(lane_rows, request.height * per_row), (axi_beats + 1) / 2);
  endfunction

  // Whether a payload read address lies in a unit of one of the regions that a fetch covers
  function automatic bit fetch_reads(input fetch_expect_t record, input logic [39:0] address);
    logic [63:0] header;
    logic [35:0] first;
    int beats;
    for (int n = 0; n < record.nregions; n++) begin
      header = visible_header(record.region_key[n]);
      first = payload_address(pay_base[record.fb], int'(header[23:0])) >> 4;
      beats = 0;
      for (int u = 0; u < 4; u++) beats += unit_beats(header_len(header, u));
      if (address[39:4] >= first && address[39:4] < first + 36'(beats)) return 1;
    end
    return 0;
  endfunction

  // Whether every region that a block covers holds settled samples of this reset epoch or a preload
  function automatic bit block_settled(input int x, input int y, input int width, input int height,
                                       input int plane, input int fb);
    int width_samples;
    int height_samples;
    int column_low;
    int column_high;
    int column;
    logic [36:0] key;
    width_samples = plane_width(frame_width);
    height_samples = plane_height(frame_height, plane);
    column_low = width_samples;
    column_high = -1;
    for (int c = 0; c < width; c++) begin
      column = clamp_column(x + c, plane, width_samples);
      column_low = min_int(column_low, column);
      column_high = max_int(column_high, column);
    end
    for (int rx = column_low / 16; rx <= column_high / 16; rx++) begin
      for (int ry = clamp_row(y, height_samples) / 16; ry <= clamp_row(y + height - 1, height_samples) / 16; ry++) begin
        key = region_key(fb, plane, rx, ry);
        if (!regions.exists(key)) return 0;
        if (!regions[key].complete || regions[key].failed || regions[key].unknown) return 0;
        if (regions[key].epoch != reset_epoch && regions[key].epoch != -1) return 0;
      end
    end
    return 1;
  endfunction

  // Work out the walk, error flag and beats of an accepted fetch
  function automatic void fetch_accepted(input fetch_request_t request);
    fetch_expect_t record;
    int width_samples;
    int height_samples;
    int column_low;
    int column_high;
    int row_low;
    int row_high;
    int rows_first [9];
    int rows_last [9];
    int column;
    int row;
    int per_row;
    logic [255:0] data;
    logic [36:0] key;

    width_samples = plane_width(frame_width);
    height_samples = plane_height(frame_height, request.plane);
    record.id = fetch_next_id++;
    record.x = request.x;
    record.y = request.y;
    record.width = request.width;
    record.height = request.height;
    record.plane = request.plane;
    record.fb = request.fb;
    record.tag = request.tag;
    per_row = (request.width > 16) ? 2 : 1;
    record.beats = request.height * per_row;

    // Walk the clamped block by units
    column_low = width_samples;
    column_high = -1;
    for (int c = 0; c < request.width; c++) begin
      column = clamp_column(request.x + c, request.plane, width_samples);
      column_low = min_int(column_low, column);
      column_high = max_int(column_high, column);
    end
    row_low = clamp_row(request.y, height_samples);
    row_high = clamp_row(request.y + request.height - 1, height_samples);
    record.units = (column_high / 16 - column_low / 16 + 1) * (row_high / 4 - row_low / 4 + 1);

    // List the covered regions with the unit rows used in each
    record.nregions = 0;
    for (int rx = column_low / 16; rx <= column_high / 16; rx++) begin
      for (int ry = row_low / 16; ry <= row_high / 16; ry++) begin
        key = region_key(request.fb, request.plane, rx, ry);
        record.region_key[record.nregions] = key;
        record.region_version[record.nregions] = regions.exists(key) ? regions[key].version : 0;
        record.region_dont_care[record.nregions] =
            regions.exists(key) && (regions[key].version % 2 == 1 || regions[key].unknown);

        // A region finished less than one DIV4 cycle ago may still show its old samples
        record.region_recent[record.nregions] =
            regions.exists(key) && regions[key].complete && regions[key].epoch == reset_epoch &&
            clk_count - regions[key].taken_cycle < 4;
        rows_first[record.nregions] = (ry == row_low / 16) ? (row_low % 16) / 4 : 0;
        rows_last[record.nregions] = (ry == row_high / 16) ? (row_high % 16) / 4 : 3;
        record.nregions++;
      end
    end
    // A fetch that FB_WERR already fails may skip its lookups
    if (fb_werr_expect[request.fb]) lookups_optional += record.nregions;
    else lookups_expected += record.nregions;
    record.error = fetch_error(record, rows_first, rows_last);
    record.bound = fetch_bound(request, column_low / 16, column_high / 16, row_low / 4, row_high / 4, per_row);

    // Snapshot the samples as they stand now
    for (int j = 0; j < record.beats; j++) begin
      data = '0;
      row = clamp_row(request.y + j / per_row, height_samples);
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) begin
        if (16 * (j % per_row) + i < request.width) begin
          column = clamp_column(request.x + 16 * (j % per_row) + i, request.plane, width_samples);
          data[16 * i +: 16] = {6'd0, image_sample(request.fb, request.plane, row, column)};
        end
      end
      beat_expect.push_back(data);
    end
    fetch_expect.push_back(record);
  endfunction

  // Check one response beat against the head of the expected queue
  function automatic bit beat_taken(input logic [255:0] data, input bit last, input logic [7:0] tag, input bit error);
    fetch_expect_t record;
    logic [255:0] expected;
    int per_row;
    int row;
    int column;
    int width_samples;
    int height_samples;
    logic [36:0] key;
    bit changed;
    bit recent;
    bit dont_care;
    logic [15:0] got;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit done;

    if (fetch_expect.size() == 0) begin
      fail("response beat with no fetch outstanding");
      return 0;
    end
    record = fetch_expect[0];
    expected = beat_expect.pop_front();
    per_row = (record.width > 16) ? 2 : 1;
    width_samples = plane_width(frame_width);
    height_samples = plane_height(frame_height, record.plane);
    done = (beat_index == record.beats - 1);

    if (tag != 8'(record.tag))
      fail($sformatf("fetch %0d beat %0d: tag %0d, expected %0d", record.id, beat_index, tag, record.tag));
    if (last != done)
      fail($sformatf("fetch %0d beat %0d of %0d: last is %0b", record.id, beat_index, record.beats, last));
    if (record.error == 0 && error)
      fail($sformatf("fetch %0d (x %0d y %0d w %0d h %0d plane %0d fb %0d) beat %0d: error flag set, none expected",
                     record.id, record.x, record.y, record.width, record.height, record.plane, record.fb, beat_index));
    if (record.error == 1 && !error)
      fail($sformatf("fetch %0d (x %0d y %0d w %0d h %0d plane %0d fb %0d) beat %0d: error flag missing",
                     record.id, record.x, record.y, record.width, record.height, record.plane, record.fb, beat_index));
    if (record.error == 2) fetch_expect[0].error = error ? 1 : 0;

    // Compare each container, allowing old or new samples of a region that was being replaced
    row = clamp_row(record.y + beat_index / per_row, height_samples);
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      got = data[16 * i +: 16];
      if (16 * (beat_index % per_row) + i >= record.width) begin
        if (got != 16'd0)
          fail($sformatf("fetch %0d beat %0d container %0d past the width holds %h", record.id, beat_index, i, got));
        continue;
      end
      column = clamp_column(record.x + 16 * (beat_index % per_row) + i, record.plane, width_samples);
      key = region_key(record.fb, record.plane, column / 16, row / 16);
      changed = 0;
      recent = 0;
      dont_care = 0;
      for (int n = 0; n < record.nregions; n++) begin
        if (record.region_key[n] == key) begin
          dont_care = record.region_dont_care[n];
          recent = record.region_recent[n];
          changed = regions.exists(key) && regions[key].version != record.region_version[n];
        end
      end
      if (dont_care) continue;
      old_value = expected[16 * i +: 16];
      new_value = changed ? {6'd0, image_sample(record.fb, record.plane, row, column)} : old_value;
      if (recent) old_value = image_old.exists(image_key(record.fb, record.plane, row, column)) ?
                              {6'd0, image_old[image_key(record.fb, record.plane, row, column)]} : 16'd0;
      if (got == old_value || got == new_value) continue;
      if (error && got == 16'd0) continue;
      fail($sformatf("fetch %0d (x %0d y %0d w %0d h %0d plane %0d fb %0d) beat %0d sample (%0d, %0d): %h, expected %h%s",
                     record.id, record.x, record.y, record.width, record.height, record.plane, record.fb,
                     beat_index, column, row, got, old_value, changed ? $sformatf(" or %h", new_value) : ""));
    end

    if (done) begin
      void'(fetch_expect.pop_front());
      beat_index = 0;
      fetches_completed++;
      fetch_total_done++;
      done_units.push_back(record.units);
      done_bound.push_back(record.bound);
      done_beats.push_back(record.beats);
      done_div2.push_back(div2_count);
    end else begin
      beat_index++;
    end
    return done;
  endfunction

  // Mirror a completed register write in the expected state
  function automatic void register_written(input logic [11:0] address, input logic [31:0] data);
    case (address)
      REG_ERROR: begin
        error_expect &= ~data[3:0];
        irq_event();
      end
      REG_IRQ_EN: begin
        irq_enable_expect = data[3:0];
        irq_event();
      end
      REG_FB_WERR: fb_werr_expect &= ~data[7:0];
      REG_FRAME: begin
        frame_width = int'(data[9:0]);
        frame_height = int'(data[25:16]);
      end
      REG_CHROMA_HDR: chroma_hdr = int'(data[23:0]);
      REG_CHROMA_PAY: chroma_pay = int'(data[23:0]);
      REG_HDR_STRIDE: hdr_stride = int'(data[11:0]);
      REG_FLUSH: if (data[0]) flush_open = 1;
      REG_CNT_REGIONS: regions_installed = 0;
      REG_CNT_FETCHES: fetches_completed = 0;
      default: begin
        if (address >= REG_HDR_BASE0 && address < REG_HDR_BASE0 + 12'h020) hdr_base[(address - REG_HDR_BASE0) / 4] = data[27:0];
        if (address >= REG_PAY_BASE0 && address < REG_PAY_BASE0 + 12'h020) pay_base[(address - REG_PAY_BASE0) / 4] = data[27:0];
      end
    endcase
  endfunction

  // Forget what a reset of the CLK side abandons
  function automatic void clk_reset();
    logic [36:0] key;
    reset_epoch++;
    comp_queue.delete();
    fetch_queue.delete();
    fetch_expect.delete();
    beat_expect.delete();
    beat_index = 0;
    for (int p = 0; p < 2; p++) comp_row[p] = 0;
    if (regions.first(key)) begin
      do begin
        if (regions[key].version % 2 == 1) regions[key].unknown = 1;
        if (regions[key].complete && regions[key].epoch == reset_epoch - 1 &&
            memory_header(key) != regions[key].header) regions[key].unknown = 1;
      end while (regions.next(key));
    end
    fb_werr_expect = 8'h00;
    error_expect = 4'h0;
    irq_enable_expect = 4'h0;
    irq_unknown = 0;
    frame_width = 0;
    frame_height = 0;
    chroma_hdr = 0;
    chroma_pay = 0;
    hdr_stride = 0;
    for (int n = 0; n < 8; n++) begin
      hdr_base[n] = '0;
      pay_base[n] = '0;
    end
    regions_installed = 0;
    fetches_completed = 0;
    lookups_expected = 0;
    lookups_optional = 0;
    flush_open = 0;
    hit_watch = 0;
    irq_event();
  endfunction

endpackage
