# ===========================================================================
# lane_func.sdc   Lane partition constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------

# One column for each grade, in ns
set speed_grades {153.6 122.88}
set grade_table {
    dsm_period        6.510     8.138
    port_delay        3.710     4.069
    tx_setup_delay   11.160    10.500
}

# An unknown grade stops the read, so no session times a default in its
# place.
set speed_grade 153.6
if {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
}
set grade_column [lsearch -exact $speed_grades $speed_grade]
if {$grade_column < 0} {
    error "SPEED_GRADE \"$speed_grade\" is not one of the grades: $speed_grades"
}
foreach grade_row [split [string trim $grade_table] "\n"] {
    set [lindex $grade_row 0] [lindex $grade_row [expr {$grade_column + 1}]]
}

set clock_slew      0.20
set port_hold       0.00
set output_load     0.05
set tx_hold_delay   0.00

# ---------------------------------------------------------------------------
# clk_dsm
# ---------------------------------------------------------------------------

create_clock -name clk_dsm -period $dsm_period [get_ports clk_dsm]

# The chip's branch buffer drives the lane clock port, and its input sees
# 0.20 ns at the slow corner, the trunk's slew budget at the branch. The edge
# rate is given as that buffer's input transition, because a driving cell,
# which sign-off asks for on every input, hides set_input_transition.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X \
    -input_transition_rise $clock_slew -input_transition_fall $clock_slew [get_ports clk_dsm]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsm]
set_clock_uncertainty -hold  0.05 [get_clocks clk_dsm]

# The tree's edges are held to 0.20 ns, because an SRAM's hold time grows by
# 0.9 ns for each ns of clock transition, so edge rates that differ between
# sinks act as skew. This keeps that share under 0.15 ns.
set_max_transition 0.20 -clock_path [get_clocks clk_dsm]

# ---------------------------------------------------------------------------
# clk_tx, forwarded on tx_clk
# ---------------------------------------------------------------------------

# The tx_clk register rises on the clk_dsm edge that ends a tx_phase cycle,
# the same edge that loads tx_data, so clk_tx rises on the launching edges.
create_generated_clock -name clk_tx -source [get_ports clk_dsm] -divide_by 2 [get_ports tx_clk]

set_clock_uncertainty -setup 0.50 [get_clocks clk_tx]
set_clock_uncertainty -hold  0.05 [get_clocks clk_tx]

# clk_tx clocks nothing in the lane. Its edge only delays the chip's route
# to the pad, by about 0.4 ns for each ns of transition, so 0.50 ns keeps
# that within half of the 0.5 ns left for data and clock mismatch there.
set_max_transition 0.50 -clock_path [get_clocks clk_tx]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# test_mode is held low in normal operation, which selects the synchronised
# lane reset.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low outside scan shift, so the scan multiplexers and the
# clock gates' test enables carry no path in this mode.
set_case_analysis 0 [get_ports scan_en]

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

set data_inputs [get_ports {rst_n scan_in* tx_phase in_valid in_first in_carrier* in_data* cfg_wr cfg_addr* cfg_data*}]
set chip_outputs [get_ports {scan_out* tx_clk}]
set tx_outputs [get_ports {tx_data*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load $output_load [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets against clk_dsm
# ---------------------------------------------------------------------------

# Every lane input leaves a chip register, and scan_out and tx_clk land in a
# chip register or an output multiplexer before a pad. The chip's side of
# each crossing is port_delay, counted from the lane's mean clock arrival, to
# which its tree is balanced. Its clock-to-output is the hold margin, so the
# minimum delays are 0. The budget on tx_clk keeps the route from its
# register to the port short.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_dsm]

set_input_delay {*}$outside -max $port_delay $data_inputs
set_input_delay {*}$outside -min $port_hold $data_inputs
set_output_delay {*}$outside -max $port_delay $chip_outputs
set_output_delay {*}$outside -min $port_hold $chip_outputs

# ---------------------------------------------------------------------------
# tx_data against clk_tx
# ---------------------------------------------------------------------------

# The receiver needs 6.5 ns of setup at the pad. Between the lane port and
# the pad the chip adds up to 3.5 ns of hold delay at the slow corner on each
# data route, and 0.5 ns is left for route and pad mismatch. At 153.6 MHz
# the chip's on-chip variation on those routes is kept out of the lane's
# share as well. The hold delay also covers the receiver's 1.0 ns of hold,
# so the lane only has to change tx_data no earlier than tx_clk.
set_output_delay -clock clk_tx -max $tx_setup_delay $tx_outputs
set_output_delay -clock clk_tx -min $tx_hold_delay $tx_outputs

# The tx_data registers load only on the edge that tx_phase marks, so data
# launched there is captured by the clk_tx edge two clk_dsm periods later
# (setup relation 13.020 ns, or 16.276 ns at 122.88 MHz) and checked for
# hold against the launching edge itself (hold relation 0 ns).
set_multicycle_path 2 -setup -start -from [get_clocks clk_dsm] -to [get_clocks clk_tx]
set_multicycle_path 1 -hold -start -from [get_clocks clk_dsm] -to [get_clocks clk_tx]
