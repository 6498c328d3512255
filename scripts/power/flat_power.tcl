# =============================================================================
# flat_power.tcl   Simulated activity and power groups of the flat chip
# =============================================================================

# Sourced after flat_chip.tcl, with run and activity set
need_file $activity "activity"

# -----------------------------------------------------------------------------
# Activity table
# -----------------------------------------------------------------------------

# Each line holds an RTL signal below the chip (u_host_rx.input_data[15]),
# its transitions per ns and its share of time high.
set toggles [dict create]
set channel [open $activity]
while {[gets $channel line] >= 0} {
    if {[scan $line "%s %f %f" name density duty] != 3} { error "unparsed activity line: $line" }
    dict set toggles $name [list $density $duty]
}
close $channel

# A netlist name becomes its RTL name: the lane boundary is a dot there, and
# the suffix that synthesis gives a register is dropped.
proc rtl_name {name} {
    regsub {\$.*$} [string map {/ .} $name] "" name
    return $name
}

# -----------------------------------------------------------------------------
# Registers and named cells
# -----------------------------------------------------------------------------

# A pin without a net is annotated but not counted, since the timer does
# not count it either.
set annotated_pins 0
proc annotate {pin density duty} {
    set_power_activity -pins $pin -density $density -duty $duty
    if {[llength [get_nets -quiet -of_objects $pin]]} { incr ::annotated_pins }
}

# Registers take the activity of their RTL signal at Q, and its complement
# at Q_N.
set registers 0
set matched 0
set macro_cells [concat $gate_cells RM_IHPSG13_*]
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {[lsearch -glob $macro_cells $master] >= 0} continue
    incr registers
    set name [rtl_name [get_full_name $cell]]
    if {![dict exists $toggles $name]} continue
    incr matched
    lassign [dict get $toggles $name] density duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin lib_pin_name] eq "Q_N"} {
            annotate $pin $density [expr {1.0 - $duty}]
        } else {
            annotate $pin $density $duty
        }
    }
}

# Cells that the RTL places by name (pads, clock gates, the clock mux and the
# SRAMs) take the activity of their own output pins. The clock trees behind
# the gates follow from their gated clocks.
set placed_cells 0
foreach pattern [list sg13g2_IOPad* sg13g2_mux2_* RM_IHPSG13_* {*}$gate_cells] {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *] {
        set name [rtl_name [get_full_name $cell]]
        set found 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set key $name.[get_property $pin lib_pin_name]
            if {![dict exists $toggles $key]} continue
            lassign [dict get $toggles $key] density duty
            annotate $pin $density $duty
            set found 1
        }
        incr placed_cells $found
    }
}

# Below this share of registers matched, the figures do not stand.
set register_match_limit 95.0
if {!$registers} { error "no register in the netlist" }
set matched_pct [expr {100.0 * $matched / $registers}]
info_figure ${run}_registers_matched_pct $matched_pct % "$matched of $registers registers"
info_figure ${run}_placed_cells [expr {double($placed_cells)}] cells "pads, gates, mux and SRAMs"
if {$matched_pct < $register_match_limit} {
    error [format "%s: only %.3f %% of the registers found their RTL signal" $run $matched_pct]
}

# -----------------------------------------------------------------------------
# Power groups
# -----------------------------------------------------------------------------

# Cell classes of report_power, each with internal, switching, leakage and
# total power in mW
set power_classes {Sequential Combinational Clock Macro Pad Total}

proc power_groups {text} {
    set groups [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> class internal switching leakage total]} continue
        if {$class ni $::power_classes} continue
        dict set groups $class [lmap value [list $internal $switching $leakage $total] { expr {$value * 1000.0} }]
    }
    foreach class $::power_classes {
        if {![dict exists $groups $class]} { error "report_power has no $class line" }
    }
    return $groups
}

# Standard cells are the sequential, combinational and clock classes. The
# SRAMs are the macro class and the I/O cells the pad class.
proc standard_cell_power {groups} {
    set sum {0.0 0.0 0.0 0.0}
    foreach class {Sequential Combinational Clock} {
        set sum [lmap value $sum part [dict get $groups $class] { expr {$value + $part} }]
    }
    return $sum
}
