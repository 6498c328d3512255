# ===========================================================================
# image.tcl   Layout picture of a chip stage
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/chip/views.tcl

set stage [expr {[info exists ::env(CHIP_IMAGE_STAGE)] ? $::env(CHIP_IMAGE_STAGE) : "place"}]

read_chip_views
read_def $chip_build_dir/$stage.def
save_image -resolution 2.0 $chip_build_dir/$stage.png
