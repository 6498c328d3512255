# ===========================================================================
# scan_swap.tcl   Replace plain flip-flops by mux-D scan flip-flops
# ===========================================================================

# Each plain flop and its scan twin, which has the same pins plus SCD and SCE.
set scan_swap_map {sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

proc scan_enable_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "scan_swap: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Instances are rebuilt rather than given a new master, since the scan twin
# has more pins than the plain flop. Names, places and nets stay.
proc scan_swap {enable_port {keep_patterns {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_enable_net $block $enable_port]

    set chosen {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_swap_map $master]} continue
        set name [$inst getName]
        set kept 0
        foreach pattern $keep_patterns {
            if {[string match $pattern $name]} { set kept 1 }
        }
        if {!$kept} { lappend chosen $inst }
    }

    foreach inst $chosen {
        set name [$inst getName]
        set scan_master [$db findMaster [dict get $::scan_swap_map [[$inst getMaster] getName]]]
        set status [$inst getPlacementStatus]
        set origin [$inst getOrigin]
        set orient [$inst getOrient]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SCE] connect $enable
        if {$status ne "NONE"} {
            $scan_inst setOrient $orient
            $scan_inst setOrigin {*}$origin
            $scan_inst setPlacementStatus $status
        }
    }

    puts "scan_swap: [llength $chosen] flip-flops now [join [lsort -unique [dict values $::scan_swap_map]] {, }]"
    return [llength $chosen]
}
