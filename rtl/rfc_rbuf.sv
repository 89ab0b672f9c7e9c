// Return buffer

module rfc_rbuf #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [1:0]              phase,

  input  logic                    rb_wr_en,
  input  logic [6:0]              rb_wr_entry,
  input  logic                    rb_wr_half,
  input  logic [127:0]            rb_wr_data,

  input  logic [LANES-1:0]        rd_en,
  input  logic [LANES-1:0][6:0]   rd_entry,
  output logic [LANES-1:0][255:0] rd_data
);

  logic         read_en;
  logic [6:0]   read_entry;
  logic [255:0] macro_data;
  logic         hold_en_q;
  logic         hold_load;
  logic         clk_hold;
  logic [255:0] hold_data_q;

  // Select the lane that reads in this cycle
  // Lane 0's address is sampled on the DIV2 edge, so its data leaves the macros in the
  // first CLK cycle of the DIV2 cycle and is held until the next DIV2 edge. The other
  // lanes' addresses are sampled mid-cycle, so the lane captures their data directly.
  if (LANES == 1) begin : g_select_one
    assign read_en = phase[0] && rd_en[0];
    assign read_entry = rd_entry[0];
  end else if (LANES == 2) begin : g_select_two
    assign read_en = phase[0] ? rd_en[0] : rd_en[1];
    assign read_entry = phase[0] ? rd_entry[0] : rd_entry[1];
  end else begin : g_select_three
    // Lanes 1 and 2 take the mid-cycle slot in alternate DIV2 cycles.
    always_comb begin
      if (phase[0]) begin
        read_en = rd_en[0];
        read_entry = rd_entry[0];
      end else if (phase[1]) begin
        read_en = rd_en[2];
        read_entry = rd_entry[2];
      end else begin
        read_en = rd_en[1];
        read_entry = rd_entry[1];
      end
    end
  end

  // Quarter q of an entry in macro q
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    rfc_rf_128x64 u_rf (
      .wclk    (clk),
      .we      (rb_wr_en && rb_wr_half == (quarter >= 2)),
      .waddr   (rb_wr_entry),
      .wdata   (rb_wr_data[64 * (quarter % 2) +: 64]),
      .rclk    (clk),
      .re      (read_en),
      .raddr   (read_entry),
      .test_en (scan_en),
      .rdata   (macro_data[64 * quarter +: 64])
    );
  end

  // Hold lane 0's data for its DIV2 edge
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_en_q <= 1'b0;
    end else begin
      hold_en_q <= phase[0] && rd_en[0];
    end
  end

  assign hold_load = hold_en_q;

  rfc_icg u_gate_hold (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold_data_q <= macro_data;
  end

  // Route data to the lanes
  assign rd_data[0] = hold_data_q;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_direct
    assign rd_data[lane] = macro_data;
  end

endmodule
