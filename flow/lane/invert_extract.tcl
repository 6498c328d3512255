# ===========================================================================
# invert_extract.tcl   Lane ECO parasitics of one database
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

set build_dir $lane_build_dir
set eco_dir   $build_dir/eco
set step      $::env(LANE_ECO_STEP)
file mkdir $eco_dir

# Extraction takes the router's patches out of the database, so it runs in
# a session of its own and the repair reads the database afresh.
read_platform_views
read_db $build_dir/$::env(LANE_ECO_DB)
extract_parasitics -ext_model_file $rc_rules_file
write_spef $eco_dir/${step}_nominal.spef
foreach corner {slow typ fast} {
    scale_spef $eco_dir/${step}_nominal.spef $corner $eco_dir/${step}_$corner.spef
}
file delete $eco_dir/${step}_nominal.spef
end_stage invert_extract_$step
