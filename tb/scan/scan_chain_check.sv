// Scan pattern source and scan output check for every chain
module scan_chain_check #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  output logic              done
);

  localparam int REPEAT_BITS = 64;
  localparam int WALK_BITS = 32;
  localparam int WALK_AT = REPEAT_BITS + WALK_BITS / 2;
  localparam int CHECKED_BITS = REPEAT_BITS + WALK_BITS;
  localparam int MISMATCHES_SHOWN = 4;

  int length [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int longest;
  int cycle;
  int failures;

  // 0011 repeated, then a single one in a run of zeros. The one arrives in exactly one cycle, so a
  // chain one flop longer or shorter than its report fails even where the repeated part matches.
  function automatic logic pattern(int index);
    if (index < REPEAT_BITS)
      return (index % 4) >= 2;
    return index == WALK_AT;
  endfunction

  // Chain lengths, +chain_length_N=FLOPS from the chain report
  initial begin
    longest = 0;
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      checked[c] = 0;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] < 1) begin
        $error("no length given for chain %0d", c);
        length[c] = 0;
        failures++;
      end
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // Shift: a new input bit after each falling edge, the output read just before it changes
  initial begin
    done = 1'b0;
    cycle = 0;
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern(0);
    #1;
    while (cycle < longest + CHECKED_BITS) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        logic expected;
        index = cycle - length[c] + 1;
        if (length[c] > 0 && index >= 0 && index < CHECKED_BITS) begin
          // Each flop feeds the next from QN, so a chain of odd length inverts the pattern
          expected = pattern(index) ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= MISMATCHES_SHOWN)
              $display("chain %0d: bit %0d of the pattern reads %b, expected %b (shift cycle %0d)", c, index,
                       scan_out[c], expected, cycle);
          end
        end
        scan_in[c] = pattern(cycle + 1);
      end
      cycle++;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches", c, length[c], checked[c], mismatches[c]);
      if (mismatches[c] > 0 || checked[c] != CHECKED_BITS)
        failures++;
    end
    $display("shift cycles %0d", cycle);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d chains", failures);
    done = 1'b1;
  end

endmodule
