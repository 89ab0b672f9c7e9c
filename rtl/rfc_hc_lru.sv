// Header cache pseudo-LRU bits

module rfc_hc_lru (
  input  logic       clk,
  input  logic [7:0] read_set,
  output logic [1:0] victim,
  input  logic       touch_valid,
  input  logic [7:0] touch_set,
  input  logic [1:0] touch_way,
  input  logic       clear_valid,
  input  logic [7:0] clear_set
);

  // Bit 0 picks the pair, bit 1 the way in pair 0, bit 2 the way in pair 1
  logic [255:0][2:0] bits;
  logic [2:0]        read_bits;

  assign read_bits = bits[read_set];
  assign victim = read_bits[0] ? {1'b1, read_bits[2]} : {1'b0, read_bits[1]};

  // Write only the bits on the used way's path, so that a touch needs no read.
  // The invalidation after reset clears one set a cycle.
  always_ff @(posedge clk) begin
    if (clear_valid) begin
      bits[clear_set] <= 3'd0;
    end else if (touch_valid) begin
      bits[touch_set][0] <= !touch_way[1];
      if (touch_way[1]) begin
        bits[touch_set][2] <= !touch_way[0];
      end else begin
        bits[touch_set][1] <= !touch_way[0];
      end
    end
  end

endmodule
