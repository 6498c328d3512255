# ===========================================================================
# cts.tcl   Chip clock trunk, trees, and slow-corner repair
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/chip/views.tcl
source flow/chip/latency.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports

read_chip_views
read_db $build_dir/place.odb
read_chip_corner slow
read_chip_rc
read_constraints $chip_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

source flow/chip/trunk.tcl
detailed_placement

# ---------------------------------------------------------------------------
# Trees on the taps
# ---------------------------------------------------------------------------

# The trunk, gates and branches are built above, so the tree builder gets
# the tap nets alone. The kit's fanout limit of 8 binds clock nets too.
# Under the 0.20 ns clock-path limit the builder would leave the 18 host
# input registers on their tap buffer, whose edge meets that limit, so the
# fanout limit is stated to it as well.
set_max_fanout $tree_cluster_size [current_design]
clock_tree_synthesis -clk_nets $trunk::taps \
    -buf_list $tree_cells \
    -sink_clustering_size $tree_cluster_size \
    -max_skew $tree_max_skew
figure spare_flops_held [spares::hold_flops]
detailed_placement

# Port budgets and the forwarded clocks follow the tree.
set ::clock_tree_built 1
read_constraints $chip_func_sdc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Delay chains
# ---------------------------------------------------------------------------

# A chain of delay cells goes in ahead of a tap buffer until the mean
# arrival at its sinks meets an aim: the longer cells while they stay short
# of it, then the shortest while it brings the sinks nearer. Where the aim
# is a bound, the shortest too must stay short of it. Stages stand in the
# rows next to the tap buffer, alternately above and below.
proc delay_chain {name buffer pins aim {bound 0}} {
    set input [$buffer findITerm A]
    lassign [trunk::centre $buffer] x y
    set x [expr {max($x - $::delay_offset, $::core_x0 + $::delay_offset)}]
    set stages 0
    foreach cell $::delay_cells {
        set shortest [expr {!$bound && $cell eq [lindex $::delay_cells end]}]
        while {$stages < $::delay_stages_max} {
            set shortfall [expr {[eval $aim] - [mean [pin_arrivals $pins]]}]
            set row [expr {$stages % 2 ? -1 : 1}]
            set stage [trunk::buffer $cell ${name}_delay$stages [$input getNet] [list $input] \
                           [expr {$x + ($stages / 2) * 5.0}] [expr {$y + $row * $::row_height}]]
            estimate_parasitics -placement
            set gained [expr {$shortfall - ([eval $aim] - [mean [pin_arrivals $pins]])}]
            if {$shortest ? $gained >= 2.0 * $shortfall : $gained > $shortfall} {
                set output_net [[$stage findITerm X] getNet]
                $input disconnect
                $input connect [[$stage findITerm A] getNet]
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $output_net
                estimate_parasitics -placement
                break
            }
            incr stages
        }
    }
    figure ${name}_delay_stages $stages
    figure ${name}_aim  [eval $aim] ns
    figure ${name}_mean [mean [pin_arrivals $pins]] ns
}

# The top registers aim at the middle of the lanes' own registers, behind
# the clock ports by the insertion that the lane's view states.
set lane_lib $::env(CHIP_LANE_SLOW_LIB)
delay_chain clk_dsm $top_buffer [tap_sinks clk_dsm_top] {lindex [lane_register_arrivals $::lane_lib] 1}

# The host input registers aim just inside their bound from the clk_host
# pad, which also keeps them within reach of the host domain's mean
# arrival, from which the port budgets at the pins count.
set host_input_buffer [$block findInst clk_host_input_buf]
delay_chain clk_host $host_input_buffer [tap_sinks clk_host_input] \
    {expr {$::limit_host_input - $::host_input_margin}} 1
figure host_tree_mean [mean [pin_arrivals [tap_sinks clk_host_tree]]] ns
detailed_placement

# ---------------------------------------------------------------------------
# Repair at the slow corner
# ---------------------------------------------------------------------------

# The trunk's cells and nets are built by rule and stay as they are.
set_dont_touch [lmap inst [trunk_instances] { get_cells [inst_name $inst] }]
set_dont_touch [get_nets [lmap net [trunk_nets] { $net getName }]]

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_trunk $report_dir/cts_trunk.tsv $lane_lib
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/cts_hold.rpt
report_check_types -violators > $report_dir/cts_violators.rpt
report_clock_latency > $report_dir/cts_latency.rpt

figure setup_slack [worst_slack -max] ns
figure setup_tns   [total_negative_slack -max] ns
figure hold_slack  [worst_slack -min] ns
figure hold_tns    [total_negative_slack -min] ns
count_cells

check_legal_placement $report_dir/cts_check_placement.rpt
check_supplies {VDD VSS} $report_dir

write_figures $report_dir/cts_figures.rpt
write_db $build_dir/cts_slow.odb
end_stage cts
