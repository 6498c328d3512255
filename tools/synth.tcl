# ===========================================================================
# synth.tcl   Synthesis of one level to a slow-corner netlist
# ===========================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top          [setting SYNTH_TOP]
set sources      [setting SYNTH_FILES]
set liberty      [setting SYNTH_LIBS]
set tech_lef     [setting SYNTH_TECH_LEF]
set cell_lefs    [setting SYNTH_LEFS]
set sdc          [setting SYNTH_SDC]
set sdc_dir      [setting SYNTH_SDC_DIR /opt/signoff]
set out_dir      [setting SYNTH_OUT]
set report_dir   [setting SYNTH_REPORTS $out_dir/reports]
set threads      [setting SYNTH_THREADS 4]
set effort       [setting SYNTH_EFFORT medium]
set dont_use     [setting SYNTH_DONT_USE {sg13g2_IOPad* sg13g2_dfrbpq_* sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}]

file mkdir $out_dir $report_dir
set_thread_count $threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first Liberty file sets the units, so the standard cells come first and
# the macros last.
foreach lib $liberty { read_liberty $lib }
read_lef -tech $tech_lef
read_lef {*}$cell_lefs

# Pads are never logic, scan flops come only from the scan swap, and clock
# gates only from the clock_gate wrapper.
set_dont_use -quiet $dont_use

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers keep their names and polarity so that the sign-off RTL check and
# the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir $sdc_dir $sdc

synthesize -effort $effort -stages $out_dir/synth_stages

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_usage.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
report_check_types > $report_dir/synth_checks.rpt

# Cell classes by library cell name
set classes {macros 0 registers 0 latches 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0}
set areas $classes
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set lib_cell [get_lib_cells $master]
    set area [get_property $lib_cell area]
    switch -glob -- $master {
        RM_*           { set class macros }
        sg13g2_*df*    { set class registers }
        sg13g2_dl*     { set class latches }
        sg13g2_*lgcp*  { set class clock_gates }
        sg13g2_buf_*   { set class buffers }
        sg13g2_inv_*   { set class inverters }
        sg13g2_tie*    { set class ties }
        default        { set class logic }
    }
    dict incr classes $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
}

set report [open $report_dir/synth_cells.rpt w]
puts $report [format "%-12s %8s %14s" class cells area_um2]
set total_cells 0
set total_area 0.0
dict for {class count} $classes {
    set area [dict get $areas $class]
    puts $report [format "%-12s %8d %14.1f" $class $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-12s %8d %14.1f" total $total_cells $total_area]
puts $report [format "%-12s %8s %14.4f" worst_slack "" [worst_slack -max]]
puts $report [format "%-12s %8s %14.4f" total_slack "" [total_negative_slack -max]]
close $report

write_netlist $out_dir/synth.v
