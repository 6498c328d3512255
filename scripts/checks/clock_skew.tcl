# =============================================================================
# clock_skew.tcl   clk_dsm skew at the lane ports, in lanes and across
# =============================================================================

source scripts/checks/flat_chip.tcl

set port_spread_limit 0.2
set lane_skew_limit   0.6
set chip_skew_limit   0.8

# Skew is the range of late arrivals over a group of pins, each taken with
# the same late derate.
proc report_range {key pins limit} {
    set earliest ""
    set latest ""
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$earliest eq "" || $time < [lindex $earliest 1]} { set earliest [list $pin $time] }
        if {$latest eq "" || $time > [lindex $latest 1]} { set latest [list $pin $time] }
    }
    lassign $earliest first_pin first_time
    lassign $latest last_pin last_time
    check $key [expr {$last_time - $first_time}] <= $limit ns \
        "[llength $pins] pins [get_full_name $first_pin] [format %.3f $first_time] to [get_full_name $last_pin] [format %.3f $last_time]"
}

# -----------------------------------------------------------------------------
# Lane clock ports
# -----------------------------------------------------------------------------

report_range lane_port_spread_ns [lmap lane $lanes { get_pins $lane/clk_dsm }] $port_spread_limit

# -----------------------------------------------------------------------------
# Inside each lane
# -----------------------------------------------------------------------------

set sinks [clock_sinks clk_dsm]
foreach lane $lanes {
    set members {}
    foreach pin $sinks {
        if {[string first $lane/ [get_full_name $pin]] == 0} { lappend members $pin }
    }
    if {![llength $members]} { error "no clk_dsm sink inside $lane" }
    report_range lane_skew_ns $members $lane_skew_limit
}

# -----------------------------------------------------------------------------
# Across clk_dsm
# -----------------------------------------------------------------------------

report_range chip_skew_ns $sinks $chip_skew_limit

puts "session complete"
