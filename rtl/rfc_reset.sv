// Reset unit

module rfc_reset (
  input  logic clk_main,
  input  logic clk_div2,
  input  logic clk_div4,
  input  logic rst_n,
  input  logic hrst_n,
  input  logic scan_mode,
  output logic rst_clk,
  output logic rst_div2,
  output logic rst_div4,
  output logic rst_hclk,
  output logic rst_start,
  output logic port_enable
);

  logic rst_clk_sync;
  logic rst_clk_seen_q;

  // Domain reset synchronizers
  rfc_reset_sync u_sync_clk (
    .clk       (clk_main),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_clk)
  );

  rfc_reset_sync u_sync_div2 (
    .clk       (clk_div2),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_div2)
  );

  rfc_reset_sync u_sync_div4 (
    .clk       (clk_div4),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst_div4)
  );

  // The fabric releases hrst_n on an hclk edge, and a synchronizer here would lose the first transfer.
  assign rst_hclk = !hrst_n && !scan_mode;

  // Detect the start of an rst_n pulse
  // The CLK reset is asserted asynchronously, so it passes a synchronizer before it can load the phase counter.
  rfc_sync #(
    .WIDTH (1)
  ) u_sync_start (
    .clk (clk_main),
    .d   (rst_clk),
    .q   (rst_clk_sync)
  );

  always_ff @(posedge clk_main) begin
    rst_clk_seen_q <= rst_clk_sync;
  end

  assign rst_start = rst_clk_sync && !rst_clk_seen_q && !scan_mode;

  // Close the codec ports at the rst_n fall
  // The pin gates the ready and valid outputs directly, because the domain resets clear their registers only on the
  // next edge, which would still complete a transfer.
  assign port_enable = rst_n || scan_mode;

endmodule
