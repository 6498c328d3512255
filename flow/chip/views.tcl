# ===========================================================================
# views.tcl   Chip physical and timing views at the slow corner
# ===========================================================================

# The lane's views are chosen by the make include: the lane's own abstract
# and slow Liberty once they exist, else placeholders made from its latest
# database.
proc read_chip_views {} {
    read_platform_views
    read_lef $::io_lef
    read_lef $::bondpad_lef
    read_lef $::env(CHIP_LANE_LEF)
}

proc read_chip_libraries {} {
    read_corners slow
    read_liberty $::io_slow_lib
    read_liberty $::env(CHIP_LANE_LIB)
}

# From the clock tree on, one corner is loaded in a session, as sign-off
# times them, and the lane is read with its clock tree latency.
proc read_chip_corner {corner} {
    read_corners $corner
    read_liberty [dict get $::io_libs $corner]
    read_liberty $::env(CHIP_LANE_[string toupper $corner]_LIB)
}

# TopMetal1 carries the trunk but has no values in the platform's set: the
# kit's sheet resistance and the LEF's capacitance at 1.64 um width.
proc read_chip_rc {} {
    read_platform_rc
    set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.11E-04
}

# The chip pins' nets join the pad, bond pad and pin by overlap alone,
# which extraction takes for opens, so their faults are let through here.
# The route stage checks the wiring itself.
proc extract_chip {corner spef_file} {
    extract_parasitics -ext_model_file $::rc_rules_file -allow_connection_faults
    set raw $spef_file.nominal
    write_spef $raw
    set file [open $raw]
    set text [read $file]
    close $file
    set scale [format %.2f [dict get $::rc_corner_scale $corner]]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "$raw has no *C_UNIT 1 PF" }
    set file [open $spef_file w]
    puts -nonewline $file $text
    close $file
    file delete $raw
    read_spef $spef_file
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# The pad of a chip pin is the pad cell on the pin's net.
proc pad_of_port {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no chip pin $name" }
    foreach pin [[$port getNet] getITerms] {
        set inst [$pin getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} { return $inst }
    }
    error "chip pin $name has no pad"
}

# The core-side net of an input pad, or the net into an output pad.
proc core_net_of_port {name} {
    set pad [pad_of_port $name]
    foreach pin {p2c c2p} {
        set iterm [$pad findITerm $pin]
        if {$iterm ne "NULL"} { return [$iterm getNet] }
    }
    error "pad [$pad getName] has no core pin"
}

# Figures are printed as they are derived and kept for the stage report.
set figures {}
proc figure {name value {unit ""}} {
    dict set ::figures $name [list $value $unit]
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.2f $value]
    }
    puts [format "figure  %-24s %12s %s" $name $value $unit]
}

proc write_figures {path} {
    set channel [open $path w]
    dict for {name entry} $::figures {
        lassign $entry value unit
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.2f $value]
        }
        puts $channel [format "%-24s %12s %s" $name $value $unit]
    }
    close $channel
}
