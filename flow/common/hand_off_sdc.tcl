# ===========================================================================
# hand_off_sdc.tcl   Stand-alone SDC of one mode and corner
# ===========================================================================

source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl
source flow/common/final_layout.tcl

set level     $::env(HAND_OFF_LEVEL)
set build_dir $::env(HAND_OFF_BUILD)
set corner    $::env(HAND_OFF_CORNER)
set released  $::env(HAND_OFF_SDC)
set target    $::env(HAND_OFF_OUT)

# ---------------------------------------------------------------------------
# Released SDC, command by command
# ---------------------------------------------------------------------------

# Every entry is a comment, a blank line or one whole command, which may
# span several lines.
set file [open $released]
set text [read $file]
close $file

set entries {}
set pending {}
foreach line [split [string trimright $text "\n"] "\n"] {
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend entries [list text $line]
        continue
    }
    append pending $line "\n"
    if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
        lappend entries [list command [string trimright $pending "\n"]]
        set pending {}
    }
}
if {$pending ne ""} { stage_fault "$released ends inside a command" }

# The sign-off command's sdc.tcl, the flow's clock_tree_built flag and the
# speed grade are the only outside references that are resolved. Anything
# else that reaches past the file stops the stage.
set outside_words {source exec open file glob package load info interp namespace uplevel upvar global proc cd}
set outside_pattern "(^|\[\[;{\\s\])([join $outside_words |])\\M|\\\$::|::env|\\\$env\\(|clock_tree_built|clock_arrival"

set grade_pattern {^\s*if\s+\{\[info exists ::env\(SPEED_GRADE\)\]\}\s+\{\s*set\s+speed_grade\s+\$::env\(SPEED_GRADE\)\s*\}\s*$}
set tree_pattern {^\s*if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{(.*)\}\s*$}
set arrival_pattern {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}

# The released banner gives way to the written file's own.
set title "[string totitle $level] constraints"
if {[regexp {^#\s*=+\n#\s*\S+\s+([^\n]*)\n#\s*=+\n} $text -> title]} {
    set title [string trim $title]
    set entries [lrange $entries 3 end]
}

# Comments inside a command's body are left out of the search.
proc code {body} {
    join [lmap line [split $body "\n"] { if {[regexp {^\s*#} $line]} continue; set line }] "\n"
}

set plan {}
foreach entry $entries {
    lassign $entry kind body
    if {$kind eq "text"} {
        lappend plan $entry
    } elseif {[regexp {^\s*source\s+(\S+)\s*$} $body -> path] && [string match */signoff/sdc.tcl $path]} {
        lappend plan [list arrival_procs $body]
    } elseif {[regexp $grade_pattern $body]} {
        lappend plan [list grade]
    } elseif {[regexp $arrival_pattern $body -> variable clock]} {
        lappend plan [list arrival $variable $clock]
    } elseif {[regexp $tree_pattern $body -> inner] && ![regexp $outside_pattern [code $inner]]} {
        lappend plan [list tree [string trim $inner]]
    } elseif {[regexp $outside_pattern [code $body]] || [regexp {mean_clock_arrival|at_mean_arrival} [code $body]]} {
        stage_fault "$released holds an outside reference that is not resolved: [lindex [split $body "\n"] 0]"
    } else {
        lappend plan [list command $body]
    }
}
if {[llength $stage_faults]} { end_stage hand_off_sdc }

# ---------------------------------------------------------------------------
# Released SDC on the final layout
# ---------------------------------------------------------------------------

set top [read_final_layout $level $build_dir $corner]
set ::clock_tree_built 1
read_constraints $released

# Each clock arrival that at_mean_arrival gave is read back from the
# variable that the SDC kept it in.
set resolved {}
foreach step $plan {
    if {[lindex $step 0] ne "arrival"} continue
    lassign $step kind variable clock
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        stage_fault "$clock has no reference pin on this layout ($words), so its clock tree is missing"
        continue
    }
    set pin [get_full_name [lindex $words 3]]
    with_output_to_variable report [list report_arrival -digits 6 [lindex $words 3]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
        stage_fault "no rising $clock arrival at $pin"
        continue
    }
    set clocks [lmap item [all_clocks] {
        if {![$item is_propagated] || [$item is_virtual]} continue
        get_name $item
    }]
    dict set resolved $variable [dict create clock $clock pin $pin clocks $clocks \
        mean [mean_clock_arrival $clock] arrival [expr {($early + $late) / 2}]]
}
if {[llength $stage_faults]} { end_stage hand_off_sdc }

# ---------------------------------------------------------------------------
# Header
# ---------------------------------------------------------------------------

proc short_sum {path} { string range [lindex [exec sha256sum $path] 0] 0 11 }

if {[catch {exec git rev-parse --short HEAD} commit]} {
    set commit "an unknown commit"
} elseif {[catch {exec git diff --quiet HEAD}]} {
    append commit " with local changes"
}

set corner_name [dict get {slow slow typ typical fast fast} $corner]
set rule "# [string repeat = 75]"
set spef $build_dir/views/${top}_$corner.spef

# Comment lines of at most 76 characters
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 76} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
}

set header [list $rule "# [file tail $target]   $title, $corner_name corner" $rule ""]
lappend header {*}[comment "Written by flow/common/hand_off_sdc.tcl at commit $commit from $released\
    ([short_sum $released]) on the final layout $build_dir/final.odb ([short_sum $build_dir/final.odb])\
    with its parasitics $spef ([short_sum $spef]). Figures in parentheses are SHA-256 prefixes."]
if {[dict size $resolved]} {
    lappend header {*}[comment "The reference pin of the port budgets, which the released file finds\
        in the session, is written out as found at the $corner_name corner, so this file serves that\
        corner alone. It reads no other file and needs no variable of the session."]
} else {
    lappend header {*}[comment "Nothing in it depends on the corner, so the files of the three corners\
        differ only in this header. It reads no other file and needs no variable of the session."]
}

# ---------------------------------------------------------------------------
# Stand-alone SDC
# ---------------------------------------------------------------------------

set lines $header
foreach step $plan {
    switch -- [lindex $step 0] {
        text - command {
            lappend lines [lindex $step 1]
        }
        arrival_procs {
            # nothing left to source
        }
        grade {
            lappend lines "# Speed grade that this file was written for" "set speed_grade $::speed_grade"
        }
        tree {
            lappend lines "# Clocks propagated, since the layout has its trees"
            regsub -all -line {^    } [lindex $step 1] {} body
            lappend lines $body
        }
        arrival {
            set variable [lindex $step 1]
            set item [dict get $resolved $variable]
            dict with item {
                lappend lines {*}[comment [format "Budgets count from the clock pin of the register nearest\
                    the mean %s arrival at the %s corner of this layout (mean %.3f ns, this pin %.3f ns),\
                    with the clocks propagated." $clock $corner_name $mean $arrival]] \
                    "set_propagated_clock \[get_clocks {$clocks}\]" \
                    "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
            }
        }
    }
}

file mkdir [file dirname $target]
set file [open $target w]
puts $file [join $lines "\n"]
close $file

dict for {variable item} $resolved {
    dict with item {
        puts [format "hand-off sdc: %s: %s from %s (mean %.3f ns, pin %.3f ns)" [file tail $target] $clock $pin $mean $arrival]
    }
}
if {![dict size $resolved]} { puts "hand-off sdc: [file tail $target]: no clock arrival to resolve" }
end_stage hand_off_sdc
