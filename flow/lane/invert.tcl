# ===========================================================================
# invert.tcl   Transmit-polarity ECO on the released lane layout
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/lane/invert_common.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set eco_dir    $build_dir/eco
file mkdir $report_dir $eco_dir

read_platform_views
read_db $::env(LANE_ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

set cells_before [cell_snapshot]
set wires_before [eco_wire_snapshot]

# ---------------------------------------------------------------------------
# Chip wires over the lanes
# ---------------------------------------------------------------------------

# The chip routes its own signals on free tracks over the four lanes, so
# their shapes, mapped into this frame, are obstructions while the lane's
# new connections are routed.
set overlay [eco_read_overlay $eco_dir/chip_overlay.txt]
set obstructions [eco_obstruct_overlay $overlay]
puts "eco: [llength $obstructions] of [llength $overlay] chip shapes are obstructions"

set_routing_layers -signal $lane_route_bottom-$lane_signal_top -clock $lane_route_bottom-$lane_signal_top
foreach {layer adjustment} $lane_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Released registers that the change reads
# ---------------------------------------------------------------------------

set write_flop   [eco_find_inst {u_lane_regs.write$_DFF_PN0_}]
set data_flop    [eco_find_inst {u_lane_regs.data[0]$_DFF_PN0_}]
set valid_flop   [eco_find_inst {u_lane_regs.valid$_DFF_PN0_}]
set run_flop     [eco_find_inst {u_lane_regs.run$_DFF_PN0_}]
set earlier_flop [eco_find_inst {u_tx_pack.earlier_bit$_DFF_PN0_}]
set pair_flop    [eco_find_inst {u_tx_pack.tx_data[1]$_DFFE_PN0P_}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [eco_pin_net [eco_find_inst "u_lane_regs.address\[$bit\]\$_DFF_PN0_"] Q]
}
set carrier {}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend carrier [eco_pin_net [eco_find_inst "u_lane_regs.carrier\[$bit\]\$_DFF_PN0_"] Q]
}
set write_net [eco_pin_net $write_flop Q]
set data_net  [eco_pin_net $data_flop Q]
set valid_net [eco_pin_net $valid_flop Q]
set bit_net   [eco_pin_net $earlier_flop D]

# ---------------------------------------------------------------------------
# New cells
# ---------------------------------------------------------------------------

proc new_cell {master name} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { stage_fault "could not create $name" }
    return $cell
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

proc join_pins {net args} {
    foreach {cell pin} $args { [$cell findITerm $pin] connect $net }
}

# Registers, named as synthesis names them, so that equivalence pairs them
set shadow_flop [new_cell sg13g2_sdfrbp_1 {u_lane_regs.shadow_invert$_DFFE_PN0P_}]
set active_flop [new_cell sg13g2_sdfrbp_1 {u_lane_regs.tx_invert$_DFFE_PN0P_}]
set shadow_net  [new_net u_lane_regs.shadow_invert]
set active_net  [new_net u_lane_regs.tx_invert]
join_pins $shadow_net $shadow_flop Q
join_pins $active_net $active_flop Q

# Address 0x03 with a write: address[7:2] all 0, address[1:0] both 1
set high_bits    [new_cell sg13g2_nor4_1 eco_tx_ctrl_high]
set middle_bits  [new_cell sg13g2_nor2_1 eco_tx_ctrl_middle]
set address_hit  [new_cell sg13g2_and4_1 eco_tx_ctrl_address]
set write_hit    [new_cell sg13g2_and2_1 eco_tx_ctrl_write]
set shadow_mux   [new_cell sg13g2_mux2_1 eco_tx_ctrl_shadow]
set high_net     [new_net eco_tx_ctrl_high_net]
set middle_net   [new_net eco_tx_ctrl_middle_net]
set address_net  [new_net eco_tx_ctrl_address_net]
set select_net   [new_net eco_tx_ctrl_write_net]
set shadow_next  [new_net eco_tx_ctrl_shadow_net]
join_pins [lindex $address 7] $high_bits A
join_pins [lindex $address 6] $high_bits B
join_pins [lindex $address 5] $high_bits C
join_pins [lindex $address 4] $high_bits D
join_pins $high_net $high_bits Y $address_hit A
join_pins [lindex $address 3] $middle_bits A
join_pins [lindex $address 2] $middle_bits B
join_pins $middle_net $middle_bits Y $address_hit B
join_pins [lindex $address 1] $address_hit C
join_pins [lindex $address 0] $address_hit D
join_pins $address_net $address_hit X $write_hit A
join_pins $write_net $write_hit B
join_pins $select_net $write_hit X $shadow_mux S
join_pins $shadow_net $shadow_mux A0
join_pins $data_net $shadow_mux A1
join_pins $shadow_next $shadow_mux X $shadow_flop D

# Sample boundary: a valid input of local carrier 0
set carrier_zero [new_cell sg13g2_nor2_1 eco_boundary_carrier]
set boundary     [new_cell sg13g2_and2_1 eco_boundary]
set active_mux   [new_cell sg13g2_mux2_1 eco_tx_invert_load]
set zero_net     [new_net eco_boundary_carrier_net]
set boundary_net [new_net eco_boundary_net]
set active_next  [new_net eco_tx_invert_load_net]
join_pins [lindex $carrier 0] $carrier_zero A
join_pins [lindex $carrier 1] $carrier_zero B
join_pins $zero_net $carrier_zero Y $boundary B
join_pins $valid_net $boundary A
join_pins $boundary_net $boundary X $active_mux S
join_pins $active_net $active_mux A0
join_pins $shadow_net $active_mux A1
join_pins $active_next $active_mux X $active_flop D

# Polarity where the bit enters tx_pack. Its loads there are the earlier-bit
# register and the gate that loads the later bit of the pair; the scan data
# pin that also hangs on the bit stays where it is.
set pair_input [[[eco_pin_net $pair_flop D] getFirstOutput] getInst]
set moved {}
foreach iterm [$bit_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} continue
    set cell [$iterm getInst]
    if {$cell ne $earlier_flop} {
        set reaches 0
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load getInst] eq $pair_input || [$load getInst] eq $pair_flop} { set reaches 1 }
            }
        }
        if {!$reaches} { stage_fault "[$cell getName] loads the output bit outside tx_pack" }
    }
    lappend moved $iterm
}
if {[llength $moved] < 2} { stage_fault "[llength $moved] loads of the output bit in tx_pack, expected the earlier bit and the pair" }
set polarity  [new_cell sg13g2_xor2_1 eco_tx_invert_xor]
set sent_net  [new_net eco_tx_invert_bit_net]
join_pins $bit_net $polarity A
join_pins $active_net $polarity B
join_pins $sent_net $polarity X
foreach iterm $moved {
    $iterm disconnect
    $iterm connect $sent_net
}
puts "eco: [llength $moved] loads of [$bit_net getName] now take the complemented bit"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Each group sits beside the registers it reads, in place of fill.
proc centroid {args} {
    set xs {}
    set ys {}
    foreach cell $args { lassign [eco_centre $cell] x y; lappend xs $x; lappend ys $y }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set address_flops [lmap net $address { [$net getFirstOutput] getInst }]
set carrier_flops [lmap net $carrier { [$net getFirstOutput] getInst }]
set decode_at   [centroid {*}$address_flops $write_flop]
set shadow_at   [centroid $data_flop $write_flop]
set boundary_at [centroid {*}$carrier_flops $valid_flop]
set active_at   [centroid $run_flop $valid_flop]
set polarity_at [centroid $earlier_flop $pair_flop]

set fill_removed 0
foreach {cell at} [list $high_bits $decode_at $middle_bits $decode_at $address_hit $decode_at $write_hit $decode_at \
                       $shadow_mux $shadow_at $shadow_flop $shadow_at \
                       $carrier_zero $boundary_at $boundary $boundary_at $active_mux $active_at $active_flop $active_at \
                       $polarity $polarity_at] {
    incr fill_removed [eco_place_in_fill $cell {*}$at]
}

# ---------------------------------------------------------------------------
# Clock, scan enable and reset
# ---------------------------------------------------------------------------

# The two registers take the ungated lane clock of the register slave and
# its reset, each from a driver that has room for another load.
set clock_nets {}
set reset_nets {}
foreach inst [$block getInsts] {
    if {![string match u_lane_regs.* [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {$inst eq $shadow_flop || $inst eq $active_flop} continue
    lappend clock_nets [eco_pin_net $inst CLK]
    lappend reset_nets [eco_pin_net $inst RESET_B]
}
set enable_nets {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} { lappend enable_nets [$iterm getNet] }
}

# A clock leaf further than a short local route would add its wire to the
# flop's insertion, so a leaf buffer is added instead.
set clock_reach 60.0
set net_reach   100.0
foreach flop [list $shadow_flop $active_flop] {
    lassign [eco_centre $flop] x y
    set suffix [expr {$flop eq $shadow_flop ? "shadow" : "active"}]
    join_pins [eco_spare_net $clock_nets $x $y 1 $clock_reach eco_clock_leaf_$suffix] $flop CLK
    join_pins [eco_spare_net $enable_nets $x $y 1 $net_reach eco_scan_enable_$suffix] $flop SCE
    join_pins [eco_spare_net $reset_nets $x $y 1 $net_reach eco_reset_$suffix] $flop RESET_B
}

# ---------------------------------------------------------------------------
# Scan chain
# ---------------------------------------------------------------------------

# The two registers join the chain after the register-slave flop nearest to
# them, so that chain grows by two bits. The chain table follows.
set handle [open $::env(LANE_ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

lassign [eco_centre $shadow_flop] x y
set best {}
set chain -1
for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
    set line [lindex $chain_lines $index]
    if {[lindex $line 0] eq "chain"} { set chain [lindex $line 1]; continue }
    set next [lindex $chain_lines $index+1]
    if {[lindex $line 1] eq "lockup" || [lindex $next 0] eq "chain" || [lindex $next 1] eq "lockup"} continue
    lassign $line position name flop_x flop_y
    if {![string match u_lane_regs.* $name]} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $index $chain] }
}
if {![llength $best]} { stage_fault "no register-slave flop inside a chain in $::env(LANE_ECO_START_CHAINS)" }
lassign $best distance index chain
set before_name [lindex [lindex $chain_lines $index] 1]
set after_name  [lindex [lindex $chain_lines $index+1] 1]
set after_flop  [eco_find_inst $after_name]
set link_net    [eco_pin_net $after_flop SCD]

[$after_flop findITerm SCD] disconnect
join_pins $link_net $shadow_flop SCD
join_pins $shadow_net $active_flop SCD
join_pins $active_net $after_flop SCD
puts "eco: chain $chain, after $before_name: shadow_invert, tx_invert, then $after_name"

set table [open $build_dir/scan_chains.txt w]
set current -1
set shift 0
foreach line $chain_lines {
    if {[lindex $line 0] eq "chain"} {
        set current [lindex $line 1]
        if {$current == $chain} {
            regsub {flops ([0-9]+)$} $line "flops [expr {[lindex $line end] + 2}]" line
        }
        puts $table $line
        continue
    }
    set position [lindex $line 0]
    if {$current == $chain && $shift} {
        regsub {^ *[0-9]+} $line [format %6d [expr {$position + 2}]] line
    }
    puts $table $line
    if {$current == $chain && [lindex $line 1] eq $before_name} {
        foreach flop [list $shadow_flop $active_flop] {
            incr position
            lassign [eco_centre $flop] flop_x flop_y
            puts $table [format "%6d %-60s %9.2f %9.2f %s" $position [$flop getName] $flop_x $flop_y [lindex $line end]]
        }
        set shift 1
    }
}
close $table

# ---------------------------------------------------------------------------
# Checks before routing
# ---------------------------------------------------------------------------

connect_supplies
check_legal_placement $report_dir/invert_check_placement.rpt
set new_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend new_nets [$iterm getNet] }
    }
}
eco_fanout_faults [lsort -unique $new_nets]
lassign [changed_cells $cells_before] added resized removed
puts "eco: $added cells added, $resized resized, $removed fill cells taken out under them ($fill_removed)"

# ---------------------------------------------------------------------------
# Routing of the new and changed connections
# ---------------------------------------------------------------------------

set touched [touched_nets $cells_before]
foreach net $touched { odb::dbWire_destroy [$net getWire] }
puts "eco: [llength $touched] nets lose their wires"
file delete $report_dir/invert_congestion.rpt
if {[catch {global_route -end_incremental -congestion_report_file $report_dir/invert_congestion.rpt} message]} {
    stage_fault "global route: $message"
    end_stage invert
}
set overflow [marker_count $report_dir/invert_congestion.rpt]
if {$overflow} { stage_fault "global route overflow on $overflow gcell edges, see $report_dir/invert_congestion.rpt" }

set_thread_count $lane_route_threads
file delete $report_dir/invert_drc.rpt
detailed_route -output_drc $report_dir/invert_drc.rpt \
    -bottom_routing_layer $lane_route_bottom -top_routing_layer $lane_signal_top -verbose 1
set_thread_count $lane_threads

set markers [marker_count $report_dir/invert_drc.rpt]
puts "eco: $markers router markers"
if {$markers} { stage_fault "$markers router markers, see $report_dir/invert_drc.rpt" }

lassign [eco_new_shapes $wires_before $eco_dir/invert_new_shapes.txt] changed shapes
puts "eco: [llength $changed] nets rerouted, $shapes new shapes"
eco_remove_obstructions $obstructions
eco_port_faults $wires_before

set antennas [check_antennas -report_file $report_dir/invert_antennas.rpt]
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/invert_antennas.rpt" }
check_supplies {VDD VSS} $report_dir

write_db $build_dir/route.odb
end_stage invert
