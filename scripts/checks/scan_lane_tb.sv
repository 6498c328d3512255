// =============================================================================
// scan_lane_tb.sv   Scan shift through the two lane chains
// =============================================================================

`timescale 1ns/1ps

module scan_lane_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  CHAINS          = 2;
  localparam int  PATTERN_BITS    = 256;
  localparam int  RESET_CYCLES    = 8;
  localparam int  MAX_CYCLES      = 8192;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk_dsm    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b0;
  logic [1:0]  scan_in    = '0;
  wire  [1:0]  scan_out;
  wire  [1:0]  tx_data;
  wire         tx_clk;

  dsm_lane dut (
    .clk_dsm    (clk_dsm),
    .rst_n      (rst_n),
    .cfg_wr     (1'b0),
    .cfg_addr   (8'd0),
    .cfg_data   (16'd0),
    .in_first   (1'b0),
    .in_valid   (1'b0),
    .in_carrier (2'd0),
    .in_data    (24'd0),
    .tx_phase   (1'b0),
    .tx_data    (tx_data),
    .tx_clk     (tx_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk_dsm = ~clk_dsm;

  // ===========================================================================
  // Streams
  // ===========================================================================

  int          lengths [CHAINS];
  int unsigned seed = 1;
  bit          stream   [CHAINS][MAX_CYCLES];
  bit          captured [CHAINS][MAX_CYCLES];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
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
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("label=%s", label))
      label = "lane";
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d shift cycles exceed %0d", cycles, MAX_CYCLES);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = seed * 32'h9E37_79B9 + chain + 1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        stream[chain][cycle] = state[16];
      end
    end

    // Reset in test mode
    repeat (RESET_CYCLES) @(negedge clk_dsm);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_dsm);
    scan_en = 1'b1;

    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edge that shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_dsm);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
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
      $display("check chain_mismatch_bits %10.3f <= %8.3f bit %s chain %0d scan_in[%0d] to scan_out[%0d], %0d cells, %0d bits compared, first mismatch %0d, pattern seen after %0d",
               real'(errors), 0.0, label, chain, chain, chain, lengths[chain],
               cycles - lengths[chain], first_error, found_delay);
    end
    $display("session complete");
    $finish;
  end

endmodule
