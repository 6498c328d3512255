// =============================================================================
// tx_phase_check.sv   Output edge properties against tx_phase
// =============================================================================

module tx_phase_check #(
  parameter int RELEASE_CYCLES = 0,
  parameter bit COVER_DATA     = 1'b1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       tx_phase,
  input logic [1:0] tx_data,
  input logic       tx_clk
);

  // -------------------------------------------------------------------------
  // Cycles since reset release
  // -------------------------------------------------------------------------

  // The proof starts from an arbitrary state, so nothing is checked before
  // the first reset has been seen.
  logic       reset_seen = 1'b0;
  logic [4:0] running    = 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      running <= 5'd0;
    end else if (reset_seen && running != 5'd31) begin
      running <= running + 5'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Previous cycle
  // -------------------------------------------------------------------------

  logic       phase_before;
  logic [1:0] data_before;
  logic       clock_before;

  always_ff @(posedge clk) begin
    phase_before <= tx_phase;
    data_before <= tx_data;
    clock_before <= tx_clk;
  end

  logic out_of_reset;
  logic clock_running;
  logic clock_rises;

  assign out_of_reset  = reset_seen && rst_n && (running != 5'd0);
  assign clock_running = out_of_reset && (running > RELEASE_CYCLES);
  assign clock_rises   = tx_clk && !clock_before;

  // -------------------------------------------------------------------------
  // Input assumption
  // -------------------------------------------------------------------------

  m_phase_alternates : assume property (
    @(posedge clk) !out_of_reset || (tx_phase != phase_before)
  );

  // -------------------------------------------------------------------------
  // Output edges
  // -------------------------------------------------------------------------

  a_data_on_phase : assert property (
    @(posedge clk) !out_of_reset || (tx_data == data_before) || phase_before
  );

  a_clock_rise_on_phase : assert property (
    @(posedge clk) !out_of_reset || !clock_rises || phase_before
  );

  a_clock_rise_every_phase : assert property (
    @(posedge clk) !clock_running || !phase_before || clock_rises
  );

  // -------------------------------------------------------------------------
  // Reachability
  // -------------------------------------------------------------------------

  if (COVER_DATA) begin : data_cover
    c_data_change : cover property (
      @(posedge clk) out_of_reset && (tx_data != data_before)
    );
  end

  c_second_clock_cycle : cover property (
    @(posedge clk) clock_running && (running > RELEASE_CYCLES + 3) && clock_rises
  );

endmodule
