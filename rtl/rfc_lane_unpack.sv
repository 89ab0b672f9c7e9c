// Lane residual unpacker

module rfc_lane_unpack (
  input  logic [175:0]      window,
  input  logic              raw,
  output logic [15:0][9:0]  values
);

  logic [3:0][3:0] width;
  logic [3:0][4:0] offset;
  logic [159:0]    fields;
  logic [15:0][9:0] residual;

  // Limit the width codes
  // Codes 11 to 15 never occur in a valid unit. Clamping them to 10 keeps every field
  // inside the 176-bit window.
  for (genvar group = 0; group < 4; group++) begin : g_width
    assign width[group] = (window[4 * group +: 4] > 4'd10) ? 4'd10 : window[4 * group +: 4];
  end

  // Place the groups, in nibbles after the codes
  assign offset[0] = 5'd0;
  assign offset[1] = 5'(width[0]);
  assign offset[2] = 5'(width[0]) + 5'(width[1]);
  assign offset[3] = 5'(width[0]) + 5'(width[1]) + 5'(width[2]);

  assign fields = window[175:16];

  // Sign-extend each residual from its group width
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [39:0] bits;

    assign bits = 40'(fields >> {offset[group], 2'b00});

    for (genvar index = 0; index < 4; index++) begin : g_residual
      logic [10:0][9:0] choice;

      assign choice[0] = 10'd0;

      for (genvar size = 1; size <= 10; size++) begin : g_size
        assign choice[size] = 10'($signed(bits[index * size +: size]));
      end

      assign residual[4 * group + index] = choice[width[group]];
    end
  end

  // Pick raw samples or residuals
  for (genvar sample = 0; sample < 16; sample++) begin : g_value
    assign values[sample] = raw ? window[10 * sample +: 10] : residual[sample];
  end

endmodule
