# =============================================================================
# chip.toml   Sign-off configuration of the chip
# =============================================================================

# Mutation proofs: the proofs of survivors 1, 6, 14, 25, 92, 95, 97 and
# 100 ran out of their 27 s limit in two whole runs of the check. Three
# times the limit is more than twice the slowest of them. In those runs the
# command kept the limit at 27 s with patience 1 and 3.
patience = 3

include = "signoff/chip.limits.toml"
design  = "designs/chip.json"

[files]
synth = "build/chip/synth.v"
def   = "build/chip/final.def"
gds   = "build/chip/final.gds"

# Release 1.6: the die that the floorplan derives around the lanes of
# release 1.6, 2,951 x 2,770 um (width from the lanes and channels, height
# from the west pads)
[[goal]]
figure = "die_area_um2"
max    = 8174270

# Release 1.6: the 153.6 MHz grade. Each clk_txN is clk_dsm divided by 2 in
# the constraints, so its period follows.
[[goal]]
figure = "period_clk_dsm_ns"
max    = 6.51

[[goal]]
figure = "period_clk_host_ns"
max    = 13.02

# I/O cells by corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc  = ["constraints/chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/chip_shift.sdc"]

[[macro]]
name = "dsm_lane"
lef  = "build/lane/views/dsm_lane.lef"
gds  = "build/lane/final.gds"
lib  = { slow = "build/lane/views/dsm_lane_slow.lib", typical = "build/lane/views/dsm_lane_typ.lib", fast = "build/lane/views/dsm_lane_fast.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; each lane's scan input, tied low in the RTL, takes the end of its top segment through a multiplexer that scan_en selects"

# Shift-mode pin timing. The scan chains enter on host_data[7:0] and leave on
# the tx data pins, timed against the 40 ns shift clock at the pin.
[[timing.port]]
name     = "host_*"
modes    = ["shift"]
input_ns = [1.5, 10.0]

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [1.5, 10.0]

[[timing.port]]
name      = "tx*"
modes     = ["shift"]
output_ns = [0.0, 10.0]

# The board's 8 pF on every tx pin is above the output pad's own capacitance
# limit at the slow corner but inside its tables, so the pad pins are held to
# the SDC's load instead.
[[timing.macro_pin]]
name   = ["u_pad_tx*_data*.u_cell/pad", "u_pad_tx*_clk.u_cell/pad"]
reason = "8 pF laser-driver load, above the pad's limit of 2.63 pF and inside its tables"

# Bond pads, corner cells and I/O fillers, which the layout adds to the
# ring beside the RTL's pad cells.
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = "views/bondpad_70x70.lib"
model = "tb/models/bondpad_70x70.v"

[[macro]]
name = "sg13g2_Corner"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
# Crossings between clk_host and clk_dsm
[[crossing]]
scheme = "synchroniser"
from   = ["u_carrier_gain.stream_valid", "u_cfg_bridge.acknowledge_toggle", "u_cfg_bridge.request_toggle", "u_chan_buf*.write_gray", "u_reg_bus.lane_enable"]
reason = "stream-valid, the bridge's toggles, the Gray write pointers and the lane enables each enter the other domain through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.held_write"]
to     = ["u_reg_bus.cfg_addr", "u_reg_bus.cfg_data", "u_reg_bus.hold_lane", "u_reg_bus.hold_valid", "u_reg_bus.lane_enable"]
reason = "the bridge's write is held until the synchronised request toggle, which follows it, selects it"

[[crossing]]
scheme = "reset"
from   = ["u_cfg_bridge.receive_clear", "u_clock_ctrl.u_dsm_reset_sync.second_stage", "u_clock_ctrl.u_host_reset_sync.second_stage"]
reason = "synchronised resets of each domain, released synchronously"

[[crossing]]
scheme = "reset"
from   = ["rst_dsm_n", "rst_host_n"]
modes  = ["func"]
reason = "each reset pin asserts asynchronously and is released through its own domain's synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_dsm_n", "rst_host_n"]
modes  = ["shift"]
reason = "in test mode every reset wrapper takes its domain's reset pin directly, so no register can clear another while the chains shift"

# Lockup latches of the scan chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join scan segments whose clocks differ"
