# ===========================================================================
# scan.tcl   Scan swap and stitching of the chip's top segments
# ===========================================================================

# The chip's scan pins are pads, so the chains and the enable tree start
# from the pads' core side, not from the pins' own nets.

proc chip_scan_swap {enable_port} {
    set count [scan_swap $enable_port $::chip_scan_keep]

    # The swap hangs every scan enable on the pin's own net, outside the
    # pad. They are moved to the pad's core side.
    set block [ord::get_db_block]
    set core [core_net_of_port $enable_port]
    set outside [[$block findBTerm $enable_port] getNet]
    set moved 0
    foreach iterm [$outside getITerms] {
        if {[[$iterm getMTerm] getName] ne "SCE"} continue
        $iterm disconnect
        $iterm connect $core
        incr moved
    }
    if {$moved != $count} { error "chip_scan_swap: $moved of $count scan enables moved" }
    return $count
}

proc lane_scan_input {chain} {
    set lane [[ord::get_db_block] findInst u_lane[expr {$chain / 2}]]
    if {$lane eq "NULL"} { error "chip_scan_stitch: no lane for chain $chain" }
    $lane findITerm "scan_in\[[expr {$chain % 2}]\]"
}

# Registers whose data input a net reaches, through buffers that synthesis
# put behind a pad
proc input_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[input_registers [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [scan::is_scan_flop $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc chip_scan_stitch {chain_count order_file} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    # Flops by clock root. The segments end in the clk_dsm domain, which
    # also clocks the lanes, so the host domain goes first.
    set lane_root [scan::clock_root [[[[lane_scan_input 0] getInst] findITerm clk_dsm] getNet]]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![scan::is_scan_flop $inst]} continue
        dict lappend domains [scan::clock_root [[$inst findITerm CLK] getNet]] $inst
    }
    set roots [lsort [dict keys $domains]]
    if {$lane_root in $roots} {
        set roots [concat [lsearch -all -inline -not -exact $roots $lane_root] [list $lane_root]]
    }

    # Each domain is cut into one piece for each chain, in serpentine order.
    set segments [lrepeat $chain_count {}]
    foreach root $roots {
        set order [scan::serpentine [dict get $domains $root] $::scan_column_width]
        set total [llength $order]
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            set first [expr {$chain * $total / $chain_count}]
            set last  [expr {($chain + 1) * $total / $chain_count - 1}]
            lset segments $chain [concat [lindex $segments $chain] [lrange $order $first $last]]
        }
    }

    # Each chain starts at the input register of its own pin, so that the
    # only registers on paths from the host pins are the input registers,
    # which hang from the host clock's short branch beside the pads.
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set input [lindex [input_registers [core_net_of_port "host_data\[$chain\]"]] 0]
        if {$input eq ""} { error "chip_scan_stitch: host_data\[$chain\] has no input register" }
        for {set other 0} {$other < $chain_count} {incr other} {
            lset segments $other [lsearch -all -inline -not -exact [lindex $segments $other] $input]
        }
        lset segments $chain [concat [list $input] [lindex $segments $chain]]
    }

    set lockup_master [$db findMaster $::lockup_cell]
    set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
    set tie [odb::dbInst_create $block [$db findMaster $::tie_high_cell] scan_lockup_tie]
    [$tie findITerm L_HI] connect $tie_net

    set report [open $order_file w]
    set lockups 0
    set flops 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set members [lindex $segments $chain]
        if {![llength $members]} { error "chip_scan_stitch: chain $chain has no top flops" }

        # No segment ends on what may be a synchroniser's first stage.
        set pick [expr {[llength $members] - 1}]
        while {$pick > 0 && [scan::may_be_synchroniser [lindex $members $pick]]} { incr pick -1 }
        set members [concat [lreplace $members $pick $pick] [list [lindex $members $pick]]]

        set head "host_data\[$chain\]"
        set tail [lane_scan_input $chain]
        puts $report "chain $chain $head -> [[$tail getInst] getName]/[[$tail getMTerm] getName] flops [llength $members]"
        set net [core_net_of_port $head]
        set root ""
        set previous NULL
        set position 0
        foreach flop [concat $members [list $tail]] {
            if {$flop eq $tail} {
                set clock_net [[[$tail getInst] findITerm clk_dsm] getNet]
            } else {
                set clock_net [[$flop findITerm CLK] getNet]
            }
            set flop_root [scan::clock_root $clock_net]

            # A lockup latch, open while the earlier clock is low, joins
            # flops whose clocks come from different roots.
            if {$previous ne "NULL" && $flop_root ne $root} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect $tie_net
                lassign [scan::centre $previous] x y
                $latch setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
                                   [expr {round($y * [$block getDbUnitsPerMicron])}]
                $latch setPlacementStatus PLACED
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_net"]
                [$latch findITerm Q] connect $net
                puts $report [format "%6d lockup %s" $position [$latch getName]]
                incr lockups
            }

            # The lane's scan input keeps its own net while scan_en is low
            # and takes the segment only while the chains shift, so that in
            # functional mode the lane sees the same input as in the RTL.
            if {$flop eq $tail} {
                set functional [$tail getNet]
                if {$functional eq "NULL"} { error "chip_scan_stitch: lane scan input of chain $chain is unconnected" }
                set select [odb::dbInst_create $block [$db findMaster $::scan_select_cell] "scan_lane_select_$chain"]
                [$select findITerm A0] connect $functional
                [$select findITerm A1] connect $net
                [$select findITerm S] connect [core_net_of_port $::scan_enable]
                set net [odb::dbNet_create $block "scan_lane_select_${chain}_net"]
                [$select findITerm X] connect $net
                lassign [scan::centre $previous] x y
                $select setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] \
                                    [expr {round($y * [$block getDbUnitsPerMicron])}]
                $select setPlacementStatus PLACED
                $tail disconnect
                $tail connect $net
                puts $report [format "%6d select %s" $position [$select getName]]
                puts $report [format "%6d lane   %s" $position [[$tail getInst] getName]/[[$tail getMTerm] getName]]
                break
            }
            [$flop findITerm SCD] connect $net
            lassign [scan::centre $flop] x y
            puts $report [format "%6d %-60s %9.2f %9.2f %s" $position [$flop getName] $x $y $flop_root]
            set net [scan::output_net $block $flop Q]
            set root $flop_root
            set previous $flop
            incr position
            incr flops
        }
        puts "scan_stitch: chain $chain $head -> [[$tail getInst] getName] scan_in\[[expr {$chain % 2}]\], $position top flops"
    }
    close $report
    puts "scan_stitch: $flops top flops in $chain_count segments, $lockups lockup latches"

    set enable [core_net_of_port $::scan_enable]
    scan::buffer_tree $enable [$db findMaster $::buffer_cell] $::scan_fanout
    return $flops
}
