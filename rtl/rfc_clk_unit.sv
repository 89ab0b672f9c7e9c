// Clock unit

module rfc_clk_unit (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       div_sync,
  input  logic       rst,
  input  logic       rst_start,
  output logic       clk_main,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase,
  output logic [1:0] div_phase,
  output logic       sync_error
);

  logic       clk_root;
  logic       clk_enable_q;
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic [1:0] div_phase_q;
  logic [2:0] sync_history_q;
  logic       restart;
  logic       sync_error_q;

  // Test clock mux
  rfc_clkmux u_test_mux (
    .clk0 (clk),
    .clk1 (scan_clk),
    .sel  (scan_mode),
    .clk  (clk_root)
  );

  // Drive the CLK gate from a register, because the timer passes no edge through a gate with a tied enable
  always_ff @(posedge clk_root) begin
    clk_enable_q <= !(scan_mode && scan_en);
  end

  // Root clock gates
  rfc_icg u_gate_main (
    .clk     (clk_root),
    .en      (clk_enable_q),
    .test_en (scan_en),
    .gclk    (clk_main)
  );

  rfc_icg u_gate_div2 (
    .clk     (clk_root),
    .en      (phase_q[0]),
    .test_en (scan_en),
    .gclk    (clk_div2)
  );

  rfc_icg u_gate_div4 (
    .clk     (clk_root),
    .en      (phase_q == 2'd3),
    .test_en (scan_en),
    .gclk    (clk_div4)
  );

  // Keep the last three div_sync samples
  always_ff @(posedge clk_main) begin
    sync_history_q <= {sync_history_q[1:0], div_sync};
  end

  // Skip the restart after a recent pulse
  // The restart lands on the third or fourth root edge after the rst_n fall, so it is dropped when any of
  // the three edges before it sampled div_sync. A pulse taken since the fall then keeps the codec's alignment.
  assign restart = rst_start && sync_history_q == 3'b000;

  // Phase counter next state
  // A div_sync pulse wins over the restart, because it is the pulse that the codec dividers follow.
  always_comb begin
    if (scan_mode) begin
      phase_next = phase_q;
    end else if (div_sync) begin
      phase_next = 2'd3;
    end else if (restart) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase_q + 2'd1;
    end
  end

  // Counter, and its copy for the div_phase pins at the north edge
  always_ff @(posedge clk_main) begin
    phase_q <= phase_next;
    div_phase_q <= phase_next;
  end

  // Flag a pulse that moves the phase outside reset
  always_ff @(posedge clk_main) begin
    sync_error_q <= div_sync && !rst && phase_q != 2'd2;
  end

  assign phase = phase_q;
  assign div_phase = div_phase_q;
  assign sync_error = sync_error_q;

endmodule
