// Fetch issue

module rfc_issue #(
  parameter int  LANES = 2,
  localparam int BANK_BITS = (LANES > 2) ? 2 : 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic [1:0]                phase,
  input  logic [7:0][27:0]          cfg_pay_base,

  input  logic                      rd_valid,
  output logic                      rd_ready,
  input  logic [36:0]               rd_addr,
  input  logic [2:0]                rd_fb,
  input  logic [1:0]                rd_first,
  input  logic [1:0]                rd_last,
  input  logic [1:0]                rd_col,
  input  logic [1:0]                rd_cols,
  input  logic [3:0][BANK_BITS-1:0] rd_bank,
  input  logic [3:0][3:0]           rd_slot,
  input  logic [2:0]                rd_seq,
  input  logic                      rd_error,

  output logic                      lk_valid,
  input  logic                      lk_ready,
  output logic [36:0]               lk_addr,
  output logic [3:0]                lk_id,
  input  logic                      lk_rsp_valid,
  input  logic [3:0]                lk_rsp_id,
  input  logic [63:0]               lk_rsp_data,
  input  logic                      lk_rsp_error,

  output logic                      pr_ar_valid,
  input  logic                      pr_ar_ready,
  output logic [39:0]               pr_ar_addr,
  output logic [2:0]                pr_ar_len,
  output logic [4:0]                pr_ar_id,
  input  logic                      pr_r_valid,
  input  logic [4:0]                pr_r_id,
  input  logic [127:0]              pr_r_data,
  input  logic [1:0]                pr_r_resp,
  input  logic                      pr_r_last,

  output logic                      rb_wr_en,
  output logic [6:0]                rb_wr_entry,
  output logic                      rb_wr_half,
  output logic [127:0]              rb_wr_data,

  output logic [LANES-1:0]          job_valid,
  input  logic [LANES-1:0]          job_ready,
  output logic [LANES-1:0][6:0]     job_entry,
  output logic [LANES-1:0][9:0]     job_len,
  output logic [LANES-1:0]          job_error,
  output logic [LANES-1:0]          job_set,
  output logic [LANES-1:0][3:0]     job_slot,
  output logic [LANES-1:0]          job_bank,
  output logic [LANES-1:0][1:0]     job_turn,
  input  logic [LANES-1:0]          lane_done,

  output logic                      read_error
);

  localparam int RING = (128 / LANES) / 2 * 2;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  typedef struct packed {
    logic [2:0]                fb;
    logic [1:0]                first;
    logic [1:0]                last;
    logic [1:0]                col;
    logic [1:0]                cols;
    logic [3:0][BANK_BITS-1:0] bank;
    logic [3:0][3:0]           slot;
    logic [2:0]                seq;
    logic                      error;
  } region_t;

  typedef struct packed {
    logic [35:0]               base;
    logic                      window_end;
    logic [3:0][3:0]           offset;
    logic [3:0][2:0]           beats;
    logic [3:0][1:0]           entries;
    logic [3:0][9:0]           len;
    logic                      bad;
    logic [3:0][BANK_BITS-1:0] bank;
    logic [3:0][3:0]           slot;
  } column_t;

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [3:0]           index;
    logic [6:0]           entry;
  } read_t;

  // Region descriptors from the fetch front end
  region_t                 incoming;
  region_t [3:0]           inbox;
  logic [3:0][36:0]        inbox_addr;
  logic [2:0]              inbox_write_q;
  logic [2:0]              inbox_read_q;
  logic [2:0]              inbox_count_next;
  logic                    inbox_push;
  logic                    inbox_pop;
  logic                    direct;
  logic                    direct_take;
  logic                    inbox_empty;
  logic                    rd_ready_q;
  region_t                 inbox_head;

  // Region table, indexed by lookup ID
  region_t [15:0]          region_table;
  logic [15:0][63:0]       header;
  logic [15:0]             answered_q;
  logic [15:0]             fill_error_q;
  logic [4:0]              alloc_q;
  logic [4:0]              load_q;
  logic                    table_full;

  // Loading one region row, a column at a time
  logic [3:0]              load_index;
  region_t                 load_region;
  logic                    load_bypass;
  logic                    load_pending;
  logic                    load;
  logic [63:0]             load_header;
  logic                    load_fill_error;
  logic [3:0][9:0]         load_len;
  logic [3:0][3:0]         load_beats;
  logic [3:0]              load_short;
  logic [3:0]              load_long;
  column_t                 load_column;
  column_t [2:0]           columns;
  logic [2:0]              column_valid_q;
  logic [1:0]              row_last_q;
  logic [1:0]              row_cols_q;
  logic [2:0]              row_seq_q;

  // Unit walk over the loaded row
  logic [1:0]              walk_col_q;
  logic [1:0]              walk_unit_q;
  column_t                 unit_column;
  logic [1:0]              unit_row;
  logic                    unit_valid;
  logic                    unit_bad;
  logic [BANK_BITS-1:0]    unit_bank;
  logic [LANE_BITS-1:0]    unit_lane;
  logic [2:0]              unit_beats;
  logic [1:0]              unit_entries;
  logic [8:0]              unit_low;
  logic [27:0]             unit_high;
  logic [27:0]             high_next;
  logic                    unit_split;
  logic [2:0]              first_beats;
  logic                    col_last;
  logic                    row_last;
  logic                    lane_room;
  logic                    alloc;
  logic                    unit_done;
  logic                    read_take;
  logic                    second_q;
  logic [3:0]              second_index_q;
  logic [6:0]              second_entry_q;
  logic                    second_load;
  logic                    clk_second;

  // Lane queues
  logic [LANES-1:0]        room;
  logic [LANES-1:0][6:0]   alloc_entry;
  logic [LANES-1:0][3:0]   alloc_index;

  // Payload read IDs
  logic [31:0]             busy_q;
  logic [31:0]             busy_masked;
  logic [4:0]              next_id_q;
  logic                    next_id_valid_q;
  logic [4:0]              free_id;
  logic                    free_found;
  read_t [31:0]            reads;
  logic [31:0][2:0]        beat_q;
  read_t                   beat_read;
  logic [2:0]              beat_count;
  logic                    beat_error;
  logic [6:0]              beat_entry;
  logic [7:0]              beat_sum;
  logic [7:0]              ring_end;

  logic                    write_load;
  logic                    clk_write;
  logic                    rb_wr_en_q;
  logic [6:0]              rb_wr_entry_q;
  logic                    rb_wr_half_q;
  logic [127:0]            rb_wr_data_q;
  logic                    read_error_q;

  // Capture descriptors on the DIV2 edge
  always_comb begin
    incoming.fb = rd_fb;
    incoming.first = rd_first;
    incoming.last = rd_last;
    incoming.col = rd_col;
    incoming.cols = rd_cols;
    incoming.bank = rd_bank;
    incoming.slot = rd_slot;
    incoming.seq = rd_seq;
    incoming.error = rd_error;
  end

  assign inbox_push = phase[0] && rd_valid && rd_ready_q && !direct_take;
  assign inbox_empty = inbox_write_q == inbox_read_q;
  assign inbox_head = inbox[inbox_read_q[1:0]];
  assign inbox_count_next = inbox_write_q - inbox_read_q + 3'(inbox_push) - 3'(inbox_pop);

  for (genvar slot = 0; slot < 4; slot++) begin : g_inbox
    logic        inbox_load;
    logic        clk_inbox;
    region_t     inbox_q;
    logic [36:0] inbox_addr_q;

    assign inbox_load = inbox_push && inbox_write_q[1:0] == 2'(slot);

    rfc_icg u_gate_inbox (
      .clk     (clk),
      .en      (inbox_load),
      .test_en (scan_en),
      .gclk    (clk_inbox)
    );

    always_ff @(posedge clk_inbox) begin
      inbox_q <= incoming;
      inbox_addr_q <= rd_addr;
    end

    assign inbox[slot] = inbox_q;
    assign inbox_addr[slot] = inbox_addr_q;
  end

  // Ready changes only on DIV2 edges, and promises room for one more descriptor
  always_ff @(posedge clk) begin
    if (rst) begin
      inbox_write_q <= 3'd0;
      inbox_read_q <= 3'd0;
      rd_ready_q <= 1'b0;
    end else begin
      inbox_write_q <= inbox_write_q + 3'(inbox_push);
      inbox_read_q <= inbox_read_q + 3'(inbox_pop);
      if (phase[0]) begin
        rd_ready_q <= inbox_count_next != 3'd4;
      end
    end
  end

  // Look up headers in order
  // A descriptor that finds the inbox empty is offered to the cache in the CLK cycle that
  // ends with its DIV2 edge, which saves a cycle on the header hit path. If the cache does
  // not take it then, it enters the inbox and is offered again from there unchanged.
  // A region of a frame buffer with a write error needs no header, so it skips the cache.
  assign table_full = alloc_q - load_q == 5'd16;
  assign direct = phase[0] && rd_valid && rd_ready_q && inbox_empty && !table_full && !rd_error;
  assign direct_take = direct && lk_ready;
  assign lk_valid = direct || (!inbox_empty && !table_full && !inbox_head.error);
  assign lk_addr = inbox_empty ? rd_addr : inbox_addr[inbox_read_q[1:0]];
  assign lk_id = alloc_q[3:0];
  assign inbox_pop = !inbox_empty && !table_full && (inbox_head.error || lk_ready);

  for (genvar index = 0; index < 16; index++) begin : g_table
    logic        table_load;
    logic        clk_table;
    region_t     table_q;
    logic        header_load;
    logic        clk_header;
    logic [63:0] header_q;

    assign table_load = (inbox_pop || direct_take) && alloc_q[3:0] == 4'(index);

    rfc_icg u_gate_table (
      .clk     (clk),
      .en      (table_load),
      .test_en (scan_en),
      .gclk    (clk_table)
    );

    always_ff @(posedge clk_table) begin
      table_q <= inbox_pop ? inbox_head : incoming;
    end

    assign region_table[index] = table_q;

    // Header answered by the cache
    assign header_load = lk_rsp_valid && lk_rsp_id == 4'(index);

    rfc_icg u_gate_header (
      .clk     (clk),
      .en      (header_load),
      .test_en (scan_en),
      .gclk    (clk_header)
    );

    always_ff @(posedge clk_header) begin
      header_q <= lk_rsp_data;
    end

    assign header[index] = header_q;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if ((inbox_pop || direct_take) && alloc_q[3:0] == 4'(index)) begin
        answered_q[index] <= inbox_pop && inbox_head.error;
        fill_error_q[index] <= 1'b0;
      end else if (lk_rsp_valid && lk_rsp_id == 4'(index)) begin
        answered_q[index] <= 1'b1;
        fill_error_q[index] <= lk_rsp_error;
      end
    end
  end

  // Load answered regions in lookup order
  // An answer for the next region to load is taken straight from the cache port, which
  // saves a cycle on the header hit path.
  assign load_index = load_q[3:0];
  assign load_region = region_table[load_index];
  assign load_bypass = lk_rsp_valid && lk_rsp_id == load_index;
  assign load_pending = load_q != alloc_q && (answered_q[load_index] || load_bypass);
  assign load = load_pending && !column_valid_q[load_region.col];
  assign load_header = load_bypass ? lk_rsp_data : header[load_index];
  assign load_fill_error = load_bypass ? lk_rsp_error : fill_error_q[load_index];

  // Unit lengths, beats and start offsets
  // A length below 64 marks a header that was never written, and one above 640 cannot
  // occur, so either makes every unit of the region an error job.
  always_comb begin
    for (int unit = 0; unit < 4; unit++) begin
      load_len[unit] = load_header[24 + 10 * unit +: 10];
      load_beats[unit] = 4'(load_len[unit][9:7]) + 4'(load_len[unit][6:0] != 7'd0);
      load_short[unit] = load_len[unit] < 10'd64;
      load_long[unit] = load_len[unit] > 10'd640;
    end
  end

  always_comb begin
    load_column.base = {cfg_pay_base[load_region.fb], 8'd0} + 36'(load_header[23:0]);
    load_column.window_end = load_header[23:8] == 16'hFFFF;
    load_column.offset[0] = 4'd0;
    load_column.offset[1] = load_beats[0];
    load_column.offset[2] = load_beats[0] + load_beats[1];
    load_column.offset[3] = load_beats[0] + load_beats[1] + load_beats[2];
    load_column.len = load_len;
    load_column.bad = load_fill_error || load_region.error || load_short != 4'd0 || load_long != 4'd0;
    for (int unit = 0; unit < 4; unit++) begin
      load_column.beats[unit] = load_beats[unit][2:0];
      load_column.entries[unit] = load_column.bad ? 2'd0 : 2'((load_beats[unit] + 4'd1) >> 1);
    end
    load_column.bank = load_region.bank;
    load_column.slot = load_region.slot;
  end

  // Keep writing the next region into every free column and let the valid bits decide.
  // The wide column registers then wait only for their own valid bit, not for the answer.
  // The first column of a region row brings the row's shape.
  for (genvar col = 0; col < 3; col++) begin : g_column
    logic    column_load;
    logic    clk_column;
    column_t column_q;

    assign column_load = !column_valid_q[col];

    rfc_icg u_gate_column (
      .clk     (clk),
      .en      (column_load),
      .test_en (scan_en),
      .gclk    (clk_column)
    );

    always_ff @(posedge clk_column) begin
      column_q <= load_column;
    end

    assign columns[col] = column_q;

    if (col == 0) begin : g_row
      always_ff @(posedge clk_column) begin
        row_last_q <= load_region.last;
        row_cols_q <= load_region.cols;
        row_seq_q <= load_region.seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 5'd0;
      load_q <= 5'd0;
    end else begin
      alloc_q <= alloc_q + 5'(inbox_pop || direct_take);
      load_q <= load_q + 5'(load);
    end
  end

  // Walk the units of the row in row-major order
  assign unit_column = columns[walk_col_q];
  assign unit_row = walk_unit_q;
  assign unit_valid = column_valid_q[walk_col_q];
  assign unit_bad = unit_column.bad;
  assign unit_bank = unit_column.bank[unit_row];
  assign unit_beats = unit_column.beats[unit_row];
  assign unit_entries = unit_column.entries[unit_row];

  // Beat address of the unit, and its 4 KB line
  // The low byte and the line number are added apart, so that only short adds and
  // incrementers lie between the walk registers and the AR register.
  // Payload addresses wrap modulo 2^24 beats, as the compressor writes them, so the line
  // after the last one of the window is its first, PAY_BASE itself.
  assign unit_low = {1'b0, unit_column.base[7:0]} + 9'(unit_column.offset[unit_row]);
  assign unit_high = unit_column.base[35:8];
  assign high_next = unit_column.window_end ? unit_high - 28'h000FFFF : unit_high + 28'd1;
  assign unit_split = {1'b0, unit_low[7:0]} + 9'(unit_beats) > 9'd256;
  assign first_beats = unit_split ? 3'(9'd256 - {1'b0, unit_low[7:0]}) : unit_beats;
  assign col_last = walk_col_q == row_cols_q - 2'd1;
  assign row_last = unit_row == row_last_q;

  if (LANES == 1) begin : g_one_lane
    assign unit_lane = 1'b0;
  end else begin : g_lanes
    assign unit_lane = LANE_BITS'(unit_bank);
  end

  assign lane_room = room[unit_lane];

  // Issue the payload read, or hand an error job straight to the queue
  // A burst must not cross a 4 KB line, so a unit that does is read in two bursts,
  // and its job is queued with the first. The end of the window is a line end too.
  // A unit that starts in the next line starts within its first 15 beats and has at most
  // five, so it never splits, and a second burst always reads the next line.
  assign pr_ar_valid = unit_valid && !unit_bad && next_id_valid_q && (second_q || lane_room);
  assign pr_ar_addr = second_q ? {high_next, 12'd0}
                              : {unit_low[8] ? high_next : unit_high, unit_low[7:0], 4'd0};
  assign pr_ar_len = second_q ? unit_beats - first_beats - 3'd1 : first_beats - 3'd1;
  assign pr_ar_id = next_id_q;
  assign read_take = pr_ar_valid && pr_ar_ready;
  assign alloc = unit_valid && !second_q && lane_room && (unit_bad || (next_id_valid_q && pr_ar_ready));
  assign unit_done = unit_bad ? alloc : read_take && (second_q || !unit_split);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else if (read_take) begin
      second_q <= !second_q && unit_split;
    end
  end

  assign second_load = read_take && !second_q;

  rfc_icg u_gate_second (
    .clk     (clk),
    .en      (second_load),
    .test_en (scan_en),
    .gclk    (clk_second)
  );

  always_ff @(posedge clk_second) begin
    second_index_q <= alloc_index[unit_lane];
    second_entry_q <= alloc_entry[unit_lane];
  end

  // A row starts at its first unit row, taken while its first column loads
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_col_q <= 2'd0;
      walk_unit_q <= 2'd0;
      column_valid_q <= 3'd0;
    end else begin
      if (!column_valid_q[0]) begin
        walk_unit_q <= load_region.first;
      end else if (unit_done && col_last && !row_last) begin
        walk_unit_q <= unit_row + 2'd1;
      end
      if (unit_done) begin
        walk_col_q <= col_last ? 2'd0 : walk_col_q + 2'd1;
      end
      for (int col = 0; col < 3; col++) begin
        if (unit_done && col_last && row_last) begin
          column_valid_q[col] <= 1'b0;
        end else if (load && load_region.col == 2'(col)) begin
          column_valid_q[col] <= 1'b1;
        end
      end
    end
  end

  // Lane queues and rings
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rfc_issue_lane #(
      .RING       (RING),
      .BASE       (lane * RING),
      .FIXED_BANK ((LANES == 1) ? -1 : lane)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .div2_edge    (phase[0]),
      .need_entries (unit_entries),
      .room         (room[lane]),
      .alloc_entry  (alloc_entry[lane]),
      .alloc_index  (alloc_index[lane]),
      .alloc        (alloc && unit_lane == LANE_BITS'(lane)),
      .alloc_split  (unit_split),
      .alloc_len    (unit_column.len[unit_row]),
      .alloc_error  (unit_bad),
      .alloc_set    (row_seq_q[0]),
      .alloc_slot   (unit_column.slot[unit_row]),
      .alloc_bank   (unit_bank[0]),
      .alloc_turn   (row_seq_q[2:1]),
      .fill         (pr_r_valid && beat_read.lane == LANE_BITS'(lane)),
      .fill_index   (beat_read.index),
      .fill_last    (pr_r_last),
      .fill_error   (beat_error),
      .job_valid    (job_valid[lane]),
      .job_ready    (job_ready[lane]),
      .job_entry    (job_entry[lane]),
      .job_len      (job_len[lane]),
      .job_error    (job_error[lane]),
      .job_set      (job_set[lane]),
      .job_slot     (job_slot[lane]),
      .job_bank     (job_bank[lane]),
      .job_turn     (job_turn[lane]),
      .lane_done    (lane_done[lane])
    );
  end

  // Keep one free read ID ready
  // The offered ID must not change while pr_ar_valid waits, so a new one is picked only
  // after the last one was taken.
  assign busy_masked = next_id_valid_q ? busy_q | (32'd1 << next_id_q) : busy_q;

  always_comb begin
    free_id = 5'd0;
    free_found = 1'b0;
    for (int id = 31; id >= 0; id--) begin
      if (!busy_masked[id]) begin
        free_id = 5'(id);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 32'd0;
      next_id_q <= 5'd0;
      next_id_valid_q <= 1'b0;
    end else begin
      for (int id = 0; id < 32; id++) begin
        if (read_take && next_id_q == 5'(id)) begin
          busy_q[id] <= 1'b1;
        end else if (pr_r_valid && pr_r_last && pr_r_id == 5'(id)) begin
          busy_q[id] <= 1'b0;
        end
      end
      if (!next_id_valid_q || read_take) begin
        next_id_q <= free_id;
        next_id_valid_q <= free_found;
      end
    end
  end

  // Record where each read's beats go
  for (genvar id = 0; id < 32; id++) begin : g_read
    logic  read_load;
    logic  clk_read;
    read_t read_q;

    assign read_load = read_take && next_id_q == 5'(id);

    rfc_icg u_gate_read (
      .clk     (clk),
      .en      (read_load),
      .test_en (scan_en),
      .gclk    (clk_read)
    );

    always_ff @(posedge clk_read) begin
      read_q.lane <= unit_lane;
      read_q.index <= second_q ? second_index_q : alloc_index[unit_lane];
      read_q.entry <= second_q ? second_entry_q : alloc_entry[unit_lane];
    end

    assign reads[id] = read_q;
  end

  // Count the beats of each read
  always_ff @(posedge clk) begin
    if (read_take) begin
      beat_q[next_id_q] <= second_q ? first_beats : 3'd0;
    end
    if (pr_r_valid) begin
      beat_q[pr_r_id] <= beat_count + 3'd1;
    end
  end

  // Place each beat in its entry and half
  assign beat_read = reads[pr_r_id];
  assign beat_count = beat_q[pr_r_id];
  assign beat_error = pr_r_resp == 2'b10 || pr_r_resp == 2'b11;
  assign ring_end = 8'((32'(beat_read.lane) + 1) * RING);
  assign beat_sum = {1'b0, beat_read.entry} + 8'(beat_count[2:1]);
  assign beat_entry = (beat_sum >= ring_end) ? 7'(beat_sum - 8'(RING)) : beat_sum[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_wr_en_q <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      rb_wr_en_q <= pr_r_valid;
      read_error_q <= pr_r_valid && beat_error;
    end
  end

  assign write_load = pr_r_valid;

  rfc_icg u_gate_write (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write) begin
    rb_wr_entry_q <= beat_entry;
    rb_wr_half_q <= beat_count[0];
    rb_wr_data_q <= pr_r_data;
  end

  assign rd_ready = rd_ready_q;
  assign rb_wr_en = rb_wr_en_q;
  assign rb_wr_entry = rb_wr_entry_q;
  assign rb_wr_half = rb_wr_half_q;
  assign rb_wr_data = rb_wr_data_q;
  assign read_error = read_error_q;

endmodule
