// 128x64 two-port register file wrapper

module rfc_rf_128x64 (
  input  logic        wclk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [6:0]  raddr,
  input  logic        test_en,
  output logic [63:0] rdata
);

  logic wclk_gated;
  logic rclk_gated;

  // Clock each port only in cycles that use it
  rfc_icg u_write_gate (
    .clk     (wclk),
    .en      (we),
    .test_en (test_en),
    .gclk    (wclk_gated)
  );

  rfc_icg u_read_gate (
    .clk     (rclk),
    .en      (re),
    .test_en (test_en),
    .gclk    (rclk_gated)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wclk_gated),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_gated),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
