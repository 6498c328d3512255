# ===========================================================================
# eco.tcl   Chip post-route timing repair at one corner
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/chip/views.tcl
source flow/chip/latency.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports
set eco_dir    $build_dir/eco
set corner     $::env(CHIP_ECO_CORNER)
set mode       $::env(CHIP_ECO_MODE)
set source_db  $::env(CHIP_ECO_DB)
set target_db  $::env(CHIP_ECO_OUT)
set step       [file rootname $target_db]

read_chip_views
read_db $build_dir/$source_db
read_chip_corner $corner
read_chip_rc
read_spef $eco_dir/[file rootname $source_db]_$corner.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $chip_func_sdc : $chip_shift_sdc}]
if {$mode eq "shift"} { bound_reset_share }
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_dont_touch [lmap inst [trunk_instances] { get_cells [inst_name $inst] }]
set_dont_touch [get_nets [lmap net [trunk_nets] { $net getName }]]

set table [open $report_dir/${step}_timing.rpt w]
puts $table [format "%-8s %-6s %9s %9s %9s %9s %6s" stage corner setup setup_tns hold hold_tns under]
write_eco_table $table routed [eco_timing $corner $hold_margin]
set file [open $report_dir/${step}_hold_before.rpt w]
foreach entry [hold_endpoints_under $corner $hold_margin] { puts $file [format "%9.4f %s" {*}$entry] }
close $file
report_checks -path_delay min -group_path_count 5 > $report_dir/${step}_hold_paths_before.rpt
report_checks -path_delay max -group_path_count 5 > $report_dir/${step}_setup_paths_before.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Fill is taken out first, so that new cells find room beside their loads.
remove_fillers
set snapshot [cell_snapshot]
set_routing_layers -signal $signal_layer_range -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$corner eq "slow"} {
    # Hold buffers are kept as they are, since resizing one for its slew
    # at the slow corner takes back the delay that the fast corner needs.
    # A slow edge behind one is mended by a buffer after it.
    # In shift mode the step repairs setup alone, which is the lanes'
    # reset share: the cells' limits are repaired in func mode, and the
    # stage's timing checks them in both modes.
    set hold_cells [get_cells -quiet hold*]
    if {[llength $hold_cells]} { set_dont_touch $hold_cells }
    if {$mode eq "func"} { repair_design }
    repair_timing -setup -setup_margin $eco_setup_margin
    if {[llength $hold_cells]} { unset_dont_touch $hold_cells }
} else {
    repair_timing -hold -hold_margin $hold_margin
}

set locked [lock_unchanged_cells $snapshot]
detailed_placement
unlock_cells $locked
connect_supplies
lassign [changed_cells $snapshot] added resized removed
figure eco_cells_added $added
figure eco_cells_resized $resized
figure eco_cells_removed $removed

set touched [touched_nets $snapshot]
foreach net $touched { odb::dbWire_destroy [$net getWire] }
figure eco_nets_rerouted [llength $touched]
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/${step}_congestion.rpt} message]} {
    stage_fault "global route after repair: $message"
    end_stage $step
}
set overflow [marker_count $report_dir/${step}_congestion.rpt]
if {$overflow} {
    stage_fault "global route overflow on $overflow gcell edges, see $report_dir/${step}_congestion.rpt"
    end_stage $step
}

estimate_parasitics -global_routing
write_eco_table $table repaired [eco_timing $corner $hold_margin]
close $table

# ---------------------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_legal_placement $report_dir/${step}_check_placement.rpt

set trunk_names [lmap net [trunk_nets] { $net getName }]
file delete $report_dir/${step}_drc.rpt
detailed_route -output_drc $report_dir/${step}_drc.rpt -first_nets $trunk_names -verbose 1

set markers [marker_count $report_dir/${step}_drc.rpt]
figure router_markers $markers
if {$markers} { stage_fault "$markers router markers, see $report_dir/${step}_drc.rpt" }

set antennas [check_antennas -report_file $report_dir/${step}_antennas.rpt]
figure antenna_violations $antennas
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/${step}_antennas.rpt" }

set wiring [check_wiring]
figure wiring_faults $wiring
if {$wiring} { stage_fault "$wiring wiring faults" }
check_supplies {VDD VSS} $report_dir

write_db $build_dir/$target_db
write_def $build_dir/[file rootname $target_db].def
write_figures $report_dir/${step}_figures.rpt
end_stage $step
