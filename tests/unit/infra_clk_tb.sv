// Clock and reset unit bench

`timescale 1ns / 1ps

module infra_clk_tb;

  logic       clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       div_sync = 1'b0;
  logic       rst_n = 1'b0;
  logic       hrst_n = 1'b0;
  logic       clk_main;
  logic       clk_div2;
  logic       clk_div4;
  logic [1:0] phase;
  logic [1:0] div_phase;
  logic       sync_error;
  logic       rst_clk;
  logic       rst_div2;
  logic       rst_div4;
  logic       rst_hclk;
  logic       rst_start;

  int passed = 0;
  int failed = 0;

  rfc_clk_unit u_clk (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .div_sync   (div_sync),
    .rst        (rst_clk),
    .rst_start  (rst_start),
    .clk_main   (clk_main),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .phase      (phase),
    .div_phase  (div_phase),
    .sync_error (sync_error)
  );

  rfc_reset u_rst (
    .clk_main  (clk_main),
    .clk_div2  (clk_div2),
    .clk_div4  (clk_div4),
    .rst_n     (rst_n),
    .hrst_n    (hrst_n),
    .scan_mode (scan_mode),
    .rst_clk   (rst_clk),
    .rst_div2  (rst_div2),
    .rst_div4  (rst_div4),
    .rst_hclk  (rst_hclk),
    .rst_start (rst_start)
  );

  // Root and scan clocks
  always #0.444 clk = !clk;
  always #5.0 scan_clk = !scan_clk;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Reference phase, valid once a div_sync pulse has aligned it
  logic [1:0] expected_phase;
  bit         aligned = 1'b0;
  bit         watch = 1'b0;
  bit         jumped = 1'b0;
  int         phase_errors = 0;
  int         edge_errors = 0;
  int         sync_flags = 0;

  always @(posedge clk) begin
    if (!scan_mode) begin
      if (div_sync) begin
        expected_phase <= 2'd3;
        aligned <= 1'b1;
        jumped <= phase != 2'd2;
      end else if (rst_start) begin
        expected_phase <= 2'd0;
        jumped <= phase != 2'd3;
      end else begin
        expected_phase <= expected_phase + 2'd1;
        jumped <= 1'b0;
      end
    end
  end

  // Compare the counter, the port copy and the gated clocks after each root edge
  // A load out of sequence can pass or drop one divided edge, so the clocks are not compared in the cycle that follows it.
  always @(posedge clk) begin
    #0.1;
    if (watch && aligned && !scan_mode) begin
      if (phase !== expected_phase || div_phase !== expected_phase) begin
        phase_errors++;
        $display("FAIL %0.3f ns: phase %0d, div_phase %0d, expected %0d", $realtime, phase, div_phase, expected_phase);
      end
      if (!jumped && (clk_main !== 1'b1 || clk_div2 !== !phase[0] || clk_div4 !== (phase == 2'd0))) begin
        edge_errors++;
        $display("FAIL %0.3f ns: gated clocks %b%b%b in phase %0d", $realtime, clk_main, clk_div2, clk_div4, phase);
      end
    end
  end

  // Skip the first root edges, which see the flops' start state
  bit settled = 1'b0;

  initial begin
    repeat (3) @(posedge clk);
    settled = 1'b1;
  end

  always @(posedge clk) begin
    if (settled && sync_error === 1'b1) begin
      sync_flags++;
    end
  end

  // Count rst_start pulses and check the phase that each one loads
  int start_pulses = 0;
  int start_errors = 0;

  always @(posedge clk) begin
    if (settled && rst_start === 1'b1 && !div_sync) begin
      start_pulses++;
      #0.1;
      if (phase !== 2'd0) begin
        start_errors++;
      end
    end
  end

  // Edge counters for the synchronizer release checks
  int main_edges = 0;
  int div2_edges = 0;
  int div4_edges = 0;

  always @(posedge clk_main) main_edges++;
  always @(posedge clk_div2) div2_edges++;
  always @(posedge clk_div4) div4_edges++;

  // Pulse div_sync for one root cycle, sampled by the next edge
  task automatic pulse_sync();
    @(negedge clk);
    div_sync = 1'b1;
    @(negedge clk);
    div_sync = 1'b0;
  endtask

  task automatic wait_phase(input logic [1:0] value);
    do begin
      @(negedge clk);
    end while (phase != value);
  endtask

  // Measure how many edges of a clock a reset stays asserted after rst_n rises
  task automatic release_and_count(output int main_count, output int div2_count, output int div4_count);
    int main_start;
    int div2_start;
    int div4_start;
    bit main_done;
    bit div2_done;
    bit div4_done;
    #0.2;
    rst_n = 1'b1;
    main_start = main_edges;
    div2_start = div2_edges;
    div4_start = div4_edges;
    main_done = 1'b0;
    div2_done = 1'b0;
    div4_done = 1'b0;
    main_count = -1;
    div2_count = -1;
    div4_count = -1;
    repeat (400) begin
      #0.05;
      if (!main_done && !rst_clk) begin
        main_count = main_edges - main_start;
        main_done = 1'b1;
      end
      if (!div2_done && !rst_div2) begin
        div2_count = div2_edges - div2_start;
        div2_done = 1'b1;
      end
      if (!div4_done && !rst_div4) begin
        div4_count = div4_edges - div4_start;
        div4_done = 1'b1;
      end
    end
  endtask

  int main_count;
  int div2_count;
  int div4_count;
  int div4_before;
  logic [1:0] held_phase;
  int flags_before;

  initial begin
    $display("infra_clk: power-up with rst_n and hrst_n low");
    repeat (5) @(negedge clk);
    check(rst_clk === 1'b1 && rst_hclk === 1'b1, "resets asserted from power-up");

    $display("infra_clk: div_sync during reset aligns the counter");
    pulse_sync();
    watch = 1'b1;
    @(posedge clk);
    #0.1;
    check(phase === 2'd0 && clk_div2 === 1'b1 && clk_div4 === 1'b1, "edge after div_sync starts phase 0 on both divided clocks");
    check(sync_flags == 0, "no sync error during reset");
    repeat (40) @(negedge clk);

    $display("infra_clk: release rst_n and count synchronizer edges");
    release_and_count(main_count, div2_count, div4_count);
    check(main_count == 2, $sformatf("CLK reset released after %0d edges", main_count));
    check(div2_count == 2, $sformatf("DIV2 reset released after %0d edges", div2_count));
    check(div4_count == 2, $sformatf("DIV4 reset released after %0d edges", div4_count));
    check(rst_hclk === 1'b1, "HCLK reset follows hrst_n only");
    @(posedge clk);
    hrst_n = 1'b1;
    #0.05;
    check(rst_hclk === 1'b0, "HCLK reset released with hrst_n, no synchronizer");

    $display("infra_clk: in-phase div_sync outside reset");
    repeat (8) @(negedge clk);
    wait_phase(2'd2);
    flags_before = sync_flags;
    div_sync = 1'b1;
    @(negedge clk);
    div_sync = 1'b0;
    repeat (4) @(negedge clk);
    check(sync_flags == flags_before, "pulse sampled in phase 2 sets no sync error");

    $display("infra_clk: out-of-phase div_sync outside reset");
    for (int bad = 0; bad < 4; bad++) begin
      if (bad != 2) begin
        wait_phase(bad[1:0]);
        flags_before = sync_flags;
        div_sync = 1'b1;
        @(negedge clk);
        div_sync = 1'b0;
        check(phase === 2'd3, $sformatf("pulse in phase %0d loads phase 3", bad));
        repeat (4) @(negedge clk);
        check(sync_flags == flags_before + 1, $sformatf("pulse in phase %0d gives one sync error cycle", bad));
      end
    end

    $display("infra_clk: rst_n pulse in mid-run");
    repeat (5) @(negedge clk);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    check(rst_clk === 1'b1 && rst_div2 === 1'b1 && rst_div4 === 1'b1, "rst_n asserts every domain reset at once");
    div4_before = div4_edges;
    repeat (8) @(negedge clk);
    flags_before = sync_flags;
    wait_phase(2'd1);
    pulse_sync();
    repeat (24) @(negedge clk);
    check(sync_flags == flags_before, "out-of-phase pulse during reset sets no sync error");
    check(div4_edges - div4_before >= 7, $sformatf("DIV4 ran through reset, %0d edges", div4_edges - div4_before));
    release_and_count(main_count, div2_count, div4_count);
    check(main_count == 2 && div2_count == 2 && div4_count == 2, "second release after two edges of each clock");

    $display("infra_clk: rst_start loads phase 0 without div_sync");
    aligned = 1'b0;
    repeat (3) @(negedge clk);
    wait_phase(2'd2);
    main_count = start_pulses;
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    aligned = 1'b1;
    check(start_pulses == main_count + 1, "one rst_start pulse at the start of rst_n");
    check(start_errors == 0, "rst_start loads phase 0");
    repeat (34) @(negedge clk);
    release_and_count(main_count, div2_count, div4_count);
    check(phase_errors == 0, $sformatf("phase sequence, %0d mismatches", phase_errors));
    check(edge_errors == 0, $sformatf("divided clock edges, %0d mismatches", edge_errors));

    $display("infra_clk: scan shift");
    watch = 1'b0;
    @(negedge clk);
    held_phase = phase;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    main_count = main_edges;
    div2_count = div2_edges;
    div4_count = div4_edges;
    repeat (10) @(posedge scan_clk);
    #1;
    check(main_edges - main_count == 10 && div2_edges - div2_count == 10 && div4_edges - div4_count == 10, "every gate passes scan_clk");
    check(phase === held_phase, "counter holds in shift");
    check(rst_clk === 1'b0 && rst_div2 === 1'b0 && rst_div4 === 1'b0 && rst_hclk === 1'b0 && rst_start === 1'b0, "resets inactive in scan mode");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "infra_clk failed");
    end
    $finish;
  end

endmodule
