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
  logic [1:0][23:0] next_index_q;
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
  end

  // Count the header index of each plane
  // Regions arrive in raster order, so p * CHROMA_HDR + ry * WIDTH + rx grows by one a region.
  assign in_region_first = in_valid_q && in_row_q == 4'd0;
  assign region_index = in_sof_q ? (in_plane_q ? chroma_hdr_q : 24'd0) : next_index_q[in_plane_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_index_q <= '0;
      index_valid_q <= 1'b0;
    end else begin
      if (in_region_first) begin
        next_index_q[in_plane_q] <= region_index + 24'd1;
      end
      index_valid_q <= in_region_first;
    end
  end

  // Add the header base one cycle after the first row
  always_ff @(posedge clk) begin
    if (in_region_first) begin
      index_q <= region_index;
      hdr_base_q <= cfg_hdr_base[in_fb_q];
    end
    if (index_valid_q) begin
      header_addr_q <= {hdr_base_q, 9'd0} + {13'd0, index_q};
    end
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

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      row_bits_q <= coded_bits;
      row_length_q <= coded_length;
      row_samples_q <= in_samples_q;
      row_index_q <= in_row_q;
      row_plane_q <= in_plane_q;
      row_sof_q <= in_sof_q;
      row_fb_q <= in_fb_q;
    end
  end

  // Pack units and send their beats
  rfc_comp_pack u_pack (
    .clk            (clk),
    .rst            (rst),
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

  // Drop ready as soon as reset is asserted, because rst_n falls between DIV4 edges
  assign comp_ready = ready_q && !rst;
  assign region_start = region_start_q;
  assign region_full = region_full_q;
  assign region_header_addr = header_addr_q;
  assign comp_idle = idle_q;

endmodule
