// Scan shift testbench: random streams through every chain, checked at scan_out.

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = `CHAINS;
  localparam integer FLOPS = `FLOPS;
  localparam integer CYCLES = FLOPS + 512;
  localparam integer COMPARED_MINIMUM = 256;   // bits compared before a length is accepted

  reg                clk = 1'b0;
  reg                rst_n = 1'b1;
  reg                test_mode = 1'b1;
  reg                scan_en = 1'b1;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  reg  [CHAINS-1:0]  sent [0:CYCLES-1];
  reg  [CHAINS-1:0]  seen [0:CYCLES-1];

  integer cycle;
  integer chain;
  integer length;
  integer found;
  integer index;
  integer total;
  integer shortest;
  integer longest;
  integer failures;
  reg     match;

  `DUT dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #20 clk = ~clk;

  // SHIFT
  // scan_out is sampled at the falling edge, before scan_in changes, so a bit sent in cycle t
  // through a chain of L flops is seen in cycle t + L.
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = $urandom % 2;
      sent[cycle] = scan_in;
    end

    // LENGTHS
    failures = 0;
    total = 0;
    shortest = CYCLES;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (length = 1; length <= CYCLES - COMPARED_MINIMUM && found == 0; length = length + 1) begin
        match = 1'b1;
        for (index = 0; index + length < CYCLES && match; index = index + 1)
          if (seen[index + length][chain] !== sent[index][chain])
            match = 1'b0;
        if (match)
          found = length;
      end
      if (found == 0) begin
        $display("scan shift: chain %0d FAIL, scan_out never follows scan_in (broken chain)", chain);
        failures = failures + 1;
      end else begin
        $display("scan shift: chain %0d length %0d", chain, found);
        total = total + found;
        if (found < shortest)
          shortest = found;
        if (found > longest)
          longest = found;
      end
    end

    // TOTALS
    if (failures == 0 && total != FLOPS) begin
      $display("scan shift: FAIL, chains hold %0d flops of %0d (short chain or flop off the chains)", total, FLOPS);
      failures = failures + 1;
    end
    if (failures == 0 && longest - shortest > `SPREAD) begin
      $display("scan shift: FAIL, chains from %0d to %0d flops differ by more than %0d", shortest, longest, `SPREAD);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, lengths %0d to %0d", CHAINS, total, shortest, longest);
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
