# ===========================================================================
# settings.tcl   Lane layout settings by stage
# ===========================================================================

set lane_top                  dsm_lane
set lane_build_dir            build/lane
set lane_func_sdc             constraints/lane_func.sdc
set lane_shift_sdc            constraints/lane_shift.sdc

# Bounded by set_max_delay in shift mode, with no input delay
set lane_shift_unclocked      {rst_n}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set lane_utilisation          0.52
set lane_aspect               1.5

# Sites and rows that the floorplan derived at 52% from the 153.6 MHz
# netlist with the spare cells counted (1,100.16 x 733.32 um). Chip
# integration depends on it, so it stays while the netlist does.
set lane_frozen_outline       {2292 194}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# One group at each point of a grid over the core, off the SRAM strip and
# its halo. The flip-flop is clocked from the clock port.
set lane_spare_cells          {sg13g2_dfrbp_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1}
set lane_spare_pitch          150.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set lane_macro_master         RM_IHPSG13_1P_256x32_c2_bm_bist
set lane_macro_order          {hb1 hb2}
set lane_macro_orient         MX
set lane_macro_halo           10.0
set lane_macro_gap            20.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set lane_pin_layer            Metal4
set lane_pin_size             {0.20 1.00}
set lane_clock_port           clk_dsm
set lane_clock_gap            20.0
set lane_pin_pitch            8.64
set lane_corner_margin        20.0
set lane_pin_strap_clearance  0.40
set lane_pin_band_margin      0.50
set lane_west_ports           {rst_n test_mode scan_en tx_phase cfg_wr cfg_addr cfg_data in_valid in_first in_carrier in_data scan_in}
set lane_east_ports           {scan_out tx_data tx_clk}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set lane_signal_bottom        Metal1
set lane_signal_top           Metal5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set lane_rail_width           0.44
set lane_top_width            2.20
set lane_top_pitch            75.60
set lane_top_offset           13.60
set lane_sram_strap_width     2.00
set lane_sram_strap_pitch     12.00

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set lane_scan_chains          2
set lane_scan_enable          scan_en

# The forwarded clock register stays out of the chains, so that tx_clk keeps
# toggling from tx_phase while the chains shift.
set lane_scan_keep            {u_tx_pack.tx_clk*}
set lane_scan_heads           {scan_in[0] scan_in[1]}
set lane_scan_tails           {scan_out[0] scan_out[1]}

# Neighbours in a chain stay under one clock gate where they can, since a
# gate's delay is skew between the two ends of a hop in shift mode.
set lane_scan_gate_groups     1
set lane_scan_enable_share    0.50

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set lane_place_density        0.60

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------

set lane_repair_corners       {slow fast}
set lane_gate_rows            1
set lane_stage_gates          u_lane_clocks.*
set lane_clock_fanout         8
set lane_cts_args             [expr {[info exists ::env(LANE_CTS_ARGS)] ? $::env(LANE_CTS_ARGS) : {}}]
set lane_clock_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set lane_clock_root_buffer    sg13g2_buf_8
set lane_setup_margin         0.05
set lane_hold_margin          0.10
set lane_skew_limit           0.60
set lane_insertion_limit      2.40

# The routed tree is held to the SDC's clock-path limit at every corner
# before the views are written.
set lane_clock_slew_limit     0.20

# After setup repair on global routes, cells with slack to spare are made
# smaller, keeping this much setup slack.
set lane_recover_power        100
set lane_recover_margin       0.05
set lane_reset_root           {u_lane_clocks.u_reset_sync.u_select.u_cell X}
set lane_kept_trees           [list $lane_reset_root scan_en]

# ---------------------------------------------------------------------------
# Global and detailed route
# ---------------------------------------------------------------------------

set lane_threads              4
set lane_route_threads        [expr {[info exists ::env(LANE_ROUTE_THREADS)] ? $::env(LANE_ROUTE_THREADS) : 4}]
set lane_route_bottom         Metal2
set lane_layer_adjustments    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set lane_antenna_margin       10
set lane_route_slack_floor    -0.16
