// Region tracker and burst engine

module rfc_pbuf_track (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [7:0][27:0] cfg_pay_base,
  input  logic             start_event,
  input  logic             full_event,
  input  logic [36:0]      full_addr,
  input  logic             end_event,
  input  logic [63:0]      end_header,
  input  logic [2:0]       end_fb,
  input  logic [4:0]       end_beats,
  output logic             region_room,
  output logic             tracker_empty,
  output logic             burst_valid,
  output logic [3:0]       burst_length,
  input  logic             burst_read,
  output logic             ins_valid,
  input  logic             ins_ready,
  output logic [36:0]      ins_addr,
  output logic [63:0]      ins_data,
  output logic             ins_lost,
  output logic [7:0]       pend_valid,
  output logic [7:0][36:0] pend_addr,
  output logic             pw_aw_valid,
  input  logic             pw_aw_ready,
  output logic [39:0]      pw_aw_addr,
  output logic [3:0]       pw_aw_len,
  input  logic             pw_b_valid,
  input  logic [1:0]       pw_b_resp,
  output logic             payload_write_error,
  output logic [2:0]       payload_write_error_fb,
  output logic             region_installed
);

  // Region records, allocated in port order
  logic [3:0]       alloc_q;
  logic [3:0]       head_q;
  logic [2:0]       end_slot_q;
  logic [7:0]       full_q;
  logic [7:0]       ended_q;
  logic [7:0]       done_q;
  logic [7:0]       failed_q;
  logic [7:0][36:0] addr;
  logic [7:0][63:0] header;
  logic [7:0][2:0]  fb;
  logic [7:0][4:0]  beats;

  // Burst splitting
  logic [3:0]       split_q;
  logic [4:0]       left_q;
  logic [23:0]      pointer_q;
  logic             aw_valid_q;
  logic [39:0]      aw_addr_q;
  logic [3:0]       aw_len_q;

  // Bursts in flight, with their length, region and last flag
  logic [3:0]       queue_push_q;
  logic [3:0]       queue_w_q;
  logic [3:0]       queue_b_q;
  logic [7:0][3:0]  queue_len;
  logic [7:0][2:0]  queue_region;
  logic [7:0]       queue_last;

  logic             ins_valid_q;
  logic [36:0]      ins_addr_q;
  logic [63:0]      ins_data_q;
  logic             ins_lost_q;
  logic             error_q;
  logic [2:0]       error_fb_q;
  logic             installed_q;

  logic [2:0]       full_slot;
  logic [2:0]       head_slot;
  logic [2:0]       split_slot;
  logic [2:0]       b_region;
  logic             head_used;
  logic             offer;
  logic             release_head;
  logic [3:0]       alloc_next;
  logic [3:0]       head_next;
  logic [3:0]       used_next;
  logic             split_load;
  logic             queue_full;
  logic             issue;
  logic [8:0]       to_boundary;
  logic [4:0]       burst_beats;
  logic             burst_last;
  logic [27:0]      base;
  logic             b_error;
  logic             ins_load;
  logic             clk_ins;
  logic             pointer_load;
  logic             clk_pointer;
  logic             aw_load;
  logic             clk_aw;

  assign full_slot = 3'(alloc_q - 4'd1);
  assign head_slot = head_q[2:0];
  assign split_slot = split_q[2:0];

  // Offer the oldest region once its last B response is in
  // A failed region is offered too, marked lost, and stays pending until the cache takes it.
  // The cache then answers its lookups with an error instead of an older header.
  assign head_used = head_q != alloc_q;
  assign offer = head_used && done_q[head_slot];
  assign release_head = ins_valid_q && ins_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_valid_q <= 1'b0;
    end else if (ins_valid_q) begin
      ins_valid_q <= !ins_ready;
    end else begin
      ins_valid_q <= offer;
    end
  end

  assign ins_load = !ins_valid_q;

  rfc_icg u_gate_ins (
    .clk     (clk),
    .en      (ins_load),
    .test_en (scan_en),
    .gclk    (clk_ins)
  );

  always_ff @(posedge clk_ins) begin
    ins_addr_q <= addr[head_slot];
    ins_data_q <= header[head_slot];
    ins_lost_q <= failed_q[head_slot];
  end

  // Count room for one more region after this cycle's events
  assign alloc_next = alloc_q + {3'd0, start_event};
  assign head_next = head_q + {3'd0, release_head};
  assign used_next = alloc_next - head_next;
  assign region_room = used_next != 4'd8;
  assign tracker_empty = used_next == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
      head_q <= '0;
      end_slot_q <= '0;
    end else begin
      alloc_q <= alloc_next;
      head_q <= head_next;
      if (end_event) begin
        end_slot_q <= end_slot_q + 3'd1;
      end
    end
  end

  // Fail the region on SLVERR or DECERR
  assign b_region = queue_region[queue_b_q[2:0]];
  assign b_error = pw_b_valid && (pw_b_resp == 2'b10 || pw_b_resp == 2'b11);

  // Update the record flags
  always_ff @(posedge clk) begin
    if (rst) begin
      full_q <= '0;
      ended_q <= '0;
      done_q <= '0;
      failed_q <= '0;
    end else begin
      if (release_head) begin
        full_q[head_slot] <= 1'b0;
        ended_q[head_slot] <= 1'b0;
        done_q[head_slot] <= 1'b0;
        failed_q[head_slot] <= 1'b0;
      end
      if (full_event) begin
        full_q[full_slot] <= 1'b1;
      end
      if (end_event) begin
        ended_q[end_slot_q] <= 1'b1;
      end
      if (b_error) begin
        failed_q[b_region] <= 1'b1;
      end
      if (pw_b_valid && queue_last[queue_b_q[2:0]]) begin
        done_q[b_region] <= 1'b1;
      end
    end
  end

  // Store the address and the ended record of each slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic [36:0] addr_q;
    logic [63:0] header_q;
    logic [2:0]  fb_q;
    logic [4:0]  beats_q;
    logic        addr_load;
    logic        clk_addr;
    logic        header_load;
    logic        clk_header;

    assign addr_load = full_event && full_slot == 3'(slot);

    rfc_icg u_gate_addr (
      .clk     (clk),
      .en      (addr_load),
      .test_en (scan_en),
      .gclk    (clk_addr)
    );

    always_ff @(posedge clk_addr) begin
      addr_q <= full_addr;
    end

    assign header_load = end_event && end_slot_q == 3'(slot);

    rfc_icg u_gate_header (
      .clk     (clk),
      .en      (header_load),
      .test_en (scan_en),
      .gclk    (clk_header)
    );

    always_ff @(posedge clk_header) begin
      header_q <= end_header;
      fb_q <= end_fb;
      beats_q <= end_beats;
    end

    assign addr[slot] = addr_q;
    assign header[slot] = header_q;
    assign fb[slot] = fb_q;
    assign beats[slot] = beats_q;
  end

  // Split each ended region into bursts of at most 16 beats within 4 KB
  assign split_load = left_q == 5'd0 && split_q != alloc_q && ended_q[split_slot];
  assign queue_full = queue_push_q - queue_b_q == 4'd8;
  assign issue = left_q != 5'd0 && !queue_full && (!aw_valid_q || pw_aw_ready);
  assign to_boundary = 9'd256 - {1'd0, pointer_q[7:0]};

  always_comb begin
    burst_beats = left_q;
    if (burst_beats > 5'd16) begin
      burst_beats = 5'd16;
    end
    if ({4'd0, burst_beats} > to_boundary) begin
      burst_beats = to_boundary[4:0];
    end
  end

  assign burst_last = burst_beats == left_q;
  assign base = cfg_pay_base[fb[split_slot]];

  always_ff @(posedge clk) begin
    if (rst) begin
      split_q <= '0;
      left_q <= '0;
      aw_valid_q <= 1'b0;
    end else begin
      if (split_load) begin
        left_q <= beats[split_slot];
      end else if (issue) begin
        left_q <= left_q - burst_beats;
        if (burst_last) begin
          split_q <= split_q + 4'd1;
        end
      end
      if (issue) begin
        aw_valid_q <= 1'b1;
      end else if (pw_aw_ready) begin
        aw_valid_q <= 1'b0;
      end
    end
  end

  assign pointer_load = split_load || issue;

  rfc_icg u_gate_pointer (
    .clk     (clk),
    .en      (pointer_load),
    .test_en (scan_en),
    .gclk    (clk_pointer)
  );

  always_ff @(posedge clk_pointer) begin
    if (split_load) begin
      pointer_q <= header[split_slot][23:0];
    end else begin
      pointer_q <= pointer_q + {19'd0, burst_beats};
    end
  end

  assign aw_load = issue;

  rfc_icg u_gate_aw (
    .clk     (clk),
    .en      (aw_load),
    .test_en (scan_en),
    .gclk    (clk_aw)
  );

  always_ff @(posedge clk_aw) begin
    aw_addr_q <= {base + {12'd0, pointer_q[23:8]}, pointer_q[7:0], 4'd0};
    aw_len_q <= 4'(burst_beats - 5'd1);
  end

  // Queue the bursts for W and B
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_push_q <= '0;
      queue_w_q <= '0;
      queue_b_q <= '0;
    end else begin
      if (issue) begin
        queue_push_q <= queue_push_q + 4'd1;
      end
      if (burst_read) begin
        queue_w_q <= queue_w_q + 4'd1;
      end
      if (pw_b_valid) begin
        queue_b_q <= queue_b_q + 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_queue
    logic [3:0] queue_len_q;
    logic [2:0] queue_region_q;
    logic       queue_last_q;
    logic       queue_load;
    logic       clk_queue;

    assign queue_load = issue && queue_push_q[2:0] == 3'(entry);

    rfc_icg u_gate_queue (
      .clk     (clk),
      .en      (queue_load),
      .test_en (scan_en),
      .gclk    (clk_queue)
    );

    always_ff @(posedge clk_queue) begin
      queue_len_q <= 4'(burst_beats - 5'd1);
      queue_region_q <= split_slot;
      queue_last_q <= burst_last;
    end

    assign queue_len[entry] = queue_len_q;
    assign queue_region[entry] = queue_region_q;
    assign queue_last[entry] = queue_last_q;
  end

  assign burst_valid = queue_w_q != queue_push_q;
  assign burst_length = queue_len[queue_w_q[2:0]];

  // Pulse error and install events for the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
      installed_q <= 1'b0;
    end else begin
      error_q <= b_error;
      installed_q <= ins_valid_q && ins_ready && !ins_lost_q;
    end
  end

  always_ff @(posedge clk) begin
    if (b_error) begin
      error_fb_q <= fb[b_region];
    end
  end

  assign ins_valid = ins_valid_q;
  assign ins_addr = ins_addr_q;
  assign ins_data = ins_data_q;
  assign ins_lost = ins_lost_q;
  assign pend_valid = full_q;
  assign pend_addr = addr;
  assign pw_aw_valid = aw_valid_q;
  assign pw_aw_addr = aw_addr_q;
  assign pw_aw_len = aw_len_q;
  assign payload_write_error = error_q;
  assign payload_write_error_fb = error_fb_q;
  assign region_installed = installed_q;

endmodule
