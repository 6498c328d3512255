# ===========================================================================
# cts.tcl   Lane clock gates, clock tree and timing repair
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/clock_tree.tcl
source flow/common/ports.tcl
source flow/common/spares.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports

read_platform_views
read_corners $lane_repair_corners
read_db $build_dir/place.odb
read_platform_rc
read_constraints $lane_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]
set_routing_layers -signal $lane_signal_bottom-$lane_signal_top -clock $lane_signal_bottom-$lane_signal_top

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

buffer_bare_ports $block $buffer_cell [list $lane_clock_port]

# ---------------------------------------------------------------------------
# Stage gates at the clock port
# ---------------------------------------------------------------------------

set gates [clock_gate_instances $block $clock_gate_masters]
set stage_gates {}
set group_gates {}
foreach gate $gates {
    if {[string match $lane_stage_gates [$gate getName]]} { lappend stage_gates $gate } else { lappend group_gates $gate }
}
if {![llength $stage_gates]} { stage_fault "no stage clock gate matches $lane_stage_gates" }
set enables [clock_gate_enables $stage_gates]
puts "cts: [llength $stage_gates] stage gates, enable registers [lmap inst $enables { $inst getName }]"

# The register sits in the middle, right under the port, and the gates
# alternate west and east of it, so that every gate is one short wire from
# the port and from the enable.
set port [$block findBTerm $lane_clock_port]
set port_x [lindex [bterm_centre $port] 0]
place_at_edge $block [interleave $enables $stage_gates] $port_x $lane_gate_rows

# ---------------------------------------------------------------------------
# Load-enable gates beside their registers
# ---------------------------------------------------------------------------

# Each gate goes to the centre of the registers that it clocks, so that its
# branch of the tree is short and most of the tree sits below a gate.
puts "cts: [llength $group_gates] load-enable gates"
foreach gate $group_gates {
    lassign [clock_gate_sink_centre $gate] x y
    set dbu [$block getDbUnitsPerMicron]
    $gate setPlacementStatus PLACED
    $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
}
detailed_placement
connect_supplies
report_gate_places [concat $enables $stage_gates] $port_x $report_dir/cts_gates.rpt

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The kit's cells allow 8 loads, clock pins included, so clusters stay at 8.
# The tree builder's own bounds on skew and sink slew come from the make
# include, since they are options of that tool alone.
set_max_fanout $lane_clock_fanout [current_design]
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $lane_clock_fanout \
    -buf_list $lane_clock_buffers -root_buf $lane_clock_root_buffer {*}$lane_cts_args
set_propagated_clock [all_clocks]
puts "cts: [spares::hold_flops] spare flip-flops on the tree, now dont_touch"

detailed_placement
connect_supplies

# ---------------------------------------------------------------------------
# Port budgets behind the tree
# ---------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which only the
# built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $lane_func_sdc
free_scan_enable $lane_scan_enable clk_dsm $lane_scan_enable_share
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
# Timing repair leaves the reset tree's nets alone, so that it strings no
# buffers along them. The chip times the reset from its own pin in shift
# mode within 8 ns, a budget that the lane's constraints do not carry.
set reset_nets [get_nets [lindex [tree_below $block $lane_reset_root] 1]]
set_dont_touch $reset_nets
repair_timing -setup -setup_margin $lane_setup_margin
repair_timing -hold -hold_margin $lane_hold_margin -setup_margin $lane_setup_margin
unset_dont_touch $reset_nets
detailed_placement
connect_supplies

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree clk_dsm $lane_repair_corners $report_dir/cts_clock.rpt
foreach corner $lane_repair_corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $report_dir/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 > $report_dir/cts_hold_$corner.rpt
}
report_stage_timing cts $lane_repair_corners $report_dir/cts_timing.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/cts_violators.rpt

check_constraints $report_dir/cts_check_setup.rpt
check_legal_placement $report_dir/cts_check_placement.rpt
check_supplies {VDD VSS} $report_dir

write_db $build_dir/cts.odb
write_sdc $build_dir/cts.sdc
end_stage cts
