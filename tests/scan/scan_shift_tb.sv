// Scan shift testbench

package scan_shift_pkg;
  bit armed;
  int watched;
  int bad_resets;
  int reset_changes;
endpackage

// Reset pin watch, bound into every flop with a reset
module scan_reset_watch (input wire reset_b);
  import scan_shift_pkg::*;

  initial begin
    wait (armed);
    watched++;
    if (reset_b !== 1'b1) begin
      bad_resets++;
      if (bad_resets <= 10)
        $display("scan: FAIL reset pin of %m is %b when shift starts", reset_b);
    end
  end

  always @(reset_b)
    if (armed) begin
      reset_changes++;
      if (reset_changes <= 10)
        $display("scan: FAIL reset pin of %m changed to %b at %0t", reset_b, $time);
    end
endmodule

bind sg13g2_dfrbp_1 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_dfrbp_2 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_dfrbpq_1 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_dfrbpq_2 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbp_1 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbp_2 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbpq_1 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));
bind sg13g2_sdfrbpq_2 scan_reset_watch u_scan_reset_watch (.reset_b(RESET_B));

module scan_shift_tb;
  import scan_shift_pkg::*;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 16;
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int reset_cells;
  int mismatches [CHAINS];
  int stream_length [CHAINS];

  // Walking one, then alternating, each of chain length plus margin
  function automatic logic stream_bit(int chain, int index);
    int segment = length[chain] + MARGIN;
    if (index < segment)
      return index == MARGIN / 2;
    if (index < 2 * segment)
      return index[0];
    return 1'b0;
  endfunction

  function automatic string pattern_name(int chain, int index);
    return index < length[chain] + MARGIN ? "walking one" : "alternating";
  endfunction

  initial begin
    int cycles;
    int value;
    int longest;
    int compared [CHAINS];

    // Read the chain lengths and the count of flops with a reset
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        $display("scan: FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
      stream_length[chain] = 2 * (length[chain] + MARGIN);
      cycles = length[chain] + stream_length[chain] > cycles ? length[chain] + stream_length[chain] : cycles;
    end
    if (!$value$plusargs("reset_cells=%d", reset_cells)) begin
      $display("scan: FAIL no count of reset cells given");
      $fatal(1);
    end
    $display("scan: %0d chains of up to %0d flops, %0d cycles of %0d ns", CHAINS, longest, cycles, PERIOD / 1ns);

    // Settle the test controls, then watch the reset pins
    #(PERIOD);
    armed = 1'b1;
    #1;
    $display("scan: watching the reset pins of %0d flops", watched);

    // Shift both chains at once, one bit a cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      #(PERIOD / 4);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD * 3 / 8);

      // Compare each output with its input a chain length earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        automatic logic expected;
        if (index < 0 || index >= stream_length[chain])
          continue;
        expected = stream_bit(chain, index);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 10)
            $display("scan: FAIL chain %0d cycle %0d (%s bit %0d): out %b, expected %b",
                     chain, cycle, pattern_name(chain, index), index, scan_out[chain], expected);
        end
        if (index == stream_length[chain] / 2 - 1 || index == stream_length[chain] - 1)
          $display("scan: chain %0d %s pattern through, %0d mismatches so far",
                   chain, pattern_name(chain, index), mismatches[chain]);
      end
      #(PERIOD / 8);

      // Stop early once the failures tell enough
      if (mismatches[0] + mismatches[1] + reset_changes > 20) begin
        $display("scan: FAIL stopped at cycle %0d after %0d mismatches and %0d reset changes",
                 cycle, mismatches[0] + mismatches[1], reset_changes);
        $fatal(1);
      end
      if (cycle % 2000 == 1999)
        $display("scan: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d, %0d bits compared, %0d mismatches", chain, compared[chain], mismatches[chain]);
    $display("scan: %0d reset pins watched, %0d not high at the start, %0d changes during shift",
             watched, bad_resets, reset_changes);
    if (watched != reset_cells)
      $display("scan: FAIL %0d reset pins watched, the netlist has %0d flops with a reset", watched, reset_cells);
    if (mismatches[0] || mismatches[1] || compared[0] != stream_length[0] || compared[1] != stream_length[1]
        || bad_resets || reset_changes || watched != reset_cells) begin
      $display("scan: FAIL");
      $fatal(1);
    end
    $display("scan: PASS");
    $finish;
  end
endmodule
