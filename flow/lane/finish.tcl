# ===========================================================================
# finish.tcl   Lane final database, DEF, netlist and abstract
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports
set view_dir   $build_dir/views
file mkdir $view_dir

read_platform_views
read_db $build_dir/eco.odb

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

# The DEF is written before any extraction, which would drop the router's
# patches from the database.
check_legal_placement $report_dir/finish_check_placement.rpt
check_supplies {VDD VSS} $report_dir

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# ---------------------------------------------------------------------------
# Abstract and netlist for the chip
# ---------------------------------------------------------------------------

write_abstract_lef $view_dir/$lane_top.lef
file copy -force $build_dir/final.v $view_dir/$lane_top.v
end_stage finish
