# ===========================================================================
# route.tcl   Chip antenna guards, global and detailed routing
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/chip/views.tcl
source flow/chip/latency.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports

read_chip_views
read_db $build_dir/cts.odb
read_chip_corner slow
read_chip_rc
set ::clock_tree_built 1
read_constraints $chip_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Antenna guards at the lanes
# ---------------------------------------------------------------------------

# The lane's abstract counts only the gates that its wires reach and none
# of its own wire, so a long top wire into a lane input, or from a lane
# output into a gate, can break the antenna rule unseen. A diode is put
# beside each such pin before routing, the trunk's held nets included.
unset_dont_touch [get_nets [lmap net [trunk_nets] { $net getName }]]
set diode_master [$db findMaster $antenna_cell]
set guarded {}
foreach lane [instances_of $lane_master] {
    foreach iterm [$lane getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isInputSignal]} {
            lappend guarded [list $net [$iterm getBBox]]
        } else {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $lane || ![$load isInputSignal]} continue
                if {[[[$load getInst] getMaster] getType] ne "CORE"} continue
                lappend guarded [list $net [[$load getInst] getBBox]]
            }
        }
    }
}
set index 0
foreach entry $guarded {
    lassign $entry net box
    set diode [odb::dbInst_create $block $diode_master lane_antenna_$index]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
    incr index
}
figure lane_antenna_diodes $index
connect_supplies
detailed_placement

set_dont_touch [lmap inst [trunk_instances] { get_cells [inst_name $inst] }]
set_dont_touch [get_nets [lmap net [trunk_nets] { $net getName }]]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Signals keep below TopMetal1, whose wide spacing to the spine's straps
# left markers over the channel buffers, and TopMetal1 carries the trunk's
# nets alone. The spine is sparse, so no layer keeps capacity back for the
# detailed router, and an overflow stops the stage.
set_routing_layers -signal $signal_layer_range -clock $trunk_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -congestion_report_file $report_dir/route_congestion.rpt} message]} {
    stage_fault "global route: $message"
    end_stage route
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 > $report_dir/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/route_global_hold.rpt
figure global_setup_slack [worst_slack -max] ns
figure global_hold_slack  [worst_slack -min] ns

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt} message]} {
    stage_fault "global route after repair: $message"
    end_stage route
}

estimate_parasitics -global_routing
figure repaired_setup_slack [worst_slack -max] ns
figure repaired_hold_slack  [worst_slack -min] ns

# ---------------------------------------------------------------------------
# Antennas and fill
# ---------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $antenna_margin
figure global_antenna_violations [check_antennas -report_file $report_dir/route_global_antennas.rpt]

# Fill cells go in ahead of the detailed route, which then routes clean
# around them. Decap cells are left out, since they break M1.b.
detailed_placement
filler_placement $fill_cells
connect_supplies
check_legal_placement $report_dir/route_check_placement.rpt
write_db $build_dir/global_route.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The trunk's nets are routed first and give way last.
set trunk_names [lmap net [trunk_nets] { $net getName }]
detailed_route -output_drc $report_dir/route_drc.rpt -first_nets $trunk_names -verbose 1

set markers [marker_count $report_dir/route_drc.rpt]
figure router_markers $markers
if {$markers} { stage_fault "$markers router markers, see $report_dir/route_drc.rpt" }

set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
figure antenna_violations $antennas
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/route_antennas.rpt" }

set wiring [check_wiring]
figure wiring_faults $wiring
if {$wiring} { stage_fault "$wiring wiring faults" }

count_cells
check_supplies {VDD VSS} $report_dir

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_figures $report_dir/route_figures.rpt
end_stage route
