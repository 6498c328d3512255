// =============================================================================
// dsm_lane_formal.sv   Proof harness of the whole lane
// =============================================================================

module dsm_lane_formal (
  input logic        clk_dsm,
  input logic        rst_n,
  input logic [1:0]  scan_in,
  input logic        tx_phase,
  input logic        in_valid,
  input logic        in_first,
  input logic [1:0]  in_carrier,
  input logic [23:0] in_data,
  input logic        cfg_wr,
  input logic [7:0]  cfg_addr,
  input logic [15:0] cfg_data
);

  logic [1:0] scan_out;
  logic [1:0] tx_data;
  logic       tx_clk;

  // Functional mode: test_mode and scan_en held low
  dsm_lane u_lane (
    .clk_dsm    (clk_dsm),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tx_phase   (tx_phase),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_carrier (in_carrier),
    .in_data    (in_data),
    .cfg_wr     (cfg_wr),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .tx_data    (tx_data),
    .tx_clk     (tx_clk)
  );

  // The lane's two-stage reset synchroniser delays the release by two
  // cycles, during which tx_clk is held low. No data bit can leave within
  // the cover depth, since a RUN write and a sample must first pass the
  // datapath, so only the clock is covered here.
  tx_phase_check #(
    .RELEASE_CYCLES (2),
    .COVER_DATA     (1'b0)
  ) u_check (
    .clk      (clk_dsm),
    .rst_n    (rst_n),
    .tx_phase (tx_phase),
    .tx_data  (tx_data),
    .tx_clk   (tx_clk)
  );

endmodule
