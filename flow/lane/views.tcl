# ===========================================================================
# views.tcl   Lane parasitics, timing and Liberty view of one corner
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/clock_tree.tcl

set corner     $::env(LANE_CORNER)
set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set view_dir   $build_dir/views
file mkdir $view_dir

# Each corner is read in a session of its own, because with several corners
# loaded a timing model takes the slow clock-to-output into every corner.
read_platform_views
define_corners $corner
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $build_dir/final.odb
read_platform_rc

# ---------------------------------------------------------------------------
# Constraints for the views
# ---------------------------------------------------------------------------

# The timing model would count the port drivers into every arc, so the views
# are written from a copy of the constraints without them.
set view_sdc $view_dir/${lane_top}_$corner.sdc
sdc_without_drivers $lane_func_sdc $view_sdc
set ::clock_tree_built 1
read_constraints $view_sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------

extract_corner $corner $view_dir/${lane_top}_$corner.spef

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/views_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/views_hold_$corner.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/views_violators_$corner.rpt
report_clock_tree clk_dsm $corner $report_dir/views_clock_$corner.rpt
report_clock_gates clk_dsm $corner $report_dir/views_gates_$corner.rpt
report_stage_timing views $corner $report_dir/views_timing_$corner.rpt
check_clock_slew clk_dsm $lane_clock_slew_limit $report_dir/views_clock_slew_$corner.rpt
if {[llength $::stage_faults]} { end_stage views_$corner }

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------

write_timing_model -library_name ${lane_top}_$corner -cell_name $lane_top $view_dir/${lane_top}_$corner.lib
end_stage views_$corner
