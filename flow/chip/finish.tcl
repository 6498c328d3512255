# ===========================================================================
# finish.tcl   Chip final database, DEF and netlist
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/chip/views.tcl

set build_dir  $chip_build_dir
set report_dir $build_dir/reports

read_chip_views
read_db $build_dir/eco.odb

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------

connect_supplies
check_legal_placement $report_dir/final_check_placement.rpt
check_supplies {VDD VSS} $report_dir

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fillers }
}
figure filler_cells $fillers

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v
write_figures $report_dir/final_figures.rpt
end_stage final
