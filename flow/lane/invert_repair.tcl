# ===========================================================================
# invert_repair.tcl   Lane ECO timing repair on extracted parasitics
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/lane/invert_common.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set eco_dir    $build_dir/eco
set step       $::env(LANE_ECO_STEP)
set mode       $::env(LANE_ECO_MODE)

# Functional mode is repaired with both corners loaded, setup at the slow
# one and hold at the fast one, as the release's repair stage does. Scan
# shift, whose paths functional mode holds off, is repaired for hold at the
# fast corner alone.
set corners [expr {$mode eq "func" ? $lane_repair_corners : {fast}}]
set eco_scenes [expr {[llength $corners] > 1 ? $corners : {}}]

read_platform_views
read_corners $corners
read_db $build_dir/$::env(LANE_ECO_DB)
read_platform_rc
foreach corner $corners {
    if {[llength $eco_scenes]} {
        read_spef -corner $corner $eco_dir/${step}_$corner.spef
    } else {
        read_spef $eco_dir/${step}_$corner.spef
    }
}
set ::clock_tree_built 1
read_constraints [dict get [list func $lane_func_sdc shift $lane_shift_sdc] $mode]
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set block [ord::get_db_block]

set table [open $report_dir/${step}_timing.rpt w]
puts $table [format "%-8s %-6s %9s %9s %9s %9s %6s" stage corner setup setup_tns hold hold_tns under]
write_eco_table $table routed [eco_timing $corners $lane_hold_margin]
report_checks -path_delay min {*}[corner_option fast] -group_path_count 5 > $report_dir/${step}_hold_before.rpt
report_checks -path_delay max {*}[corner_option [lindex $corners 0]] -group_path_count 5 > $report_dir/${step}_setup_before.rpt

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Released cells keep their sizes and places, so repair may only add
# buffers, which then take the place of fill.
set snapshot [cell_snapshot]
set wires_before [eco_wire_snapshot]
foreach inst [$block getInsts] { $inst setDoNotTouch 1 }

set obstructions [eco_obstruct_overlay [eco_read_overlay $eco_dir/chip_overlay.txt]]
set_routing_layers -signal $lane_route_bottom-$lane_signal_top -clock $lane_route_bottom-$lane_signal_top
foreach {layer adjustment} $lane_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin $lane_setup_margin
}
repair_timing -hold -hold_margin $lane_hold_margin -setup_margin $lane_setup_margin
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

lassign [changed_cells $snapshot] added resized removed
if {$resized || $removed} { stage_fault "repair resized $resized and removed $removed cells" }
foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]]} continue
    lassign [eco_centre $inst] x y
    eco_place_in_fill $inst $x $y
}
connect_supplies
check_legal_placement $report_dir/${step}_check_placement.rpt
puts "eco: $step repair added $added buffers"

set touched [touched_nets $snapshot]
foreach net $touched { odb::dbWire_destroy [$net getWire] }
file delete $report_dir/${step}_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/${step}_congestion.rpt} message]} {
    stage_fault "global route after repair: $message"
    end_stage $step
}
set overflow [marker_count $report_dir/${step}_congestion.rpt]
if {$overflow} { stage_fault "global route overflow on $overflow gcell edges, see $report_dir/${step}_congestion.rpt" }

estimate_parasitics -global_routing
write_eco_table $table repaired [eco_timing $corners $lane_hold_margin]
close $table
foreach corner $corners {
    eco_limit_faults $report_dir/${step}_limits_$corner.rpt
}

# ---------------------------------------------------------------------------
# Detailed route of what the repair touched
# ---------------------------------------------------------------------------

# The global router takes the wires off every net that repair edited, also
# where it then undid the edit, so detailed routing runs in every case.
set_thread_count $lane_route_threads
file delete $report_dir/${step}_drc.rpt
detailed_route -output_drc $report_dir/${step}_drc.rpt \
    -bottom_routing_layer $lane_route_bottom -top_routing_layer $lane_signal_top -verbose 1
set_thread_count $lane_threads
set markers [marker_count $report_dir/${step}_drc.rpt]
puts "eco: $step $markers router markers"
if {$markers} { stage_fault "$markers router markers, see $report_dir/${step}_drc.rpt" }
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets [$net getName] }
}
if {[llength $open_nets]} { stage_fault "[llength $open_nets] nets without wires, such as [lrange $open_nets 0 2]" }
lassign [eco_new_shapes $wires_before $eco_dir/${step}_new_shapes.txt] changed shapes
puts "eco: $step [llength $changed] nets rerouted, $shapes new shapes"
eco_remove_obstructions $obstructions
eco_port_faults $wires_before

set antennas [check_antennas -report_file $report_dir/${step}_antennas.rpt]
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/${step}_antennas.rpt" }
check_supplies {VDD VSS} $report_dir

write_db $build_dir/$::env(LANE_ECO_OUT)
end_stage $step
