// Scan flush through every chain of the sedge_iqm netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 20;
  localparam int MAX_CYCLES = 4096;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode on every clock port. The functional inputs are left floating,
  // so a path from any of them into a chain shows as unknown at its scan_out.
  sedge_iqm dut (
    .core_clk  (clock),
    .rx_clk0   (clock),
    .rx_clk1   (clock),
    .rx_clk2   (clock),
    .rx_clk3   (clock),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Flush data, with the chain count and cycles, each chain's length and
  // parity, and the scan_in bits of each cycle
  string             flush;
  int                file;
  int                chains;
  int                cycles;
  int                length [CHAINS];
  int                parity [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  logic expected;
  int   failed;

  initial begin
    if (!$value$plusargs("flush=%s", flush)) begin
      $display("SCAN_FLUSH FAIL: no +flush= file given");
      $finish;
    end
    file = $fopen(flush, "r");
    if (file == 0) begin
      $display("SCAN_FLUSH FAIL: can't open %s", flush);
      $finish;
    end
    if ($fscanf(file, "%d %d\n", chains, cycles) != 2 || chains != CHAINS || cycles > MAX_CYCLES) begin
      $display("SCAN_FLUSH FAIL: %s does not start with %0d chains and at most %0d cycles", flush, CHAINS, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d\n", length[chain], parity[chain]) != 2) begin
        $display("SCAN_FLUSH FAIL: no length and parity for chain %0d", chain);
        $finish;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(file, "%b\n", pattern[cycle]) != 1) begin
        $display("SCAN_FLUSH FAIL: no pattern for cycle %0d", cycle);
        $finish;
      end
    end
    $fclose(file);

    // Shift at 10 ns. After edge n a chain of length L shows at its scan_out
    // the bit that went in before edge n - L + 1, inverted where its parity is 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[cycle - length[chain] + 1][chain] ^ parity[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end

    // Result
    failed = 0;
    $display("%-6s %7s %7s %9s %11s %15s", "chain", "length", "parity", "compared", "mismatches", "first_mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%-6d %7d %7d %9d %11d %15d", chain, length[chain], parity[chain], compared[chain],
               mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] != 0 || compared[chain] < 32) begin
        failed++;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("FAIL chain %0d: %0d of %0d compared bits differ, the first after edge %0d",
                 chain, mismatches[chain], compared[chain], first_mismatch[chain]);
      end else if (compared[chain] < 32) begin
        $display("FAIL chain %0d: only %0d bits compared", chain, compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN_FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN_FLUSH PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end
    $finish;
  end

endmodule
