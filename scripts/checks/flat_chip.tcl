# =============================================================================
# flat_chip.tcl   Flat chip and its lanes at one corner and mode
# =============================================================================

# -----------------------------------------------------------------------------
# Session settings
# -----------------------------------------------------------------------------

set corner        $::env(CHECK_CORNER)
set mode          $::env(CHECK_MODE)
set chip_top      hawksbill_chip
set lane_module   dsm_lane
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_names    {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set gate_cells    {sg13g2_slgcp_1 sg13g2_lgcp_1}

# The SRAMs have no -40 C view, so their -55 C view stands in at the fast
# corner.
set corner_views [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} \
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}]
set mode_sdc [dict create func $::env(CHECK_FUNC_SDC) shift $::env(CHECK_SHIFT_SDC)]

if {![dict exists $corner_views $corner]} { error "unknown corner $corner" }
if {![dict exists $mode_sdc $mode]} { error "unknown mode $mode" }

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# Judged and reported figures
proc check {key value relation limit unit where} {
    puts [format "check %-28s %10.3f %s %8.3f %-3s %s/%s %s" \
        $key $value $relation $limit $unit $::corner $::mode $where]
}

proc info_figure {key value unit where} {
    puts [format "info  %-28s %10.3f %-3s %s/%s %s" $key $value $unit $::corner $::mode $where]
}

proc need_file {path what} {
    if {![file readable $path]} { error "$what not found: $path" }
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

lassign [dict get $corner_views $corner] cell_view sram_view io_view
set libraries [list $kit_dir/sg13g2_stdcell/lib/$cell_view.lib $kit_dir/sg13g2_io/lib/$io_view.lib]
foreach name $sram_names { lappend libraries $kit_dir/sg13g2_sram/lib/${name}_$sram_view.lib }
foreach library $libraries {
    need_file $library "library"
    read_liberty $library
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

set chip_netlist $::env(CHECK_CHIP_NETLIST)
set lane_netlist $::env(CHECK_LANE_NETLIST)
set chip_spef    [string map [list \{corner\} $corner] $::env(CHECK_CHIP_SPEF)]
set lane_spef    [string map [list \{corner\} $corner] $::env(CHECK_LANE_SPEF)]
foreach {path what} [list $chip_netlist "chip netlist" $lane_netlist "lane netlist" \
                          $chip_spef "chip parasitics" $lane_spef "lane parasitics"] {
    need_file $path $what
}

read_verilog $lane_netlist
read_verilog $chip_netlist
link_design -hier $chip_top

set lanes [lsort [lmap cell [get_cells -filter "ref_name == $lane_module" *] { get_full_name $cell }]]
if {[llength $lanes] != 4} { error "4 lanes expected in $chip_netlist, found [llength $lanes]" }

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# Both levels have their trees, so clocks are propagated.
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_propagated_clock [all_clocks]

read_spef $chip_spef
foreach lane $lanes { read_spef -path $lane $lane_spef }
puts "flat_chip: $corner $mode, [llength $lanes] lanes, parasitics $chip_spef and $lane_spef"

# Every driven net with a load must have parasitics. Chip pins, which join
# their pads by abutment, and tie cells are left out.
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

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------

proc pin_instance {pin} { get_cells -of_objects $pin }

proc is_gate_pin {pin} {
    expr {[get_property [pin_instance $pin] ref_name] in $::gate_cells}
}

# Register and SRAM clock pins that a clock reaches. Clock gates belong to
# the tree. The clock is looked up at each pin, because the register query
# also follows the clock through a mux that case analysis has closed.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[is_gate_pin $pin]} continue
        if {$clock ni [lmap arriving [get_property $pin clocks] { get_name $arriving }]} continue
        lappend sinks $pin
    }
    if {![llength $sinks]} { error "clock $clock reaches no register" }
    return $sinks
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

# Clock gate behind a clock pin
proc feeding_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { error "no single driver on the clock net of [get_full_name $pin]" }
        set cell [pin_instance $driver]
        if {[get_property $cell ref_name] in $::gate_cells} { return $cell }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} { error "[get_full_name $cell] on the clock path of [get_full_name $pin] is no buffer" }
        set net [get_nets -of_objects $inputs]
    }
    error "no clock gate within 16 cells of [get_full_name $pin]"
}
