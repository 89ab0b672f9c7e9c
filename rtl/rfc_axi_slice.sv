// Registered channel stage

module rfc_axi_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             spare_load;
  logic             clk_spare;
  logic             take;
  logic             out_free;

  // Ready comes from a register, so the port's ready never reaches the sources
  assign in_ready = !spare_valid_q;
  assign take = in_valid && !spare_valid_q;
  assign out_free = !out_valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= spare_valid_q || take;
      spare_valid_q <= 1'b0;
    end else if (take) begin
      spare_valid_q <= 1'b1;
    end
  end

  // Output register, ungated because out_free follows the port's ready input in the same cycle
  always_ff @(posedge clk) begin
    if (out_free && spare_valid_q) begin
      out_q <= spare_q;
    end else if (out_free && take) begin
      out_q <= in_data;
    end
  end

  // The spare register loads on every take, so the port's ready steers only the output register
  assign spare_load = take;

  rfc_icg u_gate_spare (
    .clk     (clk),
    .en      (spare_load),
    .test_en (scan_en),
    .gclk    (clk_spare)
  );

  always_ff @(posedge clk_spare) begin
    spare_q <= in_data;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_q;

endmodule
