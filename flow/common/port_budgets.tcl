# ===========================================================================
# port_budgets.tcl   Port paths and constraints under one SDC
# ===========================================================================

source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/final_layout.tcl

set level     $::env(HAND_OFF_LEVEL)
set build_dir $::env(HAND_OFF_BUILD)
set corner    $::env(HAND_OFF_CORNER)
set sdc       [file normalize $::env(HAND_OFF_SDC)]
set released  $::env(HAND_OFF_RELEASED)
set target    $::env(HAND_OFF_OUT)

read_final_layout $level $build_dir $corner

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The released file is read as the flow's timing stages read it. The
# stand-alone file is read from its own folder with nothing of the flow
# set, and the clocks are left as it leaves them.
if {$released} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
} else {
    set home [pwd]
    cd [file dirname $sdc]
    read_constraints $sdc
    cd $home
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} { stage_fault "$sdc defines $command" }
    }
}

# ---------------------------------------------------------------------------
# Port paths
# ---------------------------------------------------------------------------

# One line for each port, side and endpoint: the worst path's clocks, the
# arrival at its first point, the required time at its last and its slack.
# An input's arrival holds its input delay and the reference pin's latency,
# an output's required time its output delay.
proc ns {value} { format %.6f $value }
proc pin_name {object} { expr {$object in {"" NULL} ? "-" : [get_full_name $object]} }
proc clock_name {object} { expr {$object in {"" NULL} ? "-" : [get_name $object]} }

set lines {}
set ports [lsort -dictionary -index 0 [lmap port [concat [all_inputs] [all_outputs]] { list [get_full_name $port] $port }]]
foreach entry $ports {
    lassign $entry port_name port
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set ends [find_timing_paths $through $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            lappend lines "$port_name $direction $side none"
            continue
        }
        set found {}
        foreach end $ends {
            set points [get_property $end points]
            lappend found [join [list $port_name $direction $side \
                [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]] \
                [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
                [ns [get_property [lindex $points 0] arrival]] [ns [get_property [lindex $points end] required]] \
                [ns [get_property $end slack]]]]
        }
        lappend lines {*}[lsort $found]
    }
}

# ---------------------------------------------------------------------------
# Constraints as the timer holds them
# ---------------------------------------------------------------------------

set written $target.written
write_sdc -digits 6 $written
set file [open $written]
set held [read $file]
close $file
file delete $written

set file [open $target w]
puts $file [join $lines "\n"]
puts -nonewline $file $held
close $file
puts "port budgets: [llength $lines] port paths at $corner from [file tail $sdc]"
end_stage port_budgets
