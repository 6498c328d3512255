# ===========================================================================
# settings.tcl   Chip floorplan, pad ring, grid and placement settings
# ===========================================================================

set chip_top              hawksbill_chip
set chip_build_dir        build/chip
set chip_func_sdc         constraints/chip_func.sdc
set chip_shift_sdc        constraints/chip_shift.sdc
set chip_threads          4

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

set io_dir                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set io_lef                $io_dir/lef/sg13g2_io.lef
set io_slow_lib           $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set io_libs [dict create \
    slow $io_slow_lib \
    typ  $io_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    fast $io_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set bondpad_lef           $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
set lane_master           dsm_lane
set buffer_master         RM_IHPSG13_2P_256x32_c2_bm_bist

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------

# The bond pads and seal ring lie outside the pad cells, as on the
# platform's own pad ring.
set seal_ring_space       70.0
set pad_gap_min            5.0
set pad_clearance         10.0
set bondpad_master        bondpad_70x70
set corner_master         sg13g2_Corner
set io_fillers            {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                           sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# West and east run from south to north, north and south from west to east.
# VDD, VSS, IOVDD and IOVSS stand for the next supply pad of that kind on
# that side, taken in name order.
set pad_order [dict create \
    west {
        rst_host_n host_data[0] host_data[1] host_data[2] host_data[3]
        VDD VSS host_data[4] host_data[5] host_data[6] host_data[7] host_sof
        clk_host
        host_valid host_data[8] host_data[9] host_data[10] host_data[11]
        VDD VSS host_data[12] host_data[13] host_data[14] host_data[15]
    } \
    east {
        VDD VSS IOVDD IOVSS
        tx3_data[0] tx3_clk tx3_data[1] tx2_data[0] tx2_clk tx2_data[1]
        IOVDD IOVSS
        tx1_data[0] tx1_clk tx1_data[1] tx0_data[0] tx0_clk tx0_data[1]
        IOVDD IOVSS VDD VSS
    } \
    south {
        VDD VSS IOVDD rst_dsm_n test_mode
        clk_dsm
        scan_en IOVSS VSS VDD
    } \
    north {
        VDD VSS IOVDD IOVSS VDD VSS
    }]

# The host clock sits in the middle of the host pins, the main clock in the
# middle of the south side under the trunk's channel.
set pad_anchor [dict create west clk_host south clk_dsm]

# ---------------------------------------------------------------------------
# Core
# ---------------------------------------------------------------------------

set channel_width         30.0
set strip_height          60.0
set lane_clearance        40.0
set macro_halo             5.0

# ---------------------------------------------------------------------------
# Clock bands
# ---------------------------------------------------------------------------

set trunk_width           10.0
set branch_height         10.0
set branch_track           2.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Lines of TopMetal2 over 5 um wide keep 5 um from any parallel TopMetal2
# line beside them for over 50 um (TM2.bR).
set core_ring_width       10.0
set core_ring_space        5.0
set core_ring_offset       5.0
set rail_width             0.44
set spine_strap_width      2.2
set spine_strap_gap       16.0
set spine_strap_pitch     60.0
set top_strap_width       10.0
set top_strap_gap         10.0
set top_strap_pitch      100.0
set buffer_strap_width     2.0
set buffer_strap_gap       4.0
set buffer_strap_pitch    20.0
set tm2_wide               5.0
set tm2_run               50.0
set tm2_space              5.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density          0.55
set host_register_depth   60.0
set root_cell_spread      40.0

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# One group at each point of a grid over the spine, off the channel buffers
# and the root region. Three rows put one row in the register strip between
# the buffers and one in each gap beside the lanes. Each flip-flop takes
# the clock of most of the registers placed around it.
set spare_cells           {sg13g2_dfrbp_1 sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_mux2_1 sg13g2_xor2_1}
set spare_pitch           {150.0 200.0}
set spare_neighbours         16

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain k enters on host_data[k], passes a top segment, then lane k/2 chain
# k mod 2, and leaves on tx(k/2)_data[k mod 2].
set scan_enable           scan_en
set scan_chains           8

# The divider that gives the lanes' tx_phase stays out of the chains, so that
# every tx clock pin keeps toggling while the chains shift.
set chip_scan_keep        {u_clock_ctrl.tx_phase*}

# Each lane's scan input is switched by scan_en between its functional net
# and the end of its top segment.
set scan_select_cell      sg13g2_mux2_1

set scan_column_width     40.0
set scan_fanout           8

# ---------------------------------------------------------------------------
# Clock trunk and trees
# ---------------------------------------------------------------------------

# The input pad's falling edge at p2c grows by about 1.7 ns per pF of load
# at the slow corner, from 0.208 ns at 24 fF, its least tabulated load, and
# the clock-path limit is 0.20 ns. Its wire to the first row of the channel
# is about 45 um, so the first cell has a light input: sg13g2_buf_4 takes
# 3.5 fF, where the trunk's sg13g2_buf_16 takes 15.9 fF.
set pad_buffer_cell       sg13g2_buf_4
set trunk_cell            sg13g2_buf_16
set branch_cell           sg13g2_buf_8
set lane_gate_cell        sg13g2_slgcp_1
set delay_cells           {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
set delay_stages_max      14
set trunk_layers          Metal5-TopMetal1

# Offsets from the root, in um across the spine and in rows along it
set gate_offset            6.0
set branch_offset         14.0
set enable_offset         10.0
set tap_offset            10.0
set delay_offset          15.0
set host_mux_offset        4.0

# Until the lane's own views give the insertion of its tree, the plan's
# figures stand in: 4.4 ns at the lane registers less 2.2 ns at the port.
# The fast figure scales the slow one by the ratio of the trunk's own
# latency at the two corners.
set lane_tree_latency     [dict create slow 2.2 fast 1.1]

# The host domain's tree spans the spine from its west end. Strong cells
# alone keep it shallow enough for its port registers, which its mean
# arrival must not leave 0.5 ns behind.
set tree_cells            {sg13g2_buf_8 sg13g2_buf_16}
set tree_cluster_size      8
set tree_max_skew          0.15

# Hold into the SRAMs needs a margin over the timer's figure.
set hold_margin            0.10

# Latency plan and limits from the clk_dsm and clk_host pads, slow corner
set plan_gate             0.9
set plan_port             2.2
set plan_window           {4.2 4.6}
set limit_gate            1.0
set limit_port            3.4
set limit_port_spread     0.2
set limit_register        5.9
set limit_skew            0.8
set limit_host_input      1.2
set host_input_margin     0.05

# The top's share of the shift-mode reset bound is read from the lane's
# shift constraints, and the layout keeps this much under it for the
# difference between its extraction and sign-off's.
set lane_shift_sdc        constraints/lane_shift.sdc
set reset_share_margin    0.05

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set signal_layer_range    Metal2-Metal5
set layer_adjustments     {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
set antenna_margin        10

# ---------------------------------------------------------------------------
# Post-route repair
# ---------------------------------------------------------------------------

# Setup, slew and load are repaired with the slow corner loaded and hold
# with the fast one, each in a session of its own, since the forwarded
# clocks' latency would otherwise mix the corners. Hold keeps the margin of
# the tree stage.
set eco_setup_margin      0.05

# Pins that face the board are left out of the repair's slew and load
# check. The tx pads drive the board's 8 pF, above their own limits, and
# are held to the SDC's load instead. The clock pins, their bond pads and
# the input pads' pad pins carry the board's edge ahead of the trees. The
# input pads' core-side outputs (p2c) are held to the clock-path limit.
set board_pins            {u_pad_tx*.u_cell/pad u_pad_clk_*.u_cell/pad u_pad_clk_*.u_bond/pad clk_dsm clk_host}
