# ===========================================================================
# checks.tcl   Stage checks that stop the flow on a fault
# ===========================================================================

set stage_faults {}

proc stage_fault {text} {
    lappend ::stage_faults $text
    puts "FAULT: $text"
}

proc end_stage {name} {
    if {[llength $::stage_faults]} {
        puts "$name: [llength $::stage_faults] fault(s)"
        exit 1
    }
    puts "$name: clean"
}

# The timer only warns where a constraint names an object that is not there,
# or where an exception is left with nothing to act on. Its messages are
# captured while the constraints are read, and each such warning stops the
# stage.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} { stage_fault "constraints $file: $message" }
    foreach line [split $text "\n"] {
        if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
            stage_fault "constraint matches nothing: [string trim $line]"
        }
    }
}

# Shift mode holds test_mode at 1 and leaves scan_en free. Freeing scan_en
# in the functional constraints times the chains' hops on the same clock
# tree, so one hold repair covers both modes. The port then takes input
# delays as the shift constraints give it, a share of the period from the
# registers' mean clock arrival.
proc free_scan_enable {port clock share} {
    unset_case_analysis [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {$share * $period}] [get_ports $port]
    set_input_delay {*}$outside -min 0.0 [get_ports $port]
}

# Asynchronous inputs that a set_max_delay bounds carry no input delay, so
# check_setup lists them. Only the ports named in unclocked may be listed so.
proc check_constraints {report {unclocked {}}} {
    check_setup -verbose > $report
    set file [open $report]
    set lines [split [string trim [read $file]] "\n"]
    close $file

    set kept {}
    set listing 0
    foreach line $lines {
        if {[regexp {input ports? missing set_input_delay} $line]} {
            set listing 1
            set header $line
            continue
        }
        if {$listing && [regexp {^\s+(\S+)\s*$} $line -> port]} {
            if {$port ni $unclocked} { lappend kept $header $line }
            continue
        }
        set listing 0
        if {[string trim $line] ne ""} { lappend kept $line }
    }
    if {[llength $kept]} { stage_fault "check_setup is not clean, see $report" }
}

proc check_supplies {nets report_dir} {
    foreach net $nets {
        set report $report_dir/grid_$net.rpt
        file delete $report
        if {[catch {check_power_grid -net $net -error_file $report} message]} {
            stage_fault "supply $net is not connected: $message"
        }
    }

    # Supply pins on no net
    set open_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open_pins]} {
        stage_fault "[llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 2]"
    }
}

proc check_legal_placement {report} {
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        stage_fault "illegal placement: $message"
    }
}

# The routers write one entry per marker, each opened by its kind, and no
# file at all where there is nothing to report.
proc marker_count {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}

# A copy of a constraint file without its set_driving_cell commands, for
# timing views, whose arcs would otherwise hold the driver's delay.
proc sdc_without_drivers {source target} {
    set file [open $source]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set kept [lmap line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        set line
    }]
    set file [open $target w]
    puts $file [join $kept "\n"]
    close $file
}

# Buffers and nets of the tree below a driver, given as a port name or as
# {instance pin}. Returns {instances nets}, names without escapes.
proc tree_below {block root} {
    if {[llength $root] == 1} {
        set net [[$block findBTerm $root] getNet]
    } else {
        set net [[[$block findInst [lindex $root 0]] findITerm [lindex $root 1]] getNet]
    }
    set insts {}
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets [string map {\\ {}} [$net getName]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
            lappend insts [string map {\\ {}} [$inst getName]]
            foreach pin {X Y} {
                set out [$inst findITerm $pin]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    list $insts $nets
}
