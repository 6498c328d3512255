# =============================================================================
# tx_pack.sby   Output unit edges against tx_phase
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

[engines]
bmc:   smtbmc z3
prove: abc pdr
cover: smtbmc z3

[script]
read_slang --ignore-assertions tx_pack.sv
read_slang tx_phase_check.sv tx_pack_formal.sv
prep -top tx_pack_formal

[files]
tx_pack.sv         ${FORMAL_RTL}/lane/tx_pack.sv
tx_phase_check.sv  ${FORMAL_DIR}/tx_phase_check.sv
tx_pack_formal.sv  ${FORMAL_DIR}/tx_pack_formal.sv
