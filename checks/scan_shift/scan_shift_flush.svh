// ===========================================================================
// scan_shift_flush.svh  Pattern flush and compare for every chain
// ===========================================================================

// Each chain gets its own pseudo-random pattern, long enough to fill it and
// then be compared for EXTRA_BITS more cycles. A chain that is longer than
// traced is measured within MARGIN_BITS.
localparam int EXTRA_BITS  = 256;
localparam int MARGIN_BITS = 64;

function automatic int longest_chain();
  int longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (chain_length(chain) > longest) begin
      longest = chain_length(chain);
    end
  end
  return longest;
endfunction

localparam int CYCLES = longest_chain() + EXTRA_BITS + MARGIN_BITS;

logic [CYCLES-1:0] sent     [CHAINS];
logic [CYCLES-1:0] received [CHAINS];
logic [30:0]       pattern  [CHAINS];

// Scan clock, 10 ns
initial begin
  scan_clk = 1'b0;
  forever #5 scan_clk = ~scan_clk;
end

// Watchdog
initial begin
  #(20.0 * CYCLES);
  $display("FAIL watchdog: shift did not end");
  $display("SCAN SHIFT FAIL");
  $finish;
end

// Drive after each falling edge, sample 1 ns later, so a chain of no
// flip-flop shows a length of 0
initial begin
  int failures;

  for (int chain = 0; chain < CHAINS; chain++) begin
    pattern[chain] = 31'h5A5A_0001 + 31'(chain * 7919);
  end
  scan_in = '0;

  for (int cycle = 0; cycle < CYCLES; cycle++) begin
    @(negedge scan_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]     = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
      scan_in[chain]     = pattern[chain][0];
      sent[chain][cycle] = pattern[chain][0];
    end
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      received[chain][cycle] = scan_out[chain];
    end
  end

  // Compare and measure
  failures = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    int length;
    bit inverts;
    int mismatches;
    int unknown;
    int measured;
    bit measured_inverts;

    length     = chain_length(chain);
    inverts    = chain_inverts(chain);
    mismatches = 0;
    unknown    = 0;
    for (int cycle = length; cycle < length + EXTRA_BITS; cycle++) begin
      if (received[chain][cycle] !== 1'b0 && received[chain][cycle] !== 1'b1) begin
        unknown++;
      end else if (received[chain][cycle] !== (sent[chain][cycle - length] ^ inverts)) begin
        mismatches++;
      end
    end

    measured         = -1;
    measured_inverts = 1'b0;
    for (int offset = 0; offset + EXTRA_BITS <= CYCLES && measured < 0; offset++) begin
      for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
        bit same;
        same = 1'b1;
        for (int cycle = offset; cycle < offset + EXTRA_BITS; cycle++) begin
          if (received[chain][cycle] !== (sent[chain][cycle - offset] ^ polarity[0])) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          measured         = offset;
          measured_inverts = polarity[0];
        end
      end
    end

    if (length < 1 || mismatches != 0 || unknown != 0) begin
      failures++;
      $write("FAIL ");
    end else begin
      $write("PASS ");
    end
    $write("chain %0d: traced %0d flip-flops ", chain, length);
    if (inverts) begin
      $write("inverting");
    end else begin
      $write("true");
    end
    if (measured < 0) begin
      $write(", no length found in simulation");
    end else if (measured_inverts) begin
      $write(", simulated %0d inverting", measured);
    end else begin
      $write(", simulated %0d true", measured);
    end
    $display(", %0d of %0d bits wrong, %0d unknown", mismatches, EXTRA_BITS, unknown);
  end

  if (failures == 0) begin
    $display("SCAN SHIFT PASS");
  end else begin
    $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
  end
  $finish;
end
