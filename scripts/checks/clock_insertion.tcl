# =============================================================================
# clock_insertion.tcl   Clock insertion from the clock pads
# =============================================================================

source scripts/checks/flat_chip.tcl

set lane_port_limit  3.4
set sink_limit       5.9
set lane_gate_limit  1.0
set host_input_limit 1.2

# -----------------------------------------------------------------------------
# Lane clock ports and lane gates
# -----------------------------------------------------------------------------

foreach lane $lanes {
    set port [get_pins $lane/clk_dsm]
    check lane_port_ns [late_arrival $port] <= $lane_port_limit ns [get_full_name $port]

    set gate [feeding_gate $port]
    set gate_clock [get_pins -of_objects $gate -filter "direction == input && is_clock"]
    check lane_gate_ns [late_arrival $gate_clock] <= $lane_gate_limit ns [get_full_name $gate_clock]
}

# -----------------------------------------------------------------------------
# Register and SRAM clock pins
# -----------------------------------------------------------------------------

set latest ""
set latest_time -1e9
set earliest_time 1e9
set sinks [clock_sinks clk_dsm]
foreach pin $sinks {
    set time [late_arrival $pin]
    if {$time > $latest_time} {
        set latest_time $time
        set latest $pin
    }
    set earliest_time [expr {min($earliest_time, $time)}]
}
check sink_ns $latest_time <= $sink_limit ns [get_full_name $latest]
info_figure sink_earliest_ns $earliest_time ns "[llength $sinks] sinks"

# -----------------------------------------------------------------------------
# Host input registers
# -----------------------------------------------------------------------------

# The host input registers are those whose D pin the host pins reach with no
# register between. The scan data pins that the same pins feed in test mode
# are left out. clk_host reaches these registers only in functional mode,
# where test mode selects the host clock at the mux.
if {$mode eq "func"} {
    set host_clocks {}
    foreach pin [clock_sinks clk_host] { dict set host_clocks [get_full_name [pin_instance $pin]] $pin }
    set paths [find_timing_paths -from [get_ports {host_data[*] host_sof host_valid}] \
                   -path_delay min -group_path_count 1000 -endpoint_path_count 1]
    set registers {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint lib_pin_name] ne "D"} continue
        set register [get_full_name [pin_instance $endpoint]]
        if {![dict exists $host_clocks $register]} { error "host input register $register has no clk_host pin" }
        dict set registers $register [dict get $host_clocks $register]
    }
    if {[dict size $registers] != 18} { error "18 host input registers expected, found [dict size $registers]" }
    dict for {register pin} $registers {
        check host_input_ns [late_arrival $pin] <= $host_input_limit ns [get_full_name $pin]
    }
}

puts "session complete"
