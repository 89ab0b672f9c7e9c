// Lane job queue and return buffer ring

module rfc_issue_lane #(
  parameter int RING = 64,
  parameter int BASE = 0,
  parameter int FIXED_BANK = -1
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            div2_edge,

  input  logic [1:0]      need_entries,
  output logic            room,
  output logic [6:0]      alloc_entry,
  output logic [3:0]      alloc_index,
  input  logic            alloc,
  input  logic            alloc_split,
  input  logic [9:0]      alloc_len,
  input  logic            alloc_error,
  input  logic            alloc_set,
  input  logic [3:0]      alloc_slot,
  input  logic            alloc_bank,
  input  logic [1:0]      alloc_turn,

  input  logic            fill,
  input  logic [3:0]      fill_index,
  input  logic            fill_last,
  input  logic            fill_error,

  output logic            job_valid,
  input  logic            job_ready,
  output logic [6:0]      job_entry,
  output logic [9:0]      job_len,
  output logic            job_error,
  output logic            job_set,
  output logic [3:0]      job_slot,
  output logic            job_bank,
  output logic [1:0]      job_turn,
  input  logic            lane_done
);

  localparam int DEPTH = 16;

  typedef struct packed {
    logic [6:0] entry;
    logic [9:0] len;
    logic       error;
    logic       set;
    logic [3:0] slot;
    logic [1:0] turn;
  } job_t;

  job_t [DEPTH-1:0]      queue;
  logic [DEPTH-1:0]      clk_entry;
  logic [DEPTH-1:0][1:0] entries;
  logic [DEPTH-1:0][1:0] reads_q;
  logic [DEPTH-1:0]      read_error_q;
  logic [4:0]            write_q;
  logic [4:0]            hand_q;
  logic [4:0]            free_q;
  logic [6:0]            ring_next_q;
  logic [7:0]            ring_used_q;
  logic [7:0]            used_kept;
  logic [7:0]            used_taken;
  logic [4:0]            count_kept;
  logic [3:0]            room_kept;
  logic [3:0]            room_taken;
  logic [3:0]            room_q;
  logic [7:0]            ring_sum;
  logic [6:0]            ring_wrap;
  logic [1:0]            done_entries;
  logic                  done_event;
  job_t                  head;
  logic                  head_ready;
  logic                  offer;
  logic                  job_load;
  logic                  clk_job;
  logic                  job_valid_q;
  logic [6:0]            job_entry_q;
  logic [9:0]            job_len_q;
  logic                  job_error_q;
  logic                  job_set_q;
  logic [3:0]            job_slot_q;
  logic [1:0]            job_turn_q;

  // Room in the ring and in the queue, worked out a cycle ahead for each size of unit
  assign room = room_q[need_entries];
  assign alloc_entry = 7'(BASE) + ring_next_q;
  assign alloc_index = write_q[3:0];

  // Advance the ring pointer, wrapping inside this lane's ring
  assign ring_sum = {1'b0, ring_next_q} + 8'(need_entries);
  assign ring_wrap = 7'((ring_sum >= 8'(RING)) ? ring_sum - 8'(RING) : ring_sum);

  // Free the oldest job's entries when the lane reports it
  // lane_done is a DIV2 pulse, so it is sampled once, on the edge that ends its DIV2 cycle.
  assign done_event = div2_edge && lane_done;
  assign done_entries = entries[free_q[3:0]];

  // Work out the next room both with and without this cycle's job, and pick by alloc last,
  // because alloc settles late in the cycle.
  assign used_kept = ring_used_q - (done_event ? 8'(done_entries) : 8'd0);
  assign used_taken = used_kept + 8'(need_entries);
  assign count_kept = write_q - free_q - 5'(done_event);

  for (genvar size = 0; size < 4; size++) begin : g_room
    assign room_kept[size] = {1'b0, used_kept} + 9'(size) <= 9'(RING) && count_kept != 5'(DEPTH);
    assign room_taken[size] = {1'b0, used_taken} + 9'(size) <= 9'(RING) && count_kept != 5'(DEPTH - 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_next_q <= 7'd0;
      ring_used_q <= 8'd0;
      write_q <= 5'd0;
      free_q <= 5'd0;
      room_q <= 4'd0;
    end else begin
      if (alloc) begin
        ring_next_q <= ring_wrap;
      end
      ring_used_q <= alloc ? used_taken : used_kept;
      write_q <= write_q + 5'(alloc);
      free_q <= free_q + 5'(done_event);
      room_q <= alloc ? room_taken : room_kept;
    end
  end

  // Store the job and count its reads
  // A unit that crosses a 4 KB line is read in two bursts.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic       entry_load;
    job_t       queue_q;
    logic [1:0] entries_q;

    assign entry_load = alloc && write_q[3:0] == 4'(index);

    rfc_icg u_gate_entry (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (clk_entry[index])
    );

    always_ff @(posedge clk_entry[index]) begin
      queue_q.entry <= alloc_entry;
      entries_q <= need_entries;
      queue_q.len <= alloc_len;
      queue_q.error <= alloc_error;
      queue_q.set <= alloc_set;
      queue_q.slot <= alloc_slot;
      queue_q.turn <= alloc_turn;
    end

    assign queue[index] = queue_q;
    assign entries[index] = entries_q;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (alloc && write_q[3:0] == 4'(index)) begin
        reads_q[index] <= alloc_error ? 2'd0 : alloc_split ? 2'd2 : 2'd1;
        read_error_q[index] <= 1'b0;
      end else if (fill && fill_index == 4'(index)) begin
        reads_q[index] <= reads_q[index] - 2'(fill_last);
        read_error_q[index] <= read_error_q[index] || fill_error;
      end
    end
  end

  // Offer the oldest job once its data is in
  // Fetch q is turn q / 2 of set q mod 2. The lane holds the job's rows until the aligner
  // has released that set as many times, so a job may leave before its set is free.
  assign head = queue[hand_q[3:0]];
  assign head_ready = hand_q != write_q && reads_q[hand_q[3:0]] == 2'd0;
  assign offer = div2_edge && (!job_valid_q || job_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid_q <= 1'b0;
      hand_q <= 5'd0;
    end else if (offer) begin
      job_valid_q <= head_ready;
      hand_q <= hand_q + 5'(head_ready);
    end
  end

  assign job_load = offer && head_ready;

  rfc_icg u_gate_job (
    .clk     (clk),
    .en      (job_load),
    .test_en (scan_en),
    .gclk    (clk_job)
  );

  always_ff @(posedge clk_job) begin
    job_entry_q <= head.entry;
    job_len_q <= head.len;
    job_error_q <= head.error || read_error_q[hand_q[3:0]];
    job_set_q <= head.set;
    job_slot_q <= head.slot;
    job_turn_q <= head.turn;
  end

  // Bank of each job
  // A lane that serves one bank only carries no bank bit, and its jobs name that bank.
  if (FIXED_BANK < 0) begin : g_bank
    logic [DEPTH-1:0] bank;
    logic             job_bank_q;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
      logic bank_q;

      always_ff @(posedge clk_entry[index]) begin
        bank_q <= alloc_bank;
      end

      assign bank[index] = bank_q;
    end

    always_ff @(posedge clk_job) begin
      job_bank_q <= bank[hand_q[3:0]];
    end

    assign job_bank = job_bank_q;
  end else begin : g_fixed_bank
    assign job_bank = 1'(FIXED_BANK);
  end

  assign job_valid = job_valid_q;
  assign job_entry = job_entry_q;
  assign job_len = job_len_q;
  assign job_error = job_error_q;
  assign job_set = job_set_q;
  assign job_slot = job_slot_q;
  assign job_turn = job_turn_q;

endmodule
