// Aligner beat geometry

module rfc_align_beat (
  input  logic [13:0] x,
  input  logic [13:0] y,
  input  logic [4:0]  width,
  input  logic [1:0]  unit_x0,
  input  logic [2:0]  unit_y0,
  input  logic [13:0] frame_width,
  input  logic [13:0] frame_height,
  input  logic [4:0]  row,
  input  logic        beat,

  output logic [2:0]  unit_row,
  output logic [1:0]  unit_left,
  output logic [1:0]  unit_right,
  output logic [1:0]  line,
  output logic [3:0]  offset,
  output logic [4:0]  valid_count,
  output logic [4:0]  left_count,
  output logic [4:0]  right_start
);

  logic signed [15:0] source_row;
  logic signed [15:0] row_limit;
  logic [4:0]         clamped_row;
  logic signed [15:0] first;
  logic signed [15:0] last;
  logic signed [15:0] column_limit;
  logic signed [15:0] right_span;
  logic [1:0]         column_left;
  logic [1:0]         column_right;

  // Clamp the source row to the plane
  assign source_row = 16'($signed(y)) + 16'(row);
  assign row_limit = 16'(frame_height) - 16'sd1;

  // Keep only the low row bits, because the unit row is taken modulo 8
  always_comb begin
    if (source_row < 0) begin
      clamped_row = 5'd0;
    end else if (source_row > row_limit) begin
      clamped_row = row_limit[4:0];
    end else begin
      clamped_row = source_row[4:0];
    end
  end

  assign unit_row = clamped_row[4:2] - unit_y0;
  assign line = clamped_row[1:0];

  // Find the beat's first and last valid columns
  assign first = 16'($signed(x)) + (beat ? 16'sd16 : 16'sd0);
  assign valid_count = beat ? width - 5'd16 : (width > 5'd16 ? 5'd16 : width);
  assign last = first + 16'(valid_count) - 16'sd1;
  assign column_limit = 16'(frame_width) - 16'sd1;
  assign offset = first[3:0];

  // Locate the unit columns of those two samples
  // Both clamp rules keep an outside sample in the edge unit, so the luma rule serves here.
  // The unit columns are taken modulo 4.
  always_comb begin
    if (first < 0) begin
      column_left = 2'd0;
    end else if (first > column_limit) begin
      column_left = column_limit[5:4];
    end else begin
      column_left = first[5:4];
    end

    if (last < 0) begin
      column_right = 2'd0;
    end else if (last > column_limit) begin
      column_right = column_limit[5:4];
    end else begin
      column_right = last[5:4];
    end
  end

  assign unit_left = column_left - unit_x0;
  assign unit_right = column_right - unit_x0;

  // Count the samples left of the plane and find the first one right of it
  assign right_span = 16'(frame_width) - first;

  always_comb begin
    if (first >= 0) begin
      left_count = 5'd0;
    end else if (first <= -16'sd16) begin
      left_count = 5'd16;
    end else begin
      left_count = 5'(-first);
    end

    if (right_span <= 0) begin
      right_start = 5'd0;
    end else if (right_span >= 16'sd16) begin
      right_start = 5'd16;
    end else begin
      right_start = 5'(right_span);
    end
  end

endmodule
