# ===========================================================================
# readme_image.tcl   Small picture of the final chip for the README
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/chip/views.tcl

read_chip_views
read_def $chip_build_dir/final.def
save_image -resolution 5.0 doc/images/chip.png
