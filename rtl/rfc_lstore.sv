// Line stores

module rfc_lstore #(
  parameter int  LANES = 2,
  localparam int BANKS = (LANES > 2) ? LANES : 2
) (
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic [LANES-1:0]          wr_en,
  input  logic [LANES-1:0]          wr_set,
  input  logic [LANES-1:0]          wr_bank,
  input  logic [LANES-1:0][5:0]     wr_row,
  input  logic [LANES-1:0][159:0]   wr_data,

  input  logic                      rd_set,
  input  logic [BANKS-1:0]          rd_en,
  input  logic [BANKS-1:0][5:0]     rd_row,
  output logic [BANKS-1:0][159:0]   rd_data
);

  logic [1:0][BANKS-1:0][255:0] macro_data;
  logic                         rd_set_q;

  // One macro for each set and bank
  // With one lane, the lane writes both banks and names the bank with each row.
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      localparam int WRITER = (LANES == 1) ? 0 : bank;

      logic         write;
      logic         read;
      logic [255:0] write_data;

      if (LANES == 1) begin : g_shared_writer
        assign write = wr_en[0] && wr_set[0] == set && wr_bank[0] == bank;
      end else begin : g_own_writer
        assign write = wr_en[WRITER] && wr_set[WRITER] == set;
      end

      assign read = rd_en[bank] && rd_set == set;

      // Zero-extend the samples to 16-bit containers
      for (genvar sample = 0; sample < 16; sample++) begin : g_container
        assign write_data[16 * sample +: 16] = {6'd0, wr_data[WRITER][10 * sample +: 10]};
      end

      // Writes take the port first
      rfc_ram_64x256 u_ram (
        .clk     (clk),
        .test_en (scan_en),
        .ce      (write || read),
        .we      (write),
        .addr    (write ? wr_row[WRITER] : rd_row[bank]),
        .wdata   (write_data),
        .rdata   (macro_data[set][bank])
      );
    end
  end

  // Return the read set's samples
  always_ff @(posedge clk) begin
    rd_set_q <= rd_set;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    for (genvar sample = 0; sample < 16; sample++) begin : g_sample
      assign rd_data[bank][10 * sample +: 10] = macro_data[rd_set_q][bank][16 * sample +: 10];
    end
  end

endmodule
