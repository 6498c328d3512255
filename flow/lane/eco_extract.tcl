# ===========================================================================
# eco_extract.tcl   Lane routed parasitics for the post-route repair
# ===========================================================================

source flow/lane/settings.tcl
source flow/common/platform.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl

set build_dir $lane_build_dir
set eco_dir   $build_dir/eco
file mkdir $eco_dir

# Extraction takes the router's patches out of the database, so it runs in
# a session of its own and the repair reads the routed database afresh.
read_platform_views
read_db $build_dir/route.odb
extract_parasitics -ext_model_file $rc_rules_file
write_spef $eco_dir/route_nominal.spef
foreach corner {slow typ fast} {
    scale_spef $eco_dir/route_nominal.spef $corner $eco_dir/route_$corner.spef
}
file delete $eco_dir/route_nominal.spef
end_stage eco_extract
