# =============================================================================
# clock_slew.tcl   Clock-path slew against the SDC's own limits
# =============================================================================

# A session CORNER/MODE times the flat chip with the chip's constraints, and
# CORNER/MODE/lane the lane alone with the lane's.
lassign [split $::env(CHECK_SESSION) /] session_corner session_mode level
if {$level eq ""} { set level chip }
if {$level ni {chip lane}} { error "unknown level $level in session $::env(CHECK_SESSION)" }

# -----------------------------------------------------------------------------
# Limits as the SDC sets them
# -----------------------------------------------------------------------------

# The SDC's set_max_transition lines are taken as the timer runs them, so
# that variables and loops in the SDC count, and each clock-path limit is
# kept by clock and edge.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $flags} {
        lassign $values limit objects
        set edges {rise fall}
        if {"-rise" in $flags && "-fall" ni $flags} { set edges rise }
        if {"-fall" in $flags && "-rise" ni $flags} { set edges fall }
        foreach object $objects {
            foreach edge $edges { dict set ::clock_limits [get_name $object] $edge $limit }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {$level eq "chip"} {
    source scripts/checks/flat_chip.tcl
    set key_prefix ""
} else {
    set corner     $session_corner
    set mode       $session_mode
    set lane_top   dsm_lane
    set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_name  RM_IHPSG13_1P_256x32_c2_bm_bist
    set key_prefix lane_

    # The SRAM's -55 C view stands in at the fast corner, as for the chip.
    set corner_views [dict create \
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
        typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C} \
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
    set mode_sdc [dict create func $::env(CHECK_LANE_FUNC_SDC) shift $::env(CHECK_LANE_SHIFT_SDC)]
    if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
    if {![dict exists $mode_sdc $mode]} { error "unknown mode $mode" }

    proc check {key value relation limit unit where} {
        puts [format "check %-28s %10.3f %s %8.3f %-3s %s/%s/lane %s" \
            $key $value $relation $limit $unit $::corner $::mode $where]
    }

    lassign [dict get $corner_views $corner] cell_view sram_view
    set netlist $::env(CHECK_LANE_NETLIST)
    set spef    [string map [list \{corner\} $corner] $::env(CHECK_LANE_SPEF)]
    set sdc     [dict get $mode_sdc $mode]
    foreach path [list $kit_dir/sg13g2_stdcell/lib/$cell_view.lib \
                       $kit_dir/sg13g2_sram/lib/${sram_name}_$sram_view.lib $netlist $spef $sdc] {
        if {![file readable $path]} { error "not found: $path" }
    }

    read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
    read_liberty $kit_dir/sg13g2_sram/lib/${sram_name}_$sram_view.lib
    read_verilog $netlist
    link_design $lane_top

    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    puts "clock_slew: lane alone, $corner $mode, $sdc, parasitics $spef"

    # Every driven net with a load must have parasitics. Ports and tie cells
    # are left out, as for the chip.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    set listed 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
            set listed [expr {$kind eq "unannotated"}]
            if {$kind ne "unannotated" && $count > 0} { error "$count drivers are partially annotated" }
            continue
        }
        set name [string trim $line]
        if {!$listed || $name eq ""} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
            lappend missing $name
        }
    }
    check loaded_nets_unannotated [llength $missing] <= 0 net [lrange $missing 0 2]
}

if {![dict size $clock_limits]} { error "the SDC sets no clock-path limit (set_max_transition -clock_path)" }
dict for {clock edges} $clock_limits {
    puts "clock_slew: SDC limit on $clock, [join [lmap {edge limit} $edges { format "%s %s ns" $edge $limit }] {, }]"
}

# -----------------------------------------------------------------------------
# Clock paths
# -----------------------------------------------------------------------------

# Every pin and port that the timer puts on a clock's network. Hierarchical
# pins repeat their nets and are left out.
set objects {}
foreach port [get_ports *] {
    if {![llength [get_property $port clocks]]} continue
    lappend objects [list $port [expr {[get_property $port direction] eq "input"}]]
}
foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]] || [get_property $pin is_hierarchical]} continue
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    set entering 1
    if {[llength $cell]} {
        set entering [expr {[string match sg13g2_IOPad* [get_name $cell]] && [get_property $pin direction] ne "output"}]
    }
    lappend objects [list $pin $entering]
}

# A clock enters through its input port and, on the chip, a bond pad and the
# pad pin of an input pad. Their edge is the source's (the board's, or the
# driver that the lane's SDC names), so it is reported and not judged. The
# tree is every pin after them: the input pad's core-side output, buffers,
# gates, muxes, the sinks' clock pins and the output port of a forwarded
# clock. A pin on several clocks is held to the tightest of their limits and
# counted under each.
set over      [dict create]
set counts    [dict create]
set worst     [dict create]
set entry     [dict create]
set unlimited [dict create]
foreach item $objects {
    lassign $item object entering
    set names [lsort -unique [lmap clock [get_property $object clocks] { get_name $clock }]]
    set limits [dict create]
    foreach name $names {
        if {![dict exists $clock_limits $name]} {
            dict lappend unlimited $name [get_full_name $object]
            continue
        }
        dict for {edge limit} [dict get $clock_limits $name] {
            if {![dict exists $limits $edge] || $limit < [dict get $limits $edge]} { dict set limits $edge $limit }
        }
    }
    if {![dict size $limits]} continue

    # Excess over the limit on the worse edge
    set excess ""
    dict for {edge limit} $limits {
        set slew [get_property $object slew_max_$edge]
        if {![string is double -strict $slew]} { error "no $edge slew at [get_full_name $object]" }
        if {$excess eq "" || $slew - $limit > [lindex $excess 0]} {
            set excess [list [expr {$slew - $limit}] $slew $limit $edge]
        }
    }
    set row [list [get_full_name $object] {*}$excess]

    foreach name $names {
        if {![dict exists $clock_limits $name]} continue
        if {$entering} {
            if {![dict exists $entry $name] || [lindex $row 2] > [lindex [dict get $entry $name] 2]} {
                dict set entry $name $row
            }
            continue
        }
        dict incr counts $name
        if {[lindex $excess 0] > 0} { dict incr over $name }
        dict lappend worst $name $row
    }
}

dict for {name pins} $unlimited {
    error "clock $name has no clock-path limit in the SDC ([llength $pins] pins on its path, first [lindex $pins 0])"
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# One judged figure for each clock, its worst tree pin against that pin's
# limit, with the five worst tree pins and the worst entry pin in the log.
foreach name [lsort [dict keys $clock_limits]] {
    if {![dict exists $counts $name]} { error "clock $name has a clock-path limit but no tree pin" }
    set ranked [lsort -real -decreasing -index 1 [dict get $worst $name]]
    foreach row [lrange $ranked 0 4] {
        lassign $row pin margin slew limit edge
        puts [format "clock_slew: %-10s %-6s %8.3f ns against %6.3f  %s" $name $edge $slew $limit $pin]
    }
    lassign [lindex $ranked 0] pin margin slew limit edge
    set missed [expr {[dict exists $over $name] ? [dict get $over $name] : 0}]
    check ${key_prefix}slew_${name}_ns $slew <= $limit ns \
        "$pin $edge, $missed of [dict get $counts $name] pins over"
    if {[dict exists $entry $name]} {
        lassign [dict get $entry $name] pin margin slew limit edge
        puts [format "info  %-28s %10.3f %-3s %s %s %s" ${key_prefix}entry_slew_${name}_ns $slew ns \
            $::env(CHECK_SESSION) $pin $edge]
    }
}

puts "session complete"
