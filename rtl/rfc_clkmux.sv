// Clock multiplexer

module rfc_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk
);

  logic sel_n;

  // Pass either clock through one AND-OR stage
  // Left to synthesis, the mux became a three-level OR-AND cell that cost about 25 ps of insertion delay.
  INVx1_ASAP7_75t_R u_select (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk)
  );

endmodule
