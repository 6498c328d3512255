# ===========================================================================
# idle_limits.tcl   Lane ECO slew, load and fanout by corner and mode
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/lane/idle_common.tcl

set corner     $::env(LANE_CORNER)
set mode       $::env(LANE_MODE)
set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set view_dir   $build_dir/views

read_platform_views
define_corners $corner
foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
read_db $build_dir/final.odb
read_spef $view_dir/${lane_top}_$corner.spef
set ::clock_tree_built 1
read_constraints [dict get [list func $lane_func_sdc shift $lane_shift_sdc] $mode]
set_propagated_clock [all_clocks]

# The ECO leaves no pin over its slew, capacitance or fanout limit.
eco_limit_faults $report_dir/idle_limits_${corner}_$mode.rpt
end_stage idle_limits_${corner}_$mode
