# ===========================================================================
# idle.tcl   Idle-pattern ECO on release 1.4's routed lane
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/lane/idle_common.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set eco_dir    $build_dir/eco
file mkdir $report_dir $eco_dir

read_platform_views
read_db $::env(LANE_ECO_START)
set block [ord::get_db_block]

set cells_before       [cell_snapshot]
set wires_before       [eco_wire_snapshot]
set connections_before [eco_connection_snapshot]

# ---------------------------------------------------------------------------
# Chip wires over the lanes
# ---------------------------------------------------------------------------

# The chip routes its own signals on free tracks over the four lanes, so
# their shapes, mapped into this frame, are obstructions while the lane's
# changed nets are routed.
set overlay [eco_read_overlay $eco_dir/chip_overlay.txt]
set obstructions [eco_obstruct_overlay $overlay]
puts "eco: [llength $obstructions] of [llength $overlay] chip shapes are obstructions"

set_routing_layers -signal $lane_route_bottom-$lane_signal_top -clock $lane_route_bottom-$lane_signal_top
foreach {layer adjustment} $lane_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Nets that the change reads
# ---------------------------------------------------------------------------

set write_flop   [eco_find_inst {u_lane_regs.write$_DFF_PN0_}]
set data_flop    [eco_find_inst {u_lane_regs.data[0]$_DFF_PN0_}]
set valid_flop   [eco_find_inst {u_lane_regs.valid$_DFF_PN0_}]
set clear_flop   [eco_find_inst {u_lane_regs.clear$_DFF_PN1_}]
set running_flop [eco_find_inst {u_noise_shaper.running$_DFFE_PN0P_}]
set bit_flop     [eco_find_inst {u_noise_shaper.bit_out$_DFF_PN0_}]

set address_flops {}
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [eco_find_inst "u_lane_regs.address\[$bit\]\$_DFF_PN0_"]
    lappend address_flops $flop
    lappend address [eco_pin_net $flop Q]
}
set carrier_flops {}
set carrier {}
for {set bit 0} {$bit < 2} {incr bit} {
    set flop [eco_find_inst "u_lane_regs.carrier\[$bit\]\$_DFF_PN0_"]
    lappend carrier_flops $flop
    lappend carrier [eco_pin_net $flop Q]
}

set write_net    [eco_pin_net $write_flop Q]
set data_net     [eco_pin_net $data_flop Q]
set valid_net    [eco_pin_net $valid_flop Q]
set bit_net      [eco_pin_net $bit_flop Q]
set address_2_n  [eco_output_net [lindex $address_flops 2] Q_N eco_idle_address_2_n]
set running_n    [eco_output_net $running_flop Q_N eco_idle_running_n]

# The clear register holds its reset value of 1 inverted, so clear itself
# is the net that the register's inverted output drives.
set clear_net [$block findNet u_lane_regs.clear]
if {$clear_net eq "NULL" || [[$clear_net getFirstOutput] getInst] ne $clear_flop} {
    stage_fault "u_lane_regs.clear is not driven by [$clear_flop getName]"
}

# tx_phase enters through its port buffer
set phase_port [$block findBTerm tx_phase]
set phase_loads [[$phase_port getNet] getITerms]
if {[llength $phase_loads] != 1} { stage_fault "tx_phase has [llength $phase_loads] loads, expected its port buffer" }
set phase_net [eco_pin_net [[lindex $phase_loads 0] getInst] X]

# The polarity XOR takes the shaper's bit from both outputs of its register.
# Scan data pins on those nets stay where they are.
set bit_n_net [eco_pin_net $bit_flop Q_N]
set polarity_pins {}
foreach net [list $bit_net $bit_n_net] {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend polarity_pins $iterm
    }
}
set polarity_cells [lsort -unique [lmap iterm $polarity_pins { [$iterm getInst] getName }]]
if {[llength $polarity_pins] != 2 || [llength $polarity_cells] != 1} {
    stage_fault "the shaper's bit has loads [join $polarity_cells {, }], expected one polarity gate on both outputs"
}
set polarity_gate [[lindex $polarity_pins 0] getInst]

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

proc centroid {args} {
    set xs {}
    set ys {}
    foreach cell $args { lassign [eco_centre $cell] x y; lappend xs $x; lappend ys $y }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set decode_at   [centroid {*}$address_flops $write_flop]
set shadow_at   [centroid $data_flop $write_flop]
set boundary_at [centroid {*}$carrier_flops $valid_flop]
set active_at   [centroid $data_flop $valid_flop]
set flag_at     [centroid $running_flop $clear_flop $bit_flop]
set select_at   [centroid $bit_flop $polarity_gate]

set eco_spare_groups [eco_read_spare_map $::env(LANE_ECO_SPARE_MAP)]
set eco_spares_used {}

# ---------------------------------------------------------------------------
# TX_IDLE shadow copy
# ---------------------------------------------------------------------------

# Address 0x04 with a write: bit 2 set, the other seven clear
set shadow_flop  [eco_take_spare sg13g2_dfrbp_1 {*}$shadow_at "shadow IDLE"]
set shadow_net   [eco_output_net $shadow_flop Q eco_idle_shadow]
set low_01       [eco_nor eco_idle_address_01 [lindex $address 0] [lindex $address 1] {*}$decode_at]
set low_34       [eco_nor eco_idle_address_34 [lindex $address 3] [lindex $address 4] {*}$decode_at]
set low_56       [eco_nor eco_idle_address_56 [lindex $address 5] [lindex $address 6] {*}$decode_at]
set low_7_high_2 [eco_nor eco_idle_address_27 [lindex $address 7] $address_2_n {*}$decode_at]
set miss_low     [eco_nand eco_idle_address_0134_n $low_01 $low_34 {*}$decode_at]
set miss_high    [eco_nand eco_idle_address_2567_n $low_56 $low_7_high_2 {*}$decode_at]
set address_hit  [eco_nor eco_idle_address_hit $miss_low $miss_high {*}$decode_at]
set write_n      [eco_nand eco_idle_write_n $address_hit $write_net {*}$shadow_at]
set shadow_next  [eco_mux eco_idle_shadow_next $write_n $data_net $shadow_net {*}$shadow_at]
eco_join $shadow_next $shadow_flop D

# ---------------------------------------------------------------------------
# TX_IDLE active copy
# ---------------------------------------------------------------------------

# Sample boundary: a valid input of local carrier 0
set active_flop  [eco_take_spare sg13g2_dfrbp_1 {*}$active_at "active IDLE"]
set active_net   [eco_output_net $active_flop Q eco_idle_active]
set active_n     [eco_output_net $active_flop Q_N eco_idle_active_n]
set carrier_zero [eco_nor eco_idle_carrier_zero [lindex $carrier 0] [lindex $carrier 1] {*}$boundary_at]
set boundary_n   [eco_nand eco_idle_boundary_n $valid_net $carrier_zero {*}$boundary_at]
set active_next  [eco_mux eco_idle_active_next $boundary_n $shadow_net $active_net {*}$active_at]
eco_join $active_next $active_flop D

# ---------------------------------------------------------------------------
# Forced-zero flag and pattern select
# ---------------------------------------------------------------------------

# The flag is 1 for a decision of the loop, from the terms that clear the
# shaper's bit in the same cycle.
set decided_flop [eco_take_spare sg13g2_dfrbp_1 {*}$flag_at "forced-zero flag"]
set decided_net  [eco_output_net $decided_flop Q eco_idle_decided]
set decided_next [eco_nor eco_idle_decided_next $running_n $clear_net {*}$flag_at]
eco_join $decided_next $decided_flop D

set select_net [eco_nor eco_idle_select $active_n $decided_net {*}$select_at]
set chosen_net [eco_mux eco_idle_bit_chosen $select_net $bit_net $phase_net {*}$select_at]
set inverter   [eco_take_spare sg13g2_inv_1 {*}$select_at "chosen bit inverted"]
eco_join $chosen_net $inverter A
set chosen_n   [eco_output_net $inverter Y eco_idle_bit_chosen_n]

foreach iterm $polarity_pins {
    set target [expr {[$iterm getNet] eq $bit_net ? $chosen_net : $chosen_n}]
    eco_join $target [$iterm getInst] [[$iterm getMTerm] getName]
}
puts "eco: [$polarity_gate getName] takes the chosen bit on [join [lmap iterm $polarity_pins { [$iterm getMTerm] getName }] {, }]"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The three registers leave their tie for the lane registers' reset tree,
# each on the nearest leaf with room.
set reset_nets {}
foreach inst [$block getInsts] {
    if {![string match u_lane_regs.* [$inst getName]] && ![string match u_tx_pack.* [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend reset_nets [$iterm getNet]
}
foreach {flop what} [list $shadow_flop "shadow reset" $active_flop "active reset" $decided_flop "flag reset"] {
    lassign [eco_centre $flop] x y
    eco_join [eco_net_with_room $reset_nets $x $y 150.0 $what] $flop RESET_B
}

# ---------------------------------------------------------------------------
# Checks before routing
# ---------------------------------------------------------------------------

lassign [changed_cells $cells_before] added resized removed
set moved 0
foreach inst [$block getInsts] {
    set before [dict get $cells_before [$inst getName]]
    if {[lrange $before 1 2] ne [$inst getLocation]} { incr moved }
}
puts "eco: $added cells added, $resized resized, $removed removed, $moved moved"
if {$added || $resized || $removed || $moved} { stage_fault "the ECO changed cells, which a metal-only change may not" }

set changed [eco_changed_nets $connections_before]
eco_fanout_faults [lmap name $changed { $block findNet $name }]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} { stage_fault "$name has no driver" }
}
check_legal_placement $report_dir/idle_check_placement.rpt

# The change list is committed beside the patches, and the build compares
# each run's list with it.
set rule [string repeat = 77]
set list [open $eco_dir/lane_changes.txt w]
puts $list "# $rule\n# lane_changes.txt   Lane cells and nets of the idle-pattern ECO\n# $rule\n"
puts $list "# Written by flow/lane/idle.tcl and copied here by make idle-change-list."
puts $list "# [llength $eco_spares_used] spare cells connected and [llength $changed] nets whose connections changed.\n"
puts $list "# Spare cells"
foreach name [lsort $eco_spares_used] { puts $list "cell $name [[[eco_find_inst $name] getMaster] getName]" }
puts $list "\n# Nets"
foreach name $changed { puts $list "net $name" }
close $list

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

set rewired 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
puts "eco: [llength $changed] nets changed, $rewired of them lose their wires"
file delete $report_dir/idle_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/idle_congestion.rpt} message]} {
    stage_fault "global route: $message"
    end_stage idle
}
set overflow [marker_count $report_dir/idle_congestion.rpt]
if {$overflow} { stage_fault "global route overflow on $overflow gcell edges, see $report_dir/idle_congestion.rpt" }

set_thread_count $lane_route_threads
file delete $report_dir/idle_drc.rpt
detailed_route -output_drc $report_dir/idle_drc.rpt \
    -bottom_routing_layer $lane_route_bottom -top_routing_layer $lane_signal_top -verbose 1
set_thread_count $lane_threads

set markers [marker_count $report_dir/idle_drc.rpt]
puts "eco: $markers router markers"
if {$markers} { stage_fault "$markers router markers, see $report_dir/idle_drc.rpt" }

lassign [eco_new_shapes $wires_before $eco_dir/idle_new_shapes.txt] rerouted shapes
puts "eco: [llength $rerouted] nets rerouted, $shapes new shapes"
set file [open $eco_dir/idle_rerouted.txt w]
foreach name $rerouted { puts $file $name }
close $file
eco_remove_obstructions $obstructions
eco_port_faults $wires_before

set antennas [check_antennas -report_file $report_dir/idle_antennas.rpt]
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/idle_antennas.rpt" }
check_supplies {VDD VSS} $report_dir

write_db $build_dir/eco.odb
end_stage idle
