# ===========================================================================
# timing.tcl   Routed lane timing of one corner, as constrained
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/clock_tree.tcl

set corner     $::env(LANE_CORNER)
set mode       $::env(LANE_MODE)
set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set view_dir   $build_dir/views

# One corner to a session, with the parasitics that the views extracted.
read_platform_views
define_corners $corner
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $build_dir/final.odb
read_spef $view_dir/${lane_top}_$corner.spef
set ::clock_tree_built 1
read_constraints [dict get [list func $lane_func_sdc shift $lane_shift_sdc] $mode]
set_propagated_clock [all_clocks]
set report     [expr {$mode eq "func" ? $corner : "${corner}_$mode"}]

# ---------------------------------------------------------------------------
# Paths and limits
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/final_setup_$report.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/final_hold_$report.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/final_violators_$report.rpt

# The post-route repair leaves no violation at any corner and mode.
foreach {check label} {max setup min hold} {
    set slack [worst_slack -$check]
    if {$slack < 0.0} { stage_fault [format "$label slack %.3f ns at $corner in $mode" $slack] }
}

# ---------------------------------------------------------------------------
# Skew and insertion
# ---------------------------------------------------------------------------

foreach row [report_clock_tree clk_dsm $corner $report_dir/final_clock_$report.rpt] {
    lassign $row name low mean high spread skew
    if {$skew > $lane_skew_limit} {
        stage_fault [format "clock skew %.3f ns at $name, over the %.2f ns limit" $skew $lane_skew_limit]
    }
    if {$high > $lane_insertion_limit} {
        stage_fault [format "clock insertion %.3f ns at $name, over the lane's %.2f ns" $high $lane_insertion_limit]
    }
}

report_stage_timing final $corner $report_dir/final_timing_$report.rpt
check_constraints $report_dir/final_check_setup_$report.rpt [expr {$mode eq "shift" ? $lane_shift_unclocked : {}}]
end_stage timing_$report
