# ===========================================================================
# route.tcl   Lane global route, antennas, fill and detailed route
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/clock_tree.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports

read_platform_views
read_corners $lane_repair_corners
read_db $build_dir/cts.odb
read_platform_rc
set ::clock_tree_built 1
read_constraints $lane_func_sdc
free_scan_enable $lane_scan_enable clk_dsm $lane_scan_enable_share
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The pins are reached from below on their own layer. A Metal3 wire along
# the edge would land its via in the outer end of a pin, where the lane's
# abstract then covers the pin and leaves the chip's router too little of
# it, so Metal3 is kept out of the band that the pins cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_depth [expr {round(([lindex $lane_pin_size 1] + $lane_pin_band_margin) * $dbu)}]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer Metal3] \
    [$die xMin] [expr {[$die yMax] - $band_depth}] [$die xMax] [$die yMax]

# Metal1 carries the rails and the cells' pins, so routes start on Metal2.
# The lower layers lose more capacity, since the pin access crowds them most.
set_routing_layers -signal $lane_route_bottom-$lane_signal_top -clock $lane_route_bottom-$lane_signal_top
foreach {layer adjustment} $lane_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router may take tracks off the grid on the upper layers rather than
# fail on overflow. Its congestion report still counts the overflow against
# the real tracks, so that report decides.
proc global_route_checked {report args} {
    file delete $report
    if {[catch {global_route -verbose -congestion_report_file $report {*}$args} message]} {
        stage_fault "global route: $message"
        end_stage route
    }
    set overflow [marker_count $report]
    puts "route: $overflow congested gcell edges in $report"
    if {$overflow} {
        stage_fault "global route overflow on $overflow gcell edges, see $report"
        end_stage route
    }
}

global_route_checked $report_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing global_route $lane_repair_corners $report_dir/route_global_timing.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_design
set block [ord::get_db_block]

# Timing repair leaves the reset tree's nets alone, so that it strings no
# buffers along them. The chip times the reset from its own pin in shift
# mode within 8 ns, a budget that the lane's constraints do not carry.
set reset_nets [get_nets [lindex [tree_below $block $lane_reset_root] 1]]
set_dont_touch $reset_nets
repair_timing -setup -setup_margin $lane_setup_margin

# The reset and scan-enable trees keep their sizes while cells are made
# smaller. The chip times them from its own pins in shift mode, against a
# budget that the lane's constraints do not carry.
set kept {}
foreach root $lane_kept_trees {
    lappend kept {*}[lindex [tree_below $block $root] 0]
}
puts "route: [llength $kept] buffers of the reset and scan-enable trees kept at their sizes"
set_dont_touch [get_cells $kept]
repair_timing -recover_power $lane_recover_power -setup_margin $lane_recover_margin
unset_dont_touch [get_cells $kept]
repair_design
repair_timing -hold -hold_margin $lane_hold_margin -setup_margin $lane_setup_margin
unset_dont_touch $reset_nets
detailed_placement
connect_supplies
global_route_checked $report_dir/route_congestion_repair.rpt -end_incremental

estimate_parasitics -global_routing
report_stage_timing global_repair $lane_repair_corners $report_dir/route_repair_timing.rpt

# Detailed routing is only worth its time on a design that nearly meets
# setup, since repair after it is slow.
foreach corner $lane_repair_corners {
    set slack [worst_slack -max -corner $corner]
    if {$slack < $lane_route_slack_floor} {
        stage_fault [format "setup slack %.3f ns at $corner on global routes, under the %.3f ns floor" $slack $lane_route_slack_floor]
        end_stage route
    }
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_cell -ratio_margin $lane_antenna_margin
check_antennas -report_file $report_dir/route_global_antennas.rpt

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill cells are used, because the decap cells break the kit's Metal1
# spacing rule beside some neighbours.
detailed_placement
filler_placement $fill_cells
connect_supplies
check_legal_placement $report_dir/route_check_placement.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set_thread_count $lane_route_threads
file delete $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer $lane_route_bottom -top_routing_layer $lane_signal_top \
    -verbose 1
set_thread_count $lane_threads

set markers [marker_count $report_dir/route_drc.rpt]
puts "route: $markers router markers"
if {$markers} { stage_fault "$markers router markers, see $report_dir/route_drc.rpt" }

set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/route_antennas.rpt" }
check_supplies {VDD VSS} $report_dir

write_db $build_dir/route.odb
end_stage route
