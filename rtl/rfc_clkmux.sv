// Clock multiplexer

module rfc_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  assign clk = sel ? clk1 : clk0;

endmodule
