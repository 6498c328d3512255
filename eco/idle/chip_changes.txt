# =============================================================================
# chip_changes.txt   Spare cells used at the chip top by the ECO
# =============================================================================

# The top is not changed, so none of its spares is used.
none
