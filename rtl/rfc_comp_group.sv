// Residual group coder

module rfc_comp_group (
  input  logic [39:0] residuals,
  output logic [3:0]  width,
  output logic [39:0] field
);

  logic [9:0] res0;
  logic [9:0] res1;
  logic [9:0] res2;
  logic [9:0] res3;
  logic [8:0] differs;
  logic       negative;

  assign res0 = residuals[9:0];
  assign res1 = residuals[19:10];
  assign res2 = residuals[29:20];
  assign res3 = residuals[39:30];

  // Mark the bits that differ from each sign
  assign differs = (res0[8:0] ^ {9{res0[9]}})
                 | (res1[8:0] ^ {9{res1[9]}})
                 | (res2[8:0] ^ {9{res2[9]}})
                 | (res3[8:0] ^ {9{res3[9]}});
  assign negative = res0[9] || res1[9] || res2[9] || res3[9];

  // Pick the narrowest two's-complement width
  // A group of zeros and minus ones has no differing bit and still needs one bit.
  always_comb begin
    width = negative ? 4'd1 : 4'd0;
    for (int b = 0; b < 9; b++) begin
      if (differs[b]) begin
        width = 4'(b + 2);
      end
    end
  end

  // Pack the fields at that width, residual 0 lowest
  always_comb begin
    case (width)
      4'd1: field = {36'd0, res3[0], res2[0], res1[0], res0[0]};
      4'd2: field = {32'd0, res3[1:0], res2[1:0], res1[1:0], res0[1:0]};
      4'd3: field = {28'd0, res3[2:0], res2[2:0], res1[2:0], res0[2:0]};
      4'd4: field = {24'd0, res3[3:0], res2[3:0], res1[3:0], res0[3:0]};
      4'd5: field = {20'd0, res3[4:0], res2[4:0], res1[4:0], res0[4:0]};
      4'd6: field = {16'd0, res3[5:0], res2[5:0], res1[5:0], res0[5:0]};
      4'd7: field = {12'd0, res3[6:0], res2[6:0], res1[6:0], res0[6:0]};
      4'd8: field = {8'd0, res3[7:0], res2[7:0], res1[7:0], res0[7:0]};
      4'd9: field = {4'd0, res3[8:0], res2[8:0], res1[8:0], res0[8:0]};
      4'd10: field = residuals;
      default: field = 40'd0;
    endcase
  end

endmodule
