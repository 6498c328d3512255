# ===========================================================================
# floorplan.tcl   Lane outline, SRAM strip, pins and scan swap
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl
source flow/common/spares.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports
file mkdir $report_dir

read_platform_views
read_platform_rc
read_corners slow
read_verilog $build_dir/synth.v
link_design $lane_top
read_constraints $lane_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]
check_constraints $report_dir/floorplan_check_setup.rpt

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline from the netlist
# ---------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, which they take before
# placement.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set cell_count  0
set flop_count  0
set cell_area   0.0
set macro_area  0.0
set macros      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[dict exists $scan_swap_map $name]} {
        set master [$db findMaster [dict get $scan_swap_map $name]]
        incr flop_count
    }
    incr cell_count
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# The spare groups stand on a grid over the outline, off the SRAM strip,
# so their count follows the outline. A few rounds settle it.
set spare_masters [spares::group_masters $lane_spare_cells $tie_low_cell $tie_high_cell]
set spare_width   [spares::group_width $spare_masters]
set spare_area    [spares::group_area $spare_masters]
set sram_master   [$db findMaster $lane_macro_master]
set sram_width    [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height   [expr {double([$sram_master getHeight]) / $dbu}]
set strip_width   [expr {[llength $lane_macro_order] * $sram_width + ([llength $lane_macro_order] - 1) * $lane_macro_gap}]

proc strip_keepout {width} {
    set x0 [expr {round(($width - $::strip_width) / 2 / $::site_width) * $::site_width}]
    list [expr {$x0 - $::lane_macro_halo}] 0.0 \
         [expr {$x0 + $::strip_width + $::lane_macro_halo}] [expr {$::sram_height + $::lane_macro_halo}]
}

set spare_groups 0
for {set round 0} {$round < 5} {incr round} {
    set core_area [expr {($cell_area + $macro_area + $spare_groups * $spare_area) / $lane_utilisation}]
    set rows  [expr {int(round(sqrt($core_area / $lane_aspect) / $row_height))}]
    set sites [expr {int(round($rows * $row_height * $lane_aspect / $site_width))}]
    set width  [expr {$sites * $site_width}]
    set height [expr {$rows * $row_height}]
    set points [spares::grid [list 0 0 $width $height] $lane_spare_pitch $spare_width $row_height \
                    [list [strip_keepout $width]]]
    if {[llength $points] == $spare_groups} break
    set spare_groups [llength $points]
}
set derived [list $sites $rows]

# The frozen outline stands, since the chip is built around it.
if {[llength $lane_frozen_outline]} {
    lassign $lane_frozen_outline sites rows
}
set width  [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set spare_groups [llength [spares::grid [list 0 0 $width $height] $lane_spare_pitch $spare_width $row_height \
                               [list [strip_keepout $width]]]]
set spare_total [expr {$spare_groups * $spare_area}]
set start_area  [expr {$cell_area + $macro_area + $spare_total}]

set outline [open $report_dir/outline.rpt w]
foreach {label value} [list \
    "standard cells"                 $cell_count \
    "of them flops, at scan size"    $flop_count \
    "standard cell area (um2)"       [format %.1f $cell_area] \
    "macros"                         [llength $macros] \
    "macro area (um2)"               [format %.1f $macro_area] \
    "spare groups"                   $spare_groups \
    "spare cells a group"            [llength $spare_masters] \
    "spare area a group (um2)"       [format %.1f $spare_area] \
    "spare area (um2)"               [format %.1f $spare_total] \
    "utilisation target"             $lane_utilisation \
    "core area needed (um2)"         [format %.1f [expr {$start_area / $lane_utilisation}]] \
    "aspect target (width:height)"   $lane_aspect \
    "derived sites and rows"         $derived \
    "frozen sites and rows"          [expr {[llength $lane_frozen_outline] ? $lane_frozen_outline : "none"}] \
    "rows of $row_height um"         $rows \
    "sites of $site_width um"        $sites \
    "outline (um)"                   [format "%.2f x %.2f" $width $height] \
    "die area (um2)"                 [format %.1f [expr {$width * $height}]] \
    "utilisation reached"            [format %.4f [expr {$start_area / ($width * $height)}]] \
    "without spares"                 [format %.4f [expr {($cell_area + $macro_area) / ($width * $height)}]] \
    "aspect reached"                 [format %.4f [expr {$width / $height}]]] {
    set line [format "%-32s %s" $label $value]
    puts $line
    puts $outline $line
}
close $outline

# The core fills the die, since the chip's channels hold no lane cells.
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]

foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $supply_layer
set_routing_layers -signal $lane_signal_bottom-$lane_signal_top -clock $lane_signal_bottom-$lane_signal_top

# ---------------------------------------------------------------------------
# SRAM strip along the south edge
# ---------------------------------------------------------------------------

# The macros' pins lie on their lower edge, so MX turns them north, towards
# the logic. hb1 sits west of hb2, in data-flow order, and the pair is
# centred under the clock port.
proc find_macro {role} {
    foreach inst $::macros {
        if {[$inst getMaster] ne [$::db findMaster $::lane_macro_master]} continue
        if {[string match "*$role*" [$inst getName]]} { return $inst }
    }
    error "floorplan: no $::lane_macro_master instance for $role"
}

set macro_width [expr {double([[$db findMaster $lane_macro_master] getWidth]) / $dbu}]
set strip_width [expr {[llength $lane_macro_order] * $macro_width + ([llength $lane_macro_order] - 1) * $lane_macro_gap}]
set macro_x [expr {round(($width - $strip_width) / 2 / $site_width) * $site_width}]
foreach role $lane_macro_order {
    set inst [find_macro $role]
    place_macro -macro_name [$inst getName] -location [list $macro_x 0] -orientation $lane_macro_orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "macro %-8s %-24s at %8.2f %6.2f %s" $role [$inst getName] $macro_x 0 $lane_macro_orient]
    set macro_x [expr {$macro_x + $macro_width + $lane_macro_gap}]
}

# Rows are cut around each macro and its halo, which keeps cells out of the
# gap between the two and clear of the pin edge.
cut_rows -halo_width_x $lane_macro_halo -halo_width_y $lane_macro_halo

# ---------------------------------------------------------------------------
# Pins on the north edge
# ---------------------------------------------------------------------------

proc port_bits {names} {
    set bits {}
    foreach name $names {
        foreach port [get_ports -quiet [list $name $name\[*\]]] {
            lappend bits [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $bits]
}

proc snap {x} { expr {round($x / $::track_pitch_x) * $::track_pitch_x} }

# The TopMetal1 straps of both supplies alternate at half their pitch, and
# where a strap meets the rail on the edge its via stack lands on Metal4,
# the pins' layer. A pin that would touch such a stack is moved along the
# edge, away from the strap, by whole tracks.
proc clear_of_straps {x} {
    set spacing [expr {$::lane_top_pitch / 2}]
    set reach [expr {$::lane_top_width / 2 + [lindex $::lane_pin_size 0] / 2 + $::lane_pin_strap_clearance}]
    set offset [expr {fmod($x - $::lane_top_offset, $spacing)}]
    if {$offset < 0} { set offset [expr {$offset + $spacing}] }
    if {$offset < $reach} {
        return [expr {ceil(($x + $reach - $offset) / $::track_pitch_x) * $::track_pitch_x}]
    }
    if {$spacing - $offset < $reach} {
        return [expr {floor(($x - $reach + $spacing - $offset) / $::track_pitch_x) * $::track_pitch_x}]
    }
    return $x
}

proc place_edge_pin {name x} {
    set clear [clear_of_straps $x]
    if {abs($clear - $x) > 1e-6} { puts [format "pin %-16s moved from %8.2f to %8.2f, clear of a strap" $name $x $clear] }
    place_pin -pin_name $name -layer $::lane_pin_layer -location [list $clear $::height] \
        -pin_size $::lane_pin_size -force_to_die_boundary -placed_status
}

# Clock at the middle of the edge
set clock_x [snap [expr {$width / 2}]]
place_edge_pin $lane_clock_port $clock_x

# Inputs from the clock westwards, in the order of the settings
set west_bits {}
foreach group $lane_west_ports { lappend west_bits {*}[port_bits $group] }
set west_span [expr {$clock_x - $lane_clock_gap - $lane_corner_margin}]
set west_pitch [expr {min($lane_pin_pitch, $west_span / max(1, [llength $west_bits] - 1))}]
set west_pitch [expr {max($track_pitch_x, floor($west_pitch / $track_pitch_x) * $track_pitch_x)}]
set x [expr {$clock_x - [snap $lane_clock_gap]}]
foreach bit $west_bits {
    place_edge_pin $bit $x
    set x [expr {$x - $west_pitch}]
}

# Outputs at the east end, the forwarded clock last
set east_bits {}
foreach group $lane_east_ports { lappend east_bits {*}[port_bits $group] }
set x [snap [expr {$width - $lane_corner_margin - ([llength $east_bits] - 1) * $lane_pin_pitch}]]
foreach bit $east_bits {
    place_edge_pin $bit $x
    set x [expr {$x + $lane_pin_pitch}]
}

set placed [llength [concat $lane_clock_port $west_bits $east_bits]]
set ports [llength [get_ports *]]
if {$placed != $ports} { stage_fault "$placed of $ports ports placed by the pin plan" }

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

scan_swap $lane_scan_enable $lane_scan_keep

report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
end_stage floorplan
