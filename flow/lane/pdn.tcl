# ===========================================================================
# pdn.tcl   Lane power grid on Metal5 and TopMetal1
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/checks.tcl

set build_dir  $lane_build_dir
set report_dir $build_dir/reports

read_platform_views
read_corners slow
read_db $build_dir/floorplan.odb

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Supply pins are the TopMetal1 straps, where the chip's TopMetal2 grid lands.
# The rails climb straight to TopMetal1. Metal5 is parallel to the rails, so
# it carries straps only over the SRAMs and stays free for signals elsewhere.
define_pdn_grid -name lane_grid -voltage_domains CORE -pins $supply_layer

add_pdn_stripe -grid lane_grid -layer Metal1 -width $lane_rail_width -followpins
add_pdn_stripe -grid lane_grid -layer TopMetal1 -width $lane_top_width \
    -pitch $lane_top_pitch -offset $lane_top_offset

add_pdn_connect -grid lane_grid -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM straps
# ---------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins spread over the macro's width.
# Metal5 straps at a short pitch cross every one of them, the periphery pins
# included, which reach only a third of the macro's height.
define_pdn_grid -name sram_grid -macro -cells $lane_macro_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $lane_sram_strap_width \
    -pitch $lane_sram_strap_pitch -offset [expr {$lane_sram_strap_pitch / 2}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The grid generator also pins the Metal1 rail ends at the lane's edges. The
# chip lands on TopMetal1 alone, so those pins are removed.
foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_layer} { odb::dbBox_destroy $box }
        }
    }
}

check_supplies {VDD VSS} $report_dir
write_db $build_dir/pdn.odb
end_stage pdn
