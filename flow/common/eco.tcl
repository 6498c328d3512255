# ===========================================================================
# eco.tcl   Post-route repair helpers shared by both levels
# ===========================================================================

# Scales a nominal SPEF to a corner by its capacitance unit, as extraction
# of the views does.
proc scale_spef {nominal corner spef_file} {
    set file [open $nominal]
    set text [read $file]
    close $file
    set scale [format %.2f [dict get $::rc_corner_scale $corner]]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "scale_spef: $nominal has no *C_UNIT 1 PF" }
    set file [open $spef_file w]
    puts -nonewline $file $text
    close $file
}

# A session with one corner loaded has no named corners, and the timer's
# commands then take none.
set eco_scenes {}
proc corner_option {corner} {
    if {$corner in $::eco_scenes} { return [list -corner $corner] }
    return {}
}

# Hold endpoints under a margin at one corner, worst first, as
# {slack pin} pairs.
proc hold_endpoints_under {corner margin} {
    set found {}
    foreach path [find_timing_paths -path_delay min {*}[corner_option $corner] -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        lappend found [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    lsort -real -index 0 $found
}

# Worst and total slack of setup and hold at each corner, and the count of
# hold endpoints under the margin, as a dict keyed by corner.
proc eco_timing {corners margin} {
    set table [dict create]
    foreach corner $corners {
        set option [corner_option $corner]
        dict set table $corner [list \
            [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
            [worst_slack -min {*}$option] [total_negative_slack -min {*}$option] \
            [llength [hold_endpoints_under $corner $margin]]]
    }
    return $table
}

proc write_eco_table {file stage table} {
    dict for {corner row} $table {
        lassign $row setup setup_total hold hold_total under
        puts $file [format "%-8s %-6s %9.4f %9.4f %9.4f %9.4f %6d" $stage $corner $setup $setup_total $hold $hold_total $under]
    }
}

# Cells that the repair left as they were keep their places. Only cells
# that it added or resized are legalised, and the others are placed again
# after it.
proc lock_unchanged_cells {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_cells {insts} {
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# Masters and locations of every cell, to find what the repair touched.
proc cell_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

# Nets on a cell that is new, resized or moved lose their wires, so that
# the incremental routes reach the cell's pins again.
proc touched_nets {before} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$net getWire] eq "NULL"} continue
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc changed_cells {before} {
    set added 0
    set resized 0
    set removed 0
    set now [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        dict set now $name 1
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $now $name]} { incr removed }
    }
    list $added $resized $removed
}
