// Aligner and line store testbench

`timescale 1ps / 1ps

module dec_align_tb;

  parameter int LANES = 2;

  localparam int BANKS = (LANES > 2) ? LANES : 2;
  localparam int MAX_FETCHES = 1024;
  localparam int ROW_RING = 4096;
  localparam int BEAT_RING = 8192;

  logic clk_root = 1'b0;
  logic clk_div2;
  logic div2_enable;
  logic [1:0] phase = 2'd0;
  logic rst;

  logic                      fd_valid;
  logic                      fd_ready;
  logic                      fd_set;
  logic [13:0]               fd_x;
  logic [13:0]               fd_y;
  logic [4:0]                fd_width;
  logic [4:0]                fd_height;
  logic                      fd_plane;
  logic [7:0]                fd_tag;
  logic [9:0]                fd_ux0;
  logic [11:0]               fd_uy0;
  logic [1:0]                fd_ucols;
  logic [2:0]                fd_urows;
  logic [13:0]               fd_frame_w;
  logic [13:0]               fd_frame_h;
  logic                      fd_error;

  logic [LANES-1:0]          lane_done;
  logic [LANES-1:0]          lane_done_set;
  logic [LANES-1:0]          lane_done_error;
  logic [LANES-1:0]          wr_en;
  logic [LANES-1:0]          wr_set;
  logic [LANES-1:0]          wr_bank;
  logic [LANES-1:0][5:0]     wr_row;
  logic [LANES-1:0][159:0]   wr_data;

  logic                      ls_rd_set;
  logic [BANKS-1:0]          ls_rd_en;
  logic [BANKS-1:0][5:0]     ls_rd_row;
  logic [BANKS-1:0][159:0]   ls_rd_data;

  logic                      fetch_rsp_valid;
  logic                      fetch_rsp_ready;
  logic [255:0]              fetch_rsp_data;
  logic                      fetch_rsp_last;
  logic [7:0]                fetch_rsp_tag;
  logic                      fetch_rsp_error;
  logic [1:0]                set_free;
  logic                      fetch_done;
  logic                      align_idle;

  // Fetches under test
  int  fetch_x [MAX_FETCHES];
  int  fetch_y [MAX_FETCHES];
  int  fetch_width [MAX_FETCHES];
  int  fetch_height [MAX_FETCHES];
  bit  fetch_plane [MAX_FETCHES];
  int  frame_regions_x [MAX_FETCHES];
  int  frame_regions_y [MAX_FETCHES];
  bit  fetch_error [MAX_FETCHES];
  int  fetch_count = 0;
  int  unit_error_percent = 0;

  // Rows that the bench lanes write, in order
  bit           row_set [LANES][ROW_RING];
  bit           row_bank [LANES][ROW_RING];
  int           row_index [LANES][ROW_RING];
  logic [159:0] row_data [LANES][ROW_RING];
  bit           row_done [LANES][ROW_RING];
  bit           row_error [LANES][ROW_RING];
  int           row_head [LANES];
  int           row_tail [LANES];
  int           lane_gap_percent = 0;

  // Expected response beats
  logic [255:0] beat_data [BEAT_RING];
  bit           beat_last [BEAT_RING];
  logic [7:0]   beat_tag [BEAT_RING];
  bit           beat_error [BEAT_RING];
  int           beat_head = 0;
  int           beat_tail = 0;

  int  ready_percent = 100;
  int  failures = 0;
  int  beats_checked = 0;
  int  fetches_done = 0;
  int  div2_cycle = 0;
  int  last_beats = 0;
  bit  in_reset = 1'b0;
  bit  reset_seen = 1'b0;
  bit  out_of_reset = 1'b0;
  int  first_beat = -1;
  int  last_beat_cycle = -1;
  int  beats_in_phase = 0;
  int  beats_taken = 0;
  int  idle_errors = 0;
  logic         held_valid = 1'b0;
  logic [255:0] held_data;

  // Gated DIV2 clock from the root, as the clock unit makes it
  always #444 clk_root = ~clk_root;

  always_latch begin
    if (!clk_root) begin
      div2_enable = phase[0];
    end
  end

  assign clk_div2 = clk_root && div2_enable;

  always @(posedge clk_root) begin
    phase <= phase + 2'd1;
  end

  always @(posedge clk_div2) begin
    div2_cycle <= div2_cycle + 1;
    reset_seen <= rst;
  end

  // Devices under test
  rfc_align #(
    .LANES (LANES)
  ) u_align (
    .clk             (clk_div2),
    .rst             (rst),
    .scan_en         (1'b0),
    .fd_valid        (fd_valid),
    .fd_ready        (fd_ready),
    .fd_set          (fd_set),
    .fd_x            (fd_x),
    .fd_y            (fd_y),
    .fd_width        (fd_width),
    .fd_height       (fd_height),
    .fd_plane        (fd_plane),
    .fd_tag          (fd_tag),
    .fd_ux0          (fd_ux0),
    .fd_uy0          (fd_uy0),
    .fd_ucols        (fd_ucols),
    .fd_urows        (fd_urows),
    .fd_frame_w      (fd_frame_w),
    .fd_frame_h      (fd_frame_h),
    .fd_error        (fd_error),
    .lane_done       (lane_done),
    .lane_done_set   (lane_done_set),
    .lane_done_error (lane_done_error),
    .ls_rd_set       (ls_rd_set),
    .ls_rd_en        (ls_rd_en),
    .ls_rd_row       (ls_rd_row),
    .ls_rd_data      (ls_rd_data),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_rsp_tag   (fetch_rsp_tag),
    .fetch_rsp_error (fetch_rsp_error),
    .set_free        (set_free),
    .fetch_done      (fetch_done),
    .align_idle      (align_idle)
  );

  rfc_lstore #(
    .LANES (LANES)
  ) u_lstore (
    .clk     (clk_div2),
    .scan_en (1'b0),
    .wr_en   (wr_en),
    .wr_set  (wr_set),
    .wr_bank (wr_bank),
    .wr_row  (wr_row),
    .wr_data (wr_data),
    .rd_set  (ls_rd_set),
    .rd_en   (ls_rd_en),
    .rd_row  (ls_rd_row),
    .rd_data (ls_rd_data)
  );

  // Reference frame and clamp rules
  function automatic int frame_sample(input bit plane, input int column, input int row);
    return ((column * 37 + row * 101 + int'(plane) * 389) ^ (column * row * 7)) & 1023;
  endfunction

  function automatic int plane_height(input int regions_y, input bit plane);
    return plane ? 16 * ((regions_y + 1) / 2) : 16 * regions_y;
  endfunction

  function automatic int clamp_column(input int column, input int width, input bit plane);
    if (!plane) begin
      return (column < 0) ? 0 : (column > width - 1) ? width - 1 : column;
    end
    if (column < 0) begin
      return column & 1;
    end
    if (column > width - 1) begin
      return width - 2 + (column & 1);
    end
    return column;
  endfunction

  function automatic int clamp_row(input int row, input int height);
    return (row < 0) ? 0 : (row > height - 1) ? height - 1 : row;
  endfunction

  // Queue a fetch: the lanes' rows, the descriptor's walk and the expected beats
  task automatic prepare_fetch(input int index, input bit set, output logic [103:0] descriptor);
    int frame_width;
    int frame_height;
    int left;
    int right;
    int top;
    int bottom;
    int slots [BANKS];
    bit failed [8][4];
    bit any_failed;
    frame_width = 16 * frame_regions_x[index];
    frame_height = plane_height(frame_regions_y[index], fetch_plane[index]);
    left = clamp_column(fetch_x[index], frame_width, 1'b0);
    right = clamp_column(fetch_x[index] + fetch_width[index] - 1, frame_width, 1'b0);
    top = clamp_row(fetch_y[index], frame_height);
    bottom = clamp_row(fetch_y[index] + fetch_height[index] - 1, frame_height);
    any_failed = 1'b0;
    foreach (slots[bank]) slots[bank] = 0;

    // Deal the units to banks and lanes, row-major
    for (int unit_row = top / 4; unit_row <= bottom / 4; unit_row++) begin
      for (int unit_column = left / 16; unit_column <= right / 16; unit_column++) begin
        int bank;
        int lane;
        bit error;
        bank = (unit_column + unit_row) % BANKS;
        lane = (LANES == 1) ? 0 : bank;
        error = $urandom_range(99) < unit_error_percent;
        failed[unit_row - top / 4][unit_column - left / 16] = error;
        any_failed |= error;
        for (int line = 0; line < 4; line++) begin
          int tail;
          tail = row_tail[lane] % ROW_RING;
          row_set[lane][tail] = set;
          row_bank[lane][tail] = 1'(bank);
          row_index[lane][tail] = 4 * slots[bank] + line;
          for (int sample = 0; sample < 16; sample++) begin
            row_data[lane][tail][10 * sample +: 10] =
              error ? 10'd0 : 10'(frame_sample(fetch_plane[index], 16 * unit_column + sample, 4 * unit_row + line));
          end
          row_done[lane][tail] = line == 3;
          row_error[lane][tail] = error;
          row_tail[lane]++;
        end
        slots[bank]++;
      end
    end

    // Expect each row's beats
    for (int row = 0; row < fetch_height[index]; row++) begin
      int source_row;
      source_row = clamp_row(fetch_y[index] + row, frame_height);
      for (int beat = 0; beat < (fetch_width[index] + 15) / 16; beat++) begin
        int tail;
        tail = beat_tail % BEAT_RING;
        beat_data[tail] = '0;
        for (int sample = 0; sample < 16; sample++) begin
          if (16 * beat + sample < fetch_width[index]) begin
            int column;
            column = clamp_column(fetch_x[index] + 16 * beat + sample, frame_width, fetch_plane[index]);
            if (!failed[source_row / 4 - top / 4][column / 16 - left / 16]) begin
              beat_data[tail][16 * sample +: 16] = 16'(frame_sample(fetch_plane[index], column, source_row));
            end
          end
        end
        beat_last[tail] = row == fetch_height[index] - 1 && beat == (fetch_width[index] - 1) / 16;
        beat_tag[tail] = 8'(index);
        beat_error[tail] = fetch_error[index] || any_failed;
        beat_tail++;
      end
    end

    descriptor = {set, 14'(fetch_x[index]), 14'(fetch_y[index]), 5'(fetch_width[index]),
                  5'(fetch_height[index]), fetch_plane[index], 8'(index), 10'(left / 16),
                  12'(top / 4), 2'(right / 16 - left / 16 + 1), 3'(bottom / 4 - top / 4 + 1),
                  14'(frame_width), 14'(frame_height), fetch_error[index]};
  endtask

  // Bench lanes: one row a cycle each, done with the fourth
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge clk_div2) begin
      wr_en[lane] <= 1'b0;
      lane_done[lane] <= 1'b0;
      if (!rst && row_head[lane] != row_tail[lane] && $urandom_range(99) >= lane_gap_percent) begin
        int head;
        head = row_head[lane] % ROW_RING;
        wr_en[lane] <= 1'b1;
        wr_set[lane] <= row_set[lane][head];
        wr_bank[lane] <= row_bank[lane][head];
        wr_row[lane] <= 6'(row_index[lane][head]);
        wr_data[lane] <= row_data[lane][head];
        lane_done[lane] <= row_done[lane][head];
        lane_done_set[lane] <= row_set[lane][head];
        lane_done_error[lane] <= row_error[lane][head];
        row_head[lane]++;
      end
    end
  end

  // Codec side: take beats with the chosen readiness and check them
  always @(posedge clk_div2) begin
    fetch_rsp_ready <= !rst && $urandom_range(99) < ready_percent;
  end

  // Control outputs are known from the first reset on
  always @(posedge clk_div2) begin
    if (reset_seen || out_of_reset) begin
      if ($isunknown({fetch_rsp_valid, fetch_rsp_last, fetch_rsp_error, fd_ready, set_free, fetch_done, ls_rd_en})) begin
        $display("FAIL a control output of the aligner is unknown");
        failures++;
      end
    end
    out_of_reset <= out_of_reset || reset_seen;
  end

  always @(posedge clk_div2) begin
    if (reset_seen && (fetch_rsp_valid || fd_ready || set_free != 2'b11 || fetch_done || ls_rd_en != '0)) begin
      $display("FAIL the aligner is active in reset");
      failures++;
    end
  end

  always @(posedge clk_div2) begin
    if (in_reset) begin
      held_valid <= 1'b0;
    end else if (held_valid && (!fetch_rsp_valid || fetch_rsp_data !== held_data)) begin
      $display("FAIL a beat changed or was withdrawn before it was taken");
      failures++;
    end
    if (!in_reset) begin
      held_valid <= fetch_rsp_valid && !fetch_rsp_ready;
    end
    held_data <= fetch_rsp_data;

    if (fetch_rsp_valid && fetch_rsp_ready && !in_reset) begin
      int head;
      head = beat_head % BEAT_RING;
      if (beat_head == beat_tail) begin
        $display("FAIL unexpected beat with tag %0d", fetch_rsp_tag);
        failures++;
      end else begin
        if (fetch_rsp_data !== beat_data[head] || fetch_rsp_last !== beat_last[head]
            || fetch_rsp_tag !== beat_tag[head] || fetch_rsp_error !== beat_error[head]) begin
          $display("FAIL fetch %0d beat: got %h last %0d tag %0d error %0d", beat_tag[head],
                   fetch_rsp_data, fetch_rsp_last, fetch_rsp_tag, fetch_rsp_error);
          $display("                  expected %h last %0d tag %0d error %0d", beat_data[head],
                   beat_last[head], beat_tag[head], beat_error[head]);
          failures++;
        end
        beat_head++;
        beats_checked++;
        last_beats += fetch_rsp_last ? 1 : 0;
        beats_in_phase++;
        if (first_beat < 0) begin
          first_beat = div2_cycle;
        end
        last_beat_cycle = div2_cycle;
      end
    end

    if (fetch_done && !in_reset) begin
      fetches_done++;
    end
  end

  // The aligner reads idle only once every beat of the fetches it took has left
  // The flag is registered, so it is held against the beats owed at the edge before.
  int beats_owed_before = 0;

  always @(posedge clk_div2) begin
    if (in_reset || rst) begin
      beats_taken = 0;
      beats_owed_before = 0;
    end else begin
      if (align_idle && beats_owed_before != 0) begin
        $display("FAIL align_idle while %0d beats are owed", beats_owed_before);
        failures++;
        idle_errors++;
      end
      if (fd_valid && fd_ready) begin
        beats_taken += int'(fd_height) * ((fd_width > 5'd16) ? 2 : 1);
      end
      if (fetch_rsp_valid && fetch_rsp_ready) begin
        beats_taken--;
      end
      beats_owed_before = beats_taken;
    end
  end

  // The lanes must never write a macro that the aligner reads
  always @(posedge clk_div2) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (wr_en[lane] && ls_rd_en[bank] && wr_set[lane] == ls_rd_set
            && ((LANES == 1) ? wr_bank[lane] == 1'(bank) : lane == bank)) begin
          $display("FAIL lane %0d writes bank %0d of set %0d while the aligner reads it", lane, bank, ls_rd_set);
          failures++;
        end
      end
    end
  end

  // Send the fetches in order, each into a free set
  // Stimulus changes on falling edges, so that the clock gates latch the same enables that the registers see.
  task automatic run_fetches(input string name, input int first, input int last, input real minimum_rate);
    real rate;
    first_beat = -1;
    last_beat_cycle = -1;
    beats_in_phase = 0;
    for (int index = first; index <= last; index++) begin
      logic [103:0] descriptor;
      bit set;
      set = 1'(index % 2);
      while (!set_free[set]) begin
        @(negedge clk_div2);
      end
      prepare_fetch(index, set, descriptor);
      repeat ($urandom_range(3) * (lane_gap_percent > 0 ? 1 : 0)) @(negedge clk_div2);
      fd_valid <= 1'b1;
      {fd_set, fd_x, fd_y, fd_width, fd_height, fd_plane, fd_tag, fd_ux0, fd_uy0, fd_ucols,
       fd_urows, fd_frame_w, fd_frame_h, fd_error} <= descriptor;
      do begin
        @(negedge clk_div2);
      end while (!fd_ready);
      fd_valid <= 1'b0;
    end
    while (beat_head != beat_tail) begin
      @(negedge clk_div2);
    end
    repeat (4) @(negedge clk_div2);
    if (!align_idle) begin
      $display("FAIL %s: align_idle is 0 once every beat has left", name);
      failures++;
    end
    rate = real'(beats_in_phase) / real'(last_beat_cycle - first_beat + 1);
    $display("%-10s: fetches %3d to %3d, %4d beats in %4d DIV2 cycles, %0.3f beats per cycle", name,
             first, last, beats_in_phase, last_beat_cycle - first_beat + 1, rate);
    if (rate < minimum_rate) begin
      $display("FAIL %s: %0.3f beats per cycle, below %0.3f", name, rate, minimum_rate);
      failures++;
    end
  endtask

  // Reset the aligner while two fetches are in flight
  task automatic reset_mid_traffic();
    int first;
    first = fetch_count;
    void'(add_fetch(3, 5, 23, 23, 1'b0, 4, 3, 1'b0));
    void'(add_fetch(-5, 7, 20, 23, 1'b1, 4, 3, 1'b0));
    for (int index = first; index < fetch_count; index++) begin
      logic [103:0] descriptor;
      prepare_fetch(index, 1'(index % 2), descriptor);
      fd_valid <= 1'b1;
      {fd_set, fd_x, fd_y, fd_width, fd_height, fd_plane, fd_tag, fd_ux0, fd_uy0, fd_ucols,
       fd_urows, fd_frame_w, fd_frame_h, fd_error} <= descriptor;
      do begin
        @(negedge clk_div2);
      end while (!fd_ready);
      fd_valid <= 1'b0;
    end
    repeat (30) @(negedge clk_div2);
    in_reset = 1'b1;
    rst <= 1'b1;
    repeat (6) @(negedge clk_div2);
    for (int lane = 0; lane < LANES; lane++) begin
      row_head[lane] = row_tail[lane];
    end
    beat_head = beat_tail;
    rst <= 1'b0;
    @(negedge clk_div2);
    in_reset = 1'b0;
    $display("reset in mid-fetch: aligner idle, sets free and not ready during reset");
  endtask

  function automatic int add_fetch(input int x, input int y, input int width, input int height,
                                   input bit plane, input int regions_x, input int regions_y, input bit error);
    fetch_x[fetch_count] = x;
    fetch_y[fetch_count] = y;
    fetch_width[fetch_count] = width;
    fetch_height[fetch_count] = height;
    fetch_plane[fetch_count] = plane;
    frame_regions_x[fetch_count] = regions_x;
    frame_regions_y[fetch_count] = regions_y;
    fetch_error[fetch_count] = error;
    fetch_count++;
    return fetch_count - 1;
  endfunction

  // Watchdog
  initial begin
    #(400_000_000);
    $display("FAIL watchdog expired");
    $fatal(1, "dec_align_tb: time-out");
  end

  // Test sequence
  initial begin
    int first;
    rst = 1'b1;
    fd_valid = 1'b0;
    {fd_set, fd_x, fd_y, fd_width, fd_height, fd_plane, fd_tag, fd_ux0, fd_uy0, fd_ucols,
     fd_urows, fd_frame_w, fd_frame_h, fd_error} = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      row_head[lane] = 0;
      row_tail[lane] = 0;
    end
    $display("dec_align_tb: %0d lanes, %0d banks a set", LANES, BANKS);
    repeat (4) @(negedge clk_div2);
    rst <= 1'b0;
    repeat (2) @(negedge clk_div2);

    // Largest fetch, at offset (10, 2)
    first = fetch_count;
    void'(add_fetch(10, 2, 23, 23, 1'b0, 4, 3, 1'b0));
    void'(add_fetch(10, 2, 23, 23, 1'b1, 4, 3, 1'b0));
    run_fetches("largest", first, fetch_count - 1, 0.0);

    // Every edge and corner, in both planes and in a frame one region wide
    first = fetch_count;
    for (int plane = 0; plane < 2; plane++) begin
      for (int regions_x = 1; regions_x <= 4; regions_x += 3) begin
        int width;
        int height;
        width = 16 * regions_x;
        height = plane_height(3, 1'(plane));
        for (int place = 0; place < 9; place++) begin
          int x;
          int y;
          x = (place % 3 == 0) ? -7 : (place % 3 == 1) ? width / 2 - 5 : width - 9;
          y = (place / 3 == 0) ? -5 : (place / 3 == 1) ? height / 2 - 3 : height - 6;
          void'(add_fetch(x, y, 23, 23, 1'(plane), regions_x, 3, 1'b0));
          void'(add_fetch(x, y, 17, 9, 1'(plane), regions_x, 3, 1'b0));
        end
        void'(add_fetch(-40, -40, 23, 23, 1'(plane), regions_x, 3, 1'b0));
        void'(add_fetch(width + 30, -40, 23, 23, 1'(plane), regions_x, 3, 1'b0));
        void'(add_fetch(-40, height + 30, 23, 23, 1'(plane), regions_x, 3, 1'b0));
        void'(add_fetch(width + 30, height + 30, 23, 23, 1'(plane), regions_x, 3, 1'b0));
        void'(add_fetch(-16, -1, 16, 4, 1'(plane), regions_x, 3, 1'b0));
        void'(add_fetch(width, height, 1, 1, 1'(plane), regions_x, 3, 1'b0));
        void'(add_fetch(-3, 0, 23, 2, 1'(plane), regions_x, 3, 1'b0));
      end
    end
    run_fetches("edges", first, fetch_count - 1, 0.0);

    // Random fetches with back-pressure, stalls and errors
    first = fetch_count;
    for (int index = 0; index < 120; index++) begin
      int regions_x;
      regions_x = 1 + $urandom_range(4);
      void'(add_fetch($urandom_range(16 * regions_x + 60) - 30, $urandom_range(110) - 30,
                      1 + $urandom_range(22), 1 + $urandom_range(22), 1'($urandom_range(1)),
                      regions_x, 1 + $urandom_range(3), $urandom_range(9) == 0));
    end
    ready_percent = 60;
    lane_gap_percent = 30;
    unit_error_percent = 5;
    run_fetches("random", first, fetch_count - 1, 0.0);

    // Aligner rate on blocks of one unit column
    first = fetch_count;
    for (int index = 0; index < 40; index++) begin
      void'(add_fetch(16 * $urandom_range(3), $urandom_range(40), 16, 16, 1'b0, 4, 4, 1'b0));
    end
    ready_percent = 100;
    lane_gap_percent = 0;
    unit_error_percent = 0;
    run_fetches("rate", first, fetch_count - 1, (LANES == 1) ? 0.0 : 0.95);

    // Send fetches from the first cycle after a reset
    reset_mid_traffic();
    first = fetch_count;
    for (int index = 0; index < 6; index++) begin
      void'(add_fetch($urandom_range(80) - 10, $urandom_range(60) - 10, 1 + $urandom_range(22),
                      1 + $urandom_range(22), 1'($urandom_range(1)), 4, 3, 1'b0));
    end
    run_fetches("after", first, fetch_count - 1, 0.0);

    if (fetches_done != last_beats) begin
      $display("FAIL %0d fetch_done pulses for %0d completed fetches", fetches_done, last_beats);
      failures++;
    end
    $display("dec_align_tb: %0d fetches and %0d beats checked", last_beats, beats_checked);
    if (failures != 0) begin
      $fatal(1, "dec_align_tb: %0d mismatches", failures);
    end
    $display("dec_align_tb: PASS");
    $finish;
  end

endmodule
