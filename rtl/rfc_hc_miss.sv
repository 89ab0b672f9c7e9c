// Header cache miss entries

module rfc_hc_miss (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Issue stage
  output logic         ready_any,
  output logic [2:0]   ready_index,
  output logic         replay_any,
  output logic [2:0]   replay_index,
  output logic [3:0]   free_count,
  input  logic [2:0]   pick_index,
  output logic [36:0]  pick_addr,
  output logic [3:0]   pick_id,
  output logic [63:0]  pick_data,
  output logic         pick_error,
  input  logic         take_valid,
  input  logic [2:0]   take_index,
  input  logic         taking_replay,

  // Compare stage
  input  logic         compare_valid,
  input  logic [36:0]  compare_addr,

  // Action stage
  input  logic [36:0]  action_addr,
  output logic         live_match,
  output logic [3:0]   live_id,
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_id,
  input  logic         resolve_valid,
  input  logic [2:0]   resolve_index,
  input  logic         wb_match,
  input  logic         free_valid,
  input  logic [2:0]   free_index,
  input  logic         supersede,
  input  logic         wb_pop,

  // Fill requests and responses
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [39:0]  ar_addr,
  output logic [2:0]   ar_id,
  input  logic         r_valid,
  input  logic [2:0]   r_id,
  input  logic [63:0]  r_data,
  input  logic [1:0]   r_resp,
  output logic         read_error
);

  localparam logic [3:0] FREE      = 4'd0;
  localparam logic [3:0] WAIT_AR   = 4'd1;
  localparam logic [3:0] WAIT_R    = 4'd2;
  localparam logic [3:0] READY     = 4'd3;
  localparam logic [3:0] FILL      = 4'd4;
  localparam logic [3:0] PARK_MISS = 4'd5;
  localparam logic [3:0] PARK_WB   = 4'd6;
  localparam logic [3:0] REPLAY    = 4'd7;
  localparam logic [3:0] RETRY     = 4'd8;

  logic [7:0][3:0]  state;
  logic [7:0][36:0] addr;
  logic [7:0][3:0]  id;
  logic [7:0][2:0]  wait_index;
  logic [7:0][63:0] data;
  logic [7:0]       drop;
  logic [7:0]       error;
  logic [7:0]       is_ready;
  logic [7:0]       is_replay;

  logic [7:0][3:0]  state_next;
  logic [7:0][2:0]  wait_next;
  logic [7:0]       drop_next;

  logic [7:0]       fill_write;
  logic [2:0]       free_index_first;
  logic             wait_ar_any;
  logic [2:0]       wait_ar_index;
  logic             ar_load;
  logic             clk_ar;
  logic [3:0]       resolved_state;
  logic             wake_valid;
  logic [2:0]       wake_index;
  logic             r_error;
  logic [2:0]       live_index;
  logic             compare_match;
  logic [2:0]       compare_index;
  logic [2:0]       new_index;
  logic             new_primary;

  // Find the first entry in each state of interest
  always_comb begin
    ready_any = 1'b0;
    ready_index = 3'd0;
    replay_any = 1'b0;
    replay_index = 3'd0;
    free_index_first = 3'd0;
    wait_ar_any = 1'b0;
    wait_ar_index = 3'd0;
    free_count = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (is_ready[i]) begin
        ready_any = 1'b1;
        ready_index = 3'(i);
      end
      if (is_replay[i] && !(taking_replay && take_index == 3'(i))) begin
        replay_any = 1'b1;
        replay_index = 3'(i);
      end
      if (state[i] == FREE) begin
        free_index_first = 3'(i);
      end
      if (state[i] == WAIT_AR) begin
        wait_ar_any = 1'b1;
        wait_ar_index = 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      free_count = free_count + {3'd0, state[i] == FREE};
    end
  end

  assign pick_addr = addr[pick_index];
  assign pick_id = id[pick_index];
  assign pick_data = data[pick_index];
  assign pick_error = error[pick_index];

  // Match the live fill of the compare stage's header
  always_comb begin
    compare_match = 1'b0;
    compare_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if ((state[i] == WAIT_AR || state[i] == WAIT_R || state[i] == READY || state[i] == FILL)
          && !drop[i] && addr[i] == compare_addr) begin
        compare_match = 1'b1;
        compare_index = 3'(i);
      end
    end

    // Take the fill that the action stage opens in this cycle
    if (new_primary && action_addr == compare_addr) begin
      compare_match = 1'b1;
      compare_index = new_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_match <= 1'b0;
    end else if (compare_valid) begin
      live_match <= compare_match;
    end
    if (compare_valid) begin
      live_index <= compare_index;
    end
  end

  assign live_id = id[live_index];

  // Resolve a miss
  always_comb begin
    if (live_match) begin
      resolved_state = PARK_MISS;
    end else if (wb_match) begin
      resolved_state = PARK_WB;
    end else begin
      resolved_state = WAIT_AR;
    end
  end

  assign new_index = alloc_valid ? free_index_first : resolve_index;
  assign new_primary = (alloc_valid || resolve_valid) && resolved_state == WAIT_AR;
  assign wake_valid = free_valid || (supersede && live_match);
  assign wake_index = free_valid ? free_index : live_index;
  assign ar_load = wait_ar_any && (!ar_valid || ar_ready);
  assign r_error = r_resp == 2'b10 || r_resp == 2'b11;

  // Next state of every entry
  always_comb begin
    state_next = state;
    wait_next = wait_index;
    drop_next = drop;
    fill_write = 8'd0;
    for (int i = 0; i < 8; i++) begin

      // Mark the fill or replay that the compare stage holds
      if (take_valid && take_index == 3'(i)) begin
        state_next[i] = (state[i] == READY) ? FILL : RETRY;
      end

      // New lookup that missed
      if (alloc_valid && free_index_first == 3'(i)) begin
        state_next[i] = resolved_state;
        wait_next[i] = live_index;
        drop_next[i] = 1'b0;
      end

      // Replay that missed again
      if (resolve_valid && resolve_index == 3'(i)) begin
        state_next[i] = resolved_state;
        wait_next[i] = live_index;
      end

      if (free_valid && free_index == 3'(i)) begin
        state_next[i] = FREE;
      end

      // Insert answers the lookup and drops the fill
      if (supersede && live_match && live_index == 3'(i)) begin
        if (state[i] == READY || (r_valid && r_id == 3'(i))) begin
          state_next[i] = FREE;
        end else begin
          drop_next[i] = 1'b1;
        end
      end

      if (wake_valid && state[i] == PARK_MISS && wait_index[i] == wake_index) begin
        state_next[i] = REPLAY;
      end

      if (ar_load && wait_ar_index == 3'(i)) begin
        state_next[i] = WAIT_R;
      end

      // Fill response
      if (r_valid && r_id == 3'(i) && state[i] == WAIT_R) begin
        if (drop[i]) begin
          state_next[i] = FREE;
          drop_next[i] = 1'b0;
        end else if (!(supersede && live_match && live_index == 3'(i))) begin
          state_next[i] = READY;
          fill_write[i] = 1'b1;
        end
      end

      if (state_next[i] == FREE) begin
        drop_next[i] = 1'b0;
      end

      // Wake on a B response, even an entry parked in this cycle
      if (wb_pop && state_next[i] == PARK_WB) begin
        state_next[i] = REPLAY;
      end
    end
  end

  // Keep READY and REPLAY decoded, to shorten the issue stage's pick
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      drop <= '0;
      is_ready <= '0;
      is_replay <= '0;
    end else begin
      state <= state_next;
      drop <= drop_next;
      for (int i = 0; i < 8; i++) begin
        is_ready[i] <= state_next[i] == READY;
        is_replay[i] <= state_next[i] == REPLAY;
      end
    end
    wait_index <= wait_next;
  end

  // Entry address and ID, written by a new miss
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_load;
    logic        clk_entry;
    logic [36:0] addr_q;
    logic [3:0]  id_q;
    logic        data_load;
    logic        clk_data;
    logic [63:0] data_q;
    logic        error_q;

    assign entry_load = alloc_valid && free_index_first == 3'(i);

    rfc_icg u_gate_entry (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      addr_q <= action_addr;
      id_q <= alloc_id;
    end

    assign addr[i] = addr_q;
    assign id[i] = id_q;

    // Fill data
    assign data_load = fill_write[i];

    rfc_icg u_gate_data (
      .clk     (clk),
      .en      (data_load),
      .test_en (scan_en),
      .gclk    (clk_data)
    );

    always_ff @(posedge clk_data) begin
      data_q <= r_error ? 64'd0 : r_data;
      error_q <= r_error;
    end

    assign data[i] = data_q;
    assign error[i] = error_q;
  end

  // AR register, held until taken
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  rfc_icg u_gate_ar (
    .clk     (clk),
    .en      (ar_load),
    .test_en (scan_en),
    .gclk    (clk_ar)
  );

  always_ff @(posedge clk_ar) begin
    ar_id <= wait_ar_index;
    ar_addr <= {addr[wait_ar_index], 3'b000};
  end

  // Flag every failed fill, dropped or not
  always_ff @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
    end else begin
      read_error <= r_valid && r_error;
    end
  end

endmodule
