# ===========================================================================
# eco_extract.tcl   Chip routed parasitics for the post-route repair
# ===========================================================================

source flow/chip/settings.tcl
source flow/common/platform.tcl
source flow/common/corners.tcl
source flow/common/rc.tcl
source flow/common/checks.tcl
source flow/common/eco.tcl
source flow/chip/views.tcl

set build_dir $chip_build_dir
set eco_dir   $build_dir/eco
set database  $::env(CHIP_ECO_DB)
file mkdir $eco_dir

# Extraction takes the router's patches out of the database, so it runs in
# a session of its own and the repair reads the database afresh.
read_chip_views
read_db $build_dir/$database
read_chip_corner slow
read_chip_rc

# The chip pins' nets join their pads by overlap alone, which extraction
# takes for opens, as in the views.
extract_parasitics -ext_model_file $rc_rules_file -allow_connection_faults
set nominal $eco_dir/[file rootname $database]_nominal.spef
write_spef $nominal
foreach corner {slow fast} {
    scale_spef $nominal $corner $eco_dir/[file rootname $database]_$corner.spef
}
file delete $nominal
end_stage eco_extract
