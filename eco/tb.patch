diff -ruN a/tb/rfc_tb.sv b/tb/rfc_tb.sv
--- a/tb/rfc_tb.sv	2026-12-24 21:25:47.799216596 +0000
+++ b/tb/rfc_tb.sv	2026-12-24 22:41:29.293597628 +0000
@@ -481,6 +481,7 @@
     reg_expect(REG_FRAME, 32'h0, "FRAME after reset");
     reg_expect(REG_CHROMA_HDR, 32'h0, "CHROMA_HDR after reset");
     reg_expect(REG_CHROMA_PAY, 32'h0, "CHROMA_PAY after reset");
+    reg_expect(REG_HDR_STRIDE, 32'h0, "HDR_STRIDE after reset");
     reg_expect(REG_HDR_BASE0, 32'h0, "HDR_BASE0 after reset");
     reg_expect(REG_PAY_BASE0 + 12'h01C, 32'h0, "PAY_BASE7 after reset");
     reg_expect(REG_CNT_REGIONS, 32'h0, "CNT_REGIONS after reset");
@@ -1184,6 +1185,7 @@
     check_idle();
     reset_access_sweep();
     reset_crossing_sweep();
+    stride_reset();
   endtask
 
   // Judge an access that rst_n may have cut. It ends with OKAY before the fall, with ERROR once the
@@ -1619,6 +1621,7 @@
     far_edges();
     check_counters();
     check_idle();
+    stride_edges();
   endtask
 
   // Raw content with the 640-bit unit, and rates against the payload bandwidth bound
@@ -1962,6 +1965,7 @@
     check_headers(clk_count, "after the final flush");
     check_counters();
     check_idle();
+    stride_evictions();
   endtask
 
   // div_phase against the divided edges, div_sync in and out of phase
@@ -2307,6 +2311,71 @@
     check_headers(clk_count, "after a flush with its responses held");
     check_counters();
     check_idle();
+    replay_behind_fill();
+  endtask
+
+  // Evict one of five dirty headers in set 0 with its B response held, and give its frame buffer
+  task automatic evict_held(output int evicted_fb);
+    int first;
+    logic [36:0] key;
+
+    // Flush first, because the scoreboard cannot judge an old header written back while its region is taken again
+    flush();
+    axi_hold_writeback = 1;
+    first = writeback_aw_keys.size();
+    for (int fb = 0; fb < 5; fb++) compress_one(fb, 0, 0, 0, MIXED, 1);
+    wait_rows(8000);
+    wait_installed(regions_installed);
+    for (int cycle = 0; cycle < 2000 && writeback_aw_keys.size() == first; cycle++) @(posedge clk);
+    evicted_fb = 0;
+    if (writeback_aw_keys.size() == first) begin
+      fail("five dirty headers in one set evicted none");
+      return;
+    end
+    key = writeback_aw_keys[first];
+    if (regions.exists(key)) evicted_fb = regions[key].fb;
+    note($sformatf("header of frame buffer %0d at %h evicted, its response held", evicted_fb, {key, 3'b000}));
+  endtask
+
+  // Lookups of a header whose eviction waits for its B response park on the write-back, and replay on the
+  // response (run test=hazards). With two of them, the first misses again and opens a fill, and the second
+  // misses again and must park on that fill. A slow fill in miss entry 0 ends first, so a second lookup left
+  // waiting on entry 0 is never woken. With six slow fills in entries 0 to 5, a lone lookup takes entry 6,
+  // and it must leave its retry on the result of its own replay.
+  task automatic replay_behind_fill();
+    int evicted_fb;
+    note("lookups that miss again on their replay behind a write-back");
+    set_layout(4, 2, 0, 64);
+    for (int fb = 0; fb < 6; fb++) fresh_bases(fb);
+    reg_write(REG_CTRL, 32'h3);
+    preload_frame(5, 0, -1, 0);
+
+    // Hold entry 0 with a slow fill, then look up the evicted header twice
+    evict_held(evicted_fb);
+    axi_fill_extra = 400;
+    fetch_block(16, 0, 16, 16, 0, 5);
+    clk_wait(40);
+    fetch_block(0, 0, 16, 16, 0, evicted_fb);
+    fetch_block(4, 4, 8, 8, 0, evicted_fb);
+    clk_wait(60);
+    axi_hold_writeback = 0;
+    wait_fetches(3000);
+    axi_fill_extra = 0;
+
+    // Hold entries 0 to 5 with slow fills, then look up the next evicted header once
+    evict_held(evicted_fb);
+    axi_fill_extra = 400;
+    for (int k = 0; k < 6; k++) fetch_block(16 * ((k + 2) % 4), 16 * ((k + 2) / 4), 16, 16, 0, 5);
+    clk_wait(80);
+    fetch_block(0, 0, 16, 16, 0, evicted_fb);
+    clk_wait(60);
+    axi_hold_writeback = 0;
+    wait_fetches(3000);
+    axi_fill_extra = 0;
+    flush();
+    check_headers(clk_count, "after lookups behind a write-back");
+    check_counters();
+    check_idle();
   endtask
 
   // Register map, access rules and counters
@@ -2334,6 +2403,14 @@
     reg_expect(REG_CHROMA_HDR, 32'h00FF_FFFF, "CHROMA_HDR");
     reg_write(REG_CHROMA_PAY, 32'hA5A5_A5A5);
     reg_expect(REG_CHROMA_PAY, 32'h00A5_A5A5, "CHROMA_PAY");
+    reg_write(REG_HDR_STRIDE, 32'hFFFF_FFFF);
+    reg_expect(REG_HDR_STRIDE, 32'h0000_0FFF, "HDR_STRIDE");
+    reg_write(REG_HDR_STRIDE, 32'h5A5A_5A5A);
+    reg_expect(REG_HDR_STRIDE, 32'h0000_0A5A, "HDR_STRIDE");
+    reg_write(REG_HDR_STRIDE, 32'hA5A5_A5A5);
+    reg_expect(REG_HDR_STRIDE, 32'h0000_05A5, "HDR_STRIDE");
+    reg_write(REG_HDR_STRIDE, 32'hFFFF_F000);
+    reg_expect(REG_HDR_STRIDE, 32'h0, "HDR_STRIDE");
     for (int n = 0; n < 16; n++) begin
       values[n] = random_word() | 32'hF000_0000;
       reg_write((n < 8 ? REG_HDR_BASE0 : REG_PAY_BASE0) + 12'(4 * (n % 8)), values[n]);
@@ -2412,6 +2489,734 @@
     wait_rows(2000);
     wait_installed(1);
     check_idle();
+    stride_changes();
+    stride_in_flight();
+  endtask
+
+  // Header rows at a stride
+
+  // Header and payload areas that no earlier step of a run has used. Header areas are 128 MB apart, so that
+  // a chroma plane can start near the top of the 24-bit header index.
+  logic [27:0] next_header_page = 28'h10_0000;
+  logic [27:0] next_payload_page = 28'h100_0000;
+
+  task automatic fresh_bases(input int fb);
+    reg_write(REG_HDR_BASE0 + 12'(4 * fb), 32'(next_header_page));
+    reg_write(REG_PAY_BASE0 + 12'(4 * fb), 32'(next_payload_page));
+    next_header_page += 28'h8000;
+    next_payload_page += 28'h100;
+  endtask
+
+  // Set the frame and its stride while the ports are off and the block is idle
+  task automatic set_layout(input int width, input int height, input int stride, input int chroma_header);
+    reg_write(REG_CTRL, 32'h0);
+    check_idle();
+    reg_write(REG_FRAME, {6'd0, 10'(height), 6'd0, 10'(width)});
+    reg_write(REG_CHROMA_HDR, 32'(chroma_header));
+    reg_write(REG_CHROMA_PAY, 32'h4000);
+    reg_write(REG_HDR_STRIDE, 32'hFFFF_F000 | 32'(stride));
+    reg_expect(REG_HDR_STRIDE, 32'(stride), "HDR_STRIDE");
+  endtask
+
+  // Header addresses that the block may use, with the pitch given by the test
+  bit layout_keys [logic [36:0]];
+
+  function automatic void expect_headers(input int fb, input int plane, input int pitch, input int count);
+    logic [39:0] address;
+    for (int n = 0; n < count; n++) begin
+      address = header_address(hdr_base[fb], plane, chroma_hdr, pitch, n % frame_width, n / frame_width);
+      layout_keys[address[39:3]] = 1;
+    end
+  endfunction
+
+  function automatic void expect_frame(input int fb, input int pitch);
+    for (int plane = 0; plane < 2; plane++)
+      expect_headers(fb, plane, pitch, frame_width * plane_region_rows(frame_height, plane));
+  endfunction
+
+  // Every header written back from position first on lies at an expected address, and every expected one was written
+  function automatic void check_writebacks(input int first, input string when);
+    bit written [logic [36:0]];
+    logic [36:0] key;
+    int stray;
+    int missing;
+    stray = 0;
+    missing = 0;
+    for (int k = first; k < writeback_keys.size(); k++) begin
+      key = writeback_keys[k];
+      written[key] = 1;
+      if (!layout_keys.exists(key)) begin
+        stray++;
+        if (stray <= 3) fail($sformatf("%s: header written back at %h, where no region of the layout has its header", when,
+                                       {key, 3'b000}));
+      end
+    end
+    if (layout_keys.first(key)) begin
+      do begin
+        if (!written.exists(key)) begin
+          missing++;
+          if (missing <= 3) fail($sformatf("%s: no header written back at %h", when, {key, 3'b000}));
+        end
+      end while (layout_keys.next(key));
+    end
+    note($sformatf("%s: %0d write-backs to %0d header addresses, %0d elsewhere, %0d missing", when,
+                   writeback_keys.size() - first, layout_keys.size(), stray, missing));
+  endfunction
+
+  // Header slots from the width to the pitch in every region row of a plane hold a mark that the bench writes
+  // before the frame, so that any write there shows. A padding slot shares its 128-bit beat with a header, and
+  // the memory model merges a strobed header write into the beat it holds, so a beat that the model never held
+  // would take its other half from the array's default: under random initialization the simulator returned a
+  // random value there rather than the zero that the model asks for.
+  function automatic logic [63:0] padding_mark(input int fb, input int plane, input int rx, input int ry);
+    return {16'hBAD0, 4'(fb), 4'(plane), 12'(rx), 12'(ry), 16'h0DAB};
+  endfunction
+
+  function automatic void mark_padding(input int fb, input int plane, input int pitch);
+    logic [39:0] address;
+    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
+      for (int rx = frame_width; rx < pitch; rx++) begin
+        address = header_address(hdr_base[fb], plane, chroma_hdr, pitch, rx, ry);
+        write_memory_header(address[39:3], padding_mark(fb, plane, rx, ry));
+      end
+    end
+  endfunction
+
+  function automatic void check_padding(input int fb, input int plane, input int pitch, input string when);
+    logic [39:0] address;
+    int slots;
+    int written;
+    slots = 0;
+    written = 0;
+    for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
+      for (int rx = frame_width; rx < pitch; rx++) begin
+        address = header_address(hdr_base[fb], plane, chroma_hdr, pitch, rx, ry);
+        slots++;
+        if (memory_header(address[39:3]) != padding_mark(fb, plane, rx, ry)) begin
+          written++;
+          if (written <= 3) fail($sformatf("%s: padding slot %0d,%0d of plane %0d at %h holds %h", when, rx, ry, plane,
+                                           address, memory_header(address[39:3])));
+        end
+      end
+    end
+    note($sformatf("%s: %0d of %0d padding slots of plane %0d written", when, written, slots, plane));
+  endfunction
+
+  // Every header fill from position first on reads an expected address
+  function automatic int check_fills(input int first, input string when);
+    int stray;
+    stray = 0;
+    for (int k = first; k < fill_keys.size(); k++) begin
+      if (!layout_keys.exists(fill_keys[k])) begin
+        stray++;
+        if (stray <= 3) fail($sformatf("%s: header fill at %h, where no region of the layout has its header", when,
+                                       {fill_keys[k], 3'b000}));
+      end
+    end
+    note($sformatf("%s: %0d header fills, %0d elsewhere", when, fill_keys.size() - first, stray));
+    return fill_keys.size() - first;
+  endfunction
+
+  // Blocks over every edge and corner of both planes, 23x23 ones walking three region rows where the frame allows
+  task automatic fetch_edges(input int fb);
+    int width_samples;
+    int height_samples;
+    int xs [3];
+    int ys [3];
+    width_samples = plane_width(frame_width);
+    for (int plane = 0; plane < 2; plane++) begin
+      height_samples = plane_height(frame_height, plane);
+      xs = '{-9, width_samples / 2 - 11, width_samples - 14};
+      ys = '{-9, height_samples / 2 - 11, height_samples - 14};
+      for (int i = 0; i < 3; i++)
+        for (int j = 0; j < 3; j++) fetch_block(xs[i], ys[j], 23, 23, plane, fb);
+      fetch_block(width_samples - 1, height_samples - 1, 1, 1, plane, fb);
+      fetch_block(-40, -40, 5, 17, plane, fb);
+      fetch_block(width_samples + 20, 3, 17, 5, plane, fb);
+      fetch_block(7, height_samples + 8, 16, 16, plane, fb);
+    end
+  endtask
+
+  // One frame compressed and one preloaded at a layout, the headers checked in memory and both fetched twice
+  task automatic stride_frame(input int width, input int height, input int stride, input int chroma_header,
+                              input int compressed, input int preloaded);
+    int pitch;
+    int first;
+    int first_fill;
+    int fills;
+    logic [31:0] hits [2];
+    logic [31:0] misses [2];
+    string when;
+    pitch = max_int(stride, width);
+    when = $sformatf("%0d x %0d regions at stride %0d", width, height, stride);
+    set_layout(width, height, stride, chroma_header);
+    fresh_bases(compressed);
+    fresh_bases(preloaded);
+    reg_write(REG_CTRL, 32'h3);
+    preload_frame(preloaded, 0, -1, 0);
+    preload_frame(preloaded, 1, -1, 32'h4000);
+
+    // Fetch each region as soon as its last row is taken, so that the lookup waits for the pending header
+    note($sformatf("%s: compressing frame buffer %0d, each region fetched right behind", when, compressed));
+    layout_keys.delete();
+    expect_frame(compressed, pitch);
+    mark_padding(compressed, 0, pitch);
+    mark_padding(compressed, 1, pitch);
+    first = writeback_keys.size();
+    first_fill = fill_keys.size();
+    fetch_on_complete = 1;
+    fetches_pushed += width * (height + (height + 1) / 2);
+    compress_frame(compressed, 0, MIXED);
+    compress_frame(compressed, 1, MIXED);
+    wait_rows(40000);
+    wait_fetches(40000);
+    fetch_on_complete = 0;
+    wait_installed(regions_installed);
+    flush();
+    check_headers(clk_count, when);
+    check_writebacks(first, when);
+    check_padding(compressed, 0, pitch, when);
+    check_padding(compressed, 1, pitch, when);
+
+    note($sformatf("%s: fetching frame buffers %0d and %0d twice", when, compressed, preloaded));
+    expect_frame(preloaded, pitch);
+    reg_read(REG_CNT_HITS, hits[0]);
+    reg_read(REG_CNT_MISSES, misses[0]);
+    for (int pass = 0; pass < 2; pass++) begin
+      fetch_edges(compressed);
+      fetch_edges(preloaded);
+      wait_fetches(60000);
+    end
+    fills = check_fills(first_fill, when);
+    reg_read(REG_CNT_HITS, hits[1]);
+    reg_read(REG_CNT_MISSES, misses[1]);
+    note($sformatf("%s: %0d hits and %0d misses", when, hits[1] - hits[0], misses[1] - misses[0]));
+    if (fills == 0 || misses[1] == misses[0] || hits[1] == hits[0])
+      fail($sformatf("%s: the fetches gave %0d fills, %0d hits and %0d misses, so hits and misses were not both checked",
+                     when, fills, hits[1] - hits[0], misses[1] - misses[0]));
+  endtask
+
+  // Regions at the far right or bottom edge of a large frame, stored behind the block and fetched across the edge
+  task automatic stride_far_edge(input int across, input int down, input int stride, input int fb);
+    int pitch;
+    int rx;
+    int ry;
+    int pointer;
+    int first;
+    int width_samples;
+    int height_samples;
+    int x;
+    int y;
+    unit_t units [4];
+    string when;
+    pitch = max_int(stride, across);
+    when = $sformatf("far edges of %0d x %0d regions at stride %0d", across, down, stride);
+    note(when);
+    set_layout(across, down, stride, down * pitch);
+    fresh_bases(fb);
+    reg_write(REG_CTRL, 32'h3);
+    layout_keys.delete();
+    pointer = 0;
+    for (int plane = 0; plane < 2; plane++) begin
+      for (int k = 0; k < 4; k++) begin
+        rx = (across > 2) ? across - 2 + k % 2 : k % 2;
+        ry = (across > 2) ? k / 2 : plane_region_rows(down, plane) - 2 + k / 2;
+        if (ry < 0 || ry >= plane_region_rows(down, plane)) continue;
+        make_region(-1, fb, plane, rx, ry, units);
+        preload_region(fb, plane, rx, ry, pointer, units);
+        layout_keys[region_key(fb, plane, rx, ry)] = 1;
+        pointer += regions[region_key(fb, plane, rx, ry)].beats;
+      end
+    end
+    first = fill_keys.size();
+    width_samples = plane_width(across);
+    for (int plane = 0; plane < 2; plane++) begin
+      height_samples = plane_height(down, plane);
+      for (int k = 0; k < 6; k++) begin
+        if (across > 2) begin
+          x = min_int(width_samples - 23 + 6 * k, 8191);
+          y = random_range(-4, height_samples - 1);
+        end else begin
+          x = random_range(-4, width_samples - 1);
+          y = min_int(height_samples - 23 + 6 * k, 8191);
+        end
+        fetch_block(x, y, random_range(1, 23), random_range(1, 23), plane, fb);
+      end
+    end
+    wait_fetches(20000);
+    if (check_fills(first, when) == 0) fail($sformatf("%s: no header fill", when));
+  endtask
+
+  // A row of 1023 regions, so that the column count reaches every bit, and the start of the next row
+  task automatic stride_wide_row(input int fb);
+    int first;
+    set_layout(1023, 2, 1100, 2 * 1100);
+    fresh_bases(fb);
+    reg_write(REG_CTRL, 32'h3);
+    note("compressing 1023 regions and two more at stride 1100");
+    layout_keys.delete();
+    expect_headers(fb, 0, 1100, 1025);
+    mark_padding(fb, 0, 1100);
+    first = writeback_keys.size();
+    for (int n = 0; n < 1025; n++) begin
+      compress_one(fb, 0, n % 1023, n / 1023, FLAT, n == 0);
+      while (rows_pushed - comp_rows_taken > 64) clk_wait(16);
+    end
+    wait_rows(20000);
+    wait_installed(regions_installed);
+    flush();
+    check_headers(clk_count, "row of 1023 regions at stride 1100");
+    check_writebacks(first, "row of 1023 regions at stride 1100");
+    check_padding(fb, 0, 1100, "row of 1023 regions at stride 1100");
+  endtask
+
+  // Strided layouts over the stride's bit patterns and the frame edges (run test=edges)
+  task automatic stride_edges();
+    stride_frame(4, 4, 6, 29, 4, 5);
+    stride_frame(2, 4, 4095, 4 * 4095 + 3, 6, 7);
+    // Chroma headers near the top of the index, so that the compressor's count reaches bits 15 to 23 at a row end
+    stride_frame(3, 3, 12'hAAA, 24'hFF8000, 4, 5);
+    stride_frame(5, 2, 12'h555, 2 * 12'h555 + 1, 6, 7);
+    stride_far_edge(512, 2, 600, 3);
+    stride_far_edge(512, 2, 300, 3);
+    stride_far_edge(2, 512, 3000, 3);
+    stride_wide_row(6);
+    check_counters();
+    check_idle();
+  endtask
+
+  // Frames of one buffer at strides above, equal to and below the width, and 0, each set while idle
+  // (run test=registers). The buffer keeps its bases, so each frame overwrites headers of the one before.
+  task automatic stride_changes();
+    int strides [6];
+    int pitch;
+    int first;
+    string when;
+    strides = '{7, 4, 3, 1, 0, 4095};
+
+    // Write back what the register checks left dirty, so that each flush below holds one frame alone
+    flush();
+    reg_write(REG_CTRL, 32'h0);
+    fresh_bases(0);
+    for (int k = 0; k < 6; k++) begin
+      pitch = max_int(strides[k], 4);
+      when = $sformatf("frame at stride %0d", strides[k]);
+      note($sformatf("%s, header rows %0d apart", when, pitch));
+      set_layout(4, 2, strides[k], 8192);
+      reg_write(REG_CTRL, 32'h3);
+      layout_keys.delete();
+      expect_frame(0, pitch);
+      first = writeback_keys.size();
+      compress_frame(0, 0, MIXED);
+      compress_frame(0, 1, MIXED);
+      wait_rows(20000);
+      wait_installed(regions_installed);
+      fetch_block(0, 0, 16, 16, 0, 0);
+      fetch_block(10, 6, 23, 23, 0, 0);
+      fetch_block(50, 20, 23, 12, 0, 0);
+      fetch_block(-3, 2, 23, 16, 1, 0);
+      fetch_block(44, 0, 23, 16, 1, 0);
+      wait_fetches(20000);
+      flush();
+      check_headers(clk_count, when);
+      check_writebacks(first, when);
+    end
+    check_counters();
+    check_idle();
+  endtask
+
+  // rst_n in mid-traffic with a stride set, after which HDR_STRIDE reads 0 and the width sets the layout
+  // (run test=reset_clk). Frame buffer 1 is stored at stride 9 and fetched again after the reset, when its
+  // second region row must be looked up at the width, where nothing was written.
+  task automatic stride_reset();
+    logic [27:0] stored_header;
+    logic [27:0] stored_payload;
+    int first;
+    set_layout(4, 2, 9, 64);
+    fresh_bases(0);
+    stored_header = next_header_page;
+    stored_payload = next_payload_page;
+    fresh_bases(1);
+    reg_write(REG_CTRL, 32'h3);
+    preload_frame(1, 0, -1, 0);
+    preload_frame(1, 1, -1, 32'h4000);
+    note("rst_n for 32 cycles in mid-traffic with HDR_STRIDE at 9");
+    compress_frame(0, 0, MIXED);
+    for (int k = 0; k < 24; k++) random_fetch(1, 4);
+    clk_wait(500);
+    pulse_rst(32, 10);
+    hclk_wait(9);
+    check_reset_values();
+
+    note("first frame after the reset, with HDR_STRIDE left at 0");
+    configure(4, 2, 64, 32'h4000, 8'h07, 4'h0);
+    reg_write(REG_CTRL, 32'h0);
+    fresh_bases(0);
+    fresh_bases(2);
+    reg_write(REG_HDR_BASE0 + 12'h004, 32'(stored_header));
+    reg_write(REG_PAY_BASE0 + 12'h004, 32'(stored_payload));
+    reg_write(REG_CTRL, 32'h3);
+    wait_init();
+    preload_frame(2, 0, -1, 0);
+    layout_keys.delete();
+    expect_frame(0, 4);
+    first = writeback_keys.size();
+    compress_frame(0, 0, MIXED);
+    compress_frame(0, 1, MIXED);
+    wait_rows(20000);
+    wait_installed(regions_installed);
+    flush();
+    check_headers(clk_count, "first frame after the reset");
+    check_writebacks(first, "first frame after the reset");
+
+    note("fetches after the reset at the width layout");
+    expect_frame(1, 4);
+    expect_frame(2, 4);
+    first = fill_keys.size();
+    fetch_block(0, 0, 16, 16, 0, 0);
+    fetch_block(30, 10, 23, 23, 0, 0);
+    fetch_block(0, 0, 16, 16, 0, 1);
+    fetch_block(20, 16, 16, 16, 0, 1);
+    fetch_block(40, 10, 23, 23, 0, 1);
+    fetch_block(10, 10, 23, 23, 0, 2);
+    fetch_block(45, -5, 23, 23, 0, 2);
+    wait_fetches(20000);
+    if (check_fills(first, "fetches after the reset") == 0) fail("no header fill after the reset");
+    check_counters();
+    check_idle();
+  endtask
+
+  // Five frame buffers at one strided layout put five dirty headers in each set that they use, so dirty
+  // headers are evicted at strided addresses before the flush (run test=flush)
+  task automatic stride_evictions();
+    int first;
+    int evicted;
+    set_layout(4, 2, 6, 16);
+    for (int fb = 0; fb < 6; fb++) fresh_bases(fb);
+    reg_write(REG_CTRL, 32'h3);
+    preload_frame(5, 0, -1, 0);
+    note("compressing five frame buffers at stride 6 into the same 12 sets");
+    layout_keys.delete();
+    for (int fb = 0; fb < 5; fb++) begin
+      expect_frame(fb, 6);
+      mark_padding(fb, 0, 6);
+      mark_padding(fb, 1, 6);
+    end
+    first = writeback_keys.size();
+    for (int fb = 0; fb < 5; fb++) begin
+      compress_frame(fb, 0, MIXED);
+      compress_frame(fb, 1, MIXED);
+    end
+    wait_rows(40000);
+    wait_installed(regions_installed);
+    clk_wait(200);
+    evicted = writeback_keys.size() - first;
+    note($sformatf("%0d dirty headers evicted before the flush", evicted));
+    if (evicted < 12) fail($sformatf("%0d dirty headers evicted, expected at least one in each of the 12 sets", evicted));
+    flush();
+    check_headers(clk_count, "five frame buffers at stride 6");
+    check_writebacks(first, "five frame buffers at stride 6");
+    for (int fb = 0; fb < 5; fb++) begin
+      check_padding(fb, 0, 6, "five frame buffers at stride 6");
+      check_padding(fb, 1, 6, "five frame buffers at stride 6");
+    end
+
+    note("fetching the five frame buffers, partly from memory");
+    first = fill_keys.size();
+    for (int fb = 0; fb < 5; fb++) begin
+      fetch_block(-5, -5, 23, 23, 0, fb);
+      fetch_block(30, 12, 23, 23, 0, fb);
+      fetch_block(44, 0, 23, 16, 1, fb);
+    end
+    wait_fetches(40000);
+    if (check_fills(first, "five frame buffers at stride 6") == 0) fail("no header fill after the evictions");
+
+    // Hold the B responses of a flush, and miss on a header that none of its write-backs holds. The fill must
+    // leave at once. Its install needs a free write-back entry, so the fetch ends only after the responses.
+    note("miss at stride 6 while the write-backs of a flush wait for their responses");
+    compress_frame(0, 0, MIXED);
+    wait_rows(8000);
+    wait_installed(regions_installed);
+    axi_hold_writeback = 1;
+    first = writeback_aw_keys.size();
+    fork
+      flush();
+      begin
+        for (int cycle = 0; cycle < 4000 && writeback_aw_keys.size() == first; cycle++) @(posedge clk);
+        if (writeback_aw_keys.size() == first) fail("the flush wrote nothing back");
+        first = fill_keys.size();
+        fetch_block(20, 20, 8, 8, 0, 5);
+        clk_wait(600);
+        if (fill_keys.size() == first)
+          fail("the miss on frame buffer 5 sent no header fill while the write-back responses were held");
+        else
+          note($sformatf("header fill at %h while the write-back responses were held", {fill_keys[first], 3'b000}));
+        axi_hold_writeback = 0;
+      end
+    join
+    wait_fetches(8000);
+    check_headers(clk_count, "after a flush with its responses held");
+    check_counters();
+    check_idle();
+  endtask
+
+  // Error flags on fetch response beats, counted while a test watches them
+  bit rsp_error_watch = 0;
+  int rsp_error_beats = 0;
+
+  always @(posedge clk) begin
+    if (rsp_error_watch && div2_edge && rst_n && fetch_rsp_valid && fetch_rsp_ready && fetch_rsp_error)
+      rsp_error_beats++;
+  end
+
+  // Preload a frame at two strides with the same headers and payloads, so that a fetch reads the same
+  // samples from either layout
+  task automatic preload_twice(input int fb, input int stride_a, input int stride_b);
+    unit_t stored [$];
+    unit_t units [4];
+    int pointer;
+    int index;
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_write(REG_HDR_STRIDE, 32'(pass == 0 ? stride_a : stride_b));
+      index = 0;
+      for (int plane = 0; plane < 2; plane++) begin
+        pointer = plane ? 32'h4000 : 0;
+        for (int ry = 0; ry < plane_region_rows(frame_height, plane); ry++) begin
+          for (int rx = 0; rx < frame_width; rx++) begin
+            if (pass == 0) begin
+              make_region(-1, fb, plane, rx, ry, units);
+              for (int k = 0; k < 4; k++) stored.push_back(units[k]);
+            end else begin
+              for (int k = 0; k < 4; k++) units[k] = stored[4 * index + k];
+            end
+            preload_region(fb, plane, rx, ry, pointer, units);
+            pointer += regions[region_key(fb, plane, rx, ry)].beats;
+            index++;
+          end
+        end
+      end
+    end
+    reg_write(REG_HDR_STRIDE, 32'(stride_a));
+  endtask
+
+  // Regions of the frame in flight, recorded as the compressor port closes them. The scoreboard's keys for
+  // this frame follow the stride that it last saw written, so a region may open under one key and close
+  // under another, and its header is taken here instead.
+  region_t flight_regions [$];
+
+  task automatic record_flight(input int count);
+    region_t region;
+    int seen;
+    int plane;
+    int pointer;
+    seen = regions_total_done;
+    for (int cycle = 0; cycle < 40000 && flight_regions.size() < count; cycle++) begin
+      @(posedge clk);
+      if (regions_total_done == seen) continue;
+      seen = regions_total_done;
+      plane = last_done_plane;
+      region.beats = 0;
+      for (int k = 0; k < 4; k++) region.beats += unit_beats(comp_len[plane][k]);
+      pointer = (comp_pointer[plane] - region.beats) & 24'hFF_FFFF;
+      region.fb = last_done_fb;
+      region.plane = plane;
+      region.rx = last_done_rx;
+      region.ry = last_done_ry;
+      region.header = make_header(24'(pointer), comp_len[plane][0], comp_len[plane][1], comp_len[plane][2],
+                                  comp_len[plane][3]);
+      region.previous = region.header;
+      region.first_beat = payload_address(pay_base[region.fb], pointer) >> 4;
+      region.version = 2;
+      region.complete = 1;
+      region.failed = 0;
+      region.unknown = 1;
+      region.epoch = reset_epoch;
+      region.taken_cycle = clk_count;
+      flight_regions.push_back(region);
+    end
+  endtask
+
+  // A region row placed after a stride change starts at the new stride after the row before it, so row ry
+  // lies at c * old + (ry - c) * new for some c from 0 to ry. Every entry in the frame buffer's header area
+  // is marked unknown, and each recorded region is entered, also as unknown, at each of these places. Its
+  // write-backs can then land at any of them, and its headers stay out of the memory checks.
+  function automatic void place_in_flight(input int fb, input int stride_old, input int stride_new);
+    logic [36:0] key;
+    logic [36:0] low;
+    logic [36:0] high;
+    logic [39:0] address;
+    int start;
+    low = {hdr_base[fb], 9'd0};
+    high = {hdr_base[fb] + 28'h8000, 9'd0};
+    if (regions.first(key)) begin
+      do begin
+        if (key >= low && key < high) regions[key].unknown = 1;
+      end while (regions.next(key));
+    end
+    foreach (flight_regions[n]) begin
+      for (int c = 0; c <= flight_regions[n].ry; c++) begin
+        start = c * header_pitch(stride_old, frame_width) +
+                (flight_regions[n].ry - c) * header_pitch(stride_new, frame_width);
+        address = {hdr_base[fb], 12'h000} +
+                  40'(8 * (flight_regions[n].plane * chroma_hdr + start + flight_regions[n].rx));
+        regions[address[39:3]] = flight_regions[n];
+      end
+    end
+  endfunction
+
+  // HDR_STRIDE written while both ports carry traffic (run test=registers). Frame buffer 1 is compressed
+  // across the change. Frame buffers 2 and 3 are stored at both strides, 2 is fetched in its chroma plane
+  // throughout and 3 in its luma plane at the change. With a width of 4, strides 8 and 64 and chroma headers
+  // from 260, the places that either value can give a header never coincide for two regions, and no set of
+  // the cache takes more than two of this step's headers, so that no dirty header of frame buffer 1 is
+  // evicted before its places are entered.
+  task automatic stride_in_flight();
+    int first;
+    int first_fill;
+    int regions_before;
+    int old_layout;
+    int new_layout;
+    int elsewhere;
+    bit random_held;
+    logic [36:0] key;
+    logic [31:0] hits [2];
+    logic [31:0] misses [2];
+    string when;
+
+    // Set up the frame buffers at stride 8
+    set_layout(4, 4, 8, 260);
+    fresh_bases(1);
+    fresh_bases(2);
+    fresh_bases(3);
+    preload_twice(2, 8, 64);
+    preload_twice(3, 8, 64);
+    reg_write(REG_ERROR, 32'hF);
+    reg_write(REG_CTRL, 32'h3);
+
+    // Change the stride in mid-frame, with rows and fetches still queued
+    note("HDR_STRIDE from 8 to 64 while frame buffer 1 is compressed and frame buffers 2 and 3 are fetched");
+    regions_before = regions_total_done;
+    random_held = 0;
+    flight_regions.delete();
+    rsp_error_beats = 0;
+    rsp_error_watch = 1;
+    fork
+      record_flight(24);
+      begin
+        compress_frame(1, 0, MIXED);
+        compress_frame(1, 1, MIXED);
+      end
+      begin
+        for (int k = 0; k < 48; k++) begin
+          while (random_held) clk_wait(8);
+          fetch_block(random_range(-26, 68), random_range(-26, 36), random_range(1, 23), random_range(1, 23), 1, 2);
+          while (fetches_pushed - fetch_total_done > 4) clk_wait(8);
+          clk_wait(random_range(0, 24));
+        end
+      end
+      begin
+        while (regions_total_done - regions_before < 3) @(posedge clk);
+
+        // Stall blocks over region rows 1 to 3 of frame buffer 3 on slow header fills, so that the change
+        // meets a block in its walk
+        random_held = 1;
+        wait_fetches(4000);
+        axi_fill_extra = 400;
+        rsp_ready_pct = 0;
+        for (int k = 0; k < 12; k++) fetch_block(16 * (k % 3) + 7, 26, 23, 23, 0, 3);
+        clk_wait(200);
+        if (comp_rows_taken >= rows_pushed || fetch_total_done >= fetches_pushed)
+          fail($sformatf("stride change with %0d of %0d rows taken and %0d of %0d fetches answered, so a port was idle",
+                         comp_rows_taken, rows_pushed, fetch_total_done, fetches_pushed));
+        reg_write(REG_HDR_STRIDE, 32'd64);
+        note($sformatf("HDR_STRIDE written with %0d regions of frame buffer 1 in and %0d fetches open",
+                       regions_total_done - regions_before, fetches_pushed - fetch_total_done));
+        clk_wait(100);
+        axi_fill_extra = 0;
+        rsp_ready_pct = 100;
+        random_held = 0;
+      end
+    join
+
+    // Check that both ports finish and the block goes idle without an error
+    wait_rows(20000);
+    wait_fetches(20000);
+    rsp_error_watch = 0;
+    wait_installed(regions_installed);
+    check_idle();
+    reg_expect(REG_ERROR, 32'h0, "ERROR after the stride change");
+    reg_expect(REG_FB_WERR, 32'h0, "FB_WERR after the stride change");
+    if (rsp_error_beats != 0) fail($sformatf("%0d fetch response beats flagged an error across the stride change",
+                                             rsp_error_beats));
+    note($sformatf("traffic across the stride change ended with %0d rows and %0d fetches, no error",
+                   comp_rows_taken, fetch_total_done));
+
+    // Write back the frame in flight wherever either stride placed it
+    if (flight_regions.size() != 24)
+      fail($sformatf("%0d regions of the frame in flight recorded, expected 24", flight_regions.size()));
+    place_in_flight(1, 8, 64);
+    first = writeback_keys.size();
+    flush();
+    old_layout = 0;
+    new_layout = 0;
+    elsewhere = 0;
+    for (int k = first; k < writeback_keys.size(); k++) begin
+      key = writeback_keys[k];
+      if (!regions.exists(key)) continue;
+      if (key == region_key(1, regions[key].plane, regions[key].rx, regions[key].ry)) new_layout++;
+      else if ((key - region_key(1, regions[key].plane, 0, 0)) == 37'(8 * regions[key].ry + regions[key].rx))
+        old_layout++;
+      else elsewhere++;
+    end
+    note($sformatf("frame in flight: %0d regions, written back %0d times at the new layout, %0d at the old and %0d between",
+                   flight_regions.size(), new_layout, old_layout, elsewhere));
+
+    // Compress the frame again at stride 64 and fetch it with the preloaded one
+    when = "frame compressed again after the stride change";
+    note(when);
+    reg_write(REG_CTRL, 32'h0);
+    check_idle();
+    fresh_bases(4);
+    preload_frame(4, 0, -1, 0);
+    preload_frame(4, 1, -1, 32'h4000);
+    layout_keys.delete();
+    expect_frame(1, 64);
+    mark_padding(1, 0, 64);
+    mark_padding(1, 1, 64);
+    first = writeback_keys.size();
+    first_fill = fill_keys.size();
+    reg_write(REG_CTRL, 32'h3);
+    fetch_on_complete = 1;
+    fetches_pushed += 4 * (4 + 2);
+    compress_frame(1, 0, MIXED);
+    compress_frame(1, 1, MIXED);
+    wait_rows(20000);
+    wait_fetches(20000);
+    fetch_on_complete = 0;
+    wait_installed(regions_installed);
+    flush();
+    check_headers(clk_count, when);
+    check_writebacks(first, when);
+    check_padding(1, 0, 64, when);
+    check_padding(1, 1, 64, when);
+
+    expect_frame(2, 64);
+    expect_frame(4, 64);
+    reg_read(REG_CNT_HITS, hits[0]);
+    reg_read(REG_CNT_MISSES, misses[0]);
+    for (int pass = 0; pass < 2; pass++) begin
+      fetch_edges(1);
+      fetch_edges(2);
+      fetch_edges(4);
+      wait_fetches(60000);
+    end
+    reg_read(REG_CNT_HITS, hits[1]);
+    reg_read(REG_CNT_MISSES, misses[1]);
+    if (check_fills(first_fill, when) == 0 || hits[1] == hits[0] || misses[1] == misses[0])
+      fail($sformatf("%s: %0d hits and %0d misses, so hits and misses were not both checked", when,
+                     hits[1] - hits[0], misses[1] - misses[0]));
+    check_counters();
+    check_idle();
   endtask
 
   initial begin
diff -ruN a/tb/rfc_tb_ref_pkg.sv b/tb/rfc_tb_ref_pkg.sv
--- a/tb/rfc_tb_ref_pkg.sv	2026-12-24 21:25:47.799447252 +0000
+++ b/tb/rfc_tb_ref_pkg.sv	2026-12-24 21:25:47.807365006 +0000
@@ -21,6 +21,7 @@
   localparam logic [11:0] REG_FRAME = 12'h018;
   localparam logic [11:0] REG_CHROMA_HDR = 12'h01C;
   localparam logic [11:0] REG_CHROMA_PAY = 12'h020;
+  localparam logic [11:0] REG_HDR_STRIDE = 12'h02C;
   localparam logic [11:0] REG_HDR_BASE0 = 12'h040;
   localparam logic [11:0] REG_PAY_BASE0 = 12'h060;
   localparam logic [11:0] REG_CNT_REGIONS = 12'h080;
@@ -134,9 +135,14 @@
 
   // Header and payload addresses
   function automatic logic [39:0] header_address(input logic [27:0] base, input int plane,
-                                                 input int chroma_hdr, input int width,
+                                                 input int chroma_hdr, input int pitch,
                                                  input int rx, input int ry);
-    return ({base, 12'h000}) + 40'(8 * (plane * chroma_hdr + ry * width + rx));
+    return ({base, 12'h000}) + 40'(8 * (plane * chroma_hdr + ry * pitch + rx));
+  endfunction
+
+  // Header row pitch in regions, where a stride at or below the width leaves the width
+  function automatic int header_pitch(input int stride, input int width);
+    return max_int(stride, width);
   endfunction
 
   function automatic logic [39:0] payload_address(input logic [27:0] base, input int beat);
diff -ruN a/tb/rfc_tb_sb_pkg.sv b/tb/rfc_tb_sb_pkg.sv
--- a/tb/rfc_tb_sb_pkg.sv	2026-12-24 21:25:47.799475397 +0000
+++ b/tb/rfc_tb_sb_pkg.sv	2026-12-24 21:25:47.807541511 +0000
@@ -19,6 +19,7 @@
   int frame_height = 1;
   int chroma_hdr = 0;
   int chroma_pay = 0;
+  int hdr_stride = 0;
   logic [27:0] hdr_base [8] = '{default: '0};
   logic [27:0] pay_base [8] = '{default: '0};
 
@@ -230,7 +231,7 @@
 
   function automatic logic [36:0] region_key(input int fb, input int plane, input int rx, input int ry);
     logic [39:0] address;
-    address = header_address(hdr_base[fb], plane, chroma_hdr, frame_width, rx, ry);
+    address = header_address(hdr_base[fb], plane, chroma_hdr, header_pitch(hdr_stride, frame_width), rx, ry);
     return address[39:3];
   endfunction
 
@@ -716,6 +717,7 @@
       end
       REG_CHROMA_HDR: chroma_hdr = int'(data[23:0]);
       REG_CHROMA_PAY: chroma_pay = int'(data[23:0]);
+      REG_HDR_STRIDE: hdr_stride = int'(data[11:0]);
       REG_FLUSH: if (data[0]) flush_open = 1;
       REG_CNT_REGIONS: regions_installed = 0;
       REG_CNT_FETCHES: fetches_completed = 0;
@@ -751,6 +753,7 @@
     frame_height = 0;
     chroma_hdr = 0;
     chroma_pay = 0;
+    hdr_stride = 0;
     for (int n = 0; n < 8; n++) begin
       hdr_base[n] = '0;
       pay_base[n] = '0;
