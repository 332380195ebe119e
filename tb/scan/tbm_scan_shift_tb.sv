// Scan shift testbench

`timescale 1ns / 1ps

module tbm_scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 4096;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int inverting [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_miss [CHAINS];
  int misplaced [CHAINS];
  int flop_errors;

  // Both clocks come from one tester edge at 100 MHz. Functional inputs stay
  // open, because shift selects the scan input of every flop.
  always #5 clock = !clock;

  orrisroot_tbm dut (
    .clk_core   (clock),
    .clk_reg    (clock),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode)
  );

  // Compare a flop's output with the pattern bit that its place in the list
  // predicts. After edge t, flop k (from 1) of a chain holds bit t - k + 1.
  task automatic check_flop(input int chain, input int position, input int t, input logic value, input string name);
    logic expected;
    expected = pattern[chain][t - position + 1] ^ 1'(position % 2);
    if (value !== expected) begin
      if (flop_errors < 20) begin
        $display("scan: chain %0d flop %0d (%s) shows %b, %b expected", chain, position, name, value, expected);
      end
      flop_errors++;
      misplaced[chain]++;
    end
  endtask

  // The task check_flops, written from the chain list, calls check_flop for
  // every flop in chain order.
  `include "scan_flops.svh"

  // Count the flops of each chain in the list that stitching wrote.
  task automatic read_chains(input string file);
    int handle;
    int chain;
    string line;
    string kind;
    string name;
    string clock_name;
    int fields;
    int lines;

    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN FAIL: cannot open the chain list %s", file);
    end
    lines = 0;
    while ($fgets(line, handle)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%d %s %s %s", chain, kind, name, clock_name);
      if (fields != 4 || chain < 0 || chain >= CHAINS || !(kind inside {"flop", "latch"})) begin
        $fatal(1, "SCAN FAIL: unreadable line in %s: %s", file, line);
      end
      if (kind == "flop") begin
        lengths[chain]++;
      end
      lines++;
    end
    $fclose(handle);
    $display("scan: read %0d chain elements from %s", lines, file);
  endtask

  initial begin
    string chain_file;
    int seed;
    int shortest;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_file);

    // Every SDFH flop drives its successor from QN, so a chain of odd length inverts.
    shortest = MAX_LENGTH;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0 || lengths[c] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has %0d flops in the list", c, lengths[c]);
      end
      inverting[c] = lengths[c] % 2;
      shortest = lengths[c] < shortest ? lengths[c] : shortest;
      longest = lengths[c] > longest ? lengths[c] : longest;
    end

    // Draw a random pattern for each chain, twice the longest chain long.
    void'($urandom(seed));
    cycles = 2 * longest;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = 1'($urandom);
      end
      first_miss[c] = -1;
    end
    $display("scan: shifting %0d cycles through %0d chains of %0d to %0d flops, seed %0d",
             cycles, CHAINS, shortest, longest, seed);

    // Apply each bit at the falling edge and read scan_out before the next
    // rising edge. After edge t, chain c shows bit t - length + 1.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
      @(posedge clock);
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        logic expected;
        source = t - lengths[c] + 1;
        if (source < 0) continue;
        expected = pattern[c][source] ^ 1'(inverting[c]);
        if (scan_out[c] !== expected) begin
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
          end
          if (mismatches[c] == 0) begin
            first_miss[c] = source;
          end
          mismatches[c]++;
        end
      end
      if (t == longest - 1) begin
        $display("scan: every chain is full, checking each flop against the list");
        check_flops(t);
      end
      if (t % 500 == 0) begin
        $display("scan: cycle %0d of %0d", t, cycles);
      end
    end

    // Report each chain.
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int compared;
      compared = cycles - lengths[c] + 1;
      if (mismatches[c] == 0 && misplaced[c] == 0) begin
        $display("scan: chain %0d passed, %0d flops, %0d bits compared at scan_out", c, lengths[c], compared);
      end else begin
        failed++;
        $display("scan: chain %0d FAILED, %0d flops, %0d of %0d bits wrong at scan_out (%0d unknown, first at bit %0d), %0d flops off their place",
                 c, lengths[c], mismatches[c], compared, unknowns[c], first_miss[c], misplaced[c]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
