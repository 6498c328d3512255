# ===========================================================================
# timing.tcl   Chip timing and hold repair at one corner
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/chip/views.tcl
source flow/chip/latency.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports

set stage  $::env(CHIP_STAGE)
set corner $::env(CHIP_CORNER)
set mode   [expr {[info exists ::env(CHIP_MODE)] ? $::env(CHIP_MODE) : "func"}]
set name   ${stage}_${corner}[expr {$mode eq "func" ? "" : "_$mode"}]

read_chip_views
read_db $build_dir/$::env(CHIP_TIMING_DB)
read_chip_corner $corner
read_chip_rc
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $chip_func_sdc : $chip_shift_sdc}]
if {$mode eq "shift"} { bound_reset_share }
set_dont_use [get_lib_cells -quiet $dont_use_cells]

# Routed layouts are extracted, earlier ones estimated from the placement.
set routed [expr {$stage in {route eco final}}]
proc parasitics {} {
    if {$::routed} {
        extract_chip $::corner $::build_dir/${::stage}_$::corner.spef
    } else {
        estimate_parasitics -placement
    }
}
parasitics

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# Hold is repaired here, one corner loaded, since the forwarded clocks'
# latency would otherwise mix the corners.
if {[info exists ::env(CHIP_TIMING_OUT)]} {
    set_dont_touch [lmap inst [trunk_instances] { get_cells [inst_name $inst] }]
    set_dont_touch [get_nets [lmap net [trunk_nets] { $net getName }]]
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    connect_supplies
    parasitics
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/${name}_hold.rpt
report_check_types -violators > $report_dir/${name}_violators.rpt
report_clock_latency > $report_dir/${name}_latency.rpt
foreach lane {0 1 2 3} {
    report_checks -path_delay min_max -to [get_ports tx${lane}_data*] -group_path_count 2 \
        -endpoint_path_count 1 > $report_dir/${name}_tx$lane.rpt
}
set host_ports [get_ports {host_data[*] host_sof host_valid}]
report_checks -path_delay min -from $host_ports -group_path_count 3 > $report_dir/${name}_host_hold.rpt

figure setup_slack     [worst_slack -max] ns
figure setup_tns       [total_negative_slack -max] ns
figure hold_slack      [worst_slack -min] ns
figure hold_tns        [total_negative_slack -min] ns
set host_path [find_timing_paths -from $host_ports -path_delay min -group_path_count 1]
figure host_hold_slack [get_property $host_path slack] ns
if {$mode eq "func"} { report_trunk $report_dir/${name}_trunk.tsv $::env(CHIP_LANE_[string toupper $corner]_LIB) }

# The post-route repair leaves no violation of timing or of the cells'
# limits at any corner and mode.
if {$stage eq "eco"} {
    foreach {check label} {max setup min hold} {
        set slack [worst_slack -$check]
        if {$slack < 0.0} { stage_fault [format "$label slack %.3f ns at $corner in $mode" $slack] }
    }
    report_check_types -violators -max_slew -max_capacitance > $report_dir/${name}_limits.rpt
    set file [open $report_dir/${name}_limits.rpt]
    set over {}
    foreach line [split [read $file] "\n"] {
        if {![string match "*(VIOLATED)*" $line]} continue
        set pin [lindex $line 0]
        set board 0
        foreach pattern $board_pins { if {[string match $pattern $pin]} { set board 1 } }
        if {!$board} { lappend over $pin }
    }
    close $file
    if {[llength $over]} { stage_fault "[llength $over] pins over a slew or load limit, such as [lrange $over 0 2]" }
}

write_figures $report_dir/${name}_figures.rpt
if {[info exists ::env(CHIP_TIMING_OUT)]} {
    set out $build_dir/$::env(CHIP_TIMING_OUT)
    write_db $out
    write_def [file rootname $out].def
}
end_stage $name
