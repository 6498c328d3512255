# ===========================================================================
# lane_shift.sdc   Lane partition constraints, scan shift mode
# ===========================================================================

set shift_period  40.0
set clock_slew    0.20
set port_share    0.50
set port_hold     0.00
set output_load   0.05

# ---------------------------------------------------------------------------
# clk_dsm
# ---------------------------------------------------------------------------

create_clock -name clk_dsm -period $shift_period [get_ports clk_dsm]

# The chip's branch buffer drives the lane clock port in shift too.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X \
    -input_transition_rise $clock_slew -input_transition_fall $clock_slew [get_ports clk_dsm]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsm]
set_clock_uncertainty -hold  0.05 [get_clocks clk_dsm]

# Same tree and the same limit as in functional mode
set_max_transition 0.20 -clock_path [get_clocks clk_dsm]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# test_mode is held high for the whole scan test, which takes every lane
# register's reset straight from rst_n.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set data_inputs [get_ports {scan_en scan_in* tx_phase in_valid in_first in_carrier* in_data* cfg_wr cfg_addr* cfg_data*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $data_inputs [get_ports rst_n]]
set_load $output_load [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets against clk_dsm
# ---------------------------------------------------------------------------

# In shift every lane port is timed against clk_dsm at the shift period.
# scan_en is an ordinary input here, and the chip's tx pads carry the chain
# ends, so the outputs take the same half-period budget as the inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsm]
set port_delay [expr {$port_share * $shift_period}]

set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min $port_hold $data_inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min $port_hold [all_outputs]

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------

# The chip bounds reset assertion at 8 ns from its rst_dsm_n pin to every
# reset pin in shift mode. The top takes up to 3.90 ns of it on the falling
# edge, through the pad and the test-mode reset selects to this port, so the
# lane keeps the rest for its reset tree.
set chip_reset_bound 8.0
set top_reset_share  3.90
set_max_delay [expr {$chip_reset_bound - $top_reset_share}] -ignore_clock_latency -from [get_ports rst_n]
# The reset pin is held inactive while the chains shift, so no hold check
# applies.
set_false_path -hold -from [get_ports rst_n]
