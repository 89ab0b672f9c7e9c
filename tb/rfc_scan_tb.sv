// Scan shift testbench

`timescale 1ns/1ps

module rfc_scan_tb;

  parameter int CHAINS = 24;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hrst_n = 1'b1;
  logic div_sync = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  string clock_name [CHAINS];
  int length [CHAINS];
  bit [31:0] pattern_state [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int shifts;
  int passed;
  int failed;

  // Leave the functional inputs open, so that only the chains can give a flop a known value
  rfc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .div_sync  (div_sync),
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Draw the next bit of a chain's pattern
  function automatic bit next_bit(int chain);
    bit [31:0] state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Judge one chain
  function automatic void check_chain(int chain);
    int wrong = 0;
    int unknown = 0;
    int first_known = 0;
    int delay = 0;
    bit delay_inverted = 0;
    bit invert = length[chain][0];
    string detail;

    // Compare the output with the input delayed by the chain length
    for (int shift = 1; shift <= shifts; shift++) begin
      if (first_known == 0 && !$isunknown(seen[chain][shift - 1])) begin
        first_known = shift;
      end
    end
    for (int shift = length[chain]; shift <= shifts; shift++) begin
      if ($isunknown(seen[chain][shift - 1])) begin
        unknown++;
      end else if (seen[chain][shift - 1] != (sent[chain][shift - length[chain]] ^ invert)) begin
        wrong++;
      end
    end
    if (wrong == 0 && unknown == 0) begin
      $display("scan: chain %0d %s %0d flops pass, known from shift %0d", chain, clock_name[chain], length[chain],
               first_known);
      passed++;
      return;
    end

    // Find the delay that the output does follow
    for (int lag = 1; lag <= shifts - 32 && delay == 0; lag++) begin
      for (int polarity = 0; polarity < 2 && delay == 0; polarity++) begin
        bit follows = 1;
        for (int shift = lag; shift <= shifts && follows; shift++) begin
          follows = seen[chain][shift - 1] === (sent[chain][shift - lag] ^ polarity[0]);
        end
        if (follows) begin
          delay = lag;
          delay_inverted = polarity[0];
        end
      end
    end
    if (delay > 0) begin
      detail = $sformatf("follows its input after %0d shifts%s", delay, delay_inverted ? ", inverted" : "");
    end else begin
      detail = "matches no delay of its input";
    end
    $display("scan: chain %0d %s %0d flops FAIL, known from shift %0d, %0d wrong and %0d unknown bits, %s", chain,
             clock_name[chain], length[chain], first_known, wrong, unknown, detail);
    failed++;
  endfunction

  initial begin
    string path;
    int table_file;
    int index;
    int longest;

    // Read the chain table
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan: give the chain table as +chains=FILE");
    end
    table_file = $fopen(path, "r");
    if (table_file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(table_file, "%d %s %d", index, clock_name[chain], length[chain]) != 3 || index != chain) begin
        $fatal(1, "scan: %s has no line for chain %0d", path, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      pattern_state[chain] = 32'h9e3779b9 * (chain + 1);
    end
    $fclose(table_file);

    // Shift twice the longest chain, so that every chain is filled and then emptied through its output
    shifts = 2 * longest;
    $display("scan: %0d chains, longest %0d flops, %0d shifts", CHAINS, longest, shifts);

    // Shift a pattern through every chain at once
    #5;
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][shift - 1];
      end
      #5 scan_clk = 1'b1;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      #1 scan_clk = 1'b0;
      if (shift % 200 == 0) begin
        $display("scan: %0d of %0d shifts", shift, shifts);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
