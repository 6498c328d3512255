# =============================================================================
# views.tcl   Netlist and parasitics of a level's latest database
# =============================================================================

# A routed database is extracted, a placed one estimated from placement.
# Each corner's file scales the capacitance as the flow's extraction does.

set database $::env(CHECK_DATABASE)
set output   $::env(CHECK_OUTPUT)
set kit_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {![file readable $database]} { error "database not found: $database" }
read_db $database
source flow/common/rc.tcl

# Liberty sets the units of the written parasitics.
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach name {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
}
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_platform_rc

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The chip pins' nets join pad, bond pad and pin by overlap alone, which
# extraction takes for opens, so those faults are let through.
file mkdir [file dirname $output]
set nominal $output.nominal.spef
if {$routed} {
    extract_parasitics -ext_model_file $rc_rules_file -allow_connection_faults
    write_spef $nominal
    puts "views: $database is routed, parasitics extracted"
} else {
    estimate_parasitics -placement -spef_file $nominal
    puts "views: $database is placed, parasitics estimated from placement"
}

set channel [open $nominal]
set text [read $channel]
close $channel
dict for {corner scale} $rc_corner_scale {
    set scaled $text
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT [format %.2f $scale] PF" scaled]} { error "$nominal has no *C_UNIT 1 PF" }
    set channel [open ${output}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $nominal

write_verilog $output.v
