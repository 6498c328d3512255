# =============================================================================
# flat_timing.tcl   Flat chip slack and the forwarded-clock relations
# =============================================================================

source scripts/checks/flat_chip.tcl

# Two clk_dsm periods of the speed grade that the constraints were read at
set grade          [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "153.6"}]
set setup_relation [dict get {153.6 13.020 122.88 16.276} $grade]
set hold_relation  0.0

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

foreach {side key} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $key path in the flat chip" }
    set worst [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0]
    set endpoint [get_full_name [get_property $worst endpoint]]
    check ${key}_wns_ns [get_property $worst slack] >= 0.0 ns $endpoint
    info_figure ${key}_tns_ns [total_negative_slack -$side] ns "all endpoints"
}

# -----------------------------------------------------------------------------
# Forwarded-clock relations
# -----------------------------------------------------------------------------

# The relation of a path is its capture edge less its launch edge, read off
# the two clock edge lines of the report.
proc path_relation {port side launch_clock capture_clock} {
    with_output_to_variable text { report_checks -to $port -path_delay $side -digits 3 }
    set edges {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $line -> time clock edge]} {
            lappend edges [list $clock $edge $time]
        }
    }
    if {[llength $edges] != 2} { error "[get_full_name $port] $side: [llength $edges] clock edge lines in the report, 2 expected" }
    lassign $edges launch capture
    if {[lrange $launch 0 1] ne [list $launch_clock rise] || [lrange $capture 0 1] ne [list $capture_clock rise]} {
        error "[get_full_name $port] $side: launched by [lrange $launch 0 1] and captured by [lrange $capture 0 1]"
    }
    expr {[lindex $capture 2] - [lindex $launch 2]}
}

# The data pins are timed against their lane's forwarded clock in
# functional mode only. In shift mode they carry the scan outputs.
if {$mode eq "func"} {
    foreach lane {0 1 2 3} {
        foreach bit {0 1} {
            set port [get_ports "tx${lane}_data\[$bit\]"]
            set name [get_full_name $port]
            check setup_relation_ns [path_relation $port max clk_dsm clk_tx$lane] == $setup_relation ns $name
            check hold_relation_ns  [path_relation $port min clk_dsm clk_tx$lane] == $hold_relation ns $name
        }
    }
}

puts "session complete"
