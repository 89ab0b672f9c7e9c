// Row predictor and coder

module rfc_comp_row (
  input  logic [159:0] samples,
  input  logic [159:0] above,
  input  logic         first_row,
  output logic [175:0] bits,
  output logic [7:0]   length
);

  logic [159:0]     up;
  logic [159:0]     difference;
  logic [159:0]     residuals;
  logic [3:0][3:0]  width;
  logic [3:0][39:0] field;
  logic [79:0]      upper2;
  logic [119:0]     upper1;
  logic [159:0]     upper0;
  logic [5:0]       width_sum;

  // Use 512 above row 0 of a unit
  assign up = first_row ? {16{10'd512}} : above;

  // Subtract the row above, then the left neighbour's difference
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      difference[10*i +: 10] = samples[10*i +: 10] - up[10*i +: 10];
    end
  end

  always_comb begin
    residuals[9:0] = difference[9:0];
    for (int i = 1; i < 16; i++) begin
      residuals[10*i +: 10] = difference[10*i +: 10] - difference[10*(i-1) +: 10];
    end
  end

  // Code each group
  for (genvar g = 0; g < 4; g++) begin : g_group
    rfc_comp_group u_group (
      .residuals (residuals[40*g +: 40]),
      .width     (width[g]),
      .field     (field[g])
    );
  end

  // Chain the groups, each above the fields of the groups before it
  assign upper2 = {40'd0, field[2]} | ({40'd0, field[3]} << {width[2], 2'b00});
  assign upper1 = {80'd0, field[1]} | ({40'd0, upper2} << {width[1], 2'b00});
  assign upper0 = {120'd0, field[0]} | ({40'd0, upper1} << {width[0], 2'b00});

  // Put the width codes first
  assign bits = {upper0, width[3], width[2], width[1], width[0]};
  assign width_sum = {2'd0, width[0]} + {2'd0, width[1]} + {2'd0, width[2]} + {2'd0, width[3]};
  assign length = 8'd16 + {width_sum, 2'b00};

endmodule
