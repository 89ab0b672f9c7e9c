// Fetch front end

module rfc_fetch #(
  parameter int  LANES = 2,
  localparam int BANKS = (LANES > 2) ? LANES : 2,
  localparam int BANK_BITS = (BANKS > 2) ? 2 : 1
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      cfg_fetch_en,
  input  logic                      init_busy,
  input  logic [9:0]                cfg_width,
  input  logic [9:0]                cfg_height,
  input  logic [23:0]               cfg_chroma_hdr,
  input  logic [11:0]               cfg_hdr_stride,
  input  logic [7:0][27:0]          cfg_hdr_base,
  input  logic [7:0]                cfg_fb_werr,

  input  logic                      fetch_req_valid,
  output logic                      fetch_req_ready,
  input  logic [13:0]               fetch_req_x,
  input  logic [13:0]               fetch_req_y,
  input  logic [4:0]                fetch_req_width,
  input  logic [4:0]                fetch_req_height,
  input  logic                      fetch_req_plane,
  input  logic [2:0]                fetch_req_fb,
  input  logic [7:0]                fetch_req_tag,

  output logic                      fd_valid,
  input  logic                      fd_ready,
  output logic                      fd_set,
  output logic [13:0]               fd_x,
  output logic [13:0]               fd_y,
  output logic [4:0]                fd_width,
  output logic [4:0]                fd_height,
  output logic                      fd_plane,
  output logic [7:0]                fd_tag,
  output logic [9:0]                fd_ux0,
  output logic [11:0]               fd_uy0,
  output logic [1:0]                fd_ucols,
  output logic [2:0]                fd_urows,
  output logic [13:0]               fd_frame_w,
  output logic [13:0]               fd_frame_h,
  output logic                      fd_error,
  input  logic [1:0]                set_free,
  input  logic                      align_idle,

  output logic                      rd_valid,
  input  logic                      rd_ready,
  output logic [36:0]               rd_addr,
  output logic [2:0]                rd_fb,
  output logic [1:0]                rd_first,
  output logic [1:0]                rd_last,
  output logic [1:0]                rd_col,
  output logic [1:0]                rd_cols,
  output logic [3:0][BANK_BITS-1:0] rd_bank,
  output logic [3:0][3:0]           rd_slot,
  output logic [2:0]                rd_seq,
  output logic                      rd_error,

  output logic                      fetch_idle
);

  // At most this many accepted fetches wait for a line store set
  localparam logic [1:0] MAX_WAITING = 2'd2;

  // With two banks the aligner takes the first unit's column modulo 4 and its row modulo 8, and
  // finds the bank from their sum's parity. With three banks it needs the whole values for the bank.
  localparam int UNIT_X_BITS = (BANKS > 2) ? 10 : 2;
  localparam int UNIT_Y_BITS = (BANKS > 2) ? 12 : 3;

  typedef struct packed {
    logic        set;
    logic [13:0] x;
    logic [13:0] y;
    logic [4:0]  width;
    logic [4:0]  height;
    logic        plane;
    logic [7:0]  tag;
    logic [UNIT_X_BITS-1:0] ux0;
    logic [UNIT_Y_BITS-1:0] uy0;
    logic [1:0]  ucols;
    logic [2:0]  urows;
    logic [13:0] frame_w;
    logic [13:0] frame_h;
    logic        error;
  } block_t;

  typedef struct packed {
    logic [36:0]               addr;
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

  // Configuration copies
  logic                           fetch_en_q;
  logic                           init_busy_q;
  logic [9:0]                     width_q;
  logic [9:0]                     height_q;
  logic [9:0]                     last_col_q;
  logic [9:0]                     luma_last_q;
  logic [9:0]                     chroma_last_q;
  logic [9:0]                     chroma_rows_q;
  logic [11:0]                    stride_q;
  logic [11:0]                    row_stride_q;

  // Accepted request
  logic                           accept;
  logic                           ready_q;
  logic                           req_valid_q;
  logic                           req_valid_next;
  logic [13:0]                    req_x_q;
  logic [13:0]                    req_y_q;
  logic [4:0]                     req_width_q;
  logic [4:0]                     req_height_q;
  logic                           req_plane_q;
  logic [2:0]                     req_fb_q;
  logic [7:0]                     req_tag_q;
  logic [27:0]                    req_base_q;
  logic [23:0]                    req_offset_q;
  logic [9:0]                     req_row_q;
  logic [9:0]                     port_last_row;
  logic                           req_error_q;
  logic [2:0]                     req_seq_q;
  logic [2:0]                     accept_seq_q;

  // Clamped geometry
  logic [14:0]                    x_first;
  logic [14:0]                    y_first;
  logic [10:0]                    x_last_unit;
  logic [12:0]                    y_last_unit;
  logic [11:0]                    urow_last;
  logic [9:0]                     ux_first;
  logic [9:0]                     ux_last;
  logic [11:0]                    uy_first;
  logic [11:0]                    uy_last;
  logic [1:0]                     unit_cols;
  logic [2:0]                     unit_rows;
  logic [1:0]                     region_rows;
  logic [1:0]                     bank_origin;
  logic [21:0]                    row_offset;
  logic [36:0]                    hdr_first;
  logic [6:0][2:0][BANK_BITS-1:0] unit_bank;
  logic [6:0][2:0][3:0]           unit_slot;
  block_t                         block;
  region_t                        first_region;

  // Region walk
  logic                           start;
  logic                           rd_free;
  logic                           walk_step;
  logic                           walk_valid_q;
  logic [1:0]                     walk_col_q;
  logic [1:0]                     walk_row_q;
  logic [1:0]                     walk_cols_q;
  logic [1:0]                     walk_rows_q;
  logic [1:0]                     walk_first_q;
  logic [1:0]                     walk_last_q;
  logic [36:0]                    walk_base_q;
  logic [11:0]                    walk_width_q;
  logic [6:0][2:0][BANK_BITS-1:0] walk_bank_q;
  logic [6:0][2:0][3:0]           walk_slot_q;
  logic [2:0]                     walk_fb_q;
  logic [2:0]                     walk_seq_q;
  logic                           walk_error_q;
  logic [12:0]                    walk_row_step;
  logic                           walk_load;
  logic                           clk_walk;
  region_t                        walk_region;
  logic                           rd_valid_q;
  region_t                        rd_q;
  logic                           region_load;
  logic                           clk_region;

  // Sets and grants
  block_t                         wait0_q;
  block_t                         wait1_q;
  block_t                         waiting;
  logic                           wait0_load;
  logic                           wait1_load;
  logic                           clk_wait0;
  logic                           clk_wait1;
  logic                           wait_read_q;
  logic                           wait_write_q;
  logic [1:0]                     pending_q;
  logic [1:0]                     pending_next;
  logic [1:0]                     queued_q;
  logic                           grant;
  logic                           grant_set;
  logic [1:0]                     held_q;
  logic [1:0]                     handed_q;
  logic                           fd_valid_q;
  block_t                         fd_q;
  logic                           descriptor_load;
  logic                           clk_descriptor;
  logic                           idle_q;

  // Fill one region descriptor from the unit table
  function automatic region_t build_region(
    input logic [6:0][2:0][BANK_BITS-1:0] banks,
    input logic [6:0][2:0][3:0] slots,
    input logic [1:0]           row,
    input logic [1:0]           col,
    input logic [1:0]           rows,
    input logic [1:0]           first0,
    input logic [1:0]           last0
  );
    region_t    region;
    logic [4:0] unit_row;
    region = '0;
    region.col = col;
    region.first = (row == 2'd0) ? first0 : 2'd0;
    region.last = (row == rows - 2'd1) ? last0 : 2'd3;
    for (int unit = 0; unit < 4; unit++) begin
      unit_row = {1'b0, row, 2'(unit)} - {3'd0, first0};
      if (unit_row < 5'd7) begin
        region.bank[unit] = banks[unit_row[2:0]][col];
        region.slot[unit] = slots[unit_row[2:0]][col];
      end
    end
    return region;
  endfunction

  // Clamp a unit column or row to the plane
  function automatic logic [11:0] clamp_unit(input logic negative, input logic [11:0] unit, input logic [11:0] last);
    if (negative) begin
      return 12'd0;
    end else if (unit > last) begin
      return last;
    end else begin
      return unit;
    end
  endfunction

  // Residue modulo 3, through base-4 digit sums
  function automatic logic [1:0] residue3(input logic [11:0] value);
    logic [4:0] digits;
    logic [2:0] folded;
    digits = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4])
           + 5'(value[7:6]) + 5'(value[9:8]) + 5'(value[11:10]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]) + 3'(digits[4]);
    case (folded)
      3'd1, 3'd4, 3'd7: return 2'd1;
      3'd2, 3'd5: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  // Copy the configuration into this clock
  // The registers change only while the block is idle, so the copies may lag by a few cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_en_q <= 1'b0;
      init_busy_q <= 1'b1;
    end else begin
      fetch_en_q <= cfg_fetch_en;
      init_busy_q <= init_busy;
    end
  end

  always_ff @(posedge clk) begin
    width_q <= cfg_width;
    height_q <= cfg_height;
    last_col_q <= width_q - 10'd1;
    luma_last_q <= height_q - 10'd1;
    chroma_last_q <= (height_q - 10'd1) >> 1;
    chroma_rows_q <= (height_q >> 1) + 10'(height_q[0]);
    stride_q <= cfg_hdr_stride;
    row_stride_q <= (stride_q > {2'd0, width_q}) ? stride_q : {2'd0, width_q};
  end

  // Take a request
  assign accept = fetch_req_valid && ready_q;

  // Clamp the first region row as the request arrives, to keep it off the multiplier's path
  assign port_last_row = fetch_req_plane ? chroma_last_q : luma_last_q;

  // No clock gate, because the load follows fetch_req_valid from the port in the same cycle
  always_ff @(posedge clk) begin
    if (accept) begin
      req_x_q <= fetch_req_x;
      req_y_q <= fetch_req_y;
      req_width_q <= fetch_req_width;
      req_height_q <= fetch_req_height;
      req_plane_q <= fetch_req_plane;
      req_fb_q <= fetch_req_fb;
      req_tag_q <= fetch_req_tag;
      req_base_q <= cfg_hdr_base[fetch_req_fb];
      req_offset_q <= fetch_req_plane ? cfg_chroma_hdr : 24'd0;
      req_row_q <= 10'(clamp_unit(fetch_req_y[13], {2'd0, fetch_req_y[13:4]}, {2'd0, port_last_row}));
      req_error_q <= cfg_fb_werr[fetch_req_fb];
      req_seq_q <= accept_seq_q;
    end
  end

  // Clamp the block to the plane
  // Chroma keeps column parity, but columns 0 and 1, like the last two, share a unit,
  // so the covered units follow the luma rule in both planes.
  assign x_first = {req_x_q[13], req_x_q};
  assign x_last_unit = 11'((x_first + 15'(req_width_q) - 15'd1) >> 4);
  assign y_first = {req_y_q[13], req_y_q};
  assign y_last_unit = 13'((y_first + 15'(req_height_q) - 15'd1) >> 2);
  assign urow_last = {req_plane_q ? chroma_last_q : luma_last_q, 2'b11};

  assign ux_first = 10'(clamp_unit(x_first[14], {2'd0, x_first[13:4]}, {2'd0, last_col_q}));
  assign ux_last = 10'(clamp_unit(x_last_unit[10], {2'd0, x_last_unit[9:0]}, {2'd0, last_col_q}));
  assign uy_first = clamp_unit(y_first[14], y_first[13:2], urow_last);
  assign uy_last = clamp_unit(y_last_unit[12], y_last_unit[11:0], urow_last);

  assign unit_cols = 2'(ux_last - ux_first + 10'd1);
  assign unit_rows = 3'(uy_last - uy_first + 12'd1);
  assign region_rows = 2'(uy_last[11:2] - uy_first[11:2] + 10'd1);

  // Bank of the first unit
  if (BANKS == 2) begin : g_origin_two
    assign bank_origin = {1'b0, ux_first[0] ^ uy_first[0]};
  end else begin : g_origin_three
    logic [2:0] origin_sum;
    assign origin_sum = 3'(residue3({2'd0, ux_first})) + 3'(residue3(uy_first));
    assign bank_origin = (origin_sum >= 3'd3) ? 2'(origin_sum - 3'd3) : origin_sum[1:0];
  end

  rfc_fetch_units #(
    .BANKS (BANKS)
  ) u_units (
    .bank_origin (bank_origin),
    .unit_cols   (unit_cols),
    .unit_bank   (unit_bank),
    .unit_slot   (unit_slot)
  );

  // Header address of the first region
  assign row_offset = req_row_q * row_stride_q;
  assign hdr_first = {req_base_q, 9'd0} + 37'(req_offset_q) + 37'(row_offset) + 37'(ux_first);

  // Describe the block and its first region
  always_comb begin
    block.set = req_seq_q[0];
    block.x = req_x_q;
    block.y = req_y_q;
    block.width = req_width_q;
    block.height = req_height_q;
    block.plane = req_plane_q;
    block.tag = req_tag_q;
    block.ux0 = UNIT_X_BITS'(ux_first);
    block.uy0 = UNIT_Y_BITS'(uy_first);
    block.ucols = unit_cols;
    block.urows = unit_rows;
    block.frame_w = {width_q, 4'd0};
    block.frame_h = {req_plane_q ? chroma_rows_q : height_q, 4'd0};
    block.error = req_error_q;
  end

  always_comb begin
    first_region = build_region(unit_bank, unit_slot, 2'd0, 2'd0, region_rows, uy_first[1:0], uy_last[1:0]);
    first_region.addr = hdr_first;
    first_region.fb = req_fb_q;
    first_region.cols = unit_cols;
    first_region.seq = req_seq_q;
    first_region.error = req_error_q;
  end

  // Start the walk once the previous one has ended
  assign rd_free = !rd_valid_q || rd_ready;
  assign start = req_valid_q && !walk_valid_q && rd_free;
  assign walk_step = walk_valid_q && rd_free;
  assign req_valid_next = accept || (req_valid_q && !start);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      accept_seq_q <= 3'd0;
    end else begin
      req_valid_q <= req_valid_next;
      accept_seq_q <= accept_seq_q + 3'(accept);
    end
  end

  // Walk the remaining regions row by row
  assign walk_row_step = (walk_row_q == 2'd2) ? {walk_width_q, 1'b0} : (walk_row_q == 2'd1) ? {1'b0, walk_width_q} : 13'd0;

  always_comb begin
    walk_region = build_region(walk_bank_q, walk_slot_q, walk_row_q, walk_col_q, walk_rows_q, walk_first_q, walk_last_q);
    walk_region.addr = walk_base_q + 37'(walk_row_step) + 37'(walk_col_q);
    walk_region.fb = walk_fb_q;
    walk_region.cols = walk_cols_q;
    walk_region.seq = walk_seq_q;
    walk_region.error = walk_error_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid_q <= 1'b0;
    end else if (start) begin
      walk_valid_q <= unit_cols != 2'd1 || region_rows != 2'd1;
    end else if (walk_step) begin
      walk_valid_q <= walk_col_q != walk_cols_q - 2'd1 || walk_row_q != walk_rows_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk_col_q <= (unit_cols != 2'd1) ? 2'd1 : 2'd0;
      walk_row_q <= (unit_cols != 2'd1) ? 2'd0 : 2'd1;
    end else if (walk_step) begin
      if (walk_col_q != walk_cols_q - 2'd1) begin
        walk_col_q <= walk_col_q + 2'd1;
      end else begin
        walk_col_q <= 2'd0;
        walk_row_q <= walk_row_q + 2'd1;
      end
    end
  end

  assign walk_load = start;

  rfc_icg u_gate_walk (
    .clk     (clk),
    .en      (walk_load),
    .test_en (scan_en),
    .gclk    (clk_walk)
  );

  always_ff @(posedge clk_walk) begin
    walk_cols_q <= unit_cols;
    walk_rows_q <= region_rows;
    walk_first_q <= uy_first[1:0];
    walk_last_q <= uy_last[1:0];
    walk_base_q <= hdr_first;
    walk_width_q <= row_stride_q;
    walk_bank_q <= unit_bank;
    walk_slot_q <= unit_slot;
    walk_fb_q <= req_fb_q;
    walk_seq_q <= req_seq_q;
    walk_error_q <= req_error_q;
  end

  // Region descriptors for the issue unit
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid_q <= 1'b0;
    end else if (start || walk_step) begin
      rd_valid_q <= 1'b1;
    end else if (rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  assign region_load = start || walk_step;

  rfc_icg u_gate_region (
    .clk     (clk),
    .en      (region_load),
    .test_en (scan_en),
    .gclk    (clk_region)
  );

  always_ff @(posedge clk_region) begin
    if (walk_step) begin
      rd_q <= walk_region;
    end else begin
      rd_q <= first_region;
    end
  end

  // Blocks waiting for a line store set, oldest first
  assign waiting = wait_read_q ? wait1_q : wait0_q;
  assign grant_set = waiting.set;
  assign grant = queued_q != 2'd0 && set_free[grant_set] && !held_q[grant_set] && (!fd_valid_q || fd_ready);

  assign wait0_load = start && !wait_write_q;
  assign wait1_load = start && wait_write_q;

  rfc_icg u_gate_wait0 (
    .clk     (clk),
    .en      (wait0_load),
    .test_en (scan_en),
    .gclk    (clk_wait0)
  );

  rfc_icg u_gate_wait1 (
    .clk     (clk),
    .en      (wait1_load),
    .test_en (scan_en),
    .gclk    (clk_wait1)
  );

  always_ff @(posedge clk_wait0) begin
    wait0_q <= block;
  end

  always_ff @(posedge clk_wait1) begin
    wait1_q <= block;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_read_q <= 1'b0;
      wait_write_q <= 1'b0;
      queued_q <= 2'd0;
    end else begin
      wait_read_q <= wait_read_q ^ grant;
      wait_write_q <= wait_write_q ^ start;
      queued_q <= queued_q + 2'(start) - 2'(grant);
    end
  end

  // Hold a set from its grant until the aligner has taken it over
  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 2'b00;
      handed_q <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (grant && grant_set == 1'(set)) begin
          held_q[set] <= 1'b1;
        end else if (held_q[set] && handed_q[set] && !set_free[set]) begin
          held_q[set] <= 1'b0;
        end
        if (fd_valid_q && fd_ready && fd_q.set == 1'(set)) begin
          handed_q[set] <= 1'b1;
        end else if (held_q[set] && handed_q[set] && !set_free[set]) begin
          handed_q[set] <= 1'b0;
        end
      end
    end
  end

  // Aligner descriptor, sent with the grant
  always_ff @(posedge clk) begin
    if (rst) begin
      fd_valid_q <= 1'b0;
    end else begin
      fd_valid_q <= grant || (fd_valid_q && !fd_ready);
    end
  end

  assign descriptor_load = grant;

  rfc_icg u_gate_descriptor (
    .clk     (clk),
    .en      (descriptor_load),
    .test_en (scan_en),
    .gclk    (clk_descriptor)
  );

  always_ff @(posedge clk_descriptor) begin
    fd_q <= waiting;
  end

  // Accept while fewer than two fetches wait for a set
  assign pending_next = pending_q + 2'(accept) - 2'(grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 2'd0;
      ready_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      ready_q <= fetch_en_q && !init_busy_q && !req_valid_next && pending_next < MAX_WAITING;
      idle_q <= pending_next == 2'd0 && !req_valid_next && !walk_valid_q && !rd_valid_q
             && !fd_valid_q && held_q == 2'b00 && set_free == 2'b11 && align_idle;
    end
  end

  assign fetch_req_ready = ready_q;
  assign fetch_idle = idle_q;

  assign fd_valid = fd_valid_q;
  assign fd_set = fd_q.set;
  assign fd_x = fd_q.x;
  assign fd_y = fd_q.y;
  assign fd_width = fd_q.width;
  assign fd_height = fd_q.height;
  assign fd_plane = fd_q.plane;
  assign fd_tag = fd_q.tag;
  assign fd_ux0 = 10'(fd_q.ux0);
  assign fd_uy0 = 12'(fd_q.uy0);
  assign fd_ucols = fd_q.ucols;
  assign fd_urows = fd_q.urows;
  assign fd_frame_w = fd_q.frame_w;
  assign fd_frame_h = fd_q.frame_h;
  assign fd_error = fd_q.error;

  assign rd_valid = rd_valid_q;
  assign rd_addr = rd_q.addr;
  assign rd_fb = rd_q.fb;
  assign rd_first = rd_q.first;
  assign rd_last = rd_q.last;
  assign rd_col = rd_q.col;
  assign rd_cols = rd_q.cols;
  assign rd_bank = rd_q.bank;
  assign rd_slot = rd_q.slot;
  assign rd_seq = rd_q.seq;
  assign rd_error = rd_q.error;

endmodule
