# =============================================================================
# lane_idle.toml   Sign-off of the lane's idle-pattern ECO
# =============================================================================

# Mutation proofs: as for release 1.4's lane (lane.toml), whose proofs
# ran out of the 12 s limit that the command kept with patience 1, 3 and 10
patience = 3

include = "signoff/lane.limits.toml"
design  = "designs/lane_idle.json"

# The ECO's layout, and the patched RTL synthesised by the release's script
[files]
synth = "build/idle/build/lane/synth.v"
def   = "build/idle/build/lane/final.def"
gds   = "build/idle/build/lane/final.gds"

# Against release 1.4's routed lane. The change is made in metal and via
# layers on spare cells that release 1.4 placed, so no cell is added,
# removed, moved or resized, fill included, and the grid's top layers stay.
[frozen]
start  = "build/lane/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only revision of release 1.4 on its spare cells"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO's change list (eco/idle/lane_changes.txt) holds 53 nets whose
# connections changed: the new nets between the spares, the nets that
# gained a spare's input, the tie nets that lost one, and both outputs of
# the shaper's bit register. No other net may be rerouted.
[[goal]]
figure = "nets_rerouted"
max    = 53

# Release 1.2: lane power on the workload run at the typical corner at
# least 20% below release 1.1's 23.75 mW
[[goal]]
figure = "power_mw"
max    = 19.0

# Release 1.4: the outline that the floorplan derives at 52% with the spare
# cells counted, 2,280 sites by 193 rows (1,094.40 x 729.54 um)
[[goal]]
figure = "die_area_um2"
max    = 798409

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

# Partition port budgets. The top drives every lane input from a register and
# takes every output into a register or a pad, so each side gets half of the
# clk_dsm period. The data pins are timed against the forwarded clock.
[[timing.port]]
name      = "tx_data*"
modes     = ["func"]
output_ns = [0.0, 10.5]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name   = "clk_dsm"
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.069]
output_ns = [0.0, 4.069]
driver    = "sg13g2_buf_4"
load_ff   = 50

# Reset in shift mode. The shift constraints bound rst_n by a maximum delay
# and no clock, so the check takes it as asynchronous there.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode every lane register takes its reset straight from rst_n, which the chip holds inactive while the chains shift and bounds on assertion"

# The lane is tested where it stands, in the chip's bench, which also holds
# the channel buffers and the pad ring.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The chip's bond pads, held by the pad wrappers that the bench builds
[[macro]]
name  = "bondpad_70x70"
model = "tb/models/bondpad_70x70.v"

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
