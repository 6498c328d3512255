# ===========================================================================
# ports.tcl   Buffers between ports and logic
# ===========================================================================

proc is_buffer_master {master} {
    string match sg13g2_buf_* [$master getName]
}

# A port whose net reaches logic directly gets one buffer, placed beside its
# pin, so that the chip sees a known cell at every switching port. Clock
# inputs are left to the tree.
proc buffer_bare_ports {block buffer_master skip} {
    set buffered {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![is_buffer_master $master]} { set bare 1 }
            if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![is_buffer_master $master]} { set bare 1 }
        }
        if {!$bare} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu - 4.0}]]
        insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -location $location \
            -buffer_name port_buffer -net_name port_net
        lappend buffered $name
    }
    puts "ports: buffers put on [llength $buffered] ports: $buffered"
    return $buffered
}
