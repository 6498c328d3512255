# =============================================================================
# chip_views.mk   Hand-off views of the chip
# =============================================================================

# Each corner's parasitics and Liberty view come from a layout session of
# their own (flow/chip/hand_off.tcl); the slow session also writes the
# abstract and the netlist. The SDCs that go with them are written by
# hand_off_sdc.mk.

CHIP_VIEWS        := $(CHIP_BUILD)/views
CHIP_VIEW_CORNERS := slow typ fast
CHIP_VIEWS_INPUTS := $(CHIP_BUILD)/final.gds $(CHIP_LANE_SLOW_LIB) $(CHIP_LANE_TYP_LIB) $(CHIP_LANE_FAST_LIB) flow/chip/hand_off.tcl \
                     $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC)

$(eval $(call chip_stamp,views,$(CHIP_VIEWS_INPUTS),laypnr))

.PHONY: chip-views
chip-views: $(CHIP_VIEWS)/hawksbill_chip_fast.lib

$(CHIP_VIEWS)/hawksbill_chip_fast.lib: $(CHIP_BUILD)/views.sum
	@set -e; for corner in $(CHIP_VIEW_CORNERS); do \
	    CHIP_CORNER=$$corner $(CHIP_LAYPNR) -log $(CHIP_LOGS)/views_$$corner.log flow/chip/hand_off.tcl > /dev/null 2>&1 \
	        || { rm -f $@; tail -20 $(CHIP_LOGS)/views_$$corner.log; exit 1; }; \
	    tail -1 $(CHIP_LOGS)/views_$$corner.log; \
	done
	@ls $(CHIP_VIEWS)
