# =============================================================================
# dsm_lane.sby   Lane output edges against tx_phase
# =============================================================================

[tasks]
bmc
prove
cover

[options]
bmc:   mode bmc
prove: mode prove
cover: mode cover
depth 24

# The bounded run skips the per-step check that the assumptions can hold,
# which took most of its time. The cover task shows that they do.
[engines]
bmc:   smtbmc --nopresat z3
prove: abc pdr
cover: smtbmc z3

# The SRAM macros are black boxes with free outputs.
[script]
read_liberty -lib kit/sram.lib
read_slang --ignore-assertions clock_gate_open.sv rtl/lane/*.sv rtl/common/sram_1p_256x32.sv rtl/common/clock_gate.sv rtl/common/reset_mux.sv rtl/common/reset_sync.sv rtl/common/sync_bit.sv mux2_model.v --top dsm_lane
read_slang tx_phase_check.sv dsm_lane_formal.sv
prep -top dsm_lane_formal
cutpoint -blackbox

[files]
rtl                   ${FORMAL_RTL}
kit/sram.lib          ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
clock_gate_open.sv    ${FORMAL_DIR}/clock_gate_open.sv
mux2_model.v          ${FORMAL_DIR}/../tb/models/sg13g2_mux2_1.v
tx_phase_check.sv     ${FORMAL_DIR}/tx_phase_check.sv
dsm_lane_formal.sv    ${FORMAL_DIR}/dsm_lane_formal.sv
