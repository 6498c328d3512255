# =============================================================================
# power_ratio.tcl   Standard-cell power of the flat chip for one run
# =============================================================================

source scripts/checks/flat_chip.tcl

set run      $::env(CHECK_RUN)
set activity $::env(CHECK_ACTIVITY)
set report   $::env(CHECK_REPORT)
source scripts/power/flat_power.tcl

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

with_output_to_variable text { report_power -digits 4 }
set channel [open $report w]
puts $channel $text
close $channel

set groups [power_groups $text]
foreach class $power_classes {
    info_figure ${run}_[string tolower $class]_mw [lindex [dict get $groups $class] 3] mW "report_power"
}

set standard [lindex [standard_cell_power $groups] 3]
puts [format "power %s standard_cell_mw %.6f" $run $standard]
puts "session complete"
