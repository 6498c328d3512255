# ===========================================================================
# pdn.tcl   Chip power grid, core ring and macro grids
# ===========================================================================

# Sourced by floorplan.tcl, whose core box, ring sizes and clock bands it
# reads.

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $core_ring_width -spacings $core_ring_space \
    -core_offsets $core_ring_offset -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

# TopMetal1 runs upright in the spine and channels, cut by the lanes, which
# use it for their own supply pins. Each VDD and VSS pair straddles a gap,
# and the pair at the core's centre holds the clock trunk in its gap.
set spine_strap_offset [expr {fmod($centre_x - $spine_strap_gap / 2.0 - $spine_strap_width - $core_x0, \
                                   $spine_strap_pitch)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $spine_strap_width \
    -spacing $spine_strap_gap -pitch $spine_strap_pitch -offset $spine_strap_offset \
    -extend_to_core_ring

# TopMetal2 carries the supply across the die, clear of the ring by more
# than the TM2.bR space.
set top_strap_offset [expr {$core_ring_offset + 3 * $tm2_space}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width \
    -spacing $top_strap_gap -pitch $top_strap_pitch -offset $top_strap_offset \
    -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Lane grid
# ---------------------------------------------------------------------------

# The lanes' supply pins lie on TopMetal1 and are joined from the TopMetal2
# straps above them.
define_pdn_grid -macro -name lane_grid -cells ^$lane_master\$ -grid_over_boundary
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Channel buffer grid
# ---------------------------------------------------------------------------

# The buffers' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Metal5
# straps cross them and meet the spine's TopMetal1.
define_pdn_grid -macro -name buffer_grid -cells ^$buffer_master\$ -grid_over_boundary
add_pdn_stripe -grid buffer_grid -layer Metal5 -width $buffer_strap_width \
    -spacing $buffer_strap_gap -pitch $buffer_strap_pitch -offset $buffer_strap_gap
add_pdn_connect -grid buffer_grid -layers {Metal4 Metal5}
add_pdn_connect -grid buffer_grid -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Grid checks
# ---------------------------------------------------------------------------

proc supply_boxes {layer_name} {
    set boxes {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                lappend boxes [list [$net getName] \
                    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    return $boxes
}

proc overlaps {box band} {
    lassign $box net x0 y0 x1 y1
    lassign $band bx0 by0 bx1 by1
    expr {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0}
}

foreach box [supply_boxes TopMetal1] {
    if {[overlaps $box $trunk_band]} {
        stage_fault "TopMetal1 strap $box lies in the trunk band $trunk_band"
    }
}
# Each branch band keeps one Metal5 track clear across its whole length.
# The rails' via landings cross it every spine strap, so the free height
# between them is measured.
foreach band $branch_bands side {south north} {
    lassign $band bx0 by0 bx1 by1
    set blocked {}
    foreach box [supply_boxes Metal5] {
        lassign $box net x0 y0 x1 y1
        if {![overlaps $box $band]} continue
        lappend blocked [list [expr {max($y0, $by0)}] [expr {min($y1, $by1)}]]
    }
    set free 0.0
    set low $by0
    foreach interval [lsort -real -index 0 $blocked] {
        lassign $interval y0 y1
        set free [expr {max($free, $y0 - $low)}]
        set low [expr {max($low, $y1)}]
    }
    set free [expr {max($free, $by1 - $low)}]
    figure branch_free_$side $free um
    if {$free < $branch_track} {
        stage_fault "Metal5 branch band $band keeps only $free um free of supply shapes"
    }
}

# TM2.bR: where either line is wider than 5 um and they run side by side
# for more than 50 um, they keep 5 um apart.
set tm2_lines [supply_boxes TopMetal2]
set tm2_checked 0
for {set i 0} {$i < [llength $tm2_lines]} {incr i} {
    lassign [lindex $tm2_lines $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $tm2_lines]} {incr j} {
        lassign [lindex $tm2_lines $j] net_b bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x <= 0 && $gap_y <= 0} continue
        if {$gap_y > 0 && $gap_x < 0} {
            set run [expr {-$gap_x}]
            set gap $gap_y
            set wide [expr {max($ay1 - $ay0, $by1 - $by0) > $tm2_wide}]
        } elseif {$gap_x > 0 && $gap_y < 0} {
            set run [expr {-$gap_y}]
            set gap $gap_x
            set wide [expr {max($ax1 - $ax0, $bx1 - $bx0) > $tm2_wide}]
        } else {
            continue
        }
        incr tm2_checked
        if {$wide && $run > $tm2_run && $gap < $tm2_space} {
            stage_fault [format "TM2.bR: %s and %s run %.1f um side by side %.2f um apart" \
                             [lindex $tm2_lines $i] [lindex $tm2_lines $j] $run $gap]
        }
    }
}
figure tm2_line_pairs $tm2_checked

# Supplies enter at the pads, so the grid has no terminals of its own.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals \
                    -error_file $report_dir/grid_$net.rpt} message]} {
        stage_fault "supply $net is not connected: $message"
    }
}

# Every supply pin of every instance is on its net.
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] ni {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} {
            stage_fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is on no net"
        }
    }
}
