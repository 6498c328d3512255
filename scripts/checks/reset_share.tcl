# =============================================================================
# reset_share.tcl   Top's share of the shift-mode reset bound
# =============================================================================

source scripts/checks/flat_chip.tcl

# -----------------------------------------------------------------------------
# Share left to the top by the lane
# -----------------------------------------------------------------------------

set lane_sdc $::env(CHECK_LANE_SHIFT_SDC)
need_file $lane_sdc "lane shift constraints"
set file [open $lane_sdc]
set text [read $file]
close $file
if {![regexp -line {^set top_reset_share\s+([0-9.]+)\s*$} $text -> share]} {
    error "no top_reset_share in $lane_sdc"
}

# -----------------------------------------------------------------------------
# Assertion at each lane's reset port
# -----------------------------------------------------------------------------

# In shift mode the test-mode selects pass rst_dsm_n alone to the lanes, so
# the falling arrival at a lane's rst_n is the top's part of the assertion.
set worst -1.0
set worst_lane ""
foreach lane $lanes {
    set arrival [get_property [get_pins $lane/rst_n] arrival_max_fall]
    if {![string is double -strict $arrival]} { error "no falling arrival at $lane/rst_n" }
    info_figure reset_fall_arrival_ns $arrival ns $lane/rst_n
    if {$arrival > $worst} {
        set worst $arrival
        set worst_lane $lane
    }
}
check top_reset_share_ns $worst <= $share ns $worst_lane/rst_n

puts "session complete"
