// Payload buffer

module rfc_pbuf (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic             cfg_comp_en,
  input  logic             init_busy,
  input  logic [7:0][27:0] cfg_pay_base,
  input  logic [1:0]       beat_count,
  input  logic [255:0]     beat_data,
  input  logic             region_start,
  input  logic             region_full,
  input  logic [36:0]      region_header_addr,
  input  logic             region_end,
  input  logic [63:0]      region_header,
  input  logic [2:0]       region_fb,
  input  logic [4:0]       region_beats,
  output logic             accept_rows,
  output logic             accept_region,
  output logic             buffer_idle,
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
  output logic             pw_w_valid,
  input  logic             pw_w_ready,
  output logic [127:0]     pw_w_data,
  output logic             pw_w_last,
  input  logic             pw_b_valid,
  input  logic [1:0]       pw_b_resp,
  output logic             payload_write_error,
  output logic [2:0]       payload_write_error_fb,
  output logic             region_installed
);

  // Reserve four raw units of five beats for each region
  localparam logic [7:0] REGION_BEATS_MAX = 8'd20;

  logic              second_pending_q;
  logic [127:0]      second_beat_q;
  logic [6:0]        write_ptr_q;
  logic [6:0]        read_ptr_q;
  logic [7:0]        space_q;
  logic [3:0]        read_beat_q;
  logic              landing_q;
  logic              landing_last_q;
  logic [1:0]        out_count_q;
  logic              accept_rows_q;
  logic              accept_region_q;
  logic              idle_q;

  logic              capture;
  logic              start_event;
  logic              full_event;
  logic              end_event;
  logic              write_first;
  logic              ram_write;
  logic              ram_read;
  logic              ram_ce;
  logic [6:0]        ram_addr;
  logic [127:0]      ram_wdata;
  logic [127:0]      ram_rdata;
  logic [7:0]        space_next;
  logic              region_room;
  logic              tracker_empty;
  logic              burst_valid;
  logic [3:0]        burst_length;
  logic              read_last;
  logic              burst_read;
  logic [1:0]        occupancy;
  logic              pop;
  logic              run;
  logic [1:0]        landing_entry;
  logic [2:0][127:0] out_data;
  logic [2:0]        out_last;
  logic              second_beat_load;
  logic              clk_second_beat;

  // Take compressor outputs only in the CLK cycle that ends on a DIV4 edge
  assign capture = phase == 2'd3;
  assign start_event = capture && region_start;
  assign full_event = capture && region_full;
  assign end_event = capture && region_end;

  // Write the first beat of a pair at capture and the second one cycle later
  assign write_first = capture && beat_count != 2'd0;
  assign ram_write = write_first || second_pending_q;
  assign ram_read = !ram_write && burst_valid && occupancy != 2'd3;
  assign ram_ce = ram_write || ram_read;
  assign ram_addr = ram_write ? write_ptr_q : read_ptr_q;
  assign ram_wdata = second_pending_q ? second_beat_q : beat_data[127:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending_q <= 1'b0;
    end else begin
      second_pending_q <= capture && beat_count == 2'd2;
    end
  end

  assign second_beat_load = capture;

  rfc_icg u_gate_second_beat (
    .clk     (clk),
    .en      (second_beat_load),
    .test_en (scan_en),
    .gclk    (clk_second_beat)
  );

  always_ff @(posedge clk_second_beat) begin
    second_beat_q <= beat_data[255:128];
  end

  // Keep the beat FIFO in two macros, low half in u_ram_low
  rfc_ram_128x64 u_ram_low (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata[63:0]),
    .rdata   (ram_rdata[63:0])
  );

  rfc_ram_128x64 u_ram_high (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata[127:64]),
    .rdata   (ram_rdata[127:64])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (ram_write) begin
        write_ptr_q <= write_ptr_q + 7'd1;
      end
      if (ram_read) begin
        read_ptr_q <= read_ptr_q + 7'd1;
      end
    end
  end

  // Count free beats less the reservation of the region being received
  always_comb begin
    space_next = space_q + {7'd0, ram_read};
    if (start_event) begin
      space_next = space_next - REGION_BEATS_MAX;
    end
    if (end_event) begin
      space_next = space_next + REGION_BEATS_MAX - {3'd0, region_beats};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      space_q <= 8'd128;
    end else begin
      space_q <= space_next;
    end
  end

  // Admit rows and regions, changing only at DIV4 edges
  assign run = cfg_comp_en && !init_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_rows_q <= 1'b0;
      accept_region_q <= 1'b0;
      idle_q <= 1'b0;
    end else if (capture) begin
      accept_rows_q <= run;
      accept_region_q <= run && space_next >= REGION_BEATS_MAX && region_room;
      idle_q <= tracker_empty;
    end
  end

  // Read bursts out in order, marking the last beat of each
  assign read_last = read_beat_q == burst_length;
  assign burst_read = ram_read && read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat_q <= '0;
      landing_q <= 1'b0;
    end else begin
      if (ram_read) begin
        read_beat_q <= read_last ? 4'd0 : read_beat_q + 4'd1;
      end
      landing_q <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read) begin
      landing_last_q <= read_last;
    end
  end

  // Buffer three beats for the W channel
  // A read is issued only when its beat has a free entry without counting this cycle's W transfer,
  // so the macro's read enable never waits on pw_w_ready.
  assign occupancy = out_count_q + {1'd0, landing_q};
  assign pop = pw_w_valid && pw_w_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count_q <= '0;
    end else begin
      out_count_q <= out_count_q + {1'd0, landing_q} - {1'd0, pop};
    end
  end

  // Shift the entries on a pop and land the read beat behind the last one kept
  assign landing_entry = out_count_q - {1'd0, pop};

  for (genvar k = 0; k < 3; k++) begin : g_out
    logic [127:0] out_data_q;
    logic         out_last_q;
    logic         out_entry_load;
    logic         clk_out_entry;

    assign out_entry_load = (pop && k < 2) || (landing_q && landing_entry == 2'(k));

    rfc_icg u_gate_out_entry (
      .clk     (clk),
      .en      (out_entry_load),
      .test_en (scan_en),
      .gclk    (clk_out_entry)
    );

    // Load the last entry only from the macro, because no entry shifts into it
    if (k < 2) begin : g_shift
      always_ff @(posedge clk_out_entry) begin
        if (landing_q && landing_entry == 2'(k)) begin
          out_data_q <= ram_rdata;
          out_last_q <= landing_last_q;
        end else begin
          out_data_q <= out_data[k + 1];
          out_last_q <= out_last[k + 1];
        end
      end
    end else begin : g_land
      always_ff @(posedge clk_out_entry) begin
        out_data_q <= ram_rdata;
        out_last_q <= landing_last_q;
      end
    end

    assign out_data[k] = out_data_q;
    assign out_last[k] = out_last_q;
  end

  assign pw_w_valid = out_count_q != 2'd0;
  assign pw_w_data = out_data[0];
  assign pw_w_last = out_last[0];

  rfc_pbuf_track u_track (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .cfg_pay_base           (cfg_pay_base),
    .start_event            (start_event),
    .full_event             (full_event),
    .full_addr              (region_header_addr),
    .end_event              (end_event),
    .end_header             (region_header),
    .end_fb                 (region_fb),
    .end_beats              (region_beats),
    .region_room            (region_room),
    .tracker_empty          (tracker_empty),
    .burst_valid            (burst_valid),
    .burst_length           (burst_length),
    .burst_read             (burst_read),
    .ins_valid              (ins_valid),
    .ins_ready              (ins_ready),
    .ins_addr               (ins_addr),
    .ins_data               (ins_data),
    .ins_lost               (ins_lost),
    .pend_valid             (pend_valid),
    .pend_addr              (pend_addr),
    .pw_aw_valid            (pw_aw_valid),
    .pw_aw_ready            (pw_aw_ready),
    .pw_aw_addr             (pw_aw_addr),
    .pw_aw_len              (pw_aw_len),
    .pw_b_valid             (pw_b_valid),
    .pw_b_resp              (pw_b_resp),
    .payload_write_error    (payload_write_error),
    .payload_write_error_fb (payload_write_error_fb),
    .region_installed       (region_installed)
  );

  assign accept_rows = accept_rows_q;
  assign accept_region = accept_region_q;
  assign buffer_idle = idle_q;

endmodule
