// Unit packer and region header

module rfc_comp_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [175:0] row_bits,
  input  logic [7:0]   row_length,
  input  logic [159:0] row_samples,
  input  logic [3:0]   row_index,
  input  logic         row_plane,
  input  logic         row_sof,
  input  logic [2:0]   row_fb,
  input  logic [23:0]  cfg_chroma_pay,
  output logic [1:0]   beat_count,
  output logic [255:0] beat_data,
  output logic         region_end,
  output logic [63:0]  region_header,
  output logic [2:0]   region_fb,
  output logic [4:0]   region_beats,
  output logic         drained
);

  logic [127:0]      partial_q;
  logic [6:0]        fill_q;
  logic [2:0]        full_beats_q;
  logic [9:0]        unit_bits_q;
  logic [4:0]        beats_so_far_q;
  logic [639:0]      image_q;
  logic [1:0]        beat_count_q;
  logic [2:0]        remaining_q;
  logic              last_unit_q;
  logic              region_end_q;
  logic [63:0]       region_header_q;
  logic [2:0]        region_fb_q;
  logic [4:0]        region_beats_q;

  logic              last_row;
  logic              last_unit;
  logic [303:0]      merged;
  logic [8:0]        merged_bits;
  logic [1:0]        new_beats;
  logic [9:0]        unit_length;
  logic              unit_raw;
  logic [9:0]        unit_field;
  logic [2:0]        unit_beats;
  logic [639:0]      kept;
  logic [639:0]      coded_image;
  logic [639:0]      raw_image;
  logic [4:0]        region_total;
  logic [23:0]       start_pointer;
  logic [1:0]        first_pair;
  logic [1:0]        next_pair;
  logic [3:0][127:0] coded;
  logic [2:0][159:0] raw;
  logic [2:0][9:0]   lengths;
  logic [1:0][23:0]  pointer;
  logic              unit_load;
  logic              clk_unit;
  logic              region_load;
  logic              clk_region;
  logic              image_load;
  logic              clk_image;

  assign last_row = row_index[1:0] == 2'd3;
  assign last_unit = row_index[3:2] == 2'd3;

  // Append the row above the bits already in the partial beat
  assign merged = {176'd0, partial_q} | ({128'd0, row_bits} << fill_q);
  assign merged_bits = {2'd0, fill_q} + {1'd0, row_length};
  assign new_beats = merged_bits[8:7];

  // Decide raw from the unit length
  assign unit_length = unit_bits_q + {2'd0, row_length};
  assign unit_raw = unit_length >= 10'd640;
  assign unit_field = unit_raw ? 10'd640 : unit_length;
  assign unit_beats = unit_raw ? 3'd5 : unit_length[9:7] + {2'd0, unit_length[6:0] != 7'd0};

  // Build the coded image from stored beats and the merged tail
  always_comb begin
    kept = 640'd0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < full_beats_q) begin
        kept[128*j +: 128] = coded[j];
      end
    end
  end

  assign coded_image = kept | ({336'd0, merged} << {full_beats_q, 7'd0});
  assign raw_image = {row_samples, raw[2], raw[1], raw[0]};

  // Size the region and find its payload pointer
  assign region_total = beats_so_far_q + {2'd0, unit_beats};
  assign start_pointer = row_sof ? (row_plane ? cfg_chroma_pay : 24'd0) : pointer[row_plane];

  // Track the bits of the unit
  assign unit_load = rst || row_valid;

  rfc_icg u_gate_unit (
    .clk     (clk),
    .en      (unit_load),
    .test_en (scan_en),
    .gclk    (clk_unit)
  );

  always_ff @(posedge clk_unit) begin
    if (rst) begin
      partial_q <= '0;
      fill_q <= '0;
      full_beats_q <= '0;
      unit_bits_q <= '0;
    end else if (last_row) begin
      partial_q <= '0;
      fill_q <= '0;
      full_beats_q <= '0;
      unit_bits_q <= '0;
    end else begin
      case (new_beats)
        2'd0: partial_q <= merged[127:0];
        2'd1: partial_q <= merged[255:128];
        default: partial_q <= {80'd0, merged[303:256]};
      endcase
      fill_q <= merged_bits[6:0];
      full_beats_q <= full_beats_q + {1'd0, new_beats};
      unit_bits_q <= unit_length;
    end
  end

  // Store complete coded beats until the unit is decided
  // Rows 0 to 2 fill at most 528 bits, so at most beats 0 to 3 are written here.
  for (genvar k = 0; k < 4; k++) begin : g_coded
    logic [127:0] coded_q;
    logic         coded_load;
    logic         clk_coded;

    assign coded_load = row_valid && !last_row
                        && ((new_beats != 2'd0 && full_beats_q[1:0] == 2'(k))
                            || (new_beats == 2'd2 && full_beats_q[1:0] + 2'd1 == 2'(k)));

    rfc_icg u_gate_coded (
      .clk     (clk),
      .en      (coded_load),
      .test_en (scan_en),
      .gclk    (clk_coded)
    );

    always_ff @(posedge clk_coded) begin
      coded_q <= new_beats == 2'd2 && full_beats_q[1:0] + 2'd1 == 2'(k) ? merged[255:128] : merged[127:0];
    end

    assign coded[k] = coded_q;
  end

  // Store raw rows 0 to 2 until the unit is decided
  for (genvar k = 0; k < 3; k++) begin : g_raw
    logic [159:0] raw_q;
    logic         raw_load;
    logic         clk_raw;

    assign raw_load = row_valid && row_index[1:0] == 2'(k);

    rfc_icg u_gate_raw (
      .clk     (clk),
      .en      (raw_load),
      .test_en (scan_en),
      .gclk    (clk_raw)
    );

    always_ff @(posedge clk_raw) begin
      raw_q <= row_samples;
    end

    assign raw[k] = raw_q;
  end

  // Count the beats and lengths of the region
  always_ff @(posedge clk) begin
    if (rst) begin
      beats_so_far_q <= '0;
    end else if (row_valid && last_row) begin
      if (last_unit) begin
        beats_so_far_q <= '0;
      end else begin
        beats_so_far_q <= region_total;
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_lengths
    logic [9:0] lengths_q;
    logic       lengths_load;
    logic       clk_lengths;

    assign lengths_load = row_valid && last_row && row_index[3:2] == 2'(k);

    rfc_icg u_gate_lengths (
      .clk     (clk),
      .en      (lengths_load),
      .test_en (scan_en),
      .gclk    (clk_lengths)
    );

    always_ff @(posedge clk_lengths) begin
      lengths_q <= unit_field;
    end

    assign lengths[k] = lengths_q;
  end

  // Advance the payload pointer of the plane
  for (genvar p = 0; p < 2; p++) begin : g_plane
    logic [23:0] pointer_q;
    logic        pointer_load;
    logic        clk_pointer;

    assign pointer_load = rst || (row_valid && last_row && last_unit && row_plane == 1'(p));

    rfc_icg u_gate_pointer (
      .clk     (clk),
      .en      (pointer_load),
      .test_en (scan_en),
      .gclk    (clk_pointer)
    );

    always_ff @(posedge clk_pointer) begin
      if (rst) begin
        pointer_q <= '0;
      end else begin
        pointer_q <= start_pointer + {19'd0, region_total};
      end
    end

    assign pointer[p] = pointer_q;
  end

  // Hold the region header until the next region ends
  assign region_load = row_valid && last_row && last_unit;

  rfc_icg u_gate_region (
    .clk     (clk),
    .en      (region_load),
    .test_en (scan_en),
    .gclk    (clk_region)
  );

  always_ff @(posedge clk_region) begin
    region_header_q <= {unit_field, lengths[2], lengths[1], lengths[0], start_pointer};
    region_fb_q <= row_fb;
    region_beats_q <= region_total;
  end

  // Send the beats in pairs to the payload buffer
  assign first_pair = unit_beats >= 3'd2 ? 2'd2 : 2'd1;
  assign next_pair = remaining_q >= 3'd2 ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count_q <= '0;
      remaining_q <= '0;
      last_unit_q <= 1'b0;
      region_end_q <= 1'b0;
    end else if (row_valid && last_row) begin
      beat_count_q <= first_pair;
      remaining_q <= unit_beats - {1'd0, first_pair};
      last_unit_q <= last_unit;
      region_end_q <= last_unit && unit_beats <= 3'd2;
    end else if (remaining_q != 3'd0) begin
      beat_count_q <= next_pair;
      remaining_q <= remaining_q - {1'd0, next_pair};
      region_end_q <= last_unit_q && remaining_q <= 3'd2;
    end else begin
      beat_count_q <= '0;
      region_end_q <= 1'b0;
    end
  end

  assign image_load = (row_valid && last_row) || remaining_q != 3'd0;

  rfc_icg u_gate_image (
    .clk     (clk),
    .en      (image_load),
    .test_en (scan_en),
    .gclk    (clk_image)
  );

  always_ff @(posedge clk_image) begin
    if (row_valid && last_row) begin
      image_q <= unit_raw ? raw_image : coded_image;
    end else begin
      image_q <= {256'd0, image_q[639:256]};
    end
  end

  assign beat_count = beat_count_q;
  assign beat_data = image_q[255:0];
  assign region_end = region_end_q;
  assign region_header = region_header_q;
  assign region_fb = region_fb_q;
  assign region_beats = region_beats_q;
  assign drained = beat_count_q == 2'd0 && remaining_q == 3'd0;

endmodule
