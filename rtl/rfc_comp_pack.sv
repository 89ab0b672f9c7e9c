// Unit packer and region header

module rfc_comp_pack (
  input  logic         clk,
  input  logic         rst,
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
  logic [3:0][127:0] coded_q;
  logic [2:0][159:0] raw_q;
  logic [2:0][9:0]   lengths_q;
  logic [4:0]        beats_so_far_q;
  logic [1:0][23:0]  pointer_q;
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
        kept[128*j +: 128] = coded_q[j];
      end
    end
  end

  assign coded_image = kept | ({336'd0, merged} << {full_beats_q, 7'd0});
  assign raw_image = {row_samples, raw_q[2], raw_q[1], raw_q[0]};

  // Size the region and find its payload pointer
  assign region_total = beats_so_far_q + {2'd0, unit_beats};
  assign start_pointer = row_sof ? (row_plane ? cfg_chroma_pay : 24'd0) : pointer_q[row_plane];

  // Track the bits of the unit
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_q <= '0;
      fill_q <= '0;
      full_beats_q <= '0;
      unit_bits_q <= '0;
    end else if (row_valid) begin
      if (last_row) begin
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
  end

  // Store complete coded beats and raw rows until the unit is decided
  // Rows 0 to 2 fill at most 528 bits, so at most beats 0 to 3 are written here.
  always_ff @(posedge clk) begin
    if (row_valid && !last_row) begin
      if (new_beats != 2'd0) begin
        coded_q[full_beats_q[1:0]] <= merged[127:0];
      end
      if (new_beats == 2'd2) begin
        coded_q[full_beats_q[1:0] + 2'd1] <= merged[255:128];
      end
      raw_q[row_index[1:0]] <= row_samples;
    end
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

  always_ff @(posedge clk) begin
    if (row_valid && last_row && !last_unit) begin
      lengths_q[row_index[3:2]] <= unit_field;
    end
  end

  // Advance the payload pointer of the plane
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer_q <= '0;
    end else if (row_valid && last_row && last_unit) begin
      pointer_q[row_plane] <= start_pointer + {19'd0, region_total};
    end
  end

  // Hold the region header until the next region ends
  always_ff @(posedge clk) begin
    if (row_valid && last_row && last_unit) begin
      region_header_q <= {unit_field, lengths_q[2], lengths_q[1], lengths_q[0], start_pointer};
      region_fb_q <= row_fb;
      region_beats_q <= region_total;
    end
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

  always_ff @(posedge clk) begin
    if (row_valid && last_row) begin
      image_q <= unit_raw ? raw_image : coded_image;
    end else if (remaining_q != 3'd0) begin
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
