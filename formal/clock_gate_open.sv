// =============================================================================
// clock_gate_open.sv   Always-open clock gate cell for proofs
// =============================================================================

// The single-clock proof flow accepts no derived clocks, so the gate passes
// the clock in every cycle. The gated stages reach the outputs only through
// the data bit, which the output properties leave free.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
