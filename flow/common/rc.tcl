# ===========================================================================
# rc.tcl   Wire resistance and capacitance for estimates and extraction
# ===========================================================================

# The layer values are the open flow's fit to extracted IHP designs, the same
# set that sign-off extracts with.
set rc_platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc read_platform_rc {} {
    source $::rc_platform_dir/setRC.tcl
}

# The extraction rules are nominal. The slow and fast corners scale the
# extracted capacitance by the spread of the kit's other rule sets.
set rc_rules_file  $rc_platform_dir/IHP_rcx_patterns.rules
set rc_corner_scale [dict create slow 1.12 typ 1.00 fast 0.88]

# Extracts the routed design and hands the timer the corner's parasitics,
# which are also kept in spef_file.
proc extract_corner {corner spef_file} {
    extract_parasitics -ext_model_file $::rc_rules_file
    set raw $spef_file.nominal
    write_spef $raw
    set file [open $raw]
    set text [read $file]
    close $file
    set scale [format %.2f [dict get $::rc_corner_scale $corner]]
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "extract_corner: $raw has no *C_UNIT 1 PF" }
    set file [open $spef_file w]
    puts -nonewline $file $text
    close $file
    file delete $raw
    read_spef $spef_file
}
