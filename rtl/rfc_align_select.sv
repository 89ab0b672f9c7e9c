// Aligner sample select

module rfc_align_select (
  input  logic [15:0][9:0] left,
  input  logic [15:0][9:0] right,
  input  logic [3:0]       offset,
  input  logic [4:0]       valid_count,
  input  logic [4:0]       left_count,
  input  logic [4:0]       right_start,
  input  logic             chroma,
  output logic [15:0][9:0] samples
);

  logic [319:0]      pair;
  logic [15:0][9:0]  shifted;
  logic [9:0]        left_even;
  logic [9:0]        left_odd;
  logic [9:0]        right_even;
  logic [9:0]        right_odd;

  // Shift the two units to the beat's first column
  assign pair = {right, left};
  assign shifted = 160'(pair >> (10 * offset));

  // Pick the edge samples
  // A clamped beat lies in one unit, which arrives as the left one. Chroma keeps the
  // column's parity, so that Cb repeats Cb and Cr repeats Cr.
  assign left_even = left[0];
  assign left_odd = chroma ? left[1] : left[0];
  assign right_even = chroma ? left[14] : left[15];
  assign right_odd = left[15];

  // Fill each container
  for (genvar sample = 0; sample < 16; sample++) begin : g_sample
    logic odd;

    assign odd = offset[0] ^ (sample % 2 == 1);

    always_comb begin
      if (5'(sample) >= valid_count) begin
        samples[sample] = 10'd0;
      end else if (5'(sample) < left_count) begin
        samples[sample] = odd ? left_odd : left_even;
      end else if (5'(sample) >= right_start) begin
        samples[sample] = odd ? right_odd : right_even;
      end else begin
        samples[sample] = shifted[sample];
      end
    end
  end

endmodule
