# ===========================================================================
# place.tcl   Chip spine placement, scan segments and slow-corner timing
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl
source flow/common/spares.tcl
source flow/chip/views.tcl
source flow/chip/scan.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports

read_chip_views
read_db $build_dir/floorplan.odb
read_chip_libraries
read_platform_rc
read_constraints $chip_func_sdc
set_dont_use [get_lib_cells -quiet $dont_use_cells]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Spine from the placed lanes
# ---------------------------------------------------------------------------

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

set lane_boxes {}
foreach inst [instances_of $lane_master] {
    dict set lane_boxes [$inst getName] [box_microns [$inst getBBox]]
}
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set spine_y0     [lindex [dict get $lane_boxes u_lane2] 3]
set spine_y1     [lindex [dict get $lane_boxes u_lane1] 1]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set centre_x     [expr {([lindex [dict get $lane_boxes u_lane2] 2] + [lindex [dict get $lane_boxes u_lane3] 0]) / 2.0}]

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------

# Each tied pin gets its own tie cell beside it, in place of a few ties
# whose nets would cross the spine.
foreach {cell pin} [list $tie_low_cell L_LO $tie_high_cell L_HI] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 1.0 $library/$cell/$pin
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

chip_scan_swap $scan_enable

# ---------------------------------------------------------------------------
# Cells placed by plan
# ---------------------------------------------------------------------------

proc plan_region {name box members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    figure ${name}_cells [llength $members]
}

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    $driver getInst
}

# The lane gates and the registers of their enables sit together at the
# spine's centre, the root of the trunk, since an enable launched late in
# the lanes' window is captured there one period later.
set root_cells {}
foreach gate [instances_of sg13g2_slgcp_1] {
    lappend root_cells $gate
    set enable [driver_of [$gate findITerm GATE]]
    if {$enable eq "NULL" || ![scan::is_scan_flop $enable]} {
        error "lane gate [$gate getName] has no enable register"
    }
    lappend root_cells $enable
}

# The cells that rst_dsm_n reaches straight from its pad, the lanes' reset
# selects and the top's reset synchroniser, join them. In shift mode the
# pad drives every lane's reset tree through its select, and the lane keeps
# only 8 ns less the top's share for its own tree, so the pad's net runs
# to one place and each select's net leaves the root like a lane branch.
foreach iterm [[core_net_of_port rst_dsm_n] getITerms] {
    if {[$iterm isInputSignal]} { lappend root_cells [$iterm getInst] }
}
set root_cells [lsort -unique $root_cells]
set half [expr {$root_cell_spread / 2.0}]
plan_region root_cells [list [expr {$centre_x - $half}] [expr {$spine_middle - $half}] \
                             [expr {$centre_x + $half}] [expr {$spine_middle + $half}]] $root_cells

# Host input registers sit at the west end of the spine, in the rows nearest
# the host pads and the clk_host pad, whose branch to them must stay short
# for hold against the 1.5 ns minimum input delay.
set host_registers {}
foreach port [$block getBTerms] {
    if {![string match host_* [$port getName]]} continue
    foreach iterm [[core_net_of_port [$port getName]] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [scan::is_scan_flop $inst]} { lappend host_registers $inst }
    }
}
plan_region host_registers [list $core_x0 [expr {$spine_y0 + $macro_halo}] \
                                 [expr {$core_x0 + $host_register_depth}] [expr {$spine_y1 - $macro_halo}]] \
    [lsort -unique $host_registers]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups go in fixed ahead of placement over the spine, clear of the channel
# buffers and their halo, and repair and scan leave them alone. They also
# keep a group's length and a row away from the root region, where the
# trunk script later places its cells by rule without legalising them.
set spare_masters [spares::group_masters $spare_cells $tie_low_cell $tie_high_cell]
set spare_width   [spares::group_width $spare_masters]
set keepouts {}
foreach inst [instances_of $buffer_master] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
foreach region [$block getRegions] {
    if {[$region getName] ne "root_cells"} continue
    foreach box [$region getBoundaries] {
        lassign [box_microns $box] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $spare_width}] [expr {$y0 - $row_height}] \
                               [expr {$x1 + $spare_width}] [expr {$y1 + $row_height}]]
    }
}
set spare_points [spares::grid [list $core_x0 $spine_y0 $core_x1 $spine_y1] $spare_pitch $spare_width \
                      $row_height $keepouts]
set index 0
foreach point $spare_points {
    spares::insert_group $index {*}$point $spare_masters ""
    incr index
}
connect_supplies
figure spare_groups [llength $spare_points]
figure spare_cells  [expr {[llength $spare_points] * [llength $spare_masters]}]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Spare clocks
# ---------------------------------------------------------------------------

# Each spare flip-flop joins the clock root of most of the registers placed
# nearest to its group, ahead of any buffer, so that the tree takes it in.
set registers {}
foreach inst [$block getInsts] {
    if {![scan::is_scan_flop $inst]} continue
    set root [scan::clock_root [[$inst findITerm CLK] getNet]]
    lappend registers [list {*}[scan::centre $inst] $root]
}
set spare_domains [dict create]
dict for {group insts} [spares::instances] {
    foreach inst $insts {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        lassign [scan::centre $inst] x y
        set nearest [lsort -real -index 0 [lmap register $registers {
            lassign $register rx ry root
            list [expr {hypot($rx - $x, $ry - $y)}] $root
        }]]
        set votes [dict create]
        foreach entry [lrange $nearest 0 [expr {$spare_neighbours - 1}]] { dict incr votes [lindex $entry 1] }
        set root [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set slash [string last / $root]
        if {$slash < 0} {
            set root_net [[$block findBTerm $root] getNet]
        } else {
            set root_inst [$block findInst [string range $root 0 [expr {$slash - 1}]]]
            set root_net [[$root_inst findITerm [string range $root [expr {$slash + 1}] end]] getNet]
        }
        $clock connect $root_net
        dict incr spare_domains $root
    }
}
dict for {root count} $spare_domains { figure "spare_flops $root" $count }

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

chip_scan_stitch $scan_chains $build_dir/scan_chains.txt
connect_supplies

# ---------------------------------------------------------------------------
# Repair and legalisation
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
connect_supplies

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------

# The lanes are timed by their Liberty view alone, so paths inside them are
# not in these reports.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold.rpt
report_checks -path_delay max -format end -group_path_count 100 > $report_dir/place_endpoints.rpt
report_check_types -violators > $report_dir/place_violators.rpt
foreach lane {0 1 2 3} {
    report_checks -path_delay min_max -to [get_ports tx${lane}_data*] -group_path_count 2 -endpoint_path_count 1 \
        > $report_dir/place_tx$lane.rpt
}

figure setup_slack [worst_slack -max] ns
figure setup_tns   [total_negative_slack -max] ns
figure hold_slack  [worst_slack -min] ns
figure hold_tns    [total_negative_slack -min] ns

set placed_cells 0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr placed_cells
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
figure placed_cells $placed_cells
figure placed_area  $placed_area um2

# ---------------------------------------------------------------------------
# Stage checks
# ---------------------------------------------------------------------------

# An unconstrained endpoint fails the stage. The forwarded clocks' own pins
# are clock sources, not endpoints, and the reset pins carry a bound rather
# than an input delay, as asynchronous inputs do.
check_setup -verbose > $report_dir/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/place_unconstrained.rpt
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_pins [get_full_name $source] }
}
set unconstrained 0
set file [open $report_dir/place_unconstrained.rpt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    if {$endpoint in $clock_pins} continue
    stage_fault "unconstrained endpoint $endpoint"
    incr unconstrained
}
close $file
figure unconstrained_endpoints $unconstrained
check_legal_placement $report_dir/place_check_placement.rpt

# Macros lie inside the core, on the manufacturing grid, and apart.
set grid [[$db getTech] getManufacturingGrid]
set macros [concat [instances_of $lane_master] [instances_of $buffer_master]]
foreach inst $macros {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        stage_fault "macro [$inst getName] reaches outside the core"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        stage_fault "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        stage_fault "macro [$inst getName] is not fixed"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        lassign [box_microns [$first getBBox]] ax0 ay0 ax1 ay1
        lassign [box_microns [$second getBBox]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            stage_fault "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies enter at the pads, so the grid has no terminals of its own.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals \
                    -error_file $report_dir/grid_$net.rpt} message]} {
        stage_fault "supply $net is not connected: $message"
    }
}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            stage_fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is on no net"
        }
    }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_figures $report_dir/place_figures.rpt
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
end_stage place
