# =============================================================================
# chip_power.tcl   Power report of the flat chip for one run
# =============================================================================

source scripts/checks/flat_chip.tcl

set run      $::env(POWER_RUN)
set activity $::env(POWER_ACTIVITY)
set report   $::env(POWER_REPORT)
if {[llength $missing]} { error "[llength $missing] loaded nets have no parasitics" }
source scripts/power/flat_power.tcl
if {[dict size $toggles] != $::env(POWER_SIGNALS)} {
    error "$activity holds [dict size $toggles] signals, its run dumped $::env(POWER_SIGNALS)"
}

# -----------------------------------------------------------------------------
# Lane activity from a gate-level simulation
# -----------------------------------------------------------------------------

# One lane can take the activity of every pin from a table of its own pins
# (cell/pin, transitions per ns, share of time high), as sign-off annotates
# it. The other lanes keep the simulated and propagated activity.
set activity_lane ""
set annotated_outputs $annotated_pins
if {[info exists ::env(POWER_LANE_ACTIVITY)] && $::env(POWER_LANE_ACTIVITY) ne ""} {
    set activity_lane $::env(POWER_ACTIVITY_LANE)
    if {$activity_lane ni $lanes} { error "no lane $activity_lane in the chip" }
    need_file $::env(POWER_LANE_ACTIVITY) "lane activity"
    set pin_toggles [dict create]
    set channel [open $::env(POWER_LANE_ACTIVITY)]
    while {[gets $channel line] >= 0} {
        if {[scan $line "%s %f %f" name density duty] != 3} { error "unparsed lane activity line: $line" }
        dict set pin_toggles $name [list $density $duty]
    }
    close $channel

    # Every pin is looked up before the first one is set and after the last,
    # because each setting makes the next activity query propagate the chip
    # again.
    set lane_pins 0
    set matched_pins {}
    set new_pins {}
    set prefix_length [string length $activity_lane/]
    foreach cell [get_cells $activity_lane/*] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input || direction == output"] {
            if {![llength [get_nets -quiet -of_objects $pin]]} continue
            incr lane_pins
            set key [string range [get_full_name $pin] $prefix_length end]
            if {![dict exists $pin_toggles $key]} continue
            lappend matched_pins $pin $key
            if {[lindex [get_property $pin activity] 2] ne "user"} { lappend new_pins $pin }
        }
    }
    foreach {pin key} $matched_pins {
        lassign [dict get $pin_toggles $key] density duty
        set_power_activity -pins $pin -density $density -duty $duty
    }
    foreach pin $new_pins {
        if {[lindex [get_property $pin activity] 2] ne "user"} continue
        incr annotated_pins
        if {[get_property $pin direction] eq "output"} { incr annotated_outputs }
    }
    set lane_matched [expr {[llength $matched_pins] / 2}]
    info_figure ${run}_lane_pins_matched_pct [expr {100.0 * $lane_matched / max(1, $lane_pins)}] % \
        "$lane_matched of $lane_pins pins of $activity_lane"
    if {$lane_matched < 0.95 * $lane_pins} {
        error "$activity_lane: only $lane_matched of $lane_pins pins found in $::env(POWER_LANE_ACTIVITY)"
    }
}

# -----------------------------------------------------------------------------
# Activity annotation
# -----------------------------------------------------------------------------

# Pins by the source of their activity. Only the pins set from the
# simulation have an activity of their own, and every other pin is
# propagated.
with_output_to_variable text { report_activity_annotation }
set sources [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} { dict set sources $source $count }
}
if {![dict exists $sources unannotated]} { error "report_activity_annotation gave no unannotated count" }
set simulated_pins [expr {[tcl::mathop::+ {*}[dict values $sources]] - [dict get $sources unannotated]}]
if {$simulated_pins != $annotated_pins} {
    error "$annotated_pins pins were annotated, but the timer counts $simulated_pins"
}

# -----------------------------------------------------------------------------
# Power by class
# -----------------------------------------------------------------------------

with_output_to_variable text { report_power -digits 6 }
set classes [power_groups $text]
set total [dict get $classes Total]
if {[lindex $total 3] <= 0.0} { error "report_power gives no power" }

# -----------------------------------------------------------------------------
# Power by block
# -----------------------------------------------------------------------------

# Each leaf cell falls in exactly one block, in the order of the classes of
# report_power: SRAMs, then pads, then the clock network (buffers, gates
# and muxes whose output carries a clock), then the logic of its lane or of
# the spine.
set blocks [list {*}[lmap lane $lanes { string cat $lane " logic" }] "spine logic" \
                "channel buffer SRAMs" "lane SRAMs" "clock trees, spine" "clock trees, lanes" "pads"]
set block_power [dict create]
set block_cells [dict create]
foreach block $blocks {
    dict set block_power $block {0.0 0.0 0.0 0.0}
    dict set block_cells $block 0
}

proc is_clock_cell {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

# Each lane's own share of the SRAMs and clock trees
set lane_parts [dict create]
foreach lane $lanes { dict set lane_parts $lane {0.0 0.0} }

set scene [sta::cmd_scene]
set output_pins 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set master [get_property $cell ref_name]
    set lane [lindex [split [get_full_name $cell] /] 0]
    if {$lane ni $lanes} { set lane "" }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[llength [get_nets -quiet -of_objects $pin]]} { incr output_pins }
    }
    if {[string match RM_IHPSG13_* $master]} {
        set block [expr {$lane eq "" ? "channel buffer SRAMs" : "lane SRAMs"}]
    } elseif {[string match sg13g2_IOPad* $master]} {
        set block pads
    } elseif {[is_clock_cell $cell]} {
        set block [expr {$lane eq "" ? "clock trees, spine" : "clock trees, lanes"}]
    } elseif {$lane ne ""} {
        set block "$lane logic"
    } else {
        set block "spine logic"
    }
    set power [lmap value [sta::instance_power $cell $scene] { expr {$value * 1000.0} }]
    dict set block_power $block [lmap value [dict get $block_power $block] part $power { expr {$value + $part} }]
    dict incr block_cells $block
    set part [lsearch -exact {"lane SRAMs" "clock trees, lanes"} $block]
    if {$part >= 0} {
        dict set lane_parts $lane [lreplace [dict get $lane_parts $lane] $part $part \
                                       [expr {[lindex [dict get $lane_parts $lane] $part] + [lindex $power 3]}]]
    }
}

# The SRAM counts are those of the floorplan, and the blocks of each class
# must add up to what report_power gives for it.
foreach {block count} {"channel buffer SRAMs" 4 "lane SRAMs" 8} {
    if {[dict get $block_cells $block] != $count} {
        error "$count cells expected in $block, found [dict get $block_cells $block]"
    }
}

proc block_total {args} {
    set sum 0.0
    foreach block $args { set sum [expr {$sum + [lindex [dict get $::block_power $block] 3]}] }
    return $sum
}

proc agree {what value reference} {
    if {abs($value - $reference) > max(0.001, 0.001 * abs($reference))} {
        error [format "%s: %.4f mW by cell against %.4f mW from report_power" $what $value $reference]
    }
}

agree "all blocks" [block_total {*}$blocks] [lindex $total 3]
agree "SRAMs" [block_total "channel buffer SRAMs" "lane SRAMs"] [lindex [dict get $classes Macro] 3]
agree "pads" [block_total pads] [lindex [dict get $classes Pad] 3]
agree "clock trees" [block_total "clock trees, spine" "clock trees, lanes"] [lindex [dict get $classes Clock] 3]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set start_ns  $::env(POWER_START_NS)
set window_ns $::env(POWER_WINDOW_NS)
set share_total [lindex $total 3]

proc power_row {label values} {
    lassign $values internal switching leakage sum
    format "%-28s %10.3f %10.3f %10.3f %10.3f %6.1f %%" $label $internal $switching $leakage $sum \
        [expr {100.0 * $sum / $::share_total}]
}

set header [format "%-28s %10s %10s %10s %10s %8s" "" Internal Switching Leakage Total Share]
set rule [string repeat - [string length $header]]
set lines {}
lappend lines "Chip power: run $run, corner $corner, mode $mode" ""
lappend lines [format "%-20s %s, seed %s" "Bench run" $::env(POWER_TEST) $::env(POWER_SEED)]
lappend lines [format "%-20s %.0f ns to %.0f ns (%.0f ns)" "Activity window" $start_ns \
                   [expr {$start_ns + $window_ns}] $window_ns]
lappend lines [format "%-20s %s" "Activity" $activity]
lappend lines [format "%-20s %s, %s" "Netlists" $chip_netlist $lane_netlist]
lappend lines [format "%-20s %s, %s" "Parasitics" $chip_spef $lane_spef]
lappend lines [format "%-20s %s" "Liberty" [join [lmap path $libraries { file tail $path }] ", "]]
lappend lines [format "%-20s %s" "Commit" $::env(POWER_REVISION)] ""

lappend lines "1. Activity annotation" ""
lappend lines [format "%-44s %7d of %7d  %6.2f %%" "Registers matched to the simulation" \
                   $matched $registers $matched_pct]
lappend lines [format "%-44s %7d" "Pads, gates, muxes and SRAMs annotated" $placed_cells]
lappend lines [format "%-44s %7d of %7d  %6.2f %%" "Cell outputs set from the simulation" \
                   $annotated_outputs $output_pins [expr {100.0 * $annotated_outputs / $output_pins}]]
lappend lines [format "%-44s %7d of %7d  %6.2f %%" "Cell outputs left to propagation" \
                   [expr {$output_pins - $annotated_outputs}] $output_pins \
                   [expr {100.0 * ($output_pins - $annotated_outputs) / $output_pins}]]
lappend lines [format "%-44s %s" "All pins by source" \
                   [join [lmap {source count} $sources { string cat $source " " $count }] ", "]] ""

lappend lines "2. Power by cell class (mW)" "" $header $rule
foreach class $power_classes {
    if {$class eq "Total"} { lappend lines $rule }
    lappend lines [power_row $class [dict get $classes $class]]
}
lappend lines [power_row "Standard cells" [standard_cell_power $classes]] ""

lappend lines "3. Power by block (mW)" "" $header $rule
foreach block $blocks {
    set label $block
    if {[string match *SRAMs $block] || $block eq "pads"} { append label " ([dict get $block_cells $block])" }
    lappend lines [power_row $label [dict get $block_power $block]]
}
set sum {0.0 0.0 0.0 0.0}
foreach block $blocks { set sum [lmap value $sum part [dict get $block_power $block] { expr {$value + $part} }] }
lappend lines $rule [power_row "Sum" $sum] ""

lappend lines "4. Lanes whole (mW)" ""
lappend lines [format "%-28s %10s %10s %10s %10s" "" Logic SRAMs "Clock tree" Total]
lappend lines [string repeat - 72]
foreach lane $lanes {
    set logic [lindex [dict get $block_power "$lane logic"] 3]
    lassign [dict get $lane_parts $lane] srams clock_tree
    lappend lines [format "%-28s %10.3f %10.3f %10.3f %10.3f" $lane $logic $srams $clock_tree \
                       [expr {$logic + $srams + $clock_tree}]]
}

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel

# -----------------------------------------------------------------------------
# Lane cells
# -----------------------------------------------------------------------------

# Every leaf cell of each lane goes to a table in the columns of sign-off's
# instance table, for the breakdown by unit and class. Each table must add
# up to its lane in section 4.
set lane_tables $::env(POWER_LANE_TABLES)
foreach lane $lanes {
    set path ${lane_tables}_$lane.tsv
    set channel [open $path w]
    puts $channel [join {instance cell internal_w switching_w leakage_w total_w} \t]
    set lane_sum 0.0
    set outputs 0
    set simulated 0
    set prefix_length [string length $lane/]
    foreach cell [get_cells $lane/*] {
        if {[get_property $cell is_hierarchical]} { error "[get_full_name $cell] is no leaf cell" }
        set power [sta::instance_power $cell $scene]
        puts $channel [join [list [string range [get_full_name $cell] $prefix_length end] \
                                 [get_property $cell ref_name] {*}$power] \t]
        set lane_sum [expr {$lane_sum + 1000.0 * [lindex $power 3]}]
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            if {![llength [get_nets -quiet -of_objects $pin]]} continue
            incr outputs
            if {[lindex [get_property $pin activity] 2] eq "user"} { incr simulated }
        }
    }
    close $channel
    lassign [dict get $lane_parts $lane] srams clock_tree
    agree "$lane cells" $lane_sum [expr {[lindex [dict get $block_power "$lane logic"] 3] + $srams + $clock_tree}]
    puts [format "lane %s %s outputs %d simulated %d total_mw %.6f table %s" $run $lane $outputs $simulated \
              $lane_sum $path]
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

puts [format "power %s %s total_mw %.6f" $run $corner [lindex $total 3]]
puts [format "power %s %s standard_cell_mw %.6f" $run $corner [lindex [standard_cell_power $classes] 3]]
puts "session complete"
