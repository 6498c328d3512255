# =============================================================================
# power_ratio.tcl   Standard-cell power of the flat chip for one run
# =============================================================================

source scripts/checks/flat_chip.tcl

set run      $::env(CHECK_RUN)
set activity $::env(CHECK_ACTIVITY)
set report   $::env(CHECK_REPORT)
need_file $activity "activity"

# -----------------------------------------------------------------------------
# Activity of the run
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

proc annotate {pin density duty} {
    set_power_activity -pins $pin -density $density -duty $duty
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

set matched_pct [expr {100.0 * $matched / $registers}]
info_figure ${run}_registers_matched_pct $matched_pct % "$matched of $registers registers"
info_figure ${run}_placed_cells [expr {double($placed_cells)}] cells "pads, gates, mux and SRAMs"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

with_output_to_variable text { report_power -digits 4 }
set channel [open $report w]
puts $channel $text
close $channel

set groups [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [expr {$total * 1000.0}]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} { error "report_power has no $group line" }
    info_figure ${run}_[string tolower $group]_mw [dict get $groups $group] mW "report_power"
}

# Standard cells are the sequential, combinational and clock groups. The
# SRAMs are the macro group and the I/O cells the pad group.
set standard [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts [format "power %s standard_cell_mw %.6f" $run $standard]
puts "session complete"
