# ===========================================================================
# final_layout.tcl   Final layout of either level at one corner
# ===========================================================================

# The layout is read as the views stages read it: one corner to a session,
# with the parasitics that those stages extracted into views/. The chip
# takes the lane's views of the same corner from the environment, as its
# own stages do. The level's settings are global, as in every stage.
proc read_final_layout {level build_dir corner} {
    switch -- $level {
        lane {
            uplevel #0 source flow/lane/settings.tcl
            read_platform_views
            define_corners $corner
            foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
            read_db $build_dir/final.odb
            set top $::lane_top
        }
        chip {
            uplevel #0 source flow/chip/settings.tcl
            uplevel #0 source flow/chip/views.tcl
            read_chip_views
            read_db $build_dir/final.odb
            read_chip_corner $corner
            set top $::chip_top
        }
        default {
            error "read_final_layout: no level $level"
        }
    }
    read_spef $build_dir/views/${top}_$corner.spef
    return $top
}
