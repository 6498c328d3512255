// =============================================================================
// tx_pack_formal.sv   Proof harness of the output unit
// =============================================================================

module tx_pack_formal (
  input logic clk,
  input logic rst_n,
  input logic tx_phase,
  input logic bit_in
);

  logic [1:0] tx_data;
  logic       tx_clk;

  tx_pack u_tx_pack (
    .clk      (clk),
    .rst_n    (rst_n),
    .tx_phase (tx_phase),
    .bit_in   (bit_in),
    .tx_data  (tx_data),
    .tx_clk   (tx_clk)
  );

  tx_phase_check #(
    .RELEASE_CYCLES (0)
  ) u_check (
    .clk      (clk),
    .rst_n    (rst_n),
    .tx_phase (tx_phase),
    .tx_data  (tx_data),
    .tx_clk   (tx_clk)
  );

endmodule
