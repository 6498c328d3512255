# ===========================================================================
# clock_tree.tcl   Clock gate placement and clock tree reports
# ===========================================================================

set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc um_of {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc bterm_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um_of [$box xCenter]] [um_of [$box yCenter]]
}

proc clock_gate_instances {block masters} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $masters} { lappend gates $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $gates
}

# The enable of a gate is followed back through buffers and inverters to its
# register. Those buffers belong to the register and are placed with it.
proc clock_gate_enables {gates} {
    set found {}
    foreach gate $gates {
        set net [[$gate findITerm GATE] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {$inst ni $found} { lappend found $inst }
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    return $found
}

# Centre of the clock pins that a gate drives, through buffers and
# inverters, in microns.
proc clock_gate_sink_centre {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set xs {}
    set ys {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next eq "NULL"} { set next [[$inst findITerm Y] getNet] }
                if {$next ne "NULL"} { lappend nets $next }
                continue
            }
            set box [$inst getBBox]
            lappend xs [um_of [$box xCenter]]
            lappend ys [um_of [$box yCenter]]
        }
    }
    if {![llength $xs]} { error "clock gate [$gate getName] drives no clock pin" }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc interleave {middle sides} {
    set order $middle
    set west 1
    foreach inst $sides {
        set order [expr {$west ? [linsert $order 0 $inst] : [concat $order [list $inst]]}]
        set west [expr {!$west}]
    }
    return $order
}

# Places the instances side by side in the rows below the north edge,
# centred on x, and fixes them. The legaliser then moves the cells that stood
# there.
proc place_at_edge {block insts x row_count} {
    set dbu [$block getDbUnitsPerMicron]
    set rows [lsort -integer -decreasing -command {apply {{a b} {
        expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
    }}} [$block getRows]]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set widths [lmap inst $insts { [$inst getMaster] getWidth }]
    set per_row [expr {([tcl::mathop::+ {*}$widths] + $row_count - 1) / $row_count}]
    set row_index 0
    set filled 0
    set row_insts {}
    foreach inst $insts width $widths {
        lappend row_insts $inst
        incr filled $width
        if {$filled >= $per_row || $inst eq [lindex $insts end]} {
            set row [lindex $rows $row_index]
            set span [tcl::mathop::+ {*}[lmap cell $row_insts { [$cell getMaster] getWidth }]]
            set left [expr {int(round(($x * $dbu - $span / 2.0) / $site_width)) * $site_width}]
            foreach cell $row_insts {
                $cell setPlacementStatus PLACED
                $cell setOrient [$row getOrient]
                $cell setLocation $left [lindex [$row getOrigin] 1]
                $cell setPlacementStatus FIRM
                incr left [[$cell getMaster] getWidth]
            }
            incr row_index
            set filled 0
            set row_insts {}
        }
    }
}

proc report_gate_places {insts x report} {
    set file [open $report w]
    puts $file [format "%-44s %-16s %9s %9s %9s" instance master x_um y_um from_port_um]
    foreach inst $insts {
        set box [$inst getBBox]
        set cx [um_of [$box xCenter]]
        set cy [um_of [$box yCenter]]
        puts $file [format "%-44s %-16s %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] $cx $cy [expr {abs($cx - $x)}]]
    }
    close $file
}

# ---------------------------------------------------------------------------
# Tree figures
# ---------------------------------------------------------------------------

# Early and late arrival of the rising clock edge at each register and macro
# clock pin, at one corner. Clock gates are part of the tree, not sinks.
proc clock_arrivals {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
        if {[get_property [$pin instance] ref_name] in $::clock_gate_masters} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [list $early $late]
        }
    }
    return $found
}

# Insertion from the clock port to the sinks at each corner. Spread is the
# range of late arrivals, skew the latest late arrival against the earliest
# early one, so it holds the derates too. Returns a list of
# {corner min mean max spread skew} for each corner.
proc report_clock_tree {clock corners report} {
    set figures {}
    set file [open $report w]
    puts $file [format "%-8s %6s %10s %10s %10s %10s %10s %10s" corner sinks min_ns mean_ns max_ns spread_ns skew_ns macro_ns]
    foreach corner $corners {
        set arrivals [clock_arrivals $clock $corner]
        set lates {}
        set earlies {}
        set macros {}
        dict for {pin times} $arrivals {
            lassign $times early late
            lappend earlies $early
            lappend lates $late
            set inst [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
            if {[[$inst getMaster] isBlock]} { lappend macros $late }
        }
        set count [llength $lates]
        set low [tcl::mathfunc::min {*}$lates]
        set high [tcl::mathfunc::max {*}$lates]
        set mean [expr {[tcl::mathop::+ {*}$lates] / $count}]
        set skew [expr {$high - [tcl::mathfunc::min {*}$earlies]}]
        lappend figures [list $corner $low $mean $high [expr {$high - $low}] $skew]
        set line [format "%-8s %6d %10.3f %10.3f %10.3f %10.3f %10.3f %10s" $corner $count \
            $low $mean $high [expr {$high - $low}] $skew [join [lmap time $macros { format %.3f $time }] ,]]
        puts $file $line
        puts "clock tree: $line"
    }
    close $file
    return $figures
}

# Worst and total slack at each corner, with the cell count and area.
proc report_stage_timing {stage corners report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    set file [open $report w]
    puts $file [format "%-24s %10d" cells $cells]
    puts $file [format "%-24s %10.1f" cell_area_um2 $area]
    foreach corner $corners {
        foreach {label value} [list \
            worst_setup_slack [worst_slack -max -corner $corner] \
            total_setup_slack [total_negative_slack -max -corner $corner] \
            worst_hold_slack  [worst_slack -min -corner $corner] \
            total_hold_slack  [total_negative_slack -min -corner $corner]] {
            set line [format "%-24s %10.4f" ${label}_$corner $value]
            puts $file $line
            puts "$stage: $line"
        }
    }
    close $file
}

# ---------------------------------------------------------------------------
# Routed clock transitions
# ---------------------------------------------------------------------------

# Worst transition at every pin on a clock's network, buffers, gates and
# sinks alike, against a limit. Writes the ten worst pins and stops the stage
# where one is over.
proc check_clock_slew {clock limit report} {
    set rows {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical]} continue
        set clocks [lmap item [get_property $pin clocks] { get_name $item }]
        if {$clock ni $clocks} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lappend rows [list [get_full_name $pin] $slew]
    }
    if {![llength $rows]} { stage_fault "no pin on the network of clock $clock" }
    set rows [lsort -real -decreasing -index 1 $rows]
    set over 0
    foreach row $rows { if {[lindex $row 1] > $limit} { incr over } }
    set file [open $report w]
    puts $file [format "clock %s, %d pins, limit %.3f ns, %d over" $clock [llength $rows] $limit $over]
    foreach row [lrange $rows 0 9] { puts $file [format "%8.3f  %s" [lindex $row 1] [lindex $row 0]] }
    close $file
    lassign [lindex $rows 0] pin worst
    puts [format "clock slew: %s worst %.3f ns at %s, limit %.3f ns, %d of %d pins over" $clock $worst $pin $limit $over [llength $rows]]
    if {$over} { stage_fault "$over clock pins over the $limit ns transition limit, worst [format %.3f $worst] ns at $pin" }
}

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------

# Latest rising arrival at a pin, at one corner.
proc late_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {[regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} { return $late }
    return ""
}

# Each clock gate with its place, the registers below it and the clock
# arrival at its clock pin and at the registers below it.
proc report_clock_gates {clock corner report} {
    set block [ord::get_db_block]
    set arrivals [clock_arrivals $clock $corner]
    set file [open $report w]
    puts $file [format "%-48s %9s %9s %6s %9s %9s %9s" gate x_um y_um sinks gate_ns sink_min sink_max]
    foreach gate [clock_gate_instances $block $::clock_gate_masters] {
        set name [$gate getName]
        set box [$gate getBBox]
        set nets [list [[$gate findITerm GCLK] getNet]]
        set sinks {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    foreach pin {X Y} {
                        set out [$inst findITerm $pin]
                        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                    }
                    continue
                }
                set key "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
                if {[dict exists $arrivals $key]} { lappend sinks [lindex [dict get $arrivals $key] 1] }
            }
        }
        set gate_ns [late_arrival [get_pins $name/CLK] $corner]
        set low [expr {[llength $sinks] ? [format %.3f [tcl::mathfunc::min {*}$sinks]] : "-"}]
        set high [expr {[llength $sinks] ? [format %.3f [tcl::mathfunc::max {*}$sinks]] : "-"}]
        puts $file [format "%-48s %9.2f %9.2f %6d %9s %9s %9s" [string map {\\ {}} $name] [um_of [$box xCenter]] [um_of [$box yCenter]] \
            [llength $sinks] [expr {$gate_ns eq "" ? "-" : [format %.3f $gate_ns]}] $low $high]
    }
    close $file
}
