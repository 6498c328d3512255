# ===========================================================================
# floorplan.tcl   Chip die, pad ring, lanes and channel buffers
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/chip/views.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports
file mkdir $report_dir

read_chip_views
read_chip_libraries
read_platform_rc
read_verilog $build_dir/synth.v
link_design $chip_top
read_constraints $chip_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Parts found by query
# ---------------------------------------------------------------------------

# Lanes and channel buffers carry their lane's number in the instance name
# (u_lane2, u_chan_buf2).
proc lane_number {inst} {
    if {![regexp {(?:lane|buf)([0-3])\M} [$inst getName] -> number]} {
        error "no lane number in instance [$inst getName]"
    }
    return $number
}

set lanes {}
foreach inst [instances_of $lane_master] { dict set lanes [lane_number $inst] $inst }
set buffers {}
foreach inst [instances_of $buffer_master] { dict set buffers [lane_number $inst] $inst }
if {[dict size $lanes] != 4 || [dict size $buffers] != 4} {
    error "4 lanes and 4 channel buffers expected, [dict size $lanes] and [dict size $buffers] found"
}

set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Standard cells of the top alone, without pads, macros and lanes
set top_cells 0
set top_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr top_cells
    set top_cell_area [expr {$top_cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
figure top_cells     $top_cells
figure top_cell_area $top_cell_area um2

# ---------------------------------------------------------------------------
# Part sizes
# ---------------------------------------------------------------------------

proc master_size {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "no cell $name in the views" }
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

lassign [master_size $lane_master]    lane_width lane_height
lassign [master_size $buffer_master]  sram_width sram_height
lassign [master_size sg13g2_IOPadIn]  pad_width  pad_depth
lassign [master_size $corner_master]  corner_size
lassign [master_size $bondpad_master] bondpad_size

figure lane_width  $lane_width  um
figure lane_height $lane_height um
figure sram_width  $sram_width  um
figure sram_height $sram_height um
figure pad_width   $pad_width   um
figure pad_depth   $pad_depth   um

# The lane's signal pins must lie on its north edge, so that lanes 2 and 3
# in R0 and the mirrored lanes 0 and 1 all face the spine.
set lowest_pin $lane_height
foreach pin [[$db findMaster $lane_master] getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set lowest_pin [expr {min($lowest_pin, [microns [[$pin getBBox] yMin]])}]
}
if {$lowest_pin < $lane_height - 10.0} {
    error "lane signal pins reach down to $lowest_pin um, not only the north edge"
}

# ---------------------------------------------------------------------------
# Die and core size
# ---------------------------------------------------------------------------

proc snap_up   {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Pad rows start beyond the seal ring, bond pads and corner cells. The core
# keeps room inside the pads for their connections and the core ring.
set ring_offset   [expr {$seal_ring_space + $bondpad_size}]
set pad_row_start [expr {$ring_offset + $corner_size}]
set core_margin   [expr {$ring_offset + $pad_depth + $pad_clearance + $core_ring_offset \
                         + 2 * $core_ring_width + $core_ring_space}]
figure ring_offset $ring_offset um
figure core_margin $core_margin um

# Pads on a side with an anchor sit at one pitch on both sides of it, so the
# longer of the two arms sets the side's length.
proc pads_beside_anchor {side} {
    set names [dict get $::pad_order $side]
    if {![dict exists $::pad_anchor $side]} {
        set half [expr {([llength $names] - 1) / 2.0}]
        return [list $half $half]
    }
    set index [lsearch -exact $names [dict get $::pad_anchor $side]]
    list $index [expr {[llength $names] - 1 - $index}]
}

proc side_need {side} {
    lassign [pads_beside_anchor $side] before after
    expr {2 * max($before, $after) * ($::pad_width + $::pad_gap_min) + $::pad_width + 2 * $::pad_gap_min}
}

foreach side {west east south north} {
    figure pads_$side [llength [dict get $pad_order $side]]
}

set core_width_need  [expr {2 * $lane_width + $channel_width}]
set spine_need       [expr {2 * $sram_height + $strip_height + 2 * $lane_clearance}]
set core_height_need [expr {2 * $lane_height + $spine_need}]

set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]

set die_width_core  [expr {2 * $core_x0 + [snap_up $core_width_need  $site_width]}]
set die_height_core [expr {2 * $core_y0 + [snap_up $core_height_need $row_height]}]
set die_width_pads  [expr {2 * $pad_row_start + max([side_need north], [side_need south])}]
set die_height_pads [expr {2 * $pad_row_start + max([side_need west], [side_need east])}]

set die_width  [snap_up [expr {max($die_width_core,  $die_width_pads)}]  1.0]
set die_height [snap_up [expr {max($die_height_core, $die_height_pads)}] 1.0]
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width  - 2 * $core_x0}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - 2 * $core_y0}] $row_height]}]

figure core_width_need  $core_width_need  um
figure core_height_need $core_height_need um
figure die_width_core   $die_width_core   um
figure die_height_core  $die_height_core  um
figure die_width_pads   $die_width_pads   um
figure die_height_pads  $die_height_pads  um
figure die_width        $die_width        um
figure die_height       $die_height       um
figure core_width       [expr {$core_x1 - $core_x0}] um
figure core_height      [expr {$core_y1 - $core_y0}] um

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------------------

set supply_pads {}
dict for {kind master} $supply_masters { dict set supply_pads $kind [instances_of $master] }

# The pads' supply pins join the chip's nets before abutment joins the ring.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width 1            -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

foreach side {west east south north} {
    set length [expr {($side in {west east} ? $die_height : $die_width) - 2 * $pad_row_start}]
    lassign [pads_beside_anchor $side] before after
    set arm [expr {max($before, $after)}]
    set pitch [snap_down [expr {($length / 2.0 - $pad_width / 2.0 - $pad_gap_min) / $arm}] 1.0]
    set middle [expr {$pad_row_start + $length / 2.0}]
    # The main clock's pad lies under the channel between lanes 2 and 3.
    if {$side eq "south"} { set middle $centre_x }
    # Pad rows are made of sites 1 um wide, so pads start on whole microns.
    figure pad_pitch_$side $pitch um

    set index 0
    foreach entry [dict get $pad_order $side] {
        if {[dict exists $supply_pads $entry]} {
            # A supply pad named for this side comes first.
            set free [lmap inst [dict get $supply_pads $entry] { $inst getName }]
            if {![llength $free]} { error "too few $entry pads for the $side side" }
            set name [lsearch -glob -inline $free *$side*]
            if {$name eq ""} { set name [lindex $free 0] }
            dict set supply_pads $entry [lmap other $free {
                if {$other eq $name} continue
                $block findInst $other
            }]
        } else {
            set name [[pad_of_port $entry] getName]
        }
        set start [expr {round($middle + ($index - $before) * $pitch - $pad_width / 2.0)}]
        place_pad -row IO_[string toupper $side] -location $start $name
        incr index
    }
}
dict for {kind free} $supply_pads {
    if {[llength $free]} { error "[llength $free] $kind pads have no place in the ring" }
}

place_corners $corner_master

# Fillers join every pair of pads, since some supply pads break the kit's
# rules where they abut another pad.
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pad_cells [$inst getName] }
}
place_bondpad -bond $bondpad_master $pad_cells -offset [list 5.0 [expr {-$bondpad_size}]]

# The RTL holds a bond pad beside each pad cell, so that the netlists keep
# the same instances. Each takes the place and the net that the ring gave
# its pad's new bond pad, which is then removed. A supply pad's bond pad
# thereby moves from the tie cell that synthesis gave its constant to the
# supply net, and a tie cell left with no load goes.
set moved 0
set ties 0
foreach pad $pad_cells {
    set placed [$block findInst "IO_BOND_$pad"]
    set own [$block findInst [regsub {u_cell$} $pad u_bond]]
    if {$placed eq "NULL" || $own eq "NULL"} { error "no bond pad of $pad in the ring or the netlist" }
    set net [[$placed findITerm pad] getNet]
    set pin [$own findITerm pad]
    set old [$pin getNet]
    if {$net eq "NULL"} { error "the ring's bond pad of $pad is on no net" }
    if {$old ne $net} {
        $pin disconnect
        $pin connect $net
        if {$old ne "NULL"} {
            set left [$old getITerms]
            if {[llength $left] == 1 && [string match sg13g2_tie* [[[[lindex $left 0] getInst] getMaster] getName]]} {
                odb::dbInst_destroy [[lindex $left 0] getInst]
                odb::dbNet_destroy $old
                incr ties
            }
        }
    }
    $own setOrient [$placed getOrient]
    $own setLocation {*}[$placed getLocation]
    $own setPlacementStatus FIRM
    odb::dbInst_destroy $placed
    incr moved
}
figure bond_pads $moved
figure bond_pad_ties_removed $ties

# Each signal pin is one shape on its pad's pad pin, on TopMetal1, the
# highest layer that signals may use. The supply pins stay on their bond
# pads on TopMetal2.
set pin_layer [[$db getTech] findLayer TopMetal1]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach bpin [$port getBPins] { odb::dbBPin_destroy $bpin }
    set pad_pin [[pad_of_port [$port getName]] findITerm pad]
    foreach {layer box} [concat {*}[$pad_pin getGeometries]] {
        if {[$layer getName] ne "TopMetal1"} continue
        set bpin [odb::dbBPin_create $port]
        odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
    if {![llength [$port getBPins]]} { error "pad of [$port getName] has no TopMetal1 pin" }
}

remove_io_rows

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------

set west_x  [expr {$centre_x - $channel_width / 2.0 - $lane_width}]
set east_x  [expr {$centre_x + $channel_width / 2.0}]
set south_y $core_y0
set north_y [expr {$core_y1 - $lane_height}]

# Lanes 0 and 1 are mirrored about the x axis, so that every lane has its
# pins on the spine edge.
set lane_places [dict create \
    0 [list $east_x $north_y MX] \
    1 [list $west_x $north_y MX] \
    2 [list $west_x $south_y R0] \
    3 [list $east_x $south_y R0]]

foreach number {0 1 2 3} {
    lassign [dict get $lane_places $number] x y orientation
    set x [snap_down $x 0.005]
    set y [snap_down $y 0.005]
    place_macro -macro_name [[dict get $lanes $number] getName] -location [list $x $y] \
        -orientation $orientation -exact
    figure lane${number}_x $x um
    figure lane${number}_y $y um
}

# ---------------------------------------------------------------------------
# Spine and channel buffers
# ---------------------------------------------------------------------------

set spine_y0     [expr {$south_y + $lane_height}]
set spine_y1     $north_y
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set spine_height [expr {$spine_y1 - $spine_y0}]
set lane_gap     [expr {($spine_height - $strip_height) / 2.0 - $sram_height}]
if {$lane_gap < $lane_clearance} {
    error "the spine of $spine_height um leaves $lane_gap um beside the lanes"
}
figure spine_height $spine_height um
figure lane_gap     $lane_gap     um

# Each column lies under the centres of its two lanes. The upper buffer
# keeps its pins on its south edge and the lower one is mirrored, so that
# both face the strip of their registers.
set west_column [expr {$west_x + $lane_width / 2.0 - $sram_width / 2.0}]
set east_column [expr {$east_x + $lane_width / 2.0 - $sram_width / 2.0}]
set upper_y     [expr {$spine_middle + $strip_height / 2.0}]
set lower_y     [expr {$spine_middle - $strip_height / 2.0 - $sram_height}]

set buffer_places [dict create \
    0 [list $east_column $upper_y R0] \
    1 [list $west_column $upper_y R0] \
    2 [list $west_column $lower_y MX] \
    3 [list $east_column $lower_y MX]]

foreach number {0 1 2 3} {
    lassign [dict get $buffer_places $number] x y orientation
    place_macro -macro_name [[dict get $buffers $number] getName] \
        -location [list [snap_down $x 0.005] [snap_down $y 0.005]] -orientation $orientation -exact
}

figure host_region_width   [expr {$west_column - $core_x0}] um
figure root_region_width   [expr {$east_column - $west_column - $sram_width}] um
figure output_region_width [expr {$core_x1 - $east_column - $sram_width}] um

foreach inst [concat [dict values $lanes] [dict values $buffers]] {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Rows and blockages
# ---------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channels between lanes hold only the clock trunk and repeaters.
set channel_x0 [expr {$centre_x - $channel_width / 2.0}]
set channel_x1 [expr {$centre_x + $channel_width / 2.0}]
create_blockage -soft -region [list $channel_x0 $core_y0 $channel_x1 $spine_y0]
create_blockage -soft -region [list $channel_x0 $spine_y1 $channel_x1 $core_y1]

# Clock bands kept free of straps: the trunk on TopMetal1 up the southern
# channel to the root, and one Metal5 branch band beside each lane row.
set trunk_band [list [expr {$centre_x - $trunk_width / 2.0}] $core_y0 \
                     [expr {$centre_x + $trunk_width / 2.0}] [expr {$spine_y1 - $branch_height}]]
set branch_bands [list \
    [list $west_column [expr {$spine_y0 + $branch_height / 2.0}] \
          [expr {$east_column + $sram_width}] [expr {$spine_y0 + 1.5 * $branch_height}]] \
    [list $west_column [expr {$spine_y1 - 1.5 * $branch_height}] \
          [expr {$east_column + $sram_width}] [expr {$spine_y1 - $branch_height / 2.0}]]]

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source flow/chip/pdn.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

check_setup -verbose > $report_dir/floorplan_check_setup.rpt
write_figures $report_dir/floorplan_figures.rpt
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
end_stage floorplan
