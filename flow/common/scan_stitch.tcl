# ===========================================================================
# scan_stitch.tcl   Scan chains by location and the scan_en tree
# ===========================================================================

namespace eval scan {
    variable root_of_net [dict create]
    variable scan_master [dict create]
}

# Scan flops are known by their pins, since repair may have resized them.
proc scan::is_scan_flop {inst} {
    variable scan_master
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $scan_master $name]} {
        set pins [lmap mterm [$master getMTerms] { $mterm getName }]
        dict set scan_master $name [expr {"SCD" in $pins && "SCE" in $pins && "CLK" in $pins}]
    }
    dict get $scan_master $name
}

proc scan::um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc scan::centre {inst} {
    set box [$inst getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

# A chain end is a port, or an instance pin written INSTANCE/PIN, such as a
# hardened block's scan input.
proc scan::terminal {block name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 $slash-1]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$term eq "NULL"} { error "scan_stitch: no port or pin $name" }
    return $term
}

proc scan::port_net {block name} {
    set term [terminal $block $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {/ _} $name]]
        $term connect $net
    }
    return $net
}

proc scan::output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The clock root of a net is the port or cell output reached by walking back
# through buffers, inverters and clock gates. Flops whose roots differ need a
# lockup latch between them.
proc scan::clock_root {net} {
    variable root_of_net
    set path {}
    while {1} {
        if {[dict exists $root_of_net $net]} { set root [dict get $root_of_net $net]; break }
        lappend path $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set root [[lindex $bterms 0] getName]; break }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set root "undriven:[$net getName]"; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob -- $master {
            sg13g2_buf_* - sg13g2_inv_* { set next [[$inst findITerm A] getNet] }
            sg13g2_*lgcp_*              { set next [[$inst findITerm CLK] getNet] }
            default { set root "[$inst getName]/[[$driver getMTerm] getName]"; break }
        }
        if {$next eq "NULL"} { set root "undriven:[$net getName]"; break }
        set net $next
    }
    foreach seen $path { dict set root_of_net $seen $root }
    return $root
}

# The clock gate that feeds a net, found through buffers and inverters, or
# the root when no gate lies between them.
proc scan::clock_branch {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven:[$net getName]" }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            sg13g2_*lgcp_*              { return [$inst getName] }
            default                     { return "[$inst getName]/[[$driver getMTerm] getName]" }
        }
        if {$net eq "NULL"} { return "undriven" }
    }
}

# Flops in groups under one clock gate. The groups follow each other in
# the serpentine order of their centres, and each group is in serpentine
# order itself, so that a chain crosses between gated branches only where
# one group ends.
proc scan::grouped {flops column_width} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [clock_branch [[$flop findITerm CLK] getNet]] $flop
    }
    set centres {}
    dict for {branch members} $groups {
        set xs [lmap flop $members { lindex [centre $flop] 0 }]
        set ys [lmap flop $members { lindex [centre $flop] 1 }]
        lappend centres [list $branch [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set block [ord::get_db_block]
    set die_width [um [[$block getDieArea] dx]]
    set columns [expr {max(2, 2 * int(round($die_width / (2.0 * $column_width))))}]
    set width [expr {$die_width / $columns}]
    set keyed {}
    foreach entry $centres {
        lassign $entry branch x y
        set column [expr {min($columns - 1, int($x / $width))}]
        lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $x $branch]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] {
        lappend order {*}[serpentine [dict get $groups [lindex $entry 3]] $column_width]
    }
    return $order
}

# A flop whose only load is the data pin of another flop may be the first
# stage of a synchroniser, so no chain ends on it.
proc scan::may_be_synchroniser {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]}
}

# Cells left driving nothing once a port is taken over, such as the tie cell
# behind a scan output that the RTL holds low.
proc scan::remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} return
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_drivers $input }
}

# Serpentine order in columns, north to south and back, so that neighbours in
# a chain are neighbours on the die and the order ends at the north edge.
proc scan::serpentine {flops column_width} {
    set block [ord::get_db_block]
    set die_width [um [[$block getDieArea] dx]]
    set columns [expr {max(2, 2 * int(round($die_width / (2.0 * $column_width))))}]
    set width [expr {$die_width / $columns}]
    set keyed {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set column [expr {min($columns - 1, int($x / $width))}]
        set key [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $key $x $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -real -index 2 $keyed]]] { lindex $entry 3 }
}

# Recursive halving of a set of pins into groups that one buffer can drive,
# with every group full but the last, so that the tree has few buffers.
proc scan::split_pins {pins fanout} {
    set count [llength $pins]
    if {$count <= $fanout} { return [list $pins] }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set first [expr {($groups / 2) * $fanout}]
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $pins]
    concat [split_pins [lrange $sorted 0 $first-1] $fanout] [split_pins [lrange $sorted $first end] $fanout]
}

proc scan::buffer_tree {net buffer_master fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        lappend pins [list $iterm $x $y]
    }
    set level 0
    set buffers 0
    while {[llength $pins] > $fanout} {
        set next {}
        set index 0
        foreach group [split_pins $pins $fanout] {
            set name "[$net getName]_tree_${level}_$index"
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            set x [expr {([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]]) / [llength $group]}]
            set y [expr {([tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]]) / [llength $group]}]
            $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set pins $next
        incr level
    }
    puts "scan_stitch: [$net getName] tree of $buffers buffers in $level levels"
    return $buffers
}

# Stitches every scan flop into one of the chains from heads to tails, in
# order of location, and writes the order to order_file.
proc scan_stitch {args} {
    array set option {
        -heads {} -tails {} -enable scan_en -order_file scan_chains.txt
        -lockup sg13g2_dllrq_1 -tie_high sg13g2_tiehi -buffer sg13g2_buf_4
        -fanout 8 -column_width 40.0 -gate_groups 0
    }
    array set option $args
    set db [ord::get_db]
    set block [ord::get_db_block]
    set chain_count [llength $option(-heads)]
    if {$chain_count == 0 || $chain_count != [llength $option(-tails)]} {
        error "scan_stitch: give as many -tails as -heads"
    }

    # Flops by clock root, the largest domain first
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![scan::is_scan_flop $inst]} continue
        dict lappend domains [scan::clock_root [[$inst findITerm CLK] getNet]] $inst
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {root flops} $domains { list $root [llength $flops] }]]
    set order {}
    foreach entry $ranked {
        set flops [dict get $domains [lindex $entry 0]]
        if {$option(-gate_groups)} {
            lappend order {*}[scan::grouped $flops $option(-column_width)]
        } else {
            lappend order {*}[scan::serpentine $flops $option(-column_width)]
        }
    }
    set total [llength $order]
    if {$total < $chain_count} { error "scan_stitch: $total flops for $chain_count chains" }

    # Contiguous pieces of the order, one to a chain
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set members [lrange $order $first $last]
        set end [expr {[llength $members] - 1}]
        set pick $end
        while {$pick > 0 && [scan::may_be_synchroniser [lindex $members $pick]]} { incr pick -1 }
        if {$pick != $end} {
            set flop [lindex $members $pick]
            set members [linsert [lreplace $members $pick $pick] end $flop]
        }
        lappend chains $members
    }

    # Stitching
    set lockup_master [$db findMaster $option(-lockup)]
    set tie_master [$db findMaster $option(-tie_high)]
    set report [open $option(-order_file) w]
    set lockups 0
    set tie_net NULL
    set chain 0
    foreach members $chains head $option(-heads) tail $option(-tails) {
        puts $report "chain $chain $head -> $tail flops [llength $members]"
        set net [scan::port_net $block $head]
        set root ""
        set previous NULL
        set position 0
        foreach flop $members {
            set flop_root [scan::clock_root [[$flop findITerm CLK] getNet]]
            if {$previous ne "NULL" && $flop_root ne $root} {
                if {$tie_net eq "NULL"} {
                    set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
                    set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
                    [$tie findITerm L_HI] connect $tie_net
                }
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm RESET_B] connect $tie_net
                set net [odb::dbNet_create $block "scan_lockup_${chain}_${position}_net"]
                [$latch findITerm Q] connect $net
                puts $report [format "%6d lockup %s" $position [$latch getName]]
                incr lockups
            }
            [$flop findITerm SCD] connect $net
            lassign [scan::centre $flop] x y
            puts $report [format "%6d %-60s %9.2f %9.2f %s" $position [$flop getName] $x $y $flop_root]
            set net [scan::output_net $block $flop Q]
            set root $flop_root
            set previous $flop
            incr position
        }
        set term [scan::terminal $block $tail]
        set old [$term getNet]
        if {$old ne "NULL"} { $term disconnect }
        $term connect $net
        if {$old ne "NULL" && $old ne $net} { scan::remove_dead_drivers $old }
        puts "scan_stitch: chain $chain $head -> $tail, [llength $members] flops"
        incr chain
    }
    close $report
    puts "scan_stitch: $total flops in $chain_count chains, $lockups lockup latches"

    set enable_net [scan::port_net $block $option(-enable)]
    scan::buffer_tree $enable_net [$db findMaster $option(-buffer)] $option(-fanout)
    return $total
}
