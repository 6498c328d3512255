// =============================================================================
// scan_chip_tb.sv   Scan shift through the eight chip chains
// =============================================================================

`timescale 1ns/1ps

module scan_chip_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  CHAINS          = 8;
  localparam int  PATTERN_BITS    = 256;
  localparam int  RESET_CYCLES    = 8;
  localparam int  MAX_CYCLES      = 8192;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk_dsm    = 1'b0;
  logic        clk_host   = 1'b0;
  logic        rst_dsm_n  = 1'b0;
  logic        rst_host_n = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [15:0] host_data  = '0;
  logic        host_sof   = 1'b0;
  logic        host_valid = 1'b0;
  wire  [1:0]  tx_data [4];
  wire  [3:0]  tx_clk;

  hawksbill_chip dut (
    .clk_dsm    (clk_dsm),
    .rst_dsm_n  (rst_dsm_n),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .host_data  (host_data),
    .host_sof   (host_sof),
    .host_valid (host_valid),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tx0_data   (tx_data[0]),
    .tx0_clk    (tx_clk[0]),
    .tx1_data   (tx_data[1]),
    .tx1_clk    (tx_clk[1]),
    .tx2_data   (tx_data[2]),
    .tx2_clk    (tx_clk[2]),
    .tx3_data   (tx_data[3]),
    .tx3_clk    (tx_clk[3])
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk_dsm = ~clk_dsm;

  // ===========================================================================
  // Streams
  // ===========================================================================

  int          lengths [CHAINS];
  int          preload = 0;
  int unsigned seed = 1;
  bit          stream   [CHAINS][MAX_CYCLES];
  bit          captured [CHAINS][MAX_CYCLES];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chain_out(int chain);
    return tx_data[chain / 2][chain % 2];
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  initial begin
    int longest;
    int cycles;
    string label;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]))
        $fatal(1, "no +length%0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    void'($value$plusargs("preload=%d", preload));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("label=%s", label))
      label = "chip";
    cycles = (preload != 0 ? longest : 0) + longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles exceed %0d", cycles, MAX_CYCLES);

    // With preload every flop of a chain is first filled with ones, which
    // sets the lane enables and releases the sequencer's lane resets.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      int start;
      state = seed * 32'h9E37_79B9 + chain + 1;
      start = (preload != 0) ? lengths[chain] : 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        stream[chain][cycle] = (cycle < start) ? 1'b1 : state[16];
      end
    end

    // Reset in test mode
    repeat (RESET_CYCLES) @(negedge clk_dsm);
    rst_dsm_n  = 1'b1;
    rst_host_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_dsm);
    scan_en = 1'b1;

    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edge that shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_dsm);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = chain_out(chain);
        host_data[chain] = stream[chain][cycle];
      end
    end

    // Each output must repeat its input exactly one chain length later.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int found_delay;
      errors = 0;
      first_error = -1;
      found_delay = -1;
      for (int cycle = lengths[chain]; cycle < cycles; cycle++)
        if (captured[chain][cycle] != stream[chain][cycle - lengths[chain]]) begin
          errors++;
          if (first_error < 0)
            first_error = cycle;
        end
      if (errors != 0)
        for (int delay = 1; delay < cycles - PATTERN_BITS; delay++) begin
          bit same;
          same = 1'b1;
          for (int cycle = cycles - PATTERN_BITS; cycle < cycles; cycle++)
            if (captured[chain][cycle] != stream[chain][cycle - delay])
              same = 1'b0;
          if (same) begin
            found_delay = delay;
            break;
          end
        end
      $display("check chain_mismatch_bits %10.3f <= %8.3f bit %s chain %0d host_data[%0d] to tx%0d_data[%0d], %0d cells, %0d bits compared, first mismatch %0d, pattern seen after %0d",
               real'(errors), 0.0, label, chain, chain, chain / 2, chain % 2, lengths[chain],
               cycles - lengths[chain], first_error, found_delay);
    end
    $display("session complete");
    $finish;
  end

endmodule
