// Reset synchronizer

module rfc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Hold the flops at 1 while rst_n is low, then shift in 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  assign rst = stage2_q & ~scan_mode;

endmodule
