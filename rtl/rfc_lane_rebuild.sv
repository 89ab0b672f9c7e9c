// Lane row reconstruction

module rfc_lane_rebuild (
  input  logic [15:0][9:0] values,
  input  logic [15:0][9:0] up,
  input  logic             raw,
  input  logic             first_row,
  input  logic             error,
  output logic [15:0][9:0] samples
);

  logic [4:0][15:0][9:0] prefix;

  // Sum the residuals in four prefix levels
  assign prefix[0] = values;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar sample = 0; sample < 16; sample++) begin : g_sample
      if (sample >= (1 << level)) begin : g_add
        assign prefix[level + 1][sample] = prefix[level][sample] + prefix[level][sample - (1 << level)];
      end else begin : g_pass
        assign prefix[level + 1][sample] = prefix[level][sample];
      end
    end
  end

  // Add the row above, modulo 1024
  for (genvar sample = 0; sample < 16; sample++) begin : g_sample
    logic [9:0] base;

    assign base = first_row ? 10'd512 : up[sample];

    always_comb begin
      if (error) begin
        samples[sample] = 10'd0;
      end else if (raw) begin
        samples[sample] = values[sample];
      end else begin
        samples[sample] = base + prefix[4][sample];
      end
    end
  end

endmodule
