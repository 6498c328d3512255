# ===========================================================================
# idle_overlay.tcl   Release 1.4 chip wires over the lanes, lane frame
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

set chip_db      $::env(LANE_ECO_CHIP_DB)
set overlay_file $::env(LANE_ECO_OVERLAY)

read_db $chip_db
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Layers below the lane's supply layer
# ---------------------------------------------------------------------------

# The lane routes on Metal1 to Metal5, so chip shapes on those layers and on
# the cuts between them are the ones that a new lane shape can meet.
set tech [[ord::get_db] getTech]
set lane_layers {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name in $signal_layers || $name in {Via1 Via2 Via3 Via4}} { lappend lane_layers $name }
}

# ---------------------------------------------------------------------------
# Lane instances and their frames
# ---------------------------------------------------------------------------

# Two lanes are mirrored about the x axis. A point of the chip maps into the
# lane's frame by the inverse of each instance's placement.
# Each shape carries the lane pin that its net joins on that lane, if any,
# so that a lane wire of that pin's own net may meet it.
set lanes {}
set lane_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_top} continue
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { stage_fault "lane [$inst getName] has orientation $orient" }
    set box [$inst getBBox]
    lappend lanes [list [$inst getName] $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set lane_pins [$inst getName] [[$iterm getNet] getName] [[$iterm getMTerm] getName] }
    }
}
if {[llength $lanes] != 4} { stage_fault "[llength $lanes] lane instances in $chip_db" }

proc to_lane {lane xlo ylo xhi yhi} {
    lassign $lane name orient lx ly hx hy
    set xlo [expr {max($xlo, $lx)}]
    set xhi [expr {min($xhi, $hx)}]
    set ylo [expr {max($ylo, $ly)}]
    set yhi [expr {min($yhi, $hy)}]
    if {$orient eq "R0"} {
        return [list [expr {$xlo - $lx}] [expr {$ylo - $ly}] [expr {$xhi - $lx}] [expr {$yhi - $ly}]]
    }
    list [expr {$xlo - $lx}] [expr {$hy - $yhi}] [expr {$xhi - $lx}] [expr {$hy - $ylo}]
}

proc overlaps {lane xlo ylo xhi yhi} {
    lassign $lane name orient lx ly hx hy
    expr {$xlo < $hx && $xhi > $lx && $ylo < $hy && $yhi > $ly}
}

# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

set out [open $overlay_file w]
puts $out "# chip wires over the lane instances, lane frame, database units"
puts $out "# layer xlo ylo xhi yhi net lane pin"
set count 0

proc emit {layer xlo ylo xhi yhi net} {
    global lanes lane_layers lane_pins out count
    if {$layer ni $lane_layers} return
    foreach lane $lanes {
        if {![overlaps $lane $xlo $ylo $xhi $yhi]} continue
        set name [lindex $lane 0]
        set pin -
        if {[dict exists $lane_pins $name [$net getName]]} { set pin [dict get $lane_pins $name [$net getName]] }
        puts $out "$layer [join [to_lane $lane $xlo $ylo $xhi $yhi]] [$net getName] $name $pin"
        incr count
    }
}

proc emit_via {via x y net} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        emit [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net
    }
}

set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        set near 0
        foreach lane $lanes {
            if {[overlaps $lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set near 1 }
        }
        if {$near} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    emit_via $via $x $y $net
                } else {
                    emit [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lassign [$sbox getViaXY] x y
                emit_via $via $x $y $net
            } else {
                emit [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $net
            }
        }
    }
}
close $out
puts "overlay: $count chip shapes over [llength $lanes] lanes on [join $lane_layers {, }]"
end_stage idle_overlay
