# ===========================================================================
# platform.tcl   IHP SG13G2 views, rows, tracks and barred cells
# ===========================================================================

# Layouts use the open flow's copy of the kit's technology and cell views,
# which sign-off reads them with, so that every generated via names a rule
# that sign-off knows. The SRAM views come from the kit itself.
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_names   {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_lefs    [lmap name $sram_names { string cat $kit_dir/sg13g2_sram/lef/$name.lef }]

# ---------------------------------------------------------------------------
# Rows and tracks
# ---------------------------------------------------------------------------

set site_name    CoreSite
set site_width   0.48
set row_height   3.78

# Tracks follow the cells' pin grid on every signal layer, which the kit's
# own pitches miss.
set track_pitch_x  0.48
set track_pitch_y  0.42
set signal_layers  {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer   TopMetal1

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set tie_high_cell   sg13g2_tiehi
set tie_low_cell    sg13g2_tielo
set buffer_cell     sg13g2_buf_4
set lockup_cell     sg13g2_dllrq_1

# Repair never picks pads, clock gates, fill, the probe cell or flops that
# have no scan twin in the swap.
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_decap_* sg13g2_fill_*}

proc read_platform_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs { read_lef $lef }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both run from
# the core supply.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# ---------------------------------------------------------------------------
# Routing cells
# ---------------------------------------------------------------------------

set antenna_cell    sg13g2_antennanp
set fill_cells      {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
