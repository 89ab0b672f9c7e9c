// Header cache write-back buffer

module rfc_hc_wbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Pushes from the action stage, victim first
  input  logic         push_victim,
  input  logic [36:0]  victim_addr,
  input  logic [63:0]  victim_data,
  input  logic         push_through,
  input  logic [36:0]  through_addr,
  input  logic [63:0]  through_data,

  // State seen by the pipeline
  input  logic         match_valid,
  input  logic [36:0]  match_addr,
  output logic         match,
  output logic [2:0]   count,
  output logic         pop,

  // Inserts that replace a header still in the buffer
  input  logic         mark_valid,
  input  logic [36:0]  mark_addr,

  // Write-back channels
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [39:0]  aw_addr,
  output logic         w_valid,
  input  logic         w_ready,
  output logic [63:0]  w_data,
  input  logic         b_valid,
  input  logic [1:0]   b_resp,
  output logic         writeback_error,
  output logic         lost,
  output logic [36:0]  lost_addr
);

  logic [3:0][36:0] addr;
  logic [3:0][63:0] data;
  logic [3:0]       valid;
  logic [3:0]       replaced;

  // Pointers carry a wrap bit so that full and empty differ
  logic [2:0] head;
  logic [2:0] aw_ptr;
  logic [2:0] w_ptr;
  logic [2:0] tail;

  logic [1:0] second;
  logic       match_now;
  logic [2:0] tail_next;
  logic       b_error;

  assign count = tail - head;
  assign pop = b_valid;
  assign b_error = b_valid && (b_resp == 2'b10 || b_resp == 2'b11);

  // Report the header that a failed B loses, unless an insert has replaced it since
  assign lost = b_error && !replaced[head[1:0]];
  assign lost_addr = addr[head[1:0]];

  assign aw_valid = aw_ptr != tail;
  assign aw_addr = {addr[aw_ptr[1:0]], 3'b000};
  assign w_valid = w_ptr != aw_ptr;
  assign w_data = data[w_ptr[1:0]];

  // Leave out the entry that B frees in this cycle.
  // A lookup parked on it would wait for a B that never comes.
  always_comb begin
    match_now = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (valid[i] && addr[i] == match_addr && !(pop && head[1:0] == 2'(i))) begin
        match_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match <= 1'b0;
    end else if (match_valid) begin
      match <= match_now;
    end
  end

  assign second = push_victim ? tail[1:0] + 2'd1 : tail[1:0];
  assign tail_next = tail + {2'd0, push_victim} + {2'd0, push_through};

  // Pointers and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      aw_ptr <= 3'd0;
      w_ptr <= 3'd0;
      tail <= 3'd0;
      valid <= 4'd0;
    end else begin
      tail <= tail_next;
      if (aw_valid && aw_ready) begin
        aw_ptr <= aw_ptr + 3'd1;
      end
      if (w_valid && w_ready) begin
        w_ptr <= w_ptr + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
        valid[head[1:0]] <= 1'b0;
      end
      if (push_victim) begin
        valid[tail[1:0]] <= 1'b1;
      end
      if (push_through) begin
        valid[second] <= 1'b1;
      end
    end
  end

  // Mark entries that a newer insert has replaced
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst) begin
        replaced[i] <= 1'b0;
      end else if ((push_victim && tail[1:0] == 2'(i)) || (push_through && second == 2'(i))) begin
        replaced[i] <= 1'b0;
      end else if (mark_valid && valid[i] && addr[i] == mark_addr) begin
        replaced[i] <= 1'b1;
      end
    end
  end

  // Entry contents
  // A write-through in the same cycle as a victim goes to the entry after it.
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        through;
    logic        entry_load;
    logic        clk_entry;
    logic [36:0] addr_q;
    logic [63:0] data_q;

    assign through = push_through && second == 2'(i);
    assign entry_load = (push_victim && tail[1:0] == 2'(i)) || through;

    rfc_icg u_gate_entry (
      .clk     (clk),
      .en      (entry_load),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      addr_q <= through ? through_addr : victim_addr;
      data_q <= through ? through_data : victim_data;
    end

    assign addr[i] = addr_q;
    assign data[i] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_error <= 1'b0;
    end else begin
      writeback_error <= b_error;
    end
  end

endmodule
