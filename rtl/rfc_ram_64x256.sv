// 64x256 single-port RAM wrapper

module rfc_ram_64x256 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [5:0] addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic clk_gated;

  // Clock the macro only in cycles that access it
  rfc_icg u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (clk_gated)
  );

  fakeram7_64x256 u_macro (
    .clk     (clk_gated),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
