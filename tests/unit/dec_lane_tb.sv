// Lane and return buffer testbench

`timescale 1ps / 1ps

module dec_lane_tb;

  parameter int LANES = 2;

  localparam int RING_SIZE = (128 / LANES) / 2 * 2;
  localparam int BATCH = RING_SIZE / 3;
  localparam int MAX_UNITS = 4096;
  localparam int KNOWN_UNITS = 8;

  logic clk_root = 1'b0;
  logic clk;
  logic clk_div2;
  logic main_enable;
  logic div2_enable;
  logic [1:0] phase = 2'd0;
  logic rst_clk;
  logic rst_div2;

  logic         rb_wr_en;
  logic [6:0]   rb_wr_entry;
  logic         rb_wr_half;
  logic [127:0] rb_wr_data;

  logic [LANES-1:0]        rd_en;
  logic [LANES-1:0]        rd_wait;
  logic [LANES-1:0]        rd_grant;
  logic [LANES-1:0][6:0]   rd_entry;
  logic [LANES-1:0][255:0] rd_data;

  logic [LANES-1:0]        job_valid;
  logic [LANES-1:0]        job_ready;
  logic [LANES-1:0][6:0]   job_entry;
  logic [LANES-1:0][9:0]   job_len;
  logic [LANES-1:0]        job_error;
  logic [LANES-1:0]        job_set;
  logic [LANES-1:0][3:0]   job_slot;
  logic [LANES-1:0]        job_bank;
  logic [LANES-1:0][1:0]   job_turn;
  logic [1:0]              set_free = 2'b11;

  logic [LANES-1:0]          ls_wr_en;
  logic [LANES-1:0]          ls_wr_set;
  logic [LANES-1:0]          ls_wr_bank;
  logic [LANES-1:0][5:0]     ls_wr_row;
  logic [LANES-1:0][159:0]   ls_wr_data;
  logic [LANES-1:0]          lane_done;
  logic [LANES-1:0]          lane_done_set;
  logic [LANES-1:0]          lane_done_error;

  // Units under test
  int           unit_samples [MAX_UNITS][64];
  logic [639:0] unit_bits [MAX_UNITS];
  int           unit_length [MAX_UNITS];
  bit           unit_error [MAX_UNITS];
  int           unit_count = 0;

  typedef struct {
    int  unit;
    int  entry;
    bit  set;
    int  slot;
    bit  bank;
    int  fetch;
  } job_t;

  job_t batch_jobs [LANES][64];
  int   batch_size = 0;
  int   next_job [LANES];
  job_t pending [LANES][64];
  int   pending_head [LANES];
  int   pending_tail [LANES];
  int   ring_next [LANES];
  int   slot_next [LANES];

  int   rows_checked = 0;
  int   units_checked = 0;
  int   failures = 0;
  int   gap_percent = 0;
  int   first_write = -1;
  int   last_write = -1;
  int   rows_in_batch = 0;
  int   div2_cycle = 0;
  bit   in_reset = 1'b0;
  bit   reset_seen = 1'b0;
  bit   out_of_reset = 1'b0;
  int   lane_first [LANES];
  int   lane_last [LANES];
  int   lane_rows [LANES];

  // Line store sets as the aligner hands them back
  // Fetch g uses set g mod 2 in turn g / 2. A job of a fetch is offered once the fetch four
  // before it has been released, and its rows may be written once the fetch two before it has.
  int   released [2] = '{0, 0};
  bit   free_before [2] = '{1'b1, 1'b1};
  int   fetch_units [256];
  int   fetch_done [256];
  int   fetch_base = 0;
  int   fetch_count = 0;
  int   next_release = 0;
  int   release_wait = 0;
  bit   in_turns = 1'b0;
  int   turn_errors = 0;
  int   spare_copies = 0;
  int   spare_direct = 0;

  // Gate both clocks alike from one root, as the clock unit does
  always #444 clk_root = ~clk_root;

  always_latch begin
    if (!clk_root) begin
      main_enable = 1'b1;
      div2_enable = phase[0];
    end
  end

  assign clk = clk_root && main_enable;
  assign clk_div2 = clk_root && div2_enable;

  always @(posedge clk) begin
    phase <= phase + 2'd1;
  end

  always @(posedge clk_div2) begin
    div2_cycle <= div2_cycle + 1;
    reset_seen <= rst_div2;
    out_of_reset <= out_of_reset || reset_seen;
  end

  // Control outputs are known from the first reset on
  always @(posedge clk_div2) begin
    if ((reset_seen || out_of_reset) && $isunknown({job_ready, rd_en, ls_wr_en, lane_done})) begin
      $display("FAIL a control output of a lane is unknown");
      failures++;
    end
  end

  // Devices under test
  rfc_rbuf #(
    .LANES (LANES)
  ) u_rbuf (
    .clk         (clk),
    .rst         (rst_clk),
    .scan_en     (1'b0),
    .phase       (phase),
    .rb_wr_en    (rb_wr_en),
    .rb_wr_entry (rb_wr_entry),
    .rb_wr_half  (rb_wr_half),
    .rb_wr_data  (rb_wr_data),
    .rd_en       (rd_en),
    .rd_wait     (rd_wait),
    .rd_entry    (rd_entry),
    .rd_grant    (rd_grant),
    .rd_data     (rd_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rfc_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk             (clk_div2),
      .rst             (rst_div2),
      .scan_en         (1'b0),
      .job_valid       (job_valid[lane]),
      .job_ready       (job_ready[lane]),
      .job_entry       (job_entry[lane]),
      .job_len         (job_len[lane]),
      .job_error       (job_error[lane]),
      .job_set         (job_set[lane]),
      .job_slot        (job_slot[lane]),
      .job_bank        (job_bank[lane]),
      .job_turn        (job_turn[lane]),
      .set_free        (set_free),
      .rd_en           (rd_en[lane]),
      .rd_wait         (rd_wait[lane]),
      .rd_entry        (rd_entry[lane]),
      .rd_grant        (rd_grant[lane]),
      .rd_data         (rd_data[lane]),
      .ls_wr_en        (ls_wr_en[lane]),
      .ls_wr_set       (ls_wr_set[lane]),
      .ls_wr_bank      (ls_wr_bank[lane]),
      .ls_wr_row       (ls_wr_row[lane]),
      .ls_wr_data      (ls_wr_data[lane]),
      .lane_done       (lane_done[lane]),
      .lane_done_set   (lane_done_set[lane]),
      .lane_done_error (lane_done_error[lane])
    );
  end

  // Encoder, written from the coded unit format
  function automatic int group_width(input int residual [16], input int group);
    for (int width = 0; width <= 10; width++) begin
      bit fits;
      fits = 1'b1;
      for (int index = 4 * group; index < 4 * group + 4; index++) begin
        if (width == 0) begin
          fits &= residual[index] == 0;
        end else begin
          fits &= residual[index] >= -(1 << (width - 1)) && residual[index] < (1 << (width - 1));
        end
      end
      if (fits) begin
        return width;
      end
    end
    return 15;
  endfunction

  function automatic void encode(input int samples [64], output logic [639:0] bits, output int length);
    logic [767:0] stream;
    int up [16];
    int residual [16];
    int width [4];
    int position;
    stream = '0;
    position = 0;
    for (int index = 0; index < 16; index++) begin
      up[index] = 512;
    end
    for (int row = 0; row < 4; row++) begin
      for (int index = 0; index < 16; index++) begin
        int prediction;
        int difference;
        prediction = (index == 0) ? up[0] : up[index] + samples[16 * row + index - 1] - up[index - 1];
        difference = ((samples[16 * row + index] - prediction) % 1024 + 1024) % 1024;
        residual[index] = (difference >= 512) ? difference - 1024 : difference;
      end
      for (int group = 0; group < 4; group++) begin
        width[group] = group_width(residual, group);
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          stream[position + bit_index] = width[group][bit_index];
        end
        position += 4;
      end
      for (int group = 0; group < 4; group++) begin
        for (int index = 4 * group; index < 4 * group + 4; index++) begin
          for (int bit_index = 0; bit_index < width[group]; bit_index++) begin
            stream[position + bit_index] = residual[index][bit_index];
          end
          position += width[group];
        end
      end
      for (int index = 0; index < 16; index++) begin
        up[index] = samples[16 * row + index];
      end
    end
    if (position >= 640) begin
      for (int index = 0; index < 64; index++) begin
        stream[10 * index +: 10] = 10'(samples[index]);
      end
      stream[767:640] = '0;
      position = 640;
    end
    bits = stream[639:0];
    length = position;
  endfunction

  // Unit generators
  function automatic void make_smooth(ref int samples [64]);
    int base;
    int slope_x;
    int slope_y;
    base = 100 + $urandom_range(800);
    slope_x = $urandom_range(6) - 3;
    slope_y = $urandom_range(6) - 3;
    for (int index = 0; index < 64; index++) begin
      int value;
      value = base + slope_x * (index % 16) + slope_y * (index / 16) + $urandom_range(2) - 1;
      samples[index] = (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    end
  endfunction

  function automatic void make_random(ref int samples [64]);
    for (int index = 0; index < 64; index++) begin
      samples[index] = $urandom_range(1023);
    end
  endfunction

  // Build samples whose residual groups take exactly the given widths
  function automatic void make_widths(ref int samples [64], input int widths [16]);
    int up [16];
    for (int index = 0; index < 16; index++) begin
      up[index] = 512;
    end
    for (int row = 0; row < 4; row++) begin
      int total;
      total = 0;
      for (int index = 0; index < 16; index++) begin
        int width;
        int residual;
        width = widths[4 * row + index / 4];
        if (width == 0) begin
          residual = 0;
        end else if (index % 4 == 0) begin
          residual = -(1 << (width - 1));
        end else begin
          residual = $urandom_range((1 << width) - 1) - (1 << (width - 1));
        end
        total += residual;
        samples[16 * row + index] = ((up[index] + total) % 1024 + 1024) % 1024;
      end
      for (int index = 0; index < 16; index++) begin
        up[index] = samples[16 * row + index];
      end
    end
  endfunction

  function automatic int add_unit(input int samples [64], input bit error);
    int unit;
    unit = unit_count;
    unit_count++;
    unit_samples[unit] = samples;
    unit_error[unit] = error;
    encode(samples, unit_bits[unit], unit_length[unit]);
    return unit;
  endfunction

  function automatic int make_unit(input string kind);
    int samples [64];
    int widths [16];
    bit error;
    error = 1'b0;
    case (kind)
      "smooth": make_smooth(samples);
      "random": make_random(samples);
      "exact": begin
        foreach (widths[index]) widths[index] = 9;
        make_widths(samples, widths);
      end
      "long": begin
        foreach (widths[index]) widths[index] = (index < 12) ? 10 : 6 - (index == 15);
        make_widths(samples, widths);
      end
      "widths": begin
        int rotation;
        rotation = $urandom_range(10);
        foreach (widths[index]) widths[index] = (index + rotation) % 11;
        make_widths(samples, widths);
      end
      "error": begin
        make_smooth(samples);
        error = 1'b1;
      end
      default: begin
        foreach (widths[index]) widths[index] = $urandom_range(10);
        make_widths(samples, widths);
      end
    endcase
    return add_unit(samples, error);
  endfunction

  // Check the bench encoder against the reference model's units
  task automatic check_known_units();
    logic [1295:0] known [KNOWN_UNITS];
    $readmemh("tests/cases/dec_lane_units.hex", known);
    for (int index = 0; index < KNOWN_UNITS; index++) begin
      int samples [64];
      int unit;
      for (int sample = 0; sample < 64; sample++) begin
        samples[sample] = int'(known[index][656 + 10 * sample +: 10]);
      end
      unit = add_unit(samples, 1'b0);
      if (unit_length[unit] != int'(known[index][640 +: 16]) || unit_bits[unit] != known[index][639:0]) begin
        $display("FAIL known unit %0d: bench encoder gives %0d bits, model %0d", index,
                 unit_length[unit], int'(known[index][640 +: 16]));
        failures++;
      end
    end
    $display("known units: %0d encoded as the reference model does", KNOWN_UNITS);
  endtask

  // Write a unit's beats into the lane's ring
  // Stimulus changes on falling edges, so that the clock gates latch the same enables that the registers see.
  task automatic load_unit(input int lane, input int unit, output int entry);
    int beats;
    entry = ring_next[lane];
    beats = unit_error[unit] ? 0 : (unit_length[unit] + 127) / 128;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      rb_wr_en <= 1'b1;
      rb_wr_entry <= 7'(lane * RING_SIZE + (entry - lane * RING_SIZE + beat / 2) % RING_SIZE);
      rb_wr_half <= 1'(beat % 2);
      rb_wr_data <= unit_bits[unit][128 * beat +: 128];
    end
    @(negedge clk);
    rb_wr_en <= 1'b0;
    ring_next[lane] = lane * RING_SIZE + (entry - lane * RING_SIZE + (beats + 1) / 2) % RING_SIZE;
  endtask

  // Offer each lane its jobs and check every row that it writes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    always @(posedge clk_div2) begin
      if (rst_div2) begin
        job_valid[lane] <= 1'b0;
      end else if (!job_valid[lane] || job_ready[lane]) begin
        if (next_job[lane] < batch_size && $urandom_range(99) >= gap_percent
            && batch_jobs[lane][next_job[lane]].fetch - 4 < next_release) begin
          job_t job;
          job = batch_jobs[lane][next_job[lane]];
          next_job[lane]++;
          job_valid[lane] <= 1'b1;
          job_entry[lane] <= 7'(job.entry);
          job_len[lane] <= 10'(unit_length[job.unit]);
          job_error[lane] <= unit_error[job.unit];
          job_set[lane] <= job.set;
          job_slot[lane] <= 4'(job.slot);
          job_bank[lane] <= job.bank;
          job_turn[lane] <= 2'((job.fetch / 2) % 4);
          pending[lane][pending_tail[lane] % 64] = job;
          pending_tail[lane]++;
        end else begin
          job_valid[lane] <= 1'b0;
        end
      end
    end

    always @(posedge clk_div2) begin
      if (in_reset) begin
        if (reset_seen && (ls_wr_en[lane] || lane_done[lane] || rd_en[lane] || job_ready[lane])) begin
          $display("FAIL lane %0d is active in reset", lane);
          failures++;
        end
      end else if (ls_wr_en[lane]) begin
        job_t job;
        int row;
        logic [159:0] expected;
        if (pending_head[lane] == pending_tail[lane]) begin
          $display("FAIL lane %0d wrote a row with no job", lane);
          failures++;
        end else begin
          job = pending[lane][pending_head[lane] % 64];
          row = int'(ls_wr_row[lane][1:0]);
          for (int sample = 0; sample < 16; sample++) begin
            expected[10 * sample +: 10] = unit_error[job.unit] ? 10'd0 : 10'(unit_samples[job.unit][16 * row + sample]);
          end
          if (ls_wr_data[lane] !== expected || ls_wr_set[lane] !== job.set
              || ls_wr_row[lane][5:2] !== 4'(job.slot) || (LANES == 1 && ls_wr_bank[lane] !== job.bank)) begin
            $display("FAIL lane %0d unit %0d row %0d: got %h set %0d row %0d, expected %h set %0d row %0d",
                     lane, job.unit, row, ls_wr_data[lane], ls_wr_set[lane], ls_wr_row[lane],
                     expected, job.set, 4 * job.slot + row);
            failures++;
          end
          if (released[job.set] < job.fetch / 2) begin
            $display("FAIL lane %0d wrote a row of fetch %0d into set %0d, released only %0d times", lane,
                     job.fetch, job.set, released[job.set]);
            failures++;
            turn_errors++;
          end
          rows_checked++;
          rows_in_batch++;
          if (first_write < 0) begin
            first_write = div2_cycle;
          end
          last_write = div2_cycle;
          if (lane_first[lane] < 0) begin
            lane_first[lane] = div2_cycle;
          end
          lane_last[lane] = div2_cycle;
          lane_rows[lane]++;
          if (lane_done[lane] != (row == 3)) begin
            $display("FAIL lane %0d unit %0d: lane_done %0d on row %0d", lane, job.unit, lane_done[lane], row);
            failures++;
          end
          if (lane_done[lane]) begin
            if (in_turns) begin
              fetch_done[job.fetch - fetch_base]++;
            end
            if (lane_done_set[lane] !== job.set || lane_done_error[lane] !== unit_error[job.unit]) begin
              $display("FAIL lane %0d unit %0d: done with set %0d error %0d", lane, job.unit,
                       lane_done_set[lane], lane_done_error[lane]);
              failures++;
            end
            pending_head[lane]++;
            units_checked++;
          end
        end
      end else if (lane_done[lane]) begin
        $display("FAIL lane %0d: lane_done without a row", lane);
        failures++;
      end
    end
  end

  // Check for outstanding jobs and rows
  function automatic bit drivers_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_job[lane] < batch_size || job_valid[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_head[lane] != pending_tail[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Load one batch of units into every lane's ring
  task automatic load_batch(input string kind, input int gaps);
    gap_percent = gaps;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < BATCH; index++) begin
        job_t job;
        string unit_kind;
        unit_kind = kind;
        if (kind == "mixed") begin
          case ($urandom_range(5))
            0: unit_kind = "smooth";
            1: unit_kind = "random";
            2: unit_kind = "exact";
            3: unit_kind = "error";
            4: unit_kind = "long";
            default: unit_kind = "widths";
          endcase
        end
        job.unit = (kind == "known") ? index % KNOWN_UNITS : make_unit(unit_kind);
        job.set = 1'($urandom_range(1));
        job.fetch = 2 * released[job.set] + int'(job.set);
        job.slot = slot_next[lane];
        job.bank = (LANES == 1) ? 1'($urandom_range(1)) : 1'(lane % 2);
        slot_next[lane] = (slot_next[lane] + 1) % 16;
        load_unit(lane, job.unit, job.entry);
        batch_jobs[lane][index] = job;
      end
    end
    first_write = -1;
    last_write = -1;
    rows_in_batch = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_job[lane] = 0;
      lane_first[lane] = -1;
      lane_last[lane] = -1;
      lane_rows[lane] = 0;
    end
    batch_size = BATCH;
  endtask

  // Wait for the batch to drain, then report its rate and the lanes' bubbles
  task automatic finish_batch(input string kind, input real minimum_rate);
    real rate;
    int bubbles;
    while (!drivers_idle()) begin
      @(negedge clk_div2);
    end
    while (!lanes_idle()) begin
      @(negedge clk_div2);
    end
    repeat (4) @(negedge clk_div2);
    rate = real'(rows_in_batch) / real'(last_write - first_write + 1);
    bubbles = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bubbles += lane_last[lane] - lane_first[lane] + 1 - lane_rows[lane];
    end
    $display("batch %-7s: %4d rows in %4d DIV2 cycles, %0.3f rows per cycle, %0d lane bubbles", kind,
             rows_in_batch, last_write - first_write + 1, rate, bubbles);
    if (rate < minimum_rate) begin
      $display("FAIL batch %s: %0.3f rows per cycle, below %0.3f", kind, rate, minimum_rate);
      failures++;
    end
  endtask

  // Run one batch of units on every lane
  task automatic run_batch(input string kind, input int gaps, input real minimum_rate);
    load_batch(kind, gaps);
    finish_batch(kind, minimum_rate);
  endtask

  // Reset both domains in the middle of a batch
  task automatic reset_mid_batch();
    load_batch("mixed", 0);
    repeat (30) @(negedge clk_div2);
    in_reset = 1'b1;
    rst_clk <= 1'b1;
    rst_div2 <= 1'b1;
    batch_size = 0;
    repeat (6) @(negedge clk_div2);
    for (int lane = 0; lane < LANES; lane++) begin
      pending_head[lane] = pending_tail[lane];
      ring_next[lane] = lane * RING_SIZE;
    end
    released = '{0, 0};
    free_before = '{1'b1, 1'b1};
    set_free <= 2'b11;
    next_release = 0;
    @(negedge clk);
    rst_clk <= 1'b0;
    @(negedge clk_div2);
    rst_div2 <= 1'b0;
    @(negedge clk_div2);
    in_reset = 1'b0;
    $display("reset in mid-batch: lanes idle and not ready during reset");
  endtask

  // Count the releases that the lanes have seen, after the rows of this edge are checked
  // A lane may write in the cycle after it sees a release, so a row written in the cycle of
  // the release itself is a fault.
  always @(posedge clk_div2) begin
    logic [1:0] free_now;
    free_now = set_free;
    #1;
    for (int set = 0; set < 2; set++) begin
      if (free_now[set] && !free_before[set]) begin
        released[set]++;
      end
      free_before[set] = free_now[set];
    end
  end

  // Aligner stand-in: release fetches in order, a while after their last unit
  always @(posedge clk_div2) begin
    if (in_turns && next_release < fetch_base + fetch_count) begin
      int index;
      index = next_release - fetch_base;
      if (fetch_done[index] == fetch_units[index]) begin
        if (release_wait < 0) begin
          release_wait = $urandom_range(0, 12);
          set_free[next_release % 2] <= 1'b0;
        end else if (release_wait == 0) begin
          set_free[next_release % 2] <= 1'b1;
          next_release++;
          release_wait = -1;
        end else begin
          release_wait--;
        end
      end
    end
  end

  // Count the ways lane 0 fills slot 0 from its spare read
  always @(posedge clk_div2) begin
    if (!rst_div2) begin
      spare_copies += g_lane[0].u_lane.spare_copy;
      spare_direct += g_lane[0].u_lane.spare_to_head;
    end
  end

  // Group each lane's units into fetches on alternating sets and hold each set until released
  task automatic run_turns(input int gaps);
    int fetches;
    fetches = 2 * (BATCH / 2);
    fetch_base = 2 * released[0];
    if (released[1] != released[0]) begin
      $display("FAIL set 0 was released %0d times and set 1 %0d times", released[0], released[1]);
      failures++;
    end
    gap_percent = gaps;
    fetch_count = fetches;
    for (int index = 0; index < fetches; index++) begin
      fetch_units[index] = 0;
      fetch_done[index] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int fetch;
      fetch = 0;
      for (int index = 0; index < BATCH; index++) begin
        job_t job;
        string unit_kind;
        case ($urandom_range(3))
          0: unit_kind = "random";
          1: unit_kind = "error";
          default: unit_kind = "smooth";
        endcase
        if (fetch < fetches - 1 && $urandom_range(2) == 0) begin
          fetch += $urandom_range(1, 2);
        end
        job.unit = make_unit(unit_kind);
        job.fetch = fetch_base + fetch;
        job.set = 1'(job.fetch % 2);
        job.slot = slot_next[lane];
        job.bank = (LANES == 1) ? 1'($urandom_range(1)) : 1'(lane % 2);
        slot_next[lane] = (slot_next[lane] + 1) % 16;
        fetch_units[fetch]++;
        load_unit(lane, job.unit, job.entry);
        batch_jobs[lane][index] = job;
      end
    end
    first_write = -1;
    last_write = -1;
    rows_in_batch = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_job[lane] = 0;
      lane_first[lane] = -1;
      lane_last[lane] = -1;
      lane_rows[lane] = 0;
    end
    release_wait = -1;
    next_release = fetch_base;
    in_turns = 1'b1;
    batch_size = BATCH;
    while (next_release < fetch_base + fetches) begin
      @(negedge clk_div2);
    end
    repeat (4) @(negedge clk_div2);
    in_turns = 1'b0;
    $display("batch turns  : %4d rows in %2d fetches, gaps %0d%%, rows held until their set was released",
             rows_in_batch, fetches, gaps);
  endtask

  // Watchdog
  initial begin
    #(200_000_000);
    $display("FAIL watchdog expired");
    $fatal(1, "dec_lane_tb: time-out");
  end

  // Test sequence
  initial begin
    real full_rate;
    full_rate = 0.95 * ((LANES > 2) ? 2 : LANES);
    rst_clk = 1'b1;
    rst_div2 = 1'b1;
    rb_wr_en = 1'b0;
    rb_wr_entry = '0;
    rb_wr_half = 1'b0;
    rb_wr_data = '0;
    job_valid = '0;
    job_entry = '0;
    job_len = '0;
    job_error = '0;
    job_set = '0;
    job_slot = '0;
    job_bank = '0;
    job_turn = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ring_next[lane] = lane * RING_SIZE + RING_SIZE - 5;
      slot_next[lane] = 0;
      next_job[lane] = 0;
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
    end
    $display("dec_lane_tb: %0d lanes, ring of %0d entries, %0d units a batch", LANES, RING_SIZE, BATCH);
    check_known_units();
    repeat (8) @(negedge clk_div2);
    @(negedge clk);
    rst_clk <= 1'b0;
    @(negedge clk_div2);
    rst_div2 <= 1'b0;
    repeat (2) @(negedge clk_div2);

    run_batch("known", 0, full_rate);
    run_batch("widths", 0, full_rate);
    run_batch("smooth", 0, full_rate);
    run_batch("random", 0, full_rate);
    run_batch("exact", 0, full_rate);
    run_batch("long", 0, full_rate);
    run_batch("error", 0, full_rate);
    run_batch("mixed", 0, full_rate);
    run_batch("mixed", 30, 0.0);
    run_batch("mixed", 70, 0.0);
    run_turns(0);
    run_turns(30);
    run_turns(0);
    $display("turns: lane 0 filled slot 0 from the spare buffer %0d times and from a late spare read %0d times",
             spare_copies, spare_direct);
    if (spare_copies == 0 || spare_direct == 0) begin
      $display("FAIL lane 0 did not take both ways from its spare buffer");
      failures++;
    end
    reset_mid_batch();
    run_batch("after", 0, full_rate);
    run_turns(30);

    $display("dec_lane_tb: %0d rows and %0d units checked", rows_checked, units_checked);
    if (failures != 0) begin
      $fatal(1, "dec_lane_tb: %0d mismatches", failures);
    end
    $display("dec_lane_tb: PASS");
    $finish;
  end

endmodule
