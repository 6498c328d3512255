# =============================================================================
# lane.toml   Sign-off configuration of the lane partition
# =============================================================================

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# Scan is stitched after the floorplan, so the RTL's scan outputs are tied
# low and the chains exist only in the netlist.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
