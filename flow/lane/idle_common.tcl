# ===========================================================================
# idle_common.tcl   Helpers of the lane's idle-pattern ECO
# ===========================================================================

# The kit's Liberty allows eight loads on every output, the clock and scan
# enable trees included.
set eco_fanout_limit 8

proc eco_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc eco_dbu {value} { expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))} }

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stage_fault "no instance $name in release 1.4's lane" }
    return $inst
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { stage_fault "[$inst getName]/$pin is not connected" }
    return $net
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [eco_um [$box xCenter]] [eco_um [$box yCenter]]
}

proc eco_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# ---------------------------------------------------------------------------
# Chip wires over the lanes
# ---------------------------------------------------------------------------

proc eco_read_overlay {file} {
    set shapes {}
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line layer xlo ylo xhi yhi net lane pin
        lappend shapes [list $layer $xlo $ylo $xhi $yhi $net $lane $pin]
    }
    close $handle
    if {![llength $shapes]} { stage_fault "no chip wires in $file" }
    return $shapes
}

# Every chip shape becomes a routing obstruction of the lane, except the
# shapes of chip nets that join a lane pin. Those are the pin's own net, and
# the lane's wires of that net may meet them, as they do in the released
# layout; the ECO must not reroute a pin's net at all.
proc eco_obstruct_overlay {shapes} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set made {}
    foreach shape $shapes {
        lassign $shape layer xlo ylo xhi yhi net lane pin
        if {$pin ne "-"} continue
        lappend made [odb::dbObstruction_create $block [$tech findLayer $layer] $xlo $ylo $xhi $yhi]
    }
    return $made
}

# The nets of the lane's pins keep their released wiring.
proc eco_port_faults {before} {
    set changed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set name [$net getName]
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        if {[eco_net_shapes $net] ne $old} { lappend changed $name }
    }
    if {[llength $changed]} { stage_fault "pin nets rerouted: [join [lsort -unique $changed] {, }]" }
}

proc eco_remove_obstructions {obstructions} {
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
}

# ---------------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------------

# Each net's wiring as a list of {layer xlo ylo xhi yhi}, vias as their
# layer boxes.
proc eco_net_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} continue
                lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort -unique $shapes]
}

proc eco_wire_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot [$net getName] [eco_net_shapes $net]
    }
    return $snapshot
}

# Shapes that routing added, by net, and the nets whose wiring changed.
proc eco_new_shapes {before file} {
    set out [open $file w]
    puts $out "# lane shapes that the ECO added, database units"
    puts $out "# layer xlo ylo xhi yhi net port"
    set tech [[ord::get_db] getTech]
    foreach layer [$tech getLayers] {
        if {[$layer getType] in {ROUTING CUT}} { puts $out "spacing [$layer getName] [$layer getSpacing]" }
    }
    set changed {}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set now [eco_net_shapes $net]
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        if {$now eq $old} continue
        lappend changed $name
        set port -
        if {[llength [$net getBTerms]]} { set port [[lindex [$net getBTerms] 0] getName] }
        foreach shape $now {
            if {$shape in $old} continue
            puts $out "[join $shape] $name $port"
            incr count
        }
    }
    close $out
    list $changed $count
}

proc eco_fanout_faults {nets} {
    global eco_fanout_limit
    set over {}
    foreach net $nets {
        if {[eco_loads $net] > $eco_fanout_limit} { lappend over "[$net getName] ([eco_loads $net])" }
    }
    if {[llength $over]} { stage_fault "over $eco_fanout_limit loads: [join $over {, }]" }
}

# Slew, capacitance and fanout at every loaded corner, from the timer's
# report of violators.
proc eco_limit_faults {report} {
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all {\(VIOLATED\)} $text]
    if {$count} { stage_fault "$count slew, capacitance or fanout violations, see $report" }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups of the spare map: name, centre in um, and the cells by master
proc eco_read_spare_map {file} {
    set groups {}
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] < 6} continue
        set cells {}
        foreach entry [lindex $fields 5] {
            lassign [split $entry :] name master
            lappend cells $name $master
        }
        lappend groups [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] $cells]
    }
    close $handle
    if {![llength $groups]} { stage_fault "no spare groups in $file" }
    return $groups
}

proc eco_tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    string match sg13g2_tie* [[[$driver getInst] getMaster] getName]
}

# A spare is free while its data inputs sit on tie nets and its outputs
# drive nothing. The flip-flop's clock is on the tree from the start.
proc eco_spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} continue
            if {![eco_tie_net $net]} { return 0 }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
        }
    }
    return 1
}

# The nearest free spare of one of the masters to a point in um
proc eco_take_spare {masters x y what} {
    global eco_spare_groups eco_spares_used
    set best {}
    foreach group $eco_spare_groups {
        lassign $group name group_x group_y cells
        foreach {cell master} $cells {
            if {$master ni $masters || $cell in $eco_spares_used} continue
            set inst [eco_find_inst $cell]
            if {![eco_spare_free $inst]} continue
            lassign [eco_centre $inst] cell_x cell_y
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $inst $name $master] }
        }
    }
    if {![llength $best]} { stage_fault "no free spare of [join $masters {, }] for $what" }
    lassign $best distance inst group master
    lappend eco_spares_used [$inst getName]
    puts [format "eco: %-24s %-14s %-16s %6.1f um from its target" $what [$inst getName] $master $distance]
    return $inst
}

# A pin leaves its tie net, or its open output, for a net. Spares and tie
# nets are dont_touch, which is lifted for the edit and set again after it.
proc eco_join {net inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stage_fault "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    $iterm connect $net
    $inst setDoNotTouch $touch
}

# The net on an output: a spare's output must be open or unloaded, and a
# released cell's output keeps its net.
proc eco_output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {[string match spare_* [$inst getName]] && [llength [$net getITerms]] > 1} {
            stage_fault "[$inst getName]/$pin already drives [$net getName]"
        }
        return $net
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect $net
    $inst setDoNotTouch $touch
    return $net
}

# Two-input gates: a NOR from a spare NOR or an AOI with its AND inputs
# joined, a NAND from a spare NAND. Each returns its output net.
proc eco_nor {name a b x y} {
    set inst [eco_take_spare {sg13g2_nor2_1 sg13g2_a21oi_1} $x $y $name]
    if {[[$inst getMaster] getName] eq "sg13g2_nor2_1"} {
        eco_join $a $inst A
        eco_join $b $inst B
    } else {
        eco_join $a $inst A1
        eco_join $a $inst A2
        eco_join $b $inst B1
    }
    eco_output_net $inst Y $name
}

proc eco_nand {name a b x y} {
    set inst [eco_take_spare {sg13g2_nand2_1} $x $y $name]
    eco_join $a $inst A
    eco_join $b $inst B
    eco_output_net $inst Y $name
}

proc eco_mux {name select low high x y} {
    set inst [eco_take_spare {sg13g2_mux2_1} $x $y $name]
    eco_join $select $inst S
    eco_join $low $inst A0
    eco_join $high $inst A1
    eco_output_net $inst X $name
}

# The nearest of the candidate nets whose driver has room for one more
# load within reach (um). No buffer may be added, so none in reach fails.
proc eco_net_with_room {candidates x y reach what} {
    global eco_fanout_limit
    set ranked {}
    foreach net [lsort -unique $candidates] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [eco_centre [$driver getInst]] driver_x driver_y
        lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry distance net
        if {$distance > $reach} break
        if {[eco_loads $net] + 1 <= $eco_fanout_limit} {
            puts [format "eco: %-24s %s, driver %.1f um away" $what [$net getName] $distance]
            return $net
        }
    }
    stage_fault "no driver with room for $what within $reach um of $x $y"
}

# Every signal net's pins, to find the nets whose connections changed
proc eco_connection_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

proc eco_changed_nets {before} {
    set changed {}
    set now [eco_connection_snapshot]
    dict for {name pins} $now {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
    }
    dict for {name pins} $before {
        if {![dict exists $now $name]} { lappend changed $name }
    }
    lsort -unique $changed
}
