# ===========================================================================
# place.tcl   Lane placement, scan stitching and slow-corner timing
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports

read_platform_views
read_corners slow
read_db $build_dir/pdn.odb
read_platform_rc
read_constraints $lane_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $lane_signal_bottom-$lane_signal_top -clock $lane_signal_bottom-$lane_signal_top

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups go in fixed ahead of placement, clear of the SRAMs and their halo,
# and repair and scan leave them alone.
set block [ord::get_db_block]
set spare_masters [spares::group_masters $lane_spare_cells $tie_low_cell $tie_high_cell]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[spares::um [$box xMin]] - $lane_macro_halo}] [expr {[spares::um [$box yMin]] - $lane_macro_halo}] \
                           [expr {[spares::um [$box xMax]] + $lane_macro_halo}] [expr {[spares::um [$box yMax]] + $lane_macro_halo}]]
}
set die [$block getDieArea]
set points [spares::grid [list 0 0 [spares::um [$die xMax]] [spares::um [$die yMax]]] $lane_spare_pitch \
                [spares::group_width $spare_masters] $row_height $keepouts]
set clock_net [[$block findBTerm $lane_clock_port] getNet]
set index 0
foreach point $points {
    spares::insert_group $index {*}$point $spare_masters $clock_net
    incr index
}
connect_supplies
puts "place: [llength $points] spare groups of [llength $spare_masters] cells"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $lane_place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

scan_stitch -heads $lane_scan_heads -tails $lane_scan_tails -enable $lane_scan_enable \
    -order_file $build_dir/scan_chains.txt -lockup $lockup_cell -tie_high $tie_high_cell \
    -buffer $buffer_cell -gate_groups $lane_scan_gate_groups

# The reset tree is built the same way, at the kit's fanout of 8, in place
# of the buffers that synthesis put behind the reset select. The chip times
# the reset from its own pin in shift mode within 8 ns, which the lane's
# constraints do not carry, so it is not left to timing repair.
set reset_inst [[ord::get_db_block] findInst [lindex $lane_reset_root 0]]
set reset_net [[$reset_inst findITerm [lindex $lane_reset_root 1]] getNet]
set sinks {}
set buffers {}
set queue [list $reset_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} { stage_fault "inverter [$inst getName] in the reset tree" }
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
            lappend queue [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $reset_net
}
puts "place: reset tree of [llength $sinks] pins, [llength $buffers] synthesis buffers taken out"
scan::buffer_tree $reset_net [[ord::get_db] findMaster $buffer_cell] $lane_clock_fanout
connect_supplies

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_checks -path_delay max -format end -group_path_count 100 > $report_dir/place_endpoints.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/place_violators.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set timing [open $report_dir/place_timing.rpt w]
puts $timing [format "%-24s %10d" cells $cell_count]
puts $timing [format "%-24s %10.1f" cell_area_um2 $cell_area]
puts $timing [format "%-24s %10.4f" worst_setup_slack [worst_slack -max]]
puts $timing [format "%-24s %10.4f" total_setup_slack [total_negative_slack -max]]
puts $timing [format "%-24s %10.4f" worst_hold_slack [worst_slack -min]]
puts $timing [format "%-24s %10.4f" total_hold_slack [total_negative_slack -min]]
close $timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_design_area

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------

check_constraints $report_dir/place_check_setup.rpt
check_legal_placement $report_dir/place_check_placement.rpt
check_supplies {VDD VSS} $report_dir

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
end_stage place
