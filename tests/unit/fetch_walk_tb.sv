// Fetch front end bench

`timescale 1ns / 1ps

module fetch_walk_tb;

  parameter int LANES = 2;
  localparam int BANKS = (LANES > 2) ? LANES : 2;
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1;

  // With two banks the aligner descriptor carries the first unit's column modulo 4 and row modulo 8
  localparam int UNIT_X_MODULUS = (BANKS > 2) ? 1024 : 4;
  localparam int UNIT_Y_MODULUS = (BANKS > 2) ? 4096 : 8;

  logic                           clk = 1'b0;
  logic                           rst = 1'b1;
  logic                           cfg_fetch_en = 1'b0;
  logic                           init_busy = 1'b1;
  logic [9:0]                     cfg_width = 10'd20;
  logic [9:0]                     cfg_height = 10'd11;
  logic [23:0]                    cfg_chroma_hdr = 24'd0;
  logic [7:0][27:0]               cfg_hdr_base = '0;
  logic [7:0]                     cfg_fb_werr = 8'd0;

  logic                           fetch_req_valid = 1'b0;
  logic                           fetch_req_ready;
  logic [13:0]                    fetch_req_x = 14'd0;
  logic [13:0]                    fetch_req_y = 14'd0;
  logic [4:0]                     fetch_req_width = 5'd1;
  logic [4:0]                     fetch_req_height = 5'd1;
  logic                           fetch_req_plane = 1'b0;
  logic [2:0]                     fetch_req_fb = 3'd0;
  logic [7:0]                     fetch_req_tag = 8'd0;

  logic                           fd_valid;
  logic                           fd_ready = 1'b0;
  logic                           fd_set;
  logic [13:0]                    fd_x;
  logic [13:0]                    fd_y;
  logic [4:0]                     fd_width;
  logic [4:0]                     fd_height;
  logic                           fd_plane;
  logic [7:0]                     fd_tag;
  logic [9:0]                     fd_ux0;
  logic [11:0]                    fd_uy0;
  logic [1:0]                     fd_ucols;
  logic [2:0]                     fd_urows;
  logic [13:0]                    fd_frame_w;
  logic [13:0]                    fd_frame_h;
  logic                           fd_error;
  logic [1:0]                     set_free = 2'b11;
  logic                           align_idle = 1'b1;

  logic                           rd_valid;
  logic                           rd_ready = 1'b0;
  logic [36:0]                    rd_addr;
  logic [2:0]                     rd_fb;
  logic [1:0]                     rd_first;
  logic [1:0]                     rd_last;
  logic [1:0]                     rd_col;
  logic [1:0]                     rd_cols;
  logic [3:0][BANK_BITS-1:0]      rd_bank;
  logic [3:0][3:0]                rd_slot;
  logic [2:0]                     rd_seq;
  logic                           rd_error;
  logic                           fetch_idle;

  rfc_fetch #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .cfg_fetch_en     (cfg_fetch_en),
    .init_busy        (init_busy),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_chroma_hdr   (cfg_chroma_hdr),
    .cfg_hdr_base     (cfg_hdr_base),
    .cfg_fb_werr      (cfg_fb_werr),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_ready  (fetch_req_ready),
    .fetch_req_x      (fetch_req_x),
    .fetch_req_y      (fetch_req_y),
    .fetch_req_width  (fetch_req_width),
    .fetch_req_height (fetch_req_height),
    .fetch_req_plane  (fetch_req_plane),
    .fetch_req_fb     (fetch_req_fb),
    .fetch_req_tag    (fetch_req_tag),
    .fd_valid         (fd_valid),
    .fd_ready         (fd_ready),
    .fd_set           (fd_set),
    .fd_x             (fd_x),
    .fd_y             (fd_y),
    .fd_width         (fd_width),
    .fd_height        (fd_height),
    .fd_plane         (fd_plane),
    .fd_tag           (fd_tag),
    .fd_ux0           (fd_ux0),
    .fd_uy0           (fd_uy0),
    .fd_ucols         (fd_ucols),
    .fd_urows         (fd_urows),
    .fd_frame_w       (fd_frame_w),
    .fd_frame_h       (fd_frame_h),
    .fd_error         (fd_error),
    .set_free         (set_free),
    .align_idle       (align_idle),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_addr          (rd_addr),
    .rd_fb            (rd_fb),
    .rd_first         (rd_first),
    .rd_last          (rd_last),
    .rd_col           (rd_col),
    .rd_cols          (rd_cols),
    .rd_bank          (rd_bank),
    .rd_slot          (rd_slot),
    .rd_seq           (rd_seq),
    .rd_error         (rd_error),
    .fetch_idle       (fetch_idle)
  );

  // DIV2 clock
  always #0.888888 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Expected traffic
  typedef struct {
    logic [36:0] addr;
    int          fb;
    int          first;
    int          last;
    int          col;
    int          cols;
    int          bank [4];
    int          slot [4];
    int          seq;
    bit          error;
  } region_e;

  typedef struct {
    int          set;
    logic [13:0] x;
    logic [13:0] y;
    int          width;
    int          height;
    int          plane;
    int          tag;
    int          ux0;
    int          uy0;
    int          ucols;
    int          urows;
    int          frame_w;
    int          frame_h;
    bit          error;
  } block_e;

  region_e expected_regions [$];
  block_e  expected_blocks [$];
  int      accepted = 0;
  int      region_count = 0;
  int      block_count = 0;
  bit      slow_sets = 1'b0;

  // Column of the stored sample that a requested column reads
  function automatic int read_column(int column, int plane, int frame_w);
    if (plane == 0) begin
      return (column < 0) ? 0 : (column > frame_w - 1) ? frame_w - 1 : column;
    end
    if (column < 0) begin
      return column & 1;
    end
    if (column > frame_w - 1) begin
      return frame_w - 2 + (column & 1);
    end
    return column;
  endfunction

  function automatic int read_row(int row, int frame_h);
    return (row < 0) ? 0 : (row > frame_h - 1) ? frame_h - 1 : row;
  endfunction

  // Work out every region descriptor and the aligner descriptor of one request
  task automatic expect_request(int x, int y, int width, int height, int plane, int fb, int tag, bit error);
    int      frame_w;
    int      plane_regions;
    int      frame_h;
    int      ux0;
    int      ux1;
    int      uy0;
    int      uy1;
    int      count [3];
    int      bank_of [7][3];
    int      slot_of [7][3];
    block_e  block;
    region_e region;
    frame_w = 16 * int'(cfg_width);
    plane_regions = plane ? (int'(cfg_height) + 1) / 2 : int'(cfg_height);
    frame_h = 16 * plane_regions;
    ux0 = 1 << 20;
    ux1 = -1;
    uy0 = 1 << 20;
    uy1 = -1;
    for (int c = x; c < x + width; c++) begin
      int unit = read_column(c, plane, frame_w) / 16;
      ux0 = (unit < ux0) ? unit : ux0;
      ux1 = (unit > ux1) ? unit : ux1;
    end
    for (int r = y; r < y + height; r++) begin
      int unit = read_row(r, frame_h) / 4;
      uy0 = (unit < uy0) ? unit : uy0;
      uy1 = (unit > uy1) ? unit : uy1;
    end
    for (int b = 0; b < 3; b++) begin
      count[b] = 0;
    end
    for (int r = 0; r <= uy1 - uy0; r++) begin
      for (int c = 0; c <= ux1 - ux0; c++) begin
        bank_of[r][c] = (ux0 + c + uy0 + r) % BANKS;
        slot_of[r][c] = count[bank_of[r][c]];
        count[bank_of[r][c]]++;
      end
    end
    for (int ry = uy0 / 4; ry <= uy1 / 4; ry++) begin
      for (int rx = ux0; rx <= ux1; rx++) begin
        region.addr = 37'({cfg_hdr_base[fb], 9'd0}) + 37'(plane ? int'(cfg_chroma_hdr) : 0) + 37'(ry * int'(cfg_width) + rx);
        region.fb = fb;
        region.first = ((4 * ry > uy0) ? 4 * ry : uy0) - 4 * ry;
        region.last = ((4 * ry + 3 < uy1) ? 4 * ry + 3 : uy1) - 4 * ry;
        region.col = rx - ux0;
        region.cols = ux1 - ux0 + 1;
        for (int u = 0; u < 4; u++) begin
          region.bank[u] = -1;
          region.slot[u] = -1;
          if (u >= region.first && u <= region.last) begin
            region.bank[u] = bank_of[4 * ry + u - uy0][rx - ux0];
            region.slot[u] = slot_of[4 * ry + u - uy0][rx - ux0];
          end
        end
        region.seq = accepted % 8;
        region.error = error;
        expected_regions.push_back(region);
      end
    end
    block.set = accepted % 2;
    block.x = 14'(x);
    block.y = 14'(y);
    block.width = width;
    block.height = height;
    block.plane = plane;
    block.tag = tag;
    block.ux0 = ux0;
    block.uy0 = uy0;
    block.ucols = ux1 - ux0 + 1;
    block.urows = uy1 - uy0 + 1;
    block.frame_w = frame_w;
    block.frame_h = frame_h;
    block.error = error;
    expected_blocks.push_back(block);
    accepted++;
  endtask

  // Offer one request and wait until it is taken
  // Stimulus changes on falling edges, clear of the rising edges that sample it.
  task automatic send(int x, int y, int width, int height, int plane, int fb);
    int tag = $urandom_range(0, 255);
    // Coordinates beyond the port's 14 bits wrap, as they would on the wires
    x = int'($signed(14'(x)));
    y = int'($signed(14'(y)));
    @(negedge clk);
    fetch_req_x = 14'(x);
    fetch_req_y = 14'(y);
    fetch_req_width = 5'(width);
    fetch_req_height = 5'(height);
    fetch_req_plane = 1'(plane);
    fetch_req_fb = 3'(fb);
    fetch_req_tag = 8'(tag);
    fetch_req_valid = 1'b1;
    while (!fetch_req_ready) begin
      @(negedge clk);
    end
    expect_request(x, y, width, height, plane, fb, tag, cfg_fb_werr[fb]);
    @(negedge clk);
    fetch_req_valid = 1'b0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  // Region descriptors, taken at random
  always @(posedge clk) begin
    rd_ready <= $urandom_range(0, 3) != 0;
    if (!rst && rd_valid && rd_ready) begin
      region_e want;
      bit      same;
      if (expected_regions.size() == 0) begin
        check(1'b0, "region descriptor that no request asked for");
      end else begin
        want = expected_regions.pop_front();
        same = rd_addr == want.addr && int'(rd_fb) == want.fb && int'(rd_first) == want.first
            && int'(rd_last) == want.last && int'(rd_col) == want.col && int'(rd_cols) == want.cols
            && int'(rd_seq) == want.seq && rd_error == want.error;
        for (int u = want.first; u <= want.last; u++) begin
          same = same && int'(rd_bank[u]) == want.bank[u] && int'(rd_slot[u]) == want.slot[u];
        end
        if (!same) begin
          $display("  region got addr %h first %0d last %0d col %0d/%0d seq %0d bank %p slot %p",
                   rd_addr, rd_first, rd_last, rd_col, rd_cols, rd_seq, rd_bank, rd_slot);
          $display("  region want addr %h first %0d last %0d col %0d/%0d seq %0d bank %p slot %p",
                   want.addr, want.first, want.last, want.col, want.cols, want.seq, want.bank, want.slot);
        end
        check(same, $sformatf("region descriptor %0d", region_count));
        region_count++;
      end
    end
  end

  // Aligner stand-in: takes descriptors and keeps each set for a while
  // After a set is released its last beats still take a few cycles to leave, and the aligner
  // is not idle until they have.
  int busy_cycles [2] = '{0, 0};
  int tail_cycles = 0;

  always @(posedge clk) begin
    fd_ready <= $urandom_range(0, 2) != 0;
    if (tail_cycles > 0) begin
      tail_cycles--;
    end
    for (int set = 0; set < 2; set++) begin
      if (busy_cycles[set] > 1) begin
        busy_cycles[set]--;
      end else if (busy_cycles[set] == 1) begin
        busy_cycles[set] = 0;
        set_free[set] <= 1'b1;
        tail_cycles = $urandom_range(1, 6);
      end
    end
    align_idle <= tail_cycles == 0 && busy_cycles[0] == 0 && busy_cycles[1] == 0;
    if (!rst && fd_valid && fd_ready) begin
      block_e want;
      bit     same;
      check(busy_cycles[fd_set] == 0 && set_free[fd_set], $sformatf("block %0d gets a free set", block_count));
      set_free[fd_set] <= 1'b0;
      busy_cycles[fd_set] = slow_sets ? $urandom_range(20, 60) : $urandom_range(2, 12);
      if (expected_blocks.size() == 0) begin
        check(1'b0, "aligner descriptor that no request asked for");
      end else begin
        want = expected_blocks.pop_front();
        same = int'(fd_set) == want.set && fd_x == want.x && fd_y == want.y && int'(fd_width) == want.width
            && int'(fd_height) == want.height && int'(fd_plane) == want.plane && int'(fd_tag) == want.tag
            && int'(fd_ux0) == want.ux0 % UNIT_X_MODULUS && int'(fd_uy0) == want.uy0 % UNIT_Y_MODULUS
            && int'(fd_ucols) == want.ucols
            && int'(fd_urows) == want.urows && int'(fd_frame_w) == want.frame_w
            && int'(fd_frame_h) == want.frame_h && fd_error == want.error;
        if (!same) begin
          $display("  block got set %0d ux0 %0d uy0 %0d cols %0d rows %0d frame %0dx%0d error %0d",
                   fd_set, fd_ux0, fd_uy0, fd_ucols, fd_urows, fd_frame_w, fd_frame_h, fd_error);
          $display("  block want set %0d ux0 %0d uy0 %0d cols %0d rows %0d frame %0dx%0d error %0d",
                   want.set, want.ux0 % UNIT_X_MODULUS, want.uy0 % UNIT_Y_MODULUS, want.ucols, want.urows, want.frame_w,
                   want.frame_h, want.error);
        end
        check(same, $sformatf("aligner descriptor %0d", block_count));
        block_count++;
      end
    end
  end

  // Count grants and the fetches that wait for a set
  int waiting_errors = 0;
  int grants = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.grant) begin
        grants++;
      end
      if (accepted - grants > 2) begin
        waiting_errors++;
      end
    end
  end

  // fetch_idle follows the aligner's idle flag by one cycle
  logic align_idle_before = 1'b1;
  int   idle_errors = 0;

  always @(posedge clk) begin
    if (!rst && fetch_idle && !align_idle_before) begin
      idle_errors++;
    end
    align_idle_before <= align_idle;
  end

  task automatic drain();
    int cycles = 0;
    while ((expected_regions.size() != 0 || expected_blocks.size() != 0 || !fetch_idle) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(expected_regions.size() == 0, $sformatf("every region descriptor arrived, %0d missing", expected_regions.size()));
    check(expected_blocks.size() == 0, $sformatf("every aligner descriptor arrived, %0d missing", expected_blocks.size()));
    check(fetch_idle, "fetch_idle once drained");
  endtask

  task automatic set_frame(int width, int height);
    drain();
    cfg_width = 10'(width);
    cfg_height = 10'(height);
    repeat (4) @(negedge clk);
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    expected_regions.delete();
    expected_blocks.delete();
    accepted = 0;
    grants = 0;
    set_free <= 2'b11;
    align_idle <= 1'b1;
    busy_cycles[0] = 0;
    busy_cycles[1] = 0;
    tail_cycles = 0;
  endtask

  // Edges and corners of a frame, in both planes
  task automatic edge_cases(int plane, int fb);
    int frame_w = 16 * int'(cfg_width);
    int frame_h = 16 * (plane ? (int'(cfg_height) + 1) / 2 : int'(cfg_height));
    int xs [4] = '{-30, frame_w - 5, 40, frame_w / 2 + 3};
    int ys [4] = '{-10, frame_h - 3, 21, frame_h / 2 - 7};
    // Keep the blocks inside the port's coordinate range
    for (int i = 0; i < 4; i++) begin
      xs[i] = (xs[i] > 8168) ? 8168 : xs[i];
      ys[i] = (ys[i] > 8168) ? 8168 : ys[i];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        send(xs[i], ys[j], 23, 23, plane, fb);
        send(xs[i] + 1, ys[j], 7, 3, plane, fb);
      end
    end
    send(-8192, -8192, 23, 23, plane, fb);
    send(8191, 8191, 23, 23, plane, fb);
    send(-8192, 8191, 1, 1, plane, fb);
    send(-23, -23, 23, 23, plane, fb);
    send(-22, -22, 23, 23, plane, fb);
    send(frame_w, frame_h, 1, 1, plane, fb);
    send(frame_w - 1, frame_h - 1, 2, 2, plane, fb);
  endtask

  // Stimulus
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int fb = 0; fb < 8; fb++) begin
      cfg_hdr_base[fb] = 28'($urandom());
    end
    cfg_chroma_hdr = 24'($urandom());

    $display("fetch_walk: LANES %0d, seed %0d", LANES, seed);
    fetch_req_valid = 1'b1;
    repeat (6) @(negedge clk);
    check(!fetch_req_ready, "not ready in reset");
    rst = 1'b0;

    $display("fetch_walk: no request taken in reset, in init or while disabled");
    repeat (6) @(negedge clk);
    check(!fetch_req_ready, "not ready during init");
    init_busy = 1'b0;
    repeat (6) @(negedge clk);
    check(!fetch_req_ready, "not ready while FETCH_EN is 0");
    fetch_req_valid = 1'b0;
    cfg_fetch_en = 1'b1;
    repeat (3) @(negedge clk);
    check(fetch_req_ready, "ready once enabled and initialised");

    $display("fetch_walk: largest block at (10, 2)");
    send(10, 2, 23, 23, 0, 0);
    send(10, 2, 23, 23, 1, 3);
    drain();

    $display("fetch_walk: edges and corners, luma and chroma, frame 20 x 11 regions");
    edge_cases(0, 1);
    edge_cases(1, 2);
    drain();

    $display("fetch_walk: one-region frame");
    set_frame(1, 1);
    edge_cases(0, 4);
    edge_cases(1, 5);
    drain();

    $display("fetch_walk: largest frame");
    set_frame(1023, 1023);
    edge_cases(0, 6);
    edge_cases(1, 7);
    send(10, 2, 23, 23, 0, 7);
    drain();

    $display("fetch_walk: random blocks, frame 37 x 9 regions");
    set_frame(37, 9);
    for (int i = 0; i < 400; i++) begin
      send($urandom_range(0, 700) - 80, $urandom_range(0, 240) - 60, $urandom_range(1, 23), $urandom_range(1, 23),
           $urandom_range(0, 1), $urandom_range(0, 7));
    end
    drain();

    $display("fetch_walk: write error of a frame buffer");
    cfg_fb_werr = 8'b0010_0100;
    for (int i = 0; i < 20; i++) begin
      send($urandom_range(0, 600), $urandom_range(0, 140), 16, 16, 0, $urandom_range(0, 7));
    end
    drain();
    cfg_fb_werr = 8'd0;

    $display("fetch_walk: slow aligner, at most two fetches wait for a set");
    slow_sets = 1'b1;
    for (int i = 0; i < 40; i++) begin
      send($urandom_range(0, 600), $urandom_range(0, 140), 16, 16, $urandom_range(0, 1), 0);
    end
    drain();
    slow_sets = 1'b0;
    check(waiting_errors == 0, $sformatf("at most two fetches wait for a set, %0d cycles over", waiting_errors));
    check(idle_errors == 0, $sformatf("fetch_idle only after the aligner is idle, %0d cycles early", idle_errors));

    $display("fetch_walk: reset in mid-traffic, then a request on the first ready edge");
    fork
      begin
        for (int i = 0; i < 6; i++) begin
          send($urandom_range(0, 600), $urandom_range(0, 140), 23, 23, 0, 0);
        end
      end
      begin
        repeat (7) @(negedge clk);
      end
    join_any
    disable fork;
    fetch_req_valid = 1'b0;
    reset_block();
    check(!fetch_req_ready, "not ready in the first cycle after reset");
    send(100, 50, 16, 16, 0, 1);
    drain();

    $display("fetch_walk: %0d regions and %0d blocks checked", region_count, block_count);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fetch_walk failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $fatal(1, "fetch_walk: watchdog expired");
  end

endmodule
