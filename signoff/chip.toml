# =============================================================================
# chip.toml   Sign-off configuration of the chip
# =============================================================================

include = "signoff/chip.limits.toml"
design  = "designs/chip.json"

[files]
synth = "build/chip/synth.v"
def   = "build/chip/final.def"
gds   = "build/chip/final.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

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
name = "bondpad_70x70"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"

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