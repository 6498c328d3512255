# ===========================================================================
# corners.tcl   Liberty views of the three sign-off corners
# ===========================================================================

set cell_lib_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The SRAM views are characterised at -55 C for the fast corner, the nearest
# to the cells' -40 C.
set corner_views [dict create \
    slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C] \
    typ  [list sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C]  \
    fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C]]

proc corner_libraries {corner} {
    lassign [dict get $::corner_views $corner] cell_view sram_view
    set files [list $::cell_lib_dir/$cell_view.lib]
    foreach name $::sram_names {
        lappend files $::sram_lib_dir/${name}_$sram_view.lib
    }
    return $files
}

proc read_corners {corners} {
    if {[llength $corners] == 1} {
        foreach lib [corner_libraries [lindex $corners 0]] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    }
}
