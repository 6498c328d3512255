# ===========================================================================
# lane_views.tcl   Placeholder lane abstract and black box
# ===========================================================================

# Until the lane's own views exist, the chip is laid out against the
# lane's outline, pins and supply pins as its latest database has them, and
# timed against a model of the placed lane, or against its pins alone
# before the lane is placed.
source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl

set lane_db   $::env(CHIP_LANE_DB)
set out_dir   $chip_build_dir/lane
file mkdir $out_dir

read_db $lane_db
set block [ord::get_db_block]
if {[$block getName] ne $lane_master} { error "$lane_db holds [$block getName], not $lane_master" }

# ---------------------------------------------------------------------------
# Timing model with a clock tree latency
# ---------------------------------------------------------------------------

# The stages from the clock tree on read a model of one corner whose clock
# pin has the planned insertion of the lane's own tree, so that the lane's
# registers sit in their window behind the lane's clock port. One corner is
# loaded in each session, since the fast model would otherwise take the slow
# clock-to-output.
if {[info exists ::env(CHIP_LANE_CORNER)]} {
    set corner $::env(CHIP_LANE_CORNER)
    if {![string match *place.odb $lane_db]} { error "a timing model needs the placed lane, not $lane_db" }
    read_corners $corner
    read_platform_rc
    read_sdc constraints/lane_func.sdc
    set latency [dict get $lane_tree_latency $corner]
    set_clock_latency $latency [get_clocks clk_dsm]
    # The placed lane has no tree yet, so its clock port would load the
    # trunk with every register's clock pin. A buffer stands in for the
    # root of the lane's tree.
    insert_buffer -buffer_cell $trunk_cell -net [get_nets -of_objects [get_ports clk_dsm]] \
        -buffer_name clk_dsm_port -net_name clk_dsm_port
    estimate_parasitics -placement
    write_timing_model -library_name ${lane_master}_${corner}_tree -cell_name $lane_master \
        $out_dir/${lane_master}_${corner}_tree.lib
    puts "lane views: $corner model with a placeholder tree latency of $latency ns from $lane_db"
    exit
}

write_abstract_lef $out_dir/$lane_master.lef

# ---------------------------------------------------------------------------
# Timing model of the placed lane
# ---------------------------------------------------------------------------

# Ideal clocks and placement parasitics, so the figures through a lane are
# estimates.
if {[string match *place.odb $lane_db]} {
    read_corners slow
    read_platform_rc
    read_sdc constraints/lane_func.sdc
    estimate_parasitics -placement
    write_timing_model -library_name ${lane_master}_slow -cell_name $lane_master $out_dir/${lane_master}_slow.lib
    puts "lane views: $lane_master.lef and a timing model from $lane_db"
    exit
}

# ---------------------------------------------------------------------------
# Pins-only Liberty
# ---------------------------------------------------------------------------

# The placeholder cell has the lane's pins and area but no arcs, so that
# synthesis and the layout steps take the lane as a box. Buses are grouped
# back by name.
set widths {}
set directions {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set width 0
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} { set width [expr {$bit + 1}] }
    if {[dict exists $widths $name]} { set width [expr {max($width, [dict get $widths $name])}] }
    dict set widths $name $width
    dict set directions $name [string tolower [$port getIoType]]
}

set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

set lib [open $out_dir/${lane_master}_slow.lib w]
puts $lib "library ($lane_master\_slow) \{"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ns\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1uA\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  leakage_power_unit : \"1nW\";"
puts $lib "  capacitive_load_unit (1, pf);"
puts $lib "  nom_process : 1;"
puts $lib "  nom_voltage : 1.08;"
puts $lib "  nom_temperature : 125;"
foreach width [lsort -integer -unique [dict values $widths]] {
    if {!$width} continue
    puts $lib "  type (bus_$width) \{"
    puts $lib "    base_type : array;"
    puts $lib "    data_type : bit;"
    puts $lib "    bit_width : $width;"
    puts $lib "    bit_from : [expr {$width - 1}];"
    puts $lib "    bit_to : 0;"
    puts $lib "    downto : true;"
    puts $lib "  \}"
}
puts $lib "  cell ($lane_master) \{"
puts $lib "    area : [format %.3f $area];"
puts $lib "    dont_touch : true;"
puts $lib "    dont_use : true;"
foreach name [lsort [dict keys $widths]] {
    set width [dict get $widths $name]
    set direction [dict get $directions $name]
    if {$width} {
        puts $lib "    bus ($name) \{"
        puts $lib "      bus_type : bus_$width;"
    } else {
        puts $lib "    pin ($name) \{"
    }
    puts $lib "      direction : $direction;"
    if {$direction eq "input"} { puts $lib "      capacitance : 0.005;" }
    if {$name eq "clk_dsm"} { puts $lib "      clock : true;" }
    puts $lib "    \}"
}
puts $lib "  \}"
puts $lib "\}"
close $lib

puts "lane views: $lane_master.lef and pins alone from $lane_db, [dict size $widths] ports"
