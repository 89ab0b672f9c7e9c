// Compressor

module rfc_comp (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             comp_valid,
  output logic             comp_ready,
  input  logic [159:0]     comp_data,
  input  logic             comp_plane,
  input  logic             comp_sof,
  input  logic [2:0]       comp_fb,
  input  logic [7:0][27:0] cfg_hdr_base,
  input  logic [23:0]      cfg_chroma_hdr,
  input  logic [23:0]      cfg_chroma_pay,
  input  logic [9:0]       cfg_width,
  input  logic [11:0]      cfg_hdr_stride,
  input  logic             accept_rows,
  input  logic             accept_region,
  input  logic             buffer_idle,
  output logic [1:0]       beat_count,
  output logic [255:0]     beat_data,
  output logic             region_start,
  output logic             region_full,
  output logic [36:0]      region_header_addr,
  output logic             region_end,
  output logic [63:0]      region_header,
  output logic [2:0]       region_fb,
  output logic [4:0]       region_beats,
  output logic             comp_idle
);

  logic             ready_q;
  logic [3:0]       row_count_q;
  logic             region_start_q;
  logic             region_full_q;
  logic             in_valid_q;
  logic [159:0]     in_samples_q;
  logic [3:0]       in_row_q;
  logic             in_plane_q;
  logic             in_sof_q;
  logic [2:0]       in_fb_q;
  logic [23:0]      chroma_hdr_q;
  logic [23:0]      chroma_pay_q;
  logic [9:0]       width_q;
  logic [11:0]      stride_q;
  logic [11:0]      pad_q;
  logic             index_valid_q;
  logic [23:0]      index_q;
  logic [27:0]      hdr_base_q;
  logic [36:0]      header_addr_q;
  logic             row_valid_q;
  logic [175:0]     row_bits_q;
  logic [7:0]       row_length_q;
  logic [159:0]     row_samples_q;
  logic [3:0]       row_index_q;
  logic             row_plane_q;
  logic             row_sof_q;
  logic [2:0]       row_fb_q;
  logic             idle_q;

  logic             take;
  logic [3:0]       row_next;
  logic             in_region_first;
  logic [23:0]      region_index;
  logic [175:0]     coded_bits;
  logic [7:0]       coded_length;
  logic             drained;
  logic [1:0][23:0] next_index;
  logic [1:0][9:0]  next_column;
  logic [9:0]       region_column;
  logic             row_end;
  logic             index_load;
  logic             clk_index;
  logic             header_addr_load;
  logic             clk_header_addr;
  logic             row_load;
  logic             clk_row;

  // Take rows at the port
  // Rows of a started region need only COMP_EN, so a region never waits for buffer room halfway.
  assign take = comp_valid && ready_q;
  assign row_next = row_count_q + {3'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      row_count_q <= '0;
      region_start_q <= 1'b0;
      region_full_q <= 1'b0;
    end else begin
      ready_q <= row_next == 4'd0 ? accept_region : accept_rows;
      row_count_q <= row_next;
      region_start_q <= take && row_count_q == 4'd0;
      region_full_q <= take && row_count_q == 4'd15;
    end
  end

  // Register the offered row
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= take;
    end
  end

  // Left ungated because take follows comp_valid, which has no register in front of it
  always_ff @(posedge clk) begin
    if (take) begin
      in_samples_q <= comp_data;
      in_row_q <= row_count_q;
    end
    if (take && row_count_q == 4'd0) begin
      in_plane_q <= comp_plane;
      in_sof_q <= comp_sof;
      in_fb_q <= comp_fb;
    end
  end

  // Sample the static configuration before any arithmetic
  // These inputs come from CLK registers and are timed in one CLK period, so nothing but a mux sits in front of them.
  always_ff @(posedge clk) begin
    chroma_hdr_q <= cfg_chroma_hdr;
    chroma_pay_q <= cfg_chroma_pay;
    width_q <= cfg_width;
    stride_q <= cfg_hdr_stride;
    pad_q <= (stride_q > {2'd0, width_q}) ? stride_q - {2'd0, width_q} : 12'd0;
  end

  // Count the header index of each plane
  // Regions arrive in raster order, so p * CHROMA_HDR + ry * S + rx grows by one a region, and by
  // S - WIDTH more after the last region of a row. The column keeps counting against WIDTH.
  assign in_region_first = in_valid_q && in_row_q == 4'd0;
  assign region_index = in_sof_q ? (in_plane_q ? chroma_hdr_q : 24'd0) : next_index[in_plane_q];
  assign region_column = in_sof_q ? 10'd0 : next_column[in_plane_q];
  assign row_end = region_column == width_q - 10'd1;

  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic [23:0] next_index_q;
    logic [9:0]  col_q;
    logic        next_index_load;
    logic        clk_next_index;

    assign next_index_load = rst || (in_region_first && in_plane_q == 1'(p));

    rfc_icg u_gate_next_index (
      .clk     (clk),
      .en      (next_index_load),
      .test_en (scan_en),
      .gclk    (clk_next_index)
    );

    always_ff @(posedge clk_next_index) begin
      if (rst) begin
        next_index_q <= '0;
        col_q <= '0;
      end else if (row_end) begin
        next_index_q <= region_index + 24'd1 + 24'(pad_q);
        col_q <= 10'd0;
      end else begin
        next_index_q <= region_index + 24'd1;
        col_q <= region_column + 10'd1;
      end
    end

    assign next_index[p] = next_index_q;
    assign next_column[p] = col_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid_q <= 1'b0;
    end else begin
      index_valid_q <= in_region_first;
    end
  end

  // Add the header base one cycle after the first row
  assign index_load = in_region_first;

  rfc_icg u_gate_index (
    .clk     (clk),
    .en      (index_load),
    .test_en (scan_en),
    .gclk    (clk_index)
  );

  always_ff @(posedge clk_index) begin
    index_q <= region_index;
    hdr_base_q <= cfg_hdr_base[in_fb_q];
  end

  assign header_addr_load = index_valid_q;

  rfc_icg u_gate_header_addr (
    .clk     (clk),
    .en      (header_addr_load),
    .test_en (scan_en),
    .gclk    (clk_header_addr)
  );

  always_ff @(posedge clk_header_addr) begin
    header_addr_q <= {hdr_base_q, 9'd0} + {13'd0, index_q};
  end

  // Code the row
  rfc_comp_row u_row (
    .samples   (in_samples_q),
    .above     (row_samples_q),
    .first_row (in_row_q[1:0] == 2'd0),
    .bits      (coded_bits),
    .length    (coded_length)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid_q <= 1'b0;
    end else begin
      row_valid_q <= in_valid_q;
    end
  end

  assign row_load = in_valid_q;

  rfc_icg u_gate_row (
    .clk     (clk),
    .en      (row_load),
    .test_en (scan_en),
    .gclk    (clk_row)
  );

  always_ff @(posedge clk_row) begin
    row_bits_q <= coded_bits;
    row_length_q <= coded_length;
    row_samples_q <= in_samples_q;
    row_index_q <= in_row_q;
    row_plane_q <= in_plane_q;
    row_sof_q <= in_sof_q;
    row_fb_q <= in_fb_q;
  end

  // Pack units and send their beats
  rfc_comp_pack u_pack (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_valid      (row_valid_q),
    .row_bits       (row_bits_q),
    .row_length     (row_length_q),
    .row_samples    (row_samples_q),
    .row_index      (row_index_q),
    .row_plane      (row_plane_q),
    .row_sof        (row_sof_q),
    .row_fb         (row_fb_q),
    .cfg_chroma_pay (chroma_pay_q),
    .beat_count     (beat_count),
    .beat_data      (beat_data),
    .region_end     (region_end),
    .region_header  (region_header),
    .region_fb      (region_fb),
    .region_beats   (region_beats),
    .drained        (drained)
  );

  // Report idle when no row, beat or region is left on the compression side
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= !take && row_count_q == 4'd0 && !in_valid_q && !row_valid_q && drained
                && !region_start_q && !region_full_q && buffer_idle;
    end
  end

  // The registered ready; the top level closes the port with the rst_n pin
  assign comp_ready = ready_q;
  assign region_start = region_start_q;
  assign region_full = region_full_q;
  assign region_header_addr = header_addr_q;
  assign comp_idle = idle_q;

endmodule
