# =============================================================================
# lane.toml   Sign-off configuration of the lane partition
# =============================================================================

# Mutation proofs: the proof that sets mutant 0 aside took 10.79, 10.90
# and 11.16 s of its 12 s limit in three whole runs of the check, and ran
# out in three others, as did those of survivors 5, 8, 35 and 91 in all
# six. Three times the limit is more than twice the slowest of them. In
# those runs the command kept the limit at 12 s with patience 1, 3 and 10.
patience = 3

include = "signoff/lane.limits.toml"
design  = "designs/lane.json"

[files]
synth = "build/lane/synth.v"
def   = "build/lane/final.def"
gds   = "build/lane/final.gds"

# Release 1.6: the 153.6 MHz grade. clk_tx is clk_dsm divided by 2 in the
# constraints, so its period follows.
[[goal]]
figure = "period_clk_dsm_ns"
max    = 6.51

# Release 1.6: lane power on the workload run at the typical corner. 23.75 mW
# at 153.6 MHz is release 1.2's energy per cycle, its goal of 19.0 mW at
# 122.88 MHz (about 154.6 pJ a clk_dsm cycle).
[[goal]]
figure = "power_mw"
max    = 23.75

# Release 1.6: the outline that the floorplan derives at 52% from the
# 153.6 MHz netlist with the spare cells counted, 2,292 sites by 194 rows
# (1,100.16 x 733.32 um)
[[goal]]
figure = "die_area_um2"
max    = 806770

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
# takes every output into a register or a pad. At 153.6 MHz the flat path
# across the boundary leaves each side 2.55 ns of its own, so the other
# side's part is at least 3.71 ns. The data pins are timed against the
# forwarded clock, and the chip's hold delay, mismatch and variation on the
# way to the pads at the slow corner stay out of the lane's share.
[[timing.port]]
name      = "tx_data*"
modes     = ["func"]
output_ns = [0.0, 11.16]
driver    = "sg13g2_buf_4"
load_ff   = 50

[[timing.port]]
name   = "clk_dsm"
driver = "sg13g2_buf_8"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.71]
output_ns = [0.0, 3.71]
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
