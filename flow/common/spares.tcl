# ===========================================================================
# spares.tcl   Spare cell groups on a regular grid
# ===========================================================================

namespace eval spares {
    variable prefix spare
    variable tie_fanout 8
}

proc spares::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}

proc spares::um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Input pins of a spare cell, split by the level they are tied to. The
# flip-flop's clock is left for the clock tree and its reset is held
# inactive; every other input is tied low.
proc spares::tied_pins {master} {
    set low {}
    set high {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {$pin eq "CLK"} continue
        if {$pin eq "RESET_B"} { lappend high $pin } else { lappend low $pin }
    }
    list $low $high
}

# Cells of one group in their order along the row, the ties included. Each
# tie drives at most the kit's fanout limit.
proc spares::group_masters {cells tie_low tie_high} {
    variable tie_fanout
    set low 0
    set high 0
    foreach name $cells {
        lassign [tied_pins [master $name]] low_pins high_pins
        incr low [llength $low_pins]
        incr high [llength $high_pins]
    }
    set ties {}
    for {set count 0} {$count < ($high + $tie_fanout - 1) / $tie_fanout} {incr count} { lappend ties $tie_high }
    for {set count 0} {$count < ($low + $tie_fanout - 1) / $tie_fanout} {incr count} { lappend ties $tie_low }
    concat $ties $cells
}

proc spares::group_width {masters} {
    set width 0.0
    foreach name $masters { set width [expr {$width + [um [[master $name] getWidth]]}] }
    return $width
}

proc spares::group_area {masters} {
    set area 0.0
    foreach name $masters {
        set master [master $name]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc spares::overlaps {box other} {
    lassign $box ax0 ay0 ax1 ay1
    lassign $other bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Grid points over an area, one at the middle of each cell of a grid whose
# pitch is nearest the one asked for, one figure or x and y. A point goes
# where its group, one row high, would touch a keep-out.
proc spares::grid {area pitch width height keepouts} {
    lassign $area x0 y0 x1 y1
    lassign [concat $pitch $pitch] pitch_x pitch_y
    set columns [expr {max(1, int(round(($x1 - $x0) / $pitch_x)))}]
    set rows    [expr {max(1, int(round(($y1 - $y0) / $pitch_y)))}]
    set step_x  [expr {($x1 - $x0) / $columns}]
    set step_y  [expr {($y1 - $y0) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + ($column + 0.5) * $step_x}]
            set y [expr {$y0 + ($row + 0.5) * $step_y}]
            set box [list [expr {$x - $width / 2}] [expr {$y - $height}] [expr {$x + $width / 2}] [expr {$y + $height}]]
            set clear 1
            foreach keepout $keepouts {
                if {[overlaps $box $keepout]} { set clear 0 }
            }
            if {$clear} { lappend points [list $x $y] }
        }
    }
    return $points
}

# The row segment that holds a group of this width centred on a point,
# nearest to it, and the group's first site in it.
proc spares::row_at {x y width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    set best_distance 1e12
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set left [expr {round(($x - $width / 2.0) * $dbu - [$box xMin]) / $site * $site + [$box xMin]}]
        if {$left < [$box xMin] || $left + $width * $dbu > [$box xMax]} continue
        set distance [expr {abs([$box yCenter] - $y * $dbu)}]
        if {$distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no row holds a group at ($x, $y)" }
    return $best
}

# One group of spare cells abutted in one row, fixed, with its inputs tied
# and its outputs open. The flip-flop's clock pin joins the given clock net,
# or stays for the caller when none is given.
proc spares::insert_group {index x y masters clock_net} {
    variable prefix
    variable tie_fanout
    set block [ord::get_db_block]
    set name [format "%s_%02d" $prefix $index]
    lassign [row_at $x $y [group_width $masters]] row left
    set bottom [[$row getBBox] yMin]

    set cells {}
    set ties {low {} high {}}
    set position 0
    foreach master_name $masters {
        set master [master $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$position]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        set left [expr {$left + [$master getWidth]}]
        set level [expr {$master_name eq $::tie_high_cell ? "high" : ($master_name eq $::tie_low_cell ? "low" : "")}]
        if {$level ne ""} {
            set net [odb::dbNet_create $block ${name}_${level}_$position]
            [$inst findITerm [expr {$level eq "high" ? "L_HI" : "L_LO"}]] connect $net
            dict lappend ties $level [list $net 0]
        } else {
            lappend cells $inst
        }
        incr position
    }

    foreach inst $cells {
        lassign [tied_pins [$inst getMaster]] low_pins high_pins
        foreach level {low high} pins [list $low_pins $high_pins] {
            foreach pin $pins {
                set tie_list [dict get $ties $level]
                set slot [lsearch -index 1 -integer -not $tie_list $tie_fanout]
                if {$slot < 0} { error "spares: group $name has too few $level ties" }
                lassign [lindex $tie_list $slot] net loads
                [$inst findITerm $pin] connect $net
                dict set ties $level [lreplace $tie_list $slot $slot [list $net [expr {$loads + 1}]]]
            }
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            if {$clock_net ne ""} { $clock connect $clock_net }
        } else {
            $inst setDoNotTouch 1
        }
    }
    foreach tie [concat [dict get $ties low] [dict get $ties high]] {
        set net [lindex $tie 0]
        $net setDoNotTouch 1
        [[$net getFirstOutput] getInst] setDoNotTouch 1
    }
    return $name
}

# Every spare instance, by its group's name
proc spares::instances {} {
    variable prefix
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^(${prefix}_\\d+)_\\d+\$" [$inst getName] -> group]} { dict lappend groups $group $inst }
    }
    return $groups
}

# The flip-flops stay free of dont_touch until the tree is built, since
# the tree builder will not take a clock pin of a dont_touch cell.
proc spares::hold_flops {} {
    set count 0
    dict for {group insts} [instances] {
        foreach inst $insts {
            if {[$inst findITerm CLK] ne "NULL"} {
                $inst setDoNotTouch 1
                incr count
            }
        }
    }
    return $count
}
