// fakeram7_64x256 simulation model

module fakeram7_64x256 (
  input                 clk,
  input                 ce_in,
  input                 we_in,
  input      [5:0]      addr_in,
  input      [255:0]    wd_in,
  output reg [255:0]    rd_out
);

  reg [255:0] mem [0:63];
  integer i;

  // Write the word, or corrupt every word on an unknown write
  always @(posedge clk) begin
    if ((ce_in & we_in) === 1'bx || (ce_in & we_in & ^addr_in) === 1'bx) begin
      for (i = 0; i < 64; i = i + 1) begin
        mem[i] <= {256{1'bx}};
      end
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Registered read, unknown after a cycle without a read
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
