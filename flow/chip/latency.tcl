# ===========================================================================
# latency.tcl   Clock arrivals at the trunk's points, and the lanes' reset
#               arrival bound
# ===========================================================================

proc inst_name {inst} { $inst getName }

proc iterm_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "no timing pin $name" }
    return $pin
}

proc mean {values} {
    if {![llength $values]} { error "mean of no values" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latest rising arrival, derates included, as sign-off reads insertion.
proc pin_arrival {pin} { get_property $pin arrival_max_rise }

proc pin_arrivals {pins} { lmap pin $pins { pin_arrival $pin } }

proc lane_ports {} {
    set ports {}
    foreach inst [instances_of $::lane_master] {
        lappend ports [$inst findITerm clk_dsm]
    }
    return $ports
}

# Cells and nets of the trunk, the gates and the clk_host root
proc trunk_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clk_dsm_*_buf $name] || [string match clk_host_*_buf $name]
            || [[$inst getMaster] getName] eq $::lane_gate_cell} {
            lappend found $inst
        }
    }
    return $found
}

proc trunk_nets {} {
    set found {}
    foreach inst [trunk_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] in [lmap known $found { $known getName }]} continue
            # Tap nets belong to the trees below them.
            if {[$net getName] in $::trunk_tap_names} continue
            if {[[$iterm getMTerm] getName] in {GATE SCE}} continue
            lappend found $net
        }
    }
    return $found
}

# Tap nets of the trunk, whose trees the tree builder makes
set trunk_tap_names {clk_dsm_top clk_host_input clk_host_tree}

# Clock pins below a net, through the buffers and inverters of its tree.
# Antenna diodes on the tree's nets are no sinks.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::antenna_cell} continue
        if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_} $master]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm X] getNet]]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc tap_sinks {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "no tap net $name" }
    lmap iterm [tree_sinks $net] { iterm_pin $iterm }
}

# Least and greatest insertion of the lane's own tree at a clock slew, from
# the clock-tree arcs of its view, or 0 for a view with ideal clocks.
proc lane_tree_range {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    set range {}
    foreach kind {min max} {
        set value 0.0
        set pattern [string map [list KIND $kind] \
            {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}}]
        if {[regexp $pattern $text -> template table]} {
            regexp {values\s*\(\s*"([^"]*)"} $table -> values
            set values [split [string map {" " ""} $values] ,]
            set index {}
            if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index]} {
                set header [string map [list NAME $template] {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]*)"}]
                regexp $header $text -> index
            }
            set value [interpolate [split [string map {" " ""} $index] ,] $values $slew]
        }
        lappend range $value
    }
    return $range
}

# Linear within the table and held at its ends
proc interpolate {index values at} {
    if {[llength $values] == 1 || [llength $index] < 2} { return [lindex $values 0] }
    if {$at <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x0 [lindex $index $i-1]
        set x1 [lindex $index $i]
        if {$at <= $x1} {
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
        }
    }
    lindex $values end
}

# Arrival range of the lane registers behind each clock port
proc lane_register_arrivals {lib} {
    set low {}
    set high {}
    foreach iterm [lane_ports] {
        set pin [iterm_pin $iterm]
        lassign [lane_tree_range $lib [get_property $pin slew_max_rise]] least greatest
        lappend low  [expr {[pin_arrival $pin] + $least}]
        lappend high [expr {[pin_arrival $pin] + $greatest}]
    }
    list [tcl::mathfunc::min {*}$low] [mean [concat $low $high]] [tcl::mathfunc::max {*}$high]
}

# One line for each trunk cell and each group of sinks: point, name, x and
# y in um, and the arrival at its clock input in ns.
proc report_trunk {path lane_lib} {
    set file [open $path w]
    puts $file "point\tname\tx_um\ty_um\tlatency_ns"
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [trunk_instances]] {
        set box [$inst getBBox]
        set input [expr {[[$inst getMaster] getName] eq $::lane_gate_cell ? "CLK" : "A"}]
        set point [expr {$input eq "CLK" ? "gate" : "buffer"}]
        puts $file [format "%s\t%s\t%.2f\t%.2f\t%.3f" $point [$inst getName] \
            [microns [$box xCenter]] [microns [$box yCenter]] \
            [pin_arrival [iterm_pin [$inst findITerm $input]]]]
    }
    foreach iterm [lane_ports] {
        set box [$iterm getBBox]
        puts $file [format "port\t%s\t%.2f\t%.2f\t%.3f" [[$iterm getInst] getName] \
            [microns [$box xCenter]] [microns [$box yCenter]] [pin_arrival [iterm_pin $iterm]]]
    }
    lassign [lane_register_arrivals $lane_lib] lane_low lane_mean lane_high
    puts $file [format "lane_registers\tclk_dsm\t-\t-\t%.3f %.3f %.3f" $lane_low $lane_mean $lane_high]
    foreach {point tap} {top_registers clk_dsm_top host_inputs clk_host_input host_registers clk_host_tree} {
        set arrivals [pin_arrivals [tap_sinks $tap]]
        puts $file [format "%s\t%s\t-\t-\t%.3f %.3f %.3f" $point $tap \
            [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $file
}

proc count_cells {} {
    set cells 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[string match sg13g2_fill_* [$master getName]]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    figure placed_cells $cells
    figure placed_area  $area um2
}

# ---------------------------------------------------------------------------
# Reset share
# ---------------------------------------------------------------------------

# In shift mode the chip bounds reset assertion at 8 ns from its rst_dsm_n
# pin to every reset pin, and the lane keeps that bound less the top's
# share, which the lane's shift constraints state (top_reset_share). The
# layout holds the arrival at each lane's rst_n to the share less
# reset_share_margin, so that repair sees the budget that the final chip is
# held to. The bound lies inside the SDC's own 8 ns on the same paths and
# is the layout's alone: sign-off reads the SDC as written.
proc bound_reset_share {} {
    set file [open $::lane_shift_sdc]
    set text [read $file]
    close $file
    if {![regexp -line {^set top_reset_share\s+([0-9.]+)\s*$} $text -> share]} {
        error "no top_reset_share in $::lane_shift_sdc"
    }
    set pins {}
    foreach inst [instances_of $::lane_master] { lappend pins [iterm_pin [$inst findITerm rst_n]] }
    if {[llength $pins] != 4} { error "4 lane reset pins expected, [llength $pins] found" }
    set bound [expr {$share - $::reset_share_margin}]
    set_max_delay $bound -ignore_clock_latency -from [get_ports rst_dsm_n] -to $pins
    puts "reset share: rst_dsm_n to the lanes' rst_n held to $bound ns (top_reset_share $share ns)"
}
