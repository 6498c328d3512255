# ===========================================================================
# hand_off.tcl   Chip parasitics, Liberty view, abstract and netlist
# ===========================================================================

# One corner is loaded in each session, since with several corners loaded a
# timing model takes the slow clock-to-output into every corner.

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/chip/views.tcl

set corner    $::env(CHIP_CORNER)
set build_dir $chip_build_dir
set view_dir  $build_dir/views
file mkdir $view_dir

read_chip_views
read_db $build_dir/final.odb
read_chip_corner $corner
read_chip_rc

# The timing model would count the pins' drivers into every arc, so it is
# written from a copy of the functional constraints without them.
set view_sdc $view_dir/${chip_top}_$corner.sdc
sdc_without_drivers $chip_func_sdc $view_sdc
set ::clock_tree_built 1
read_constraints $view_sdc

extract_chip $corner $view_dir/${chip_top}_$corner.spef
write_timing_model -library_name ${chip_top}_$corner -cell_name $chip_top $view_dir/${chip_top}_$corner.lib

# The abstract and the netlist do not depend on the corner.
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$chip_top.lef
    write_verilog $view_dir/$chip_top.v
}
end_stage views_$corner
