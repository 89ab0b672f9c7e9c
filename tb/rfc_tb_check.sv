// Port checks on phase, reset and interrupt

`timescale 1ns/1ps

module rfc_tb_check (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hrst_n,
  input  logic       checks_on,
  input  logic       phase_known,
  input  logic [1:0] tb_phase,
  input  logic [1:0] div_phase,
  input  logic       comp_ready,
  input  logic       fetch_req_ready,
  input  logic       fetch_rsp_valid,
  input  logic       ahb_irq
);

  import rfc_tb_sb_pkg::*;

  int low_cycles = 0;
  int high_cycles = 0;
  int phase_errors = 0;
  logic [1:0] phase_seen = 2'd0;
  bit restart_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles++;
      high_cycles = 0;
    end else begin
      high_cycles++;
      low_cycles = 0;
    end

    // Look for the counter restarting in the first root edges of a reset
    if (!rst_n && low_cycles <= 6) begin
      if (low_cycles > 1 && div_phase !== phase_seen + 2'd1) restart_seen = 1;
      if (low_cycles == 1) restart_seen = 0;
      if (low_cycles == 6 && restart_seen) phase_restarts++;
      phase_seen = div_phase;
    end

    // Nothing is taken or offered in reset
    if (checks_on && !rst_n && low_cycles > 8 && (comp_ready || fetch_req_ready || fetch_rsp_valid))
      fail($sformatf("rst_n low for %0d cycles: COMP_READY %b FETCH_REQ_READY %b FETCH_RSP_VALID %b",
                     low_cycles, comp_ready, fetch_req_ready, fetch_rsp_valid));

    // Ports stay closed while the header cache clears its 256 sets
    if (checks_on && rst_n && high_cycles <= 256 && (comp_ready || fetch_req_ready))
      fail($sformatf("port ready %0d cycles after rst_n rose, before the 256 init cycles", high_cycles));

    // The phase register follows the counter
    if (checks_on && rst_n && high_cycles > 4 && phase_known && div_phase !== tb_phase) begin
      phase_errors++;
      if (phase_errors <= 3) fail($sformatf("div_phase %0d in a cycle of phase %0d", div_phase, tb_phase));
    end
  end

  // Interrupt is the OR of ERROR and IRQ_EN once settled
  always @(posedge hclk) begin
    if (checks_on && hrst_n && !irq_unknown && !irq_write_pending && ($realtime - irq_event_time) > 60.0 && ahb_irq !== irq_expect())
      fail($sformatf("ahb_irq %b, expected %b from ERROR %b and IRQ_EN %b", ahb_irq, irq_expect(),
                     error_expect, irq_enable_expect));
  end

endmodule
