// Header hit latency check

`timescale 1ns/1ps

// The header cache chapter (Lookup pipeline) gives a hit budget of 10 CLK cycles from the DIV2 edge of
// the fetch request to AR valid. It holds without contention, which here means that the fetch was taken
// with no other fetch outstanding and no flush open, and that no AW, W or B valid and no compressor row
// was seen from 16 CLK cycles before its DIV2 edge until its first AR. That AR marks a header hit when it
// is a payload read, because a miss sends its fill (ID 32 to 39) first. Run test=workload with
// +hit_cycles=1 to see the check fail:
//   BENCH FAIL 2170.494 ns test=workload: header hit reached axi_arvalid 9 CLK cycles after the DIV2 edge that took the fetch, limit 1

module rfc_tb_hit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_on,
  input  logic        comp_valid,
  input  logic        comp_ready,
  input  logic        axi_awvalid,
  input  logic        axi_wvalid,
  input  logic        axi_bvalid,
  input  logic        axi_arvalid,
  input  logic [5:0]  axi_arid,
  input  logic [39:0] axi_araddr
);

  import rfc_tb_sb_pkg::*;

  int cycles;

  initial begin
    if ($value$plusargs("hit_cycles=%d", hit_cycles_limit))
      $display("rfc_tb: header hit limit %0d CLK cycles", hit_cycles_limit);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_watch = 0;
      busy_cycle = clk_count;
    end else begin
      // Drop the watch on traffic that competes for the header cache or the AXI port
      if (axi_awvalid || axi_wvalid || axi_bvalid || (comp_valid && comp_ready) || flush_open) begin
        busy_cycle = clk_count;
        hit_watch = 0;
      end

      // A fetch that reads no payload ends the watch with its last beat
      if (hit_watch && (fetch_expect.size() == 0 || fetch_expect[0].id != hit_fetch_id)) hit_watch = 0;

      // Count from the accepting edge to the edge that raised axi_arvalid. A payload read of a later fetch
      // goes first when the watched one reads no payload, so it is passed over.
      if (hit_watch && axi_arvalid && !(axi_arid < 6'd32 && !fetch_reads(fetch_expect[0], axi_araddr))) begin
        cycles = int'(clk_count - hit_taken_cycle) - 1;
        hit_watch = 0;
        if (axi_arid < 6'd32 && cycles >= 1) begin
          hit_count++;
          if (cycles > hit_worst) hit_worst = cycles;
          if (cycles > hit_cycles_limit)
            fail($sformatf("header hit reached axi_arvalid %0d CLK cycles after the DIV2 edge that took the fetch, limit %0d",
                           cycles, hit_cycles_limit));
        end
      end
    end
  end

endmodule
