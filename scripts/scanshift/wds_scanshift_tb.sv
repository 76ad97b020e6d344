// ==========================================================================
// wds_scanshift_tb.sv : walking-bit flush through every scan chain
// ==========================================================================
`timescale 1ps/1ps

module wds_scanshift_tb;
  import scanshift_setup_pkg::*;

  // 100 MHz shift clock
  localparam int PERIOD = 10000;

  // Pattern: WINDOW zeros, a walking one, WINDOW zeros, WINDOW ones, a
  // walking zero, WINDOW ones. WINDOW exceeds every chain's length, so each
  // flush fills the chain before its walking bit enters.
  localparam int STEPS = 4 * WINDOW + 2;

  function automatic logic pattern(int step);
    if (step < WINDOW) begin
      return 1'b0;
    end
    if (step == WINDOW) begin
      return 1'b1;
    end
    if (step <= 2 * WINDOW) begin
      return 1'b0;
    end
    if (step <= 3 * WINDOW) begin
      return 1'b1;
    end
    if (step == 3 * WINDOW + 1) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  logic [CLOCKS-1:0] clock   = '0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scanshift_dut dut (
    .clock   (clock),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  logic [STEPS-1:0] trace [CHAINS];

  // ------------------------------------------------------------------------
  // Shift, one clock at a time
  // ------------------------------------------------------------------------
  // Only the chains of the running clock get the pattern. A chain that
  // holds a flop of another clock then loses the pattern, as it would
  // without a lock-up stage between the domains.
  task automatic shift_domain(int domain);
    for (int step = 0; step < STEPS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (CHAIN_CLOCK[chain] == domain) ? pattern(step) : 1'b0;
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == domain) begin
          trace[chain][step] = scan_out[chain];
        end
      end
      clock[domain] = 1'b1;
      #(PERIOD / 2);
      clock[domain] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Delay and polarity of each chain
  // ------------------------------------------------------------------------
  // The output of a chain of length L at step t is pattern(t - L), inverted
  // when the chain inverts an odd number of times.
  task automatic measure(int chain);
    logic rest;
    int   length;
    int   mismatch;

    rest = trace[chain][WINDOW - 1];
    if ($isunknown(rest)) begin
      $display("chain %0d clock %s unknown %b after %0d shifts", chain,
               CLOCK_NAME[CHAIN_CLOCK[chain]], rest, WINDOW);
      return;
    end

    length = -1;
    for (int step = WINDOW; step < 2 * WINDOW + 1; step++) begin
      if (trace[chain][step] !== rest) begin
        length = step - WINDOW;
        break;
      end
    end
    if (length < 0) begin
      $display("chain %0d clock %s stuck %b", chain, CLOCK_NAME[CHAIN_CLOCK[chain]], rest);
      return;
    end

    mismatch = -1;
    for (int step = length; step < STEPS; step++) begin
      if (trace[chain][step] !== (pattern(step - length) ^ rest)) begin
        mismatch = step;
        break;
      end
    end
    if (mismatch >= 0) begin
      $display("chain %0d clock %s garbled at step %0d of %0d, length %0d, output %b",
               chain, CLOCK_NAME[CHAIN_CLOCK[chain]], mismatch, STEPS, length,
               trace[chain][mismatch]);
      return;
    end
    $display("chain %0d clock %s length %0d inverted %0d", chain,
             CLOCK_NAME[CHAIN_CLOCK[chain]], length, rest);
  endtask

  initial begin
    for (int domain = 0; domain < CLOCKS; domain++) begin
      shift_domain(domain);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure(chain);
    end
    $finish;
  end

endmodule
