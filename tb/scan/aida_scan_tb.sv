// Scan shift testbench

`timescale 1ns/1ps

module aida_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 48;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [31:0] chain_table [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES + 1];
  int cycles;
  int failures;
  string table_path;

  // Shift clocks at 100 MHz
  always #5 clk = ~clk;

  `SCAN_TOP dut (
    .clk_core(clk),
`ifdef SCAN_THREE_CLOCKS
    .clk_fab(clk),
    .clk_pass(clk),
`endif
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Pattern 0011 repeated, with a marker of four ones and the chain number at bit 16
  function automatic logic pattern(int chain, int cycle);
    if (cycle >= 16 && cycle < 20) begin
      return 1'b1;
    end
    if (cycle >= 20 && cycle < 26) begin
      return chain[cycle - 20];
    end
    return cycle[1];
  endfunction

  initial begin
    int longest;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan: no +chains=FILE");
    end
    $readmemh(table_path, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_table[chain] / 2 > longest) begin
        longest = chain_table[chain] / 2;
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: a chain of %0d flops is longer than the bench holds", longest);
    end
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Drive each bit after the falling edge and sample the outputs just before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = pattern(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 256 == 0) begin
        $display("scan: cycle %0d", cycle);
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][cycles] = scan_out[chain];
    end

    // Compare every sample from the chain's length on
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic invert;
      int wrong;
      int found;
      length = chain_table[chain] / 2;
      invert = chain_table[chain][0];
      wrong = 0;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ invert)) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("scan: chain %0d shifts %0d bits through %0d flops%s", chain, cycles - length + 1, length,
                 invert ? ", inverted" : "");
      end else begin
        found = -1;
        for (int delay = 1; delay < cycles - 26 && found < 0; delay++) begin
          int match;
          match = 1;
          for (int cycle = delay; cycle <= cycles; cycle++) begin
            if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)
                && seen[chain][cycle] !== (sent[chain][cycle - delay] ^ !invert)) begin
              match = 0;
            end
          end
          if (match) begin
            found = delay;
          end
        end
        $display("scan: chain %0d FAIL, %0d of %0d samples wrong for %0d flops (pattern seen after %0d cycles)",
                 chain, wrong, cycles - length + 1, length, found);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("scan: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan: done, %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
