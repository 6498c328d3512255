# ===========================================================================
# image.tcl   Picture of the routed lane
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl

read_platform_views
read_def $lane_build_dir/final.def
save_image -resolution 1.0 $lane_build_dir/final.png
