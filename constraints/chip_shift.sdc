# ===========================================================================
# chip_shift.sdc   Chip constraints, scan shift mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_dsm -period 40.0 [get_ports clk_dsm]

# The host clock pin is not read in test mode, but it still has a pad.
set_input_transition 0.5 [get_ports {clk_dsm clk_host}]

set_clock_uncertainty -setup 0.25 [get_clocks clk_dsm]
set_clock_uncertainty -hold  0.05 [get_clocks clk_dsm]

# Same trees and the same limit as in functional mode
set_max_transition 0.20 -clock_path [get_clocks clk_dsm]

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
# Test pins
# ---------------------------------------------------------------------------

# Test mode is held for the whole test. It selects the clk_dsm pin at the
# host clock's root, the reset pins at every reset wrapper and the scan
# outputs at the tx data pads.
set_case_analysis 1 [get_ports test_mode]

set test_inputs [get_ports {scan_en host_data[*] host_sof host_valid}]

set_input_transition 1.0 $test_inputs
set_input_delay -clock clk_dsm -max 10.0 $test_inputs
set_input_delay -clock clk_dsm -min  1.5 $test_inputs

# ---------------------------------------------------------------------------
# Scan outputs
# ---------------------------------------------------------------------------

set tx_outputs [get_ports {tx*_data[*] tx*_clk}]

set_load 8.0 $tx_outputs

# The board load lies above the output pad's own limits of 2.63 pF and
# 1.2 ns but inside its tables. The pad pins are held to these limits in
# place of the library's.
set_max_capacitance 8.5 $tx_outputs
set_max_transition  2.5 $tx_outputs

set_output_delay -clock clk_dsm -max 10.0 $tx_outputs
set_output_delay -clock clk_dsm -min  0.0 $tx_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set_input_transition 1.0 [get_ports {rst_host_n rst_dsm_n}]

# Reset pins are asynchronous and reach every reset pin straight in test
# mode. Assertion is bounded to a fifth of the shift period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_host_n rst_dsm_n}]
# Reset pins are held inactive while the chains shift, so no hold check
# applies.
set_false_path -hold -from [get_ports {rst_host_n rst_dsm_n}]
