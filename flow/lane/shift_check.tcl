# ===========================================================================
# shift_check.tcl   Scan shift constraints on the placed lane
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports

read_platform_views
read_corners slow
read_db $build_dir/place.odb
read_platform_rc
read_constraints $lane_shift_sdc

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > $report_dir/shift_setup.rpt

set timing [open $report_dir/shift_timing.rpt w]
puts $timing [format "%-24s %10.4f" worst_setup_slack [worst_slack -max]]
puts $timing [format "%-24s %10.4f" worst_hold_slack [worst_slack -min]]
close $timing

check_constraints $report_dir/shift_check_setup.rpt $lane_shift_unclocked
end_stage shift_check
