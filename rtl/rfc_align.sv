// Aligner

module rfc_align #(
  parameter int  LANES = 2,
  localparam int BANKS = (LANES > 2) ? LANES : 2,
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      fd_valid,
  output logic                      fd_ready,
  input  logic                      fd_set,
  input  logic [13:0]               fd_x,
  input  logic [13:0]               fd_y,
  input  logic [4:0]                fd_width,
  input  logic [4:0]                fd_height,
  input  logic                      fd_plane,
  input  logic [7:0]                fd_tag,
  input  logic [9:0]                fd_ux0,
  input  logic [11:0]               fd_uy0,
  input  logic [1:0]                fd_ucols,
  input  logic [2:0]                fd_urows,
  input  logic [13:0]               fd_frame_w,
  input  logic [13:0]               fd_frame_h,
  input  logic                      fd_error,

  input  logic [LANES-1:0]          lane_done,
  input  logic [LANES-1:0]          lane_done_set,
  input  logic [LANES-1:0]          lane_done_error,

  output logic                      ls_rd_set,
  output logic [BANKS-1:0]          ls_rd_en,
  output logic [BANKS-1:0][5:0]     ls_rd_row,
  input  logic [BANKS-1:0][159:0]   ls_rd_data,

  output logic                      fetch_rsp_valid,
  input  logic                      fetch_rsp_ready,
  output logic [255:0]              fetch_rsp_data,
  output logic                      fetch_rsp_last,
  output logic [7:0]                fetch_rsp_tag,
  output logic                      fetch_rsp_error,

  output logic [1:0]                set_free,
  output logic                      fetch_done,
  output logic                      align_idle
);

  typedef struct packed {
    logic                 set;
    logic [13:0]          x;
    logic [13:0]          y;
    logic [4:0]           width;
    logic [4:0]           height;
    logic                 plane;
    logic [7:0]           tag;
    logic [1:0]           ux0;
    logic [2:0]           uy0;
    logic [1:0]           ucols;
    logic [4:0]           units;
    logic [BANK_BITS-1:0] bank_base;
    logic [13:0]          frame_w;
    logic [13:0]          frame_h;
    logic                 error;
  } descriptor_t;

  typedef struct packed {
    logic [15:0][9:0] samples;
    logic             last;
    logic [7:0]       tag;
    logic             error;
  } beat_t;

  // Build the slot table, indexed by unit columns, unit row and unit column
  // A unit's slot is its rank among the walk's units of its bank in row-major order.
  function automatic logic [511:0] slot_table();
    logic [511:0] table_bits;
    table_bits = '0;
    for (int columns = 1; columns < 4; columns++) begin
      for (int row = 0; row < 8; row++) begin
        for (int column = 0; column < 4; column++) begin
          int rank;
          rank = 0;
          for (int before_row = 0; before_row <= row; before_row++) begin
            for (int before_column = 0; before_column < columns; before_column++) begin
              if ((before_row < row || before_column < column)
                  && (before_row + before_column) % BANKS == (row + column) % BANKS) begin
                rank = rank + 1;
              end
            end
          end
          table_bits[4 * (32 * columns + 4 * row + column) +: 4] = 4'(rank);
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [511:0] SLOT_TABLE = slot_table();

  // Reduce a unit coordinate sum to a bank
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [12:0] value);
    logic [1:0] remainder;
    remainder = 2'd0;
    for (int bit_index = 12; bit_index >= 0; bit_index--) begin
      remainder = 2'((3'(remainder) * 3'd2 + 3'(value[bit_index])) % 3'(BANKS));
    end
    return BANK_BITS'(remainder);
  endfunction

  descriptor_t          incoming;
  descriptor_t          queue_head_q;
  descriptor_t          queue_second_q;
  logic [1:0]           queue_count_q;
  logic [1:0]           queue_count_next;
  logic                 push;
  logic                 push_slot;
  logic                 pop;
  logic                 queue_head_load;
  logic                 queue_second_load;
  logic                 clk_queue_head;
  logic                 clk_queue_second;
  logic [1:0]           busy_q;

  logic [1:0][4:0]      reported_q;
  logic [1:0]           unit_error_q;
  logic [1:0][1:0]      reported_now;
  logic [1:0]           unit_error_now;

  logic                 started_q;
  logic [4:0]           beat_row_q;
  logic                 beat_half_q;
  logic                 fetch_error_q;
  logic                 two_beats;
  logic                 last_beat;
  logic                 can_generate;
  logic                 generate_beat;
  logic                 start;
  logic                 beat_error;

  logic [2:0]           unit_row;
  logic [1:0]           unit_left;
  logic [1:0]           unit_right;
  logic [1:0]           line;
  logic [3:0]           offset;
  logic [4:0]           valid_count;
  logic [4:0]           left_count;
  logic [4:0]           right_start;

  logic                 address_valid_q;
  logic [2:0]           address_unit_row_q;
  logic [1:0]           address_unit_left_q;
  logic [1:0]           address_unit_right_q;
  logic [1:0]           address_line_q;
  logic [3:0]           address_offset_q;
  logic [4:0]           address_valid_count_q;
  logic [4:0]           address_left_count_q;
  logic [4:0]           address_right_start_q;
  logic                 address_chroma_q;
  logic [1:0]           address_ucols_q;
  logic [BANK_BITS-1:0] address_bank_base_q;
  logic                 address_set_q;
  logic                 address_last_q;
  logic [7:0]           address_tag_q;
  logic                 address_error_q;
  logic                 address_load;
  logic                 clk_address;

  logic [3:0]           slot_left;
  logic [3:0]           slot_right;
  logic [BANK_BITS-1:0] bank_left;
  logic [BANK_BITS-1:0] bank_right;
  logic [2:0]           occupancy;
  logic                 drain;
  logic                 room;
  logic                 issue;

  logic                 select_valid_q;
  logic [BANK_BITS-1:0] select_bank_left_q;
  logic [BANK_BITS-1:0] select_bank_right_q;
  logic [3:0]           select_offset_q;
  logic [4:0]           select_valid_count_q;
  logic [4:0]           select_left_count_q;
  logic [4:0]           select_right_start_q;
  logic                 select_chroma_q;
  logic                 select_last_q;
  logic [7:0]           select_tag_q;
  logic                 select_error_q;
  logic                 select_load;
  logic                 clk_select;
  logic [15:0][9:0]     select_samples;

  beat_t                select_beat;
  logic                 out_valid_q;
  beat_t                out_q;
  logic [1:0]           skid_count_q;
  beat_t [1:0]          skid_q;
  logic                 skid_pop;
  logic                 skid_push;
  logic                 out_load;
  logic                 release_set;
  logic                 fetch_end;
  logic                 idle_q;

  // Take descriptors in order
  // Only the low bits of the first unit's column and row are kept, because the beat geometry
  // needs them modulo 4 and 8. The bank of the first unit is found here from the whole values.
  always_comb begin
    incoming.set = fd_set;
    incoming.x = fd_x;
    incoming.y = fd_y;
    incoming.width = fd_width;
    incoming.height = fd_height;
    incoming.plane = fd_plane;
    incoming.tag = fd_tag;
    incoming.ux0 = fd_ux0[1:0];
    incoming.uy0 = fd_uy0[2:0];
    incoming.ucols = fd_ucols;
    incoming.units = 5'(fd_ucols * fd_urows);
    incoming.bank_base = bank_of(13'(fd_ux0) + 13'(fd_uy0));
    incoming.frame_w = fd_frame_w;
    incoming.frame_h = fd_frame_h;
    incoming.error = fd_error;
  end

  assign push = fd_valid && fd_ready;
  assign push_slot = queue_count_q[1] || (queue_count_q[0] && !pop);
  assign queue_count_next = queue_count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= 2'd0;
      fd_ready <= 1'b0;
    end else begin
      queue_count_q <= queue_count_next;
      fd_ready <= queue_count_next != 2'd2;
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

  // Mark a set busy from its descriptor to its last line store read
  // The set is shown free in the cycle of that read, so the lanes write it from the next
  // cycle on while the last beats are still on their way to the port.
  assign release_set = issue && address_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (push && fd_set == 1'(set)) begin
          busy_q[set] <= 1'b1;
        end else if (release_set && address_set_q == 1'(set)) begin
          busy_q[set] <= 1'b0;
        end
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_free
    assign set_free[set] = !busy_q[set] || (release_set && address_set_q == 1'(set));
  end

  // Count the units that the lanes report into each set
  always_comb begin
    reported_now = '0;
    unit_error_now = '0;
    for (int set = 0; set < 2; set++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_done[lane] && lane_done_set[lane] == 1'(set)) begin
          reported_now[set] = reported_now[set] + 2'd1;
          unit_error_now[set] = unit_error_now[set] || lane_done_error[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reported_q <= '0;
      unit_error_q <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (start && queue_head_q.set == 1'(set)) begin
          reported_q[set] <= 5'd0;
          unit_error_q[set] <= 1'b0;
        end else begin
          reported_q[set] <= reported_q[set] + 5'(reported_now[set]);
          unit_error_q[set] <= unit_error_q[set] || unit_error_now[set];
        end
      end
    end
  end

  // Start a fetch once every unit is in, and step through its beats
  // The reports of this cycle count, so the first read follows the last row's write at once.
  assign two_beats = queue_head_q.width > 5'd16;
  assign last_beat = beat_row_q == queue_head_q.height - 5'd1 && beat_half_q == two_beats;
  assign can_generate = queue_count_q != 2'd0
                     && (started_q || reported_q[queue_head_q.set] + 5'(reported_now[queue_head_q.set]) == queue_head_q.units);
  assign generate_beat = can_generate && (!address_valid_q || issue);
  assign start = generate_beat && !started_q;
  assign pop = generate_beat && last_beat;
  assign beat_error = started_q ? fetch_error_q
                              : queue_head_q.error || unit_error_q[queue_head_q.set] || unit_error_now[queue_head_q.set];

  always_ff @(posedge clk) begin
    if (rst) begin
      started_q <= 1'b0;
      beat_row_q <= 5'd0;
      beat_half_q <= 1'b0;
    end else if (generate_beat) begin
      if (last_beat) begin
        started_q <= 1'b0;
        beat_row_q <= 5'd0;
        beat_half_q <= 1'b0;
      end else begin
        started_q <= 1'b1;
        if (beat_half_q == two_beats) begin
          beat_row_q <= beat_row_q + 5'd1;
          beat_half_q <= 1'b0;
        end else begin
          beat_half_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_error_q <= beat_error;
    end
  end

  rfc_align_beat u_beat (
    .x            (queue_head_q.x),
    .y            (queue_head_q.y),
    .width        (queue_head_q.width),
    .unit_x0      (queue_head_q.ux0),
    .unit_y0      (queue_head_q.uy0),
    .frame_width  (queue_head_q.frame_w),
    .frame_height (queue_head_q.frame_h),
    .row          (beat_row_q),
    .beat         (beat_half_q),
    .unit_row     (unit_row),
    .unit_left    (unit_left),
    .unit_right   (unit_right),
    .line         (line),
    .offset       (offset),
    .valid_count  (valid_count),
    .left_count   (left_count),
    .right_start  (right_start)
  );

  // Address stage
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid_q <= 1'b0;
    end else if (generate_beat || issue) begin
      address_valid_q <= generate_beat;
    end
  end

  assign address_load = generate_beat;

  rfc_icg u_gate_address (
    .clk     (clk),
    .en      (address_load),
    .test_en (scan_en),
    .gclk    (clk_address)
  );

  always_ff @(posedge clk_address) begin
    address_unit_row_q <= unit_row;
    address_unit_left_q <= unit_left;
    address_unit_right_q <= unit_right;
    address_line_q <= line;
    address_offset_q <= offset;
    address_valid_count_q <= valid_count;
    address_left_count_q <= left_count;
    address_right_start_q <= right_start;
    address_chroma_q <= queue_head_q.plane;
    address_ucols_q <= queue_head_q.ucols;
    address_bank_base_q <= queue_head_q.bank_base;
    address_set_q <= queue_head_q.set;
    address_last_q <= last_beat;
    address_tag_q <= queue_head_q.tag;
    address_error_q <= beat_error;
  end

  // Find the banks and rows of the beat's one or two units
  assign slot_left = SLOT_TABLE[4 * {address_ucols_q, address_unit_row_q, address_unit_left_q} +: 4];
  assign slot_right = SLOT_TABLE[4 * {address_ucols_q, address_unit_row_q, address_unit_right_q} +: 4];
  assign bank_left = bank_of(13'(address_bank_base_q) + 13'(address_unit_row_q) + 13'(address_unit_left_q));
  assign bank_right = bank_of(13'(address_bank_base_q) + 13'(address_unit_row_q) + 13'(address_unit_right_q));

  // Read only when the beat is sure of a place at the output
  // The read data is valid for one cycle only, so a read waits until the output register
  // and the two skid entries can take the beat even if the codec stalls. The rule leaves
  // out fetch_rsp_ready, so that the read and the set release are known early in the cycle.
  assign drain = out_valid_q && fetch_rsp_ready;
  assign occupancy = 3'(out_valid_q) + 3'(skid_count_q) + 3'(select_valid_q);
  assign room = occupancy < 3'd3;
  assign issue = address_valid_q && room;

  assign ls_rd_set = address_set_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_read
    assign ls_rd_en[bank] = issue && (bank_left == bank || bank_right == bank);
    assign ls_rd_row[bank] = (bank_left == bank) ? {slot_left, address_line_q} : {slot_right, address_line_q};
  end

  // Select stage
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= issue;
    end
  end

  assign select_load = issue;

  rfc_icg u_gate_select (
    .clk     (clk),
    .en      (select_load),
    .test_en (scan_en),
    .gclk    (clk_select)
  );

  always_ff @(posedge clk_select) begin
    select_bank_left_q <= bank_left;
    select_bank_right_q <= bank_right;
    select_offset_q <= address_offset_q;
    select_valid_count_q <= address_valid_count_q;
    select_left_count_q <= address_left_count_q;
    select_right_start_q <= address_right_start_q;
    select_chroma_q <= address_chroma_q;
    select_last_q <= address_last_q;
    select_tag_q <= address_tag_q;
    select_error_q <= address_error_q;
  end

  rfc_align_select u_select (
    .left        (ls_rd_data[select_bank_left_q]),
    .right       (ls_rd_data[select_bank_right_q]),
    .offset      (select_offset_q),
    .valid_count (select_valid_count_q),
    .left_count  (select_left_count_q),
    .right_start (select_right_start_q),
    .chroma      (select_chroma_q),
    .samples     (select_samples)
  );

  // Output register and skid entries, oldest beat first
  // The last and error flags are reset, so that no control output is unknown after reset.
  always_comb begin
    select_beat.samples = select_samples;
    select_beat.last = select_last_q;
    select_beat.tag = select_tag_q;
    select_beat.error = select_error_q;
  end

  assign out_load = !out_valid_q || drain;
  assign skid_pop = out_load && skid_count_q != 2'd0;
  assign skid_push = select_valid_q && !(out_load && skid_count_q == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_q.last <= 1'b0;
      out_q.error <= 1'b0;
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_q + 2'(skid_push) - 2'(skid_pop);
      if (out_load) begin
        out_valid_q <= skid_count_q != 2'd0 || select_valid_q;
        if (skid_count_q != 2'd0) begin
          out_q.last <= skid_q[0].last;
          out_q.error <= skid_q[0].error;
        end else if (select_valid_q) begin
          out_q.last <= select_last_q;
          out_q.error <= select_error_q;
        end
      end
    end
  end

  // No clock gate, because the load follows fetch_rsp_ready from the port in the same cycle
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_count_q != 2'd0) begin
        out_q.samples <= skid_q[0].samples;
        out_q.tag <= skid_q[0].tag;
      end else if (select_valid_q) begin
        out_q.samples <= select_samples;
        out_q.tag <= select_tag_q;
      end
    end
  end

  // No clock gate, because the loads follow fetch_rsp_ready from the port in the same cycle
  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_q[0] <= skid_q[1];
    end
    if (skid_push) begin
      skid_q[skid_count_q - 2'(skid_pop)] <= select_beat;
    end
  end

  assign fetch_rsp_valid = out_valid_q;
  assign fetch_rsp_last = out_q.last;
  assign fetch_rsp_tag = out_q.tag;
  assign fetch_rsp_error = out_q.error;

  for (genvar sample = 0; sample < 16; sample++) begin : g_container
    assign fetch_rsp_data[16 * sample +: 16] = {6'd0, out_q.samples[sample]};
  end

  // Report the fetch after its last beat
  assign fetch_end = drain && out_q.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= fetch_end;
    end
  end

  // Idle once no descriptor or beat is left
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b1;
    end else begin
      idle_q <= !push && queue_count_q == 2'd0 && !address_valid_q && !select_valid_q && !out_valid_q
             && skid_count_q == 2'd0;
    end
  end

  assign align_idle = idle_q;

endmodule
