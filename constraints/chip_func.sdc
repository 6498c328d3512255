# ===========================================================================
# chip_func.sdc   Chip constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Speed grades
# ---------------------------------------------------------------------------

# One column for each grade, in ns
set speed_grades {153.6 122.88}
set grade_table {
    dsm_period        6.510     8.138
    host_period      13.020    16.276
    reset_bound       6.500     8.000
    crossing_bound    6.510     8.138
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

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_dsm  -period $dsm_period  [get_ports clk_dsm]
create_clock -name clk_host -period $host_period [get_ports clk_host]

# The input pad's fall delay grows with the pin's transition, so the board's
# clock edge is stated for both clock pins.
set_input_transition 0.5 [get_ports {clk_dsm clk_host}]

# Forwarded clocks. Each tx_clk register toggles on the clk_dsm rising edge
# that launches its lane's data, so the divided clock rises on the master's
# rising edges. Its source path runs from the clk_dsm pin through the lane's
# gate, the lane's tx_clk register and the output pad.
foreach lane {0 1 2 3} {
    create_generated_clock -name clk_tx$lane \
        -source [get_ports clk_dsm] -master_clock clk_dsm \
        -divide_by 2 [get_ports tx${lane}_clk]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsm]
set_clock_uncertainty -setup 0.50 [get_clocks {clk_host clk_tx*}]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The trees' edges are held to 0.20 ns, because an SRAM's hold time grows by
# 0.9 ns for each ns of clock transition, so edge rates that differ between
# sinks act as skew. The clock pins, their bond pads and the input pads' pad
# pins carry the board's 0.5 ns edge ahead of the tree, and the timer lists
# them over this. The input pads' core-side outputs (p2c) are held to it.
set_max_transition 0.20 -clock_path [get_clocks {clk_dsm clk_host}]
# A forwarded clock's path is its pin alone, held like the data pins to the
# output pad's tables.
set_max_transition 2.50 -clock_path [get_clocks clk_tx*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Static test pins
# ---------------------------------------------------------------------------

# Test mode is never entered in functional operation. Held at 0, it
# selects clk_host at the host clock's root and the lanes' data at the pads.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is never entered in functional operation either.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Host interface
# ---------------------------------------------------------------------------

set host_inputs [get_ports {host_data[*] host_sof host_valid}]

set_input_transition 1.0 $host_inputs
set_input_delay -clock clk_host -max 7.2 $host_inputs
set_input_delay -clock clk_host -min 1.5 $host_inputs

# ---------------------------------------------------------------------------
# Laser driver interface
# ---------------------------------------------------------------------------

set_load 8.0 [get_ports {tx*_data[*] tx*_clk}]

# The board load lies above the output pad's own limits of 2.63 pF and
# 1.2 ns but inside its tables, and gives about 2.1 ns at the pad pin. The
# pad pins are held to these limits in place of the library's.
set_max_capacitance 8.5 [get_ports {tx*_data[*] tx*_clk}]
set_max_transition  2.5 [get_ports {tx*_data[*] tx*_clk}]

foreach lane {0 1 2 3} {
    set data [get_ports "tx${lane}_data\[*\]"]
    set_output_delay -clock clk_tx$lane -max  6.5 $data
    set_output_delay -clock clk_tx$lane -min -1.0 $data

    # Data registers load every second clk_dsm cycle, on the edge where
    # clk_txN rises. Setup is checked at the clk_txN edge two clk_dsm
    # periods after launch (relation 13.020 ns, or 16.276 ns at 122.88 MHz).
    set_multicycle_path 2 -setup -start -from [get_clocks clk_dsm] -to $data
    # Hold is checked against the launching edge itself (relation 0 ns).
    set_multicycle_path 1 -hold  -start -from [get_clocks clk_dsm] -to $data
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_transition 1.0 [get_ports {rst_host_n rst_dsm_n}]

# Reset pins are asynchronous. Assertion is bounded to reset_bound, within
# one clk_dsm period, from the pin to every synchroniser and reset pin.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_host_n rst_dsm_n}]
# Release is synchronised in each domain, so no hold check applies.
set_false_path -hold -from [get_ports {rst_host_n rst_dsm_n}]

# ---------------------------------------------------------------------------
# Crossings between clk_host and clk_dsm
# ---------------------------------------------------------------------------

# The Gray write pointers, stream-valid bits, the bridge's held data and
# the synchronised resets and lane enables cross between asynchronous
# clocks. Each is bounded to one clk_dsm period, so that a Gray code moves
# by one step within a capture cycle.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_dsm]
# As above, from the clk_dsm side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_dsm] -to [get_clocks clk_host]
# The crossings end on synchronisers or on data that is held, so hold
# between the two clocks does not apply.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_dsm]
# As above, in the other direction.
set_false_path -hold -from [get_clocks clk_dsm] -to [get_clocks clk_host]
