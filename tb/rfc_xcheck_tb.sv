// Four-state reset check

`timescale 1ns/1ps

module rfc_xcheck_tb;

  real period_ns = 0.8889;
  realtime clk_high = 0.444;
  realtime clk_low = 0.445;
  int failures = 0;
  int checked = 0;
  bit checking = 0;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hrst_n = 0;
  logic div_sync = 0;
  logic [1:0] div_phase;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Idle inputs at every port
  logic         comp_valid = 0;
  logic         comp_ready;
  logic [159:0] comp_data = '0;
  logic         comp_plane = 0;
  logic         comp_sof = 0;
  logic [2:0]   comp_fb = '0;
  logic         fetch_req_valid = 0;
  logic         fetch_req_ready;
  logic [13:0]  fetch_req_x = '0;
  logic [13:0]  fetch_req_y = '0;
  logic [4:0]   fetch_req_width = 5'd1;
  logic [4:0]   fetch_req_height = 5'd1;
  logic         fetch_req_plane = 0;
  logic [2:0]   fetch_req_fb = '0;
  logic [7:0]   fetch_req_tag = '0;
  logic         fetch_rsp_valid;
  logic         fetch_rsp_ready = 1;
  logic [255:0] fetch_rsp_data;
  logic         fetch_rsp_last;
  logic [7:0]   fetch_rsp_tag;
  logic         fetch_rsp_error;
  logic         axi_awvalid;
  logic         axi_awready = 1;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready = 1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 0;
  logic         axi_bready;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [5:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 0;
  logic         ahb_hsel = 0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  rfc dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    clk_high = $floor(period_ns * 500.0) / 1000.0;
    clk_low = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high;
    forever begin
      #(clk_low) clk = 1;
      #(clk_high) clk = 0;
    end
  end

  initial begin
    #0.707;
    forever begin
      hclk = 1;
      #1.25;
      hclk = 0;
      #1.25;
    end
  end

  // Report any unknown control output
  task automatic check_outputs(input string domain);
    logic [15:0] controls;
    controls = {comp_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_last, fetch_rsp_error, axi_awvalid,
                axi_wvalid, axi_arvalid, axi_bready, axi_rready, ahb_hreadyout, ahb_hresp, ahb_irq, div_phase,
                1'b0};
    checked++;
    if ($isunknown(controls)) begin
      failures++;
      if (failures <= 10)
        $display("BENCH FAIL %0.3f ns: unknown control output on %s: comp_ready %b fetch_req_ready %b fetch_rsp_valid %b fetch_rsp_last %b fetch_rsp_error %b awvalid %b wvalid %b arvalid %b bready %b rready %b hreadyout %b hresp %b irq %b div_phase %b",
                 $realtime, domain, comp_ready, fetch_req_ready, fetch_rsp_valid, fetch_rsp_last, fetch_rsp_error,
                 axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, ahb_hreadyout, ahb_hresp, ahb_irq,
                 div_phase);
    end
  endtask

  always @(posedge clk) if (checking) check_outputs("clk");
  always @(posedge hclk) if (checking) check_outputs("hclk");

  initial begin
    $display("rfc_xcheck_tb: both resets from time 0, div_sync inside rst_n");

    // Pulse div_sync while rst_n is low, as the clock controller does
    repeat (8) @(posedge clk);
    #(clk_high / 2.0) div_sync = 1;
    @(posedge clk);
    #(clk_high / 2.0) div_sync = 0;

    // Release hrst_n just after an hclk edge
    @(posedge hclk);
    #0.1 hrst_n = 1;

    // Release rst_n after 40 root cycles
    repeat (30) @(posedge clk);
    #(clk_high / 2.0) rst_n = 1;
    $display("[%0.1f ns] resets released, checking control outputs through the 256 init cycles", $realtime);
    checking = 1;
    repeat (400) @(posedge clk);
    checking = 0;

    if (failures == 0 && checked > 0) begin
      $display("%0d samples of the control outputs, none unknown", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d samples had an unknown control output", failures, checked);
    end
    $finish(0);
  end

  initial begin
    #2000.0;
    $display("BENCH FAIL watchdog: run still going after 2000 ns");
    $finish(0);
  end

endmodule

// Unknown enables at the clock gates
// A gate with an unknown enable passes an unknown edge, which a register then takes as a load, so the control
// outputs alone would not show it.
module rfc_xcheck_gate (
  input logic clk,
  input logic en,
  input logic test_en,
  input logic gclk
);

  always @(posedge clk) begin
    if (rfc_xcheck_tb.checking && ($isunknown(en) || $isunknown(test_en))) begin
      $error("%0.3f ns: clock gate %m has enable %b and test enable %b", $realtime, en, test_en);
    end
  end

endmodule

bind rfc_icg rfc_xcheck_gate u_xcheck (
  .clk     (clk),
  .en      (en),
  .test_en (test_en),
  .gclk    (gclk)
);
