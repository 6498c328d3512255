# ===========================================================================
# rc.tcl   Wire resistance and capacitance for estimates and extraction
# ===========================================================================

# The layer values are the open flow's fit to extracted IHP designs, the same
# set that sign-off extracts with.
set rc_platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc read_platform_rc {} {
    source $::rc_platform_dir/setRC.tcl
}
