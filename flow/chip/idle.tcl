# ===========================================================================
# idle.tcl   Release 1.4 chip layout with the ECO lane
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/chip/views.tcl

set build_dir   $chip_build_dir
set report_dir  $build_dir/reports
set release_dir $::env(CHIP_RELEASE_DIR)
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Lane abstract
# ---------------------------------------------------------------------------

# Outline, pin order and pin shapes, as one list, and the antenna lines of
# the pins apart, since the lane's own wiring sets those.
proc lane_abstract {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set shape {}
    set antenna {}
    set pin ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^(SIZE|ORIGIN|CLASS|SYMMETRY) } $line]} { lappend shape $line }
        if {[regexp {^PIN (\S+)} $line -> pin]} { lappend shape $line; continue }
        if {$pin eq ""} continue
        if {$line eq "END $pin"} {
            lappend shape $line
            set pin ""
        } elseif {[string match ANTENNA* $line]} {
            lappend antenna "$pin $line"
        } else {
            lappend shape $line
        }
    }
    list $shape $antenna
}

lassign [lane_abstract $::env(CHIP_RELEASE_LANE_LEF)] released_shape released_antenna
lassign [lane_abstract $::env(CHIP_LANE_LEF)] lane_shape lane_antenna
figure lane_pin_lines [llength $lane_shape]
if {$released_shape ne $lane_shape} {
    set index 0
    while {[lindex $released_shape $index] eq [lindex $lane_shape $index]} { incr index }
    stage_fault "the lane's outline or pins differ from release 1.4: '[lindex $released_shape $index]' became '[lindex $lane_shape $index]'"
}
set changes 0
set file [open $report_dir/idle_lane_antennas.rpt w]
foreach line $released_antenna { if {$line ni $lane_antenna} { puts $file "- $line"; incr changes } }
foreach line $lane_antenna { if {$line ni $released_antenna} { puts $file "+ $line"; incr changes } }
close $file
figure lane_antenna_changes $changes

# ---------------------------------------------------------------------------
# Released top
# ---------------------------------------------------------------------------

# The release's database holds the old lane abstract, so the top is read
# from the DEF that the release's finish stage wrote.
read_chip_views
read_def $release_dir/final.def

set block [ord::get_db_block]
set lanes [instances_of $lane_master]
figure top_instances [llength [$block getInsts]]
figure top_nets [llength [$block getNets]]
figure lane_instances [llength $lanes]

# ---------------------------------------------------------------------------
# Chip wires against the new lane shapes
# ---------------------------------------------------------------------------

# The chip routes over the lanes on tracks that the released abstract left
# free, so a new lane shape under a chip wire is a short. The router's own
# check over each lane's outline, and 1 um around it for shapes at the edge,
# finds it.
set halo [$block getDbUnitsPerMicron]
foreach lane $lanes {
    set name [$lane getName]
    set box [$lane getBBox]
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set report $report_dir/idle_drc_$name.rpt
    file delete $report
    drt::check_drc -output_file $report -box $area
    set markers [marker_count $report]
    figure drc_markers_$name $markers
    if {$markers} { stage_fault "$markers router markers over $name, see $report" }
}

# The new abstract brings its pins' own antenna figures.
set antennas [check_antennas -report_file $report_dir/idle_antennas.rpt]
figure antenna_violations $antennas
if {$antennas} { stage_fault "$antennas antenna violations, see $report_dir/idle_antennas.rpt" }

write_db  $build_dir/eco.odb
write_def $build_dir/eco.def

# ---------------------------------------------------------------------------
# Top against release 1.4
# ---------------------------------------------------------------------------

# The written DEF must equal the released one: cells, places, nets, wiring,
# grid, pins and outline. The reader keeps a group's members in reverse
# order, so each group is compared as a set.
proc def_lines {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set first [lsearch -regexp $lines {^GROUPS }]
    set last [lsearch -exact $lines "END GROUPS"]
    if {$first < 0} { return $lines }
    set groups {}
    foreach statement [split [join [lrange $lines $first+1 $last-1] " "] ";"] {
        set words [regexp -all -inline {\S+} $statement]
        if {![llength $words]} continue
        set options [lsearch -exact $words +]
        if {$options < 0} { set options [llength $words] }
        set members [lsort [lrange $words 2 $options-1]]
        lappend groups [join [concat [lrange $words 0 1] $members [lrange $words $options end]] " "]
    }
    concat [lrange $lines 0 $first] [lsort $groups] [lrange $lines $last end]
}

set released [def_lines $release_dir/final.def]
set written [def_lines $build_dir/eco.def]
set differences 0
set examples {}
foreach old $released new $written {
    if {$old eq $new} continue
    incr differences
    if {[llength $examples] < 3} { lappend examples "'$old' became '$new'" }
}
figure top_def_lines [llength $written]
figure top_def_differences $differences
if {$differences} { stage_fault "$differences DEF lines of the top differ from release 1.4: [join $examples {, }]" }

write_figures $report_dir/idle_figures.rpt
end_stage idle
