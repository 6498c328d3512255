# ===========================================================================
# trunk.tcl   clk_dsm trunk, lane gates and clk_host root
# ===========================================================================

# Sourced by cts.tcl on the placed design. Every cell of the trunk is placed
# here by rule, and the generic tree builder is left only the tap nets.

namespace eval trunk {
    variable taps {}
}

proc trunk::um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc trunk::centre {object} {
    set box [$object getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

# A cell is centred on the nearest site of the row nearest to y, in that
# row's orientation, and fixed.
proc trunk::place {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_distance 1e9
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x * $dbu - $width / 2 < [$box xMin] || $x * $dbu + $width / 2 > [$box xMax]} continue
        set distance [expr {abs([$box yCenter] - $y * $dbu)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "trunk: no row holds [$inst getName] at ($x, $y)" }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set left [expr {round(($x * $dbu - $width / 2.0 - [$box xMin]) / $site) * $site + [$box xMin]}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
}

# A new buffer takes the given loads from a net and drives them on a new
# clock net of its own name.
proc trunk::buffer {master name from_net loads x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "trunk: no cell $master" }
    set inst [odb::dbInst_create $block $cell ${name}_buf]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$inst findITerm A] connect $from_net
    [$inst findITerm X] connect $net
    place $inst $x $y
    return $inst
}

proc trunk::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# The lane number of a lane instance (u_lane2).
proc trunk::lane_number {inst} {
    if {![regexp {lane([0-3])$} [$inst getName] -> number]} {
        error "trunk: no lane number in [$inst getName]"
    }
    return $number
}

# ---------------------------------------------------------------------------
# Spine and root
# ---------------------------------------------------------------------------

set trunk_lanes {}
foreach inst [instances_of $lane_master] { dict set trunk_lanes [trunk::lane_number $inst] $inst }
set lane2_box [[dict get $trunk_lanes 2] getBBox]
set lane3_box [[dict get $trunk_lanes 3] getBBox]
set lane1_box [[dict get $trunk_lanes 1] getBBox]
set spine_y0  [trunk::um [$lane2_box yMax]]
set spine_y1  [trunk::um [$lane1_box yMin]]
set root_x    [expr {([trunk::um [$lane2_box xMax]] + [trunk::um [$lane3_box xMin]]) / 2.0}]
set root_y    [expr {($spine_y0 + $spine_y1) / 2.0}]
set core_x0   [trunk::um [[$block getCoreArea] xMin]]
set core_y0   [trunk::um [[$block getCoreArea] yMin]]
figure root_x $root_x um
figure root_y $root_y um

# Rows are counted from the root's row, north positive.
proc trunk::row {count} { expr {$::root_y + $count * $::row_height} }

# ---------------------------------------------------------------------------
# Trunk up the channel
# ---------------------------------------------------------------------------

set dsm_pad_net [core_net_of_port clk_dsm]
set dsm_sinks   [trunk::loads $dsm_pad_net]

# The pad buffer sits in the first row of the channel above the clk_dsm pad,
# so that the pad drives no more than its own wire and a light input (see
# pad_buffer_cell in the settings). The trunk buffer in the next row drives
# the TopMetal1 run to the root buffer at the spine's centre.
set pad_buffer   [trunk::buffer $pad_buffer_cell clk_dsm_pad $dsm_pad_net $dsm_sinks \
                      $root_x [expr {$core_y0 + 0.5 * $row_height}]]
set pad_net      [[$pad_buffer findITerm X] getNet]
set trunk_buffer [trunk::buffer $trunk_cell clk_dsm_trunk $pad_net $dsm_sinks \
                      $root_x [expr {$core_y0 + 1.5 * $row_height}]]
set trunk_net    [[$trunk_buffer findITerm X] getNet]
set root_buffer  [trunk::buffer $trunk_cell clk_dsm_root $trunk_net $dsm_sinks $root_x $root_y]
set root_net     [[$root_buffer findITerm X] getNet]

# ---------------------------------------------------------------------------
# Lane gates and branches
# ---------------------------------------------------------------------------

# Each gate sits two rows from the root towards its lane's row, with its
# branch buffer outside it and its enable register in the next row out.
set lane_gates {}
foreach gate [instances_of $lane_gate_cell] {
    set branch_net [[$gate findITerm GCLK] getNet]
    set port ""
    foreach iterm [$branch_net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $lane_master} { set port $iterm }
    }
    if {$port eq ""} { error "lane gate [$gate getName] drives no lane" }
    set number [trunk::lane_number [$port getInst]]
    if {[dict exists $lane_gates $number]} { error "two gates drive lane $number" }
    set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
    if {$enable eq "NULL"} { error "lane gate [$gate getName] has no enable register" }
    dict set lane_gates $number [list $gate [$enable getInst] $port]
}
if {[dict size $lane_gates] != 4} { error "4 lane gates expected, [dict size $lane_gates] found" }

foreach number {0 1 2 3} {
    lassign [dict get $lane_gates $number] gate enable port
    set side  [expr {$number in {0 3} ? 1 : -1}]
    set north [expr {$number in {0 1} ? 1 : -1}]
    trunk::place $gate   [expr {$root_x + $side * $gate_offset}]   [trunk::row [expr {2 * $north}]]
    trunk::place $enable [expr {$root_x + $side * $enable_offset}] [trunk::row [expr {3 * $north}]]
    trunk::buffer $branch_cell clk_dsm_branch$number [[$gate findITerm GCLK] getNet] [list $port] \
        [expr {$root_x + $side * $branch_offset}] [trunk::row [expr {2 * $north}]]
}

# ---------------------------------------------------------------------------
# Test clock and delayed branch
# ---------------------------------------------------------------------------

# In test mode clk_host's mux passes clk_dsm, so its second input gets a
# buffer of its own at the root and runs along the spine to the west edge.
set host_pad_pin [[pad_of_port clk_host] findITerm p2c]
set host_mux ""
foreach iterm [[$host_pad_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} { set host_mux [$iterm getInst] }
}
if {$host_mux eq ""} { error "the clk_host pad drives no clock mux" }
lassign [trunk::centre $host_pad_pin] host_pad_x host_pad_y
trunk::place $host_mux [expr {$core_x0 + $host_mux_offset}] $host_pad_y

set test_loads {}
foreach iterm [trunk::loads $root_net] {
    if {[$iterm getInst] eq $host_mux} { lappend test_loads $iterm }
}
trunk::buffer $branch_cell clk_dsm_test $root_net $test_loads \
    [expr {$root_x - $tap_offset}] [trunk::row 0]

# The top's own registers and the channel buffers' read clocks hang from a
# delay chain at the root, so that they land in the lanes' window. cts.tcl
# sets the chain's length once the tree below it is built.
set top_sinks {}
foreach iterm [trunk::loads $root_net] {
    if {[[[$iterm getInst] getMaster] getName] eq $lane_gate_cell} continue
    if {[string match clk_dsm_* [[$iterm getInst] getName]]} continue
    lappend top_sinks $iterm
}
set top_buffer [trunk::buffer $branch_cell clk_dsm_top $root_net $top_sinks \
                    [expr {$root_x + $tap_offset}] [trunk::row 0]]
lappend trunk::taps clk_dsm_top
figure top_clock_sinks [llength $top_sinks]

# ---------------------------------------------------------------------------
# clk_host root
# ---------------------------------------------------------------------------

# The host input registers hang from a short branch of their own at the
# mux, beside the pads. The rest of the host domain gets a generic tree.
# Repair may have put buffers between a pad and its register.
proc trunk::registers_behind {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[registers_behind [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "D" && [scan::is_scan_flop $inst]} {
            lappend found $inst
        }
    }
    return $found
}

set host_net [[$host_mux findITerm X] getNet]
set host_inputs {}
foreach port [$block getBTerms] {
    if {![string match host_* [$port getName]]} continue
    foreach inst [trunk::registers_behind [core_net_of_port [$port getName]]] {
        lappend host_inputs [$inst findITerm CLK]
    }
}
set host_inputs [lsort -unique $host_inputs]
set host_rest {}
foreach iterm [trunk::loads $host_net] {
    if {$iterm ni $host_inputs} { lappend host_rest $iterm }
}
figure host_input_registers [llength $host_inputs]
figure host_clock_sinks     [llength $host_rest]

set host_x [expr {$core_x0 + $host_mux_offset}]
trunk::buffer $branch_cell clk_host_input $host_net $host_inputs $host_x [expr {$host_pad_y + $row_height}]
trunk::buffer $branch_cell clk_host_tree  $host_net $host_rest   $host_x [expr {$host_pad_y - $row_height}]
lappend trunk::taps clk_host_input clk_host_tree

# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------

# The trunk runs upright on TopMetal1 in the trunk band and across on
# Metal5 in the branch bands.
set trunk_layer_nets {}
foreach name {clk_dsm_trunk clk_dsm_root clk_dsm_test clk_dsm_branch0 clk_dsm_branch1
              clk_dsm_branch2 clk_dsm_branch3} {
    lappend trunk_layer_nets [get_nets $name]
}
set_net_routing -layers $trunk_layers $trunk_layer_nets

connect_supplies
