// Decompression lane

module rfc_lane #(
  parameter int LANES = 2,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [6:0]   job_entry,
  input  logic [9:0]   job_len,
  input  logic         job_error,
  input  logic         job_set,
  input  logic [3:0]   job_slot,
  input  logic         job_bank,
  input  logic [1:0]   job_turn,
  input  logic [1:0]   set_free,

  output logic         rd_en,
  output logic         rd_wait,
  output logic [6:0]   rd_entry,
  input  logic         rd_grant,
  input  logic [255:0] rd_data,

  output logic         ls_wr_en,
  output logic         ls_wr_set,
  output logic         ls_wr_bank,
  output logic [5:0]   ls_wr_row,
  output logic [159:0] ls_wr_data,

  output logic         lane_done,
  output logic         lane_done_set,
  output logic         lane_done_error
);

  // Lane 0 reads in the return buffer's held slot, one DIV2 cycle later than the others. Three
  // lanes share both slots, and either slot reaches them one DIV2 cycle later.
  localparam bit  SHARED_SLOTS = LANES == 3;
  localparam int  READ_LATENCY = (INDEX == 0 || SHARED_SLOTS) ? 2 : 1;
  localparam bit  SPARE = READ_LATENCY == 2;
  localparam int  RING_SIZE = (128 / LANES) / 2 * 2;
  localparam int  RING_END = (INDEX + 1) * RING_SIZE;

  typedef struct packed {
    logic [6:0] entry;
    logic [1:0] entries;
    logic       raw;
    logic       error;
    logic       set;
    logic [3:0] slot;
    logic [1:0] turn;
  } job_t;

  job_t          incoming;
  job_t          queue_head_q;
  job_t          queue_second_q;
  logic [1:0]    queue_count_q;
  logic [1:0]    queue_count_next;
  logic          push;
  logic          push_slot;
  logic          pop;
  logic          queue_head_load;
  logic          queue_second_load;
  logic          clk_queue_head;
  logic          clk_queue_second;

  logic [1:0]      free_before_q;
  logic [1:0][1:0] released_q;
  logic [1:0][1:0] set_turns;
  logic            head_granted;
  logic            write_granted;
  logic            rebuild_open;
  logic            unpack_open;

  logic [1:0]    row_q;
  logic [7:0]    pointer_q;
  logic [2:0]    landed_q;
  logic [2:0]    need;
  logic [2:0]    all_slots;
  logic [2:0]    arriving;
  logic          fire;
  logic          pointer_load;
  logic          clk_pointer;

  logic [1:0]    read_unit_q;
  logic [1:0]    read_index_q;
  logic [6:0]    target_entry;
  logic [1:0]    target_entries;
  logic          target_valid;
  logic          slot_clear;
  logic          read_free;
  logic          read_granted;
  logic          issue;
  logic          target_done;
  logic [7:0]    entry_sum;
  logic [6:0]    entry_next;
  logic [1:0]    read_slot_q;
  logic          read_load;
  logic          clk_read;
  logic          capture;
  logic [1:0]    capture_slot;
  logic          to_spare;
  logic          spare_open;
  logic          spare_to_head;
  logic          spare_copy;
  logic [255:0]  spare_data;

  logic [255:0]  buffer0_q;
  logic [255:0]  buffer1_q;
  logic [127:0]  buffer2_q;
  logic          buffer0_load;
  logic          buffer1_load;
  logic          buffer2_load;
  logic          clk_buffer0;
  logic          clk_buffer1;
  logic          clk_buffer2;
  logic [639:0]  unit_bits;
  logic [175:0]  window;
  logic [6:0]    code_sum;
  logic [7:0]    advance;

  logic          unpack_valid_q;
  logic [175:0]  unpack_window_q;
  logic          unpack_raw_q;
  logic          unpack_error_q;
  logic [1:0]    unpack_row_q;
  logic          unpack_set_q;
  logic [3:0]    unpack_slot_q;
  logic [1:0]    unpack_turn_q;
  logic [15:0][9:0] unpack_values;
  logic          unpack_load;
  logic          clk_unpack;

  logic          rebuild_valid_q;
  logic [15:0][9:0] rebuild_values_q;
  logic          rebuild_raw_q;
  logic          rebuild_error_q;
  logic [1:0]    rebuild_row_q;
  logic          rebuild_set_q;
  logic [3:0]    rebuild_slot_q;
  logic [1:0]    rebuild_turn_q;
  logic [15:0][9:0] rebuild_samples;
  logic          rebuild_load;
  logic          clk_rebuild;
  logic [15:0][9:0] row_samples_q;
  logic          write_load;
  logic          clk_write;

  // Classify the offered job
  // Lengths above 640 never arrive, because the fetch issue turns them into error jobs.
  always_comb begin
    incoming.entry = job_entry;
    incoming.raw = job_len >= 10'd640;
    incoming.error = job_error;
    incoming.set = job_set;
    incoming.slot = job_slot;
    incoming.turn = job_turn;
    if (job_error) begin
      incoming.entries = 2'd0;
    end else if (job_len > 10'd512) begin
      incoming.entries = 2'd3;
    end else if (job_len > 10'd256) begin
      incoming.entries = 2'd2;
    end else begin
      incoming.entries = 2'd1;
    end
  end

  // Job queue, head first
  assign push = job_valid && job_ready;
  assign push_slot = queue_count_q[1] || (queue_count_q[0] && !pop);
  assign queue_count_next = queue_count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 2'd0;
      job_ready <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      job_ready <= queue_count_next != 2'd2;
    end
  end

  assign queue_head_load = pop || (push && !push_slot);
  assign queue_second_load = push && push_slot;

  rfc_icg u_gate_queue_head (
    .clk     (clk),
    .en      (queue_head_load),
    .test_en (scan_en),
    .gclk    (clk_queue_head)
  );

  rfc_icg u_gate_queue_second (
    .clk     (clk),
    .en      (queue_second_load),
    .test_en (scan_en),
    .gclk    (clk_queue_second)
  );

  always_ff @(posedge clk_queue_head) begin
    if (push && !push_slot) begin
      queue_head_q <= incoming;
    end else begin
      queue_head_q <= queue_second_q;
    end
  end

  always_ff @(posedge clk_queue_second) begin
    queue_second_q <= incoming;
  end

  // Count the aligner's releases of each set
  // Turn t of a set may write once the set has been released t times, counting a release on
  // this edge. A job is never more than one turn ahead, so two bits suffice.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_before_q <= 2'b11;
      released_q <= '0;
    end else begin
      free_before_q <= set_free;
      released_q <= set_turns;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_turns
    assign set_turns[set] = released_q[set] + 2'(set_free[set] && !free_before_q[set]);
  end

  assign head_granted = set_turns[queue_head_q.set] == queue_head_q.turn;
  assign write_granted = set_turns[rebuild_set_q] == rebuild_turn_q;

  // Hold rows of a set that the aligner still reads
  // A row waits in the rebuild stage until its turn comes and the unpack stage fills behind it,
  // so the first rows of a fetch are written from the cycle after the set is released.
  assign rebuild_open = !rebuild_valid_q || write_granted;
  assign unpack_open = !unpack_valid_q || rebuild_open;

  // Check the entries that the next row needs
  // Row r reads bits below 176 * (r + 1), which lie in entries 0 to min(r, 2).
  assign all_slots = {queue_head_q.entries == 2'd3, queue_head_q.entries >= 2'd2, queue_head_q.entries != 2'd0};
  assign need = all_slots & {row_q >= 2'd2, row_q != 2'd0, 1'b1};
  assign arriving = (capture ? 3'(1 << capture_slot) : 3'd0) | {2'd0, spare_to_head || spare_copy};
  assign fire = queue_count_q != 2'd0 && (landed_q & need) == need && unpack_open;
  assign pop = fire && row_q == 2'd3;

  // Choose the unit to read
  // The reader runs one unit ahead of the rows. It may overwrite an entry slot only if the
  // last row of the current unit is sure to leave the window before the new data lands.
  // A lane with its own read slot reads a unit's entries in consecutive cycles, so once
  // row 0 has fired the other rows follow without a stall. A lane that shares the slots can
  // wait for a grant, so it must also wait until every entry of the current unit has landed.
  // The rows of a unit whose turn has not come can stall, so the reader moves past it only
  // once its turn has come.
  assign target_entry = read_unit_q[0] ? queue_second_q.entry : queue_head_q.entry;
  assign target_entries = read_unit_q[0] ? queue_second_q.entries : queue_head_q.entries;
  assign target_valid = read_unit_q < queue_count_q;

  if (SHARED_SLOTS) begin : g_clear_shared
    logic all_landed;

    assign all_landed = (landed_q & all_slots) == all_slots;
    assign slot_clear = read_unit_q == 2'd0 || (row_q != 2'd0 && all_landed && head_granted);
  end else if (READ_LATENCY == 2) begin : g_clear_late
    assign slot_clear = read_unit_q == 2'd0 || (row_q != 2'd0 && head_granted);
  end else begin : g_clear_early
    assign slot_clear = read_unit_q == 2'd0 || (row_q[1] && head_granted);
  end

  // Hold a refused read until the return buffer grants it
  if (SHARED_SLOTS) begin : g_grant_shared
    assign read_granted = rd_en && rd_grant;
  end else begin : g_grant_own
    assign read_granted = rd_en;
  end

  assign read_free = !rd_en || read_granted;

  // Read the next unit's first entry into the spare buffer
  // Lane 0's data lands two cycles after its read. When the head unit waits for its turn, the
  // next unit's first entry would land a cycle late, so it is read into a spare buffer early
  // and moved into slot 0 when that unit becomes the head. A read in the cycle of a pop is
  // already for the new head, so it goes to slot 0.
  assign to_spare = SPARE && read_unit_q == 2'd1 && read_index_q == 2'd0 && !pop;

  assign issue = target_valid && read_index_q < target_entries && read_free && (to_spare ? spare_open : slot_clear);
  assign target_done = target_valid
                    && (read_index_q == target_entries || (issue && read_index_q + 2'd1 == target_entries));

  // Step through the lane's ring of entries
  always_comb begin
    entry_sum = {1'b0, target_entry} + 8'(read_index_q);
    if (entry_sum >= 8'(RING_END)) begin
      entry_sum = entry_sum - 8'(RING_SIZE);
    end
    entry_next = entry_sum[6:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_unit_q <= 2'd0;
      read_index_q <= 2'd0;
      rd_en <= 1'b0;
    end else begin
      read_unit_q <= read_unit_q + 2'(target_done) - 2'(pop);
      read_index_q <= target_done ? 2'd0 : read_index_q + 2'(issue);
      rd_en <= issue || (rd_en && !read_granted);
    end
  end

  // Tell the return buffer that a read was refused
  if (SHARED_SLOTS) begin : g_wait_shared
    always_ff @(posedge clk) begin
      if (rst) begin
        rd_wait <= 1'b0;
      end else begin
        rd_wait <= rd_en && !read_granted;
      end
    end
  end else begin : g_wait_own
    assign rd_wait = 1'b0;
  end

  assign read_load = issue;

  rfc_icg u_gate_read (
    .clk     (clk),
    .en      (read_load),
    .test_en (scan_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read) begin
    rd_entry <= entry_next;
    read_slot_q <= to_spare ? 2'd3 : read_index_q;
  end

  // Track reads in flight
  if (READ_LATENCY == 2) begin : g_flight_late
    logic       flight_valid_q;
    logic [1:0] flight_slot_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        flight_valid_q <= 1'b0;
      end else begin
        flight_valid_q <= read_granted;
      end
    end

    always_ff @(posedge clk) begin
      flight_slot_q <= read_slot_q;
    end

    assign capture = flight_valid_q;
    assign capture_slot = flight_slot_q;
  end else begin : g_flight_early
    assign capture = rd_en;
    assign capture_slot = read_slot_q;
  end

  // Keep the spare entry until its unit becomes the head
  // Slot 3 marks a read into the spare. Data that arrives after its unit has become the head
  // goes straight to slot 0.
  if (SPARE) begin : g_spare
    logic         spare_capture;
    logic         spare_wait_q;
    logic         spare_full_q;
    logic         spare_head_q;
    logic [255:0] spare_q;
    logic         spare_load;
    logic         clk_spare;

    assign spare_capture = capture && capture_slot == 2'd3;
    assign spare_open = !spare_wait_q && !spare_full_q;
    assign spare_to_head = spare_capture && (spare_head_q || pop);
    assign spare_copy = pop && spare_full_q;
    assign spare_data = spare_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        spare_wait_q <= 1'b0;
        spare_full_q <= 1'b0;
        spare_head_q <= 1'b0;
      end else begin
        if (issue && to_spare) begin
          spare_wait_q <= 1'b1;
        end else if (spare_capture) begin
          spare_wait_q <= 1'b0;
        end
        if (spare_capture && !spare_to_head) begin
          spare_full_q <= 1'b1;
        end else if (pop) begin
          spare_full_q <= 1'b0;
        end
        if (pop && spare_wait_q && !spare_capture) begin
          spare_head_q <= 1'b1;
        end else if (spare_capture) begin
          spare_head_q <= 1'b0;
        end
      end
    end

    assign spare_load = spare_capture && !spare_to_head;

    rfc_icg u_gate_spare (
      .clk     (clk),
      .en      (spare_load),
      .test_en (scan_en),
      .gclk    (clk_spare)
    );

    always_ff @(posedge clk_spare) begin
      spare_q <= rd_data;
    end
  end else begin : g_no_spare
    assign spare_open = 1'b0;
    assign spare_to_head = 1'b0;
    assign spare_copy = 1'b0;
    assign spare_data = '0;
  end

  // Capture entries into the unit window
  assign buffer0_load = (capture && capture_slot == 2'd0) || spare_to_head || spare_copy;
  assign buffer1_load = capture && capture_slot == 2'd1;
  assign buffer2_load = capture && capture_slot == 2'd2;

  rfc_icg u_gate_buffer0 (
    .clk     (clk),
    .en      (buffer0_load),
    .test_en (scan_en),
    .gclk    (clk_buffer0)
  );

  rfc_icg u_gate_buffer1 (
    .clk     (clk),
    .en      (buffer1_load),
    .test_en (scan_en),
    .gclk    (clk_buffer1)
  );

  rfc_icg u_gate_buffer2 (
    .clk     (clk),
    .en      (buffer2_load),
    .test_en (scan_en),
    .gclk    (clk_buffer2)
  );

  // Take the spare copy only when no entry lands in slot 0, so that lanes without a spare need no select.
  always_ff @(posedge clk_buffer0) begin
    if (spare_copy && !(capture && capture_slot == 2'd0) && !spare_to_head) begin
      buffer0_q <= spare_data;
    end else begin
      buffer0_q <= rd_data;
    end
  end

  always_ff @(posedge clk_buffer1) begin
    buffer1_q <= rd_data;
  end

  always_ff @(posedge clk_buffer2) begin
    buffer2_q <= rd_data[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landed_q <= 3'd0;
    end else begin
      landed_q <= (pop ? 3'd0 : landed_q) | arriving;
    end
  end

  // Extract the row at the bit pointer
  // The pointer counts nibbles, because every row takes a multiple of four bits.
  assign unit_bits = {buffer2_q, buffer1_q, buffer0_q};
  assign window = 176'(unit_bits >> {pointer_q, 2'b00});
  assign code_sum = 7'(window[3:0]) + 7'(window[7:4]) + 7'(window[11:8]) + 7'(window[15:12]);
  assign advance = queue_head_q.raw ? 8'd40 : 8'd4 + 8'(code_sum);

  // Every pop is also a fire.
  assign pointer_load = rst || fire;

  rfc_icg u_gate_pointer (
    .clk     (clk),
    .en      (pointer_load),
    .test_en (scan_en),
    .gclk    (clk_pointer)
  );

  always_ff @(posedge clk_pointer) begin
    if (rst) begin
      row_q <= 2'd0;
      pointer_q <= 8'd0;
    end else if (pop) begin
      row_q <= 2'd0;
      pointer_q <= 8'd0;
    end else begin
      row_q <= row_q + 2'd1;
      pointer_q <= pointer_q + advance;
    end
  end

  // Unpack stage
  always_ff @(posedge clk) begin
    if (rst) begin
      unpack_valid_q <= 1'b0;
    end else if (unpack_open) begin
      unpack_valid_q <= fire;
    end
  end

  assign unpack_load = fire;

  rfc_icg u_gate_unpack (
    .clk     (clk),
    .en      (unpack_load),
    .test_en (scan_en),
    .gclk    (clk_unpack)
  );

  always_ff @(posedge clk_unpack) begin
    unpack_window_q <= window;
    unpack_raw_q <= queue_head_q.raw;
    unpack_error_q <= queue_head_q.error;
    unpack_row_q <= row_q;
    unpack_set_q <= queue_head_q.set;
    unpack_slot_q <= queue_head_q.slot;
    unpack_turn_q <= queue_head_q.turn;
  end

  rfc_lane_unpack u_unpack (
    .window (unpack_window_q),
    .raw    (unpack_raw_q),
    .values (unpack_values)
  );

  // Rebuild stage
  always_ff @(posedge clk) begin
    if (rst) begin
      rebuild_valid_q <= 1'b0;
    end else if (rebuild_open) begin
      rebuild_valid_q <= unpack_valid_q;
    end
  end

  assign rebuild_load = unpack_valid_q && rebuild_open;

  rfc_icg u_gate_rebuild (
    .clk     (clk),
    .en      (rebuild_load),
    .test_en (scan_en),
    .gclk    (clk_rebuild)
  );

  always_ff @(posedge clk_rebuild) begin
    rebuild_values_q <= unpack_values;
    rebuild_raw_q <= unpack_raw_q;
    rebuild_error_q <= unpack_error_q;
    rebuild_row_q <= unpack_row_q;
    rebuild_set_q <= unpack_set_q;
    rebuild_slot_q <= unpack_slot_q;
    rebuild_turn_q <= unpack_turn_q;
  end

  rfc_lane_rebuild u_rebuild (
    .values    (rebuild_values_q),
    .up        (row_samples_q),
    .raw       (rebuild_raw_q),
    .first_row (rebuild_row_q == 2'd0),
    .error     (rebuild_error_q),
    .samples   (rebuild_samples)
  );

  // Write the row and report the unit
  always_ff @(posedge clk) begin
    if (rst) begin
      ls_wr_en <= 1'b0;
      lane_done <= 1'b0;
    end else begin
      ls_wr_en <= rebuild_valid_q && write_granted;
      lane_done <= rebuild_valid_q && write_granted && rebuild_row_q == 2'd3;
    end
  end

  assign write_load = rebuild_valid_q && write_granted;

  rfc_icg u_gate_write (
    .clk     (clk),
    .en      (write_load),
    .test_en (scan_en),
    .gclk    (clk_write)
  );

  always_ff @(posedge clk_write) begin
    row_samples_q <= rebuild_samples;
    ls_wr_set <= rebuild_set_q;
    ls_wr_row <= {rebuild_slot_q, rebuild_row_q};
    lane_done_set <= rebuild_set_q;
    lane_done_error <= rebuild_error_q;
  end

  assign ls_wr_data = row_samples_q;

  // Carry the bank with each row
  // Only a single lane writes both banks. With more lanes each writes its own bank, which the line
  // stores know, so the bank is not stored.
  if (LANES == 1) begin : g_bank
    logic       queue_head_bank_q;
    logic       queue_second_bank_q;
    logic       unpack_bank_q;
    logic       rebuild_bank_q;

    always_ff @(posedge clk_queue_head) begin
      if (push && !push_slot) begin
        queue_head_bank_q <= job_bank;
      end else begin
        queue_head_bank_q <= queue_second_bank_q;
      end
    end

    always_ff @(posedge clk_queue_second) begin
      queue_second_bank_q <= job_bank;
    end

    always_ff @(posedge clk_unpack) begin
      unpack_bank_q <= queue_head_bank_q;
    end

    always_ff @(posedge clk_rebuild) begin
      rebuild_bank_q <= unpack_bank_q;
    end

    always_ff @(posedge clk_write) begin
      ls_wr_bank <= rebuild_bank_q;
    end
  end else begin : g_own_bank
    assign ls_wr_bank = 1'b0;
  end

endmodule
