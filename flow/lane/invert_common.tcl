# ===========================================================================
# invert_common.tcl   Helpers of the lane's transmit-polarity ECO
# ===========================================================================

# The kit's Liberty allows eight loads on every output, the clock and scan
# enable trees included.
set eco_fanout_limit 8

proc eco_um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc eco_dbu {value} { expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))} }

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stage_fault "no instance $name in the released lane" }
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

# ---------------------------------------------------------------------------
# Placement in fill
# ---------------------------------------------------------------------------

# New cells take the place of fill cells whose widths add up to exactly
# their own, so that no released cell moves and no fill is added.
proc eco_fill_rows {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    dict for {y cells} $rows { dict set rows $y [lsort -integer -index 0 $cells] }
    return $rows
}

proc eco_place_in_fill {inst x y} {
    global eco_fill
    if {![info exists eco_fill]} { set eco_fill [eco_fill_rows] }
    set width [[$inst getMaster] getWidth]
    set target_x [eco_dbu $x]
    set target_y [eco_dbu $y]
    set best {}
    dict for {row cells} $eco_fill {
        set row_distance [expr {abs($row - $target_y)}]
        if {[llength $best] && $row_distance >= [lindex $best 0]} continue
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set sum 0
            set end [lindex $cells $first 0]
            for {set last $first} {$last < $count} {incr last} {
                lassign [lindex $cells $last] cell_x cell_width
                if {$cell_x != $end} break
                incr sum $cell_width
                set end [expr {$cell_x + $cell_width}]
                if {$sum >= $width} break
            }
            if {$sum != $width} continue
            set start [lindex $cells $first 0]
            set distance [expr {$row_distance + abs($start + $width / 2 - $target_x)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $row $first $last $start]
            }
        }
    }
    if {![llength $best]} { stage_fault "no fill run as wide as [$inst getName]" }
    lassign $best distance row first last start
    set cells [dict get $eco_fill $row]
    set orient [[lindex $cells $first 2] getOrient]
    foreach cell [lrange $cells $first $last] { odb::dbInst_destroy [lindex $cell 2] }
    dict set eco_fill $row [lreplace $cells $first $last]
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    return [expr {$last - $first + 1}]
}

# ---------------------------------------------------------------------------
# Drivers with spare fanout
# ---------------------------------------------------------------------------

# The nearest of the candidate nets whose driver, within reach (um), has
# room for the new loads, or else a new leaf buffer on the parent of the
# nearest full one.
proc eco_spare_net {candidates x y extra reach buffer_name} {
    global eco_fanout_limit eco_leaf_buffers
    set ranked {}
    foreach net [lsort -unique $candidates] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [eco_centre [$driver getInst]] driver_x driver_y
        lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set ranked [lsort -real -index 0 $ranked]
    foreach entry $ranked {
        set net [lindex $entry 1]
        if {[lindex $entry 0] > $reach} break
        if {[eco_loads $net] + $extra <= $eco_fanout_limit} {
            puts [format "eco: %s has room for %d loads, %.1f um away" [$net getName] $extra [lindex $entry 0]]
            return $net
        }
    }
    foreach entry $ranked {
        set full [lindex $entry 1]
        set driver [[$full getFirstOutput] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set parent [$input getNet]
        if {[eco_loads $parent] + 1 > $eco_fanout_limit} continue
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
        set net [odb::dbNet_create $block ${buffer_name}_net]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $net
        eco_place_in_fill $buffer $x $y
        lappend eco_leaf_buffers $buffer_name
        puts "eco: leaf buffer $buffer_name ([[$driver getMaster] getName]) on [$parent getName], beside full [$full getName]"
        return $net
    }
    stage_fault "no driver with room for $extra loads near $x $y, nor a parent for a leaf buffer"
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
