# ===========================================================================
# eco.tcl   Lane post-route timing repair on extracted parasitics
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set eco_dir    $build_dir/eco

read_platform_views
read_corners $lane_repair_corners
set eco_scenes $lane_repair_corners
read_db $build_dir/route.odb
read_platform_rc
foreach corner $lane_repair_corners {
    read_spef -corner $corner $eco_dir/route_$corner.spef
}
set ::clock_tree_built 1
read_constraints $lane_func_sdc
free_scan_enable $lane_scan_enable clk_dsm $lane_scan_enable_share
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $dont_use_cells]

set table [open $report_dir/eco_timing.rpt w]
puts $table [format "%-8s %-6s %9s %9s %9s %9s %6s" stage corner setup setup_tns hold hold_tns under]
set before [eco_timing $lane_repair_corners $lane_hold_margin]
write_eco_table $table routed $before

set file [open $report_dir/eco_hold_before.rpt w]
foreach entry [hold_endpoints_under fast $lane_hold_margin] { puts $file [format "%9.4f %s" {*}$entry] }
close $file
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/eco_hold_paths_before.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, each with
# the margin of the route stage. Fill is taken out first, so that new cells
# find room beside their loads.
remove_fillers
set snapshot [cell_snapshot]
set_routing_layers -signal $lane_route_bottom-$lane_signal_top -clock $lane_route_bottom-$lane_signal_top
foreach {layer adjustment} $lane_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set reset_nets [get_nets [lindex [tree_below [ord::get_db_block] $lane_reset_root] 1]]
set_dont_touch $reset_nets
repair_timing -setup -setup_margin $lane_setup_margin
repair_timing -hold -hold_margin $lane_hold_margin -setup_margin $lane_setup_margin
unset_dont_touch $reset_nets

set locked [lock_unchanged_cells $snapshot]
detailed_placement
unlock_cells $locked
connect_supplies
lassign [changed_cells $snapshot] added resized removed
puts "eco: $added cells added, $resized resized, $removed removed"

set touched [touched_nets $snapshot]
foreach net $touched { odb::dbWire_destroy [$net getWire] }
puts "eco: [llength $touched] nets rerouted"
file delete $report_dir/eco_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt} message]} {
    stage_fault "global route after repair: $message"
    end_stage eco
}
set overflow [marker_count $report_dir/eco_congestion.rpt]
if {$overflow} {
    stage_fault "global route overflow on $overflow gcell edges, see $report_dir/eco_congestion.rpt"
    end_stage eco
}

estimate_parasitics -global_routing
set after [eco_timing $lane_repair_corners $lane_hold_margin]
write_eco_table $table repaired $after
close $table

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_legal_placement $report_dir/eco_check_placement.rpt

set_thread_count $lane_route_threads
file delete $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer $lane_route_bottom -top_routing_layer $lane_signal_top \
    -verbose 1
set_thread_count $lane_threads

set markers [marker_count $report_dir/eco_drc.rpt]
puts "eco: $markers router markers"
if {$markers} { stage_fault "$markers router markers, see $report_dir/eco_drc.rpt" }

set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/eco_antennas.rpt" }
check_supplies {VDD VSS} $report_dir

write_db $build_dir/eco.odb
end_stage eco
