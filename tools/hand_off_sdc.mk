# =============================================================================
# hand_off_sdc.mk   Stand-alone hand-off SDCs and their budget check
# =============================================================================

# The layouts, the released SDCs and the output folder can each be pointed
# elsewhere on the command line.
HAND_OFF_SDC_BUILD   := build
HAND_OFF_SDC_SOURCE  := constraints
HAND_OFF_SDC_LAYPNR  := laypnr -threads 4 -no_splash -exit
HAND_OFF_SDC_TCL     := $(addprefix flow/common/,hand_off_sdc.tcl port_budgets.tcl final_layout.tcl platform.tcl \
                        corners.tcl checks.tcl) flow/lane/settings.tcl flow/chip/settings.tcl flow/chip/views.tcl

# The chip is read with the lane's views from the same build folder.
hand_off_sdc_lane_views := $(HAND_OFF_SDC_BUILD)/lane/views
hand_off_sdc_env_chip    = CHIP_LANE_LEF=$(hand_off_sdc_lane_views)/dsm_lane.lef \
                           CHIP_LANE_SLOW_LIB=$(hand_off_sdc_lane_views)/dsm_lane_slow.lib \
                           CHIP_LANE_TYP_LIB=$(hand_off_sdc_lane_views)/dsm_lane_typ.lib \
                           CHIP_LANE_FAST_LIB=$(hand_off_sdc_lane_views)/dsm_lane_fast.lib

hand_off_sdc_inputs_lane = $(HAND_OFF_SDC_BUILD)/lane/final.odb \
                           $(foreach corner,$(HAND_OFF_CORNERS),$(HAND_OFF_SDC_BUILD)/lane/views/dsm_lane_$(corner).spef) \
                           $(foreach mode,$(HAND_OFF_MODES),$(HAND_OFF_SDC_SOURCE)/lane_$(mode).sdc)
hand_off_sdc_inputs_chip = $(HAND_OFF_SDC_BUILD)/chip/final.odb \
                           $(foreach corner,$(HAND_OFF_CORNERS),$(HAND_OFF_SDC_BUILD)/chip/views/hawksbill_chip_$(corner).spef \
                           $(hand_off_sdc_lane_views)/dsm_lane_$(corner).lib) $(hand_off_sdc_lane_views)/dsm_lane.lef \
                           $(foreach mode,$(HAND_OFF_MODES),$(HAND_OFF_SDC_SOURCE)/chip_$(mode).sdc)

HAND_OFF_SDC_STAMPS := $(HAND_OFF_SDC)/lane/inputs.sum $(HAND_OFF_SDC)/chip/inputs.sum
HAND_OFF_SDC_DONE   := $(HAND_OFF_SDC)/lane/checked $(HAND_OFF_SDC)/chip/checked

.PHONY: hand-off-sdc hand-off-sdc-check hand-off-sdc-check-lane hand-off-sdc-check-chip hand-off-sdc-inputs

hand-off-sdc: $(HAND_OFF_SDC_DONE)
hand-off-sdc-check: hand-off-sdc-check-lane hand-off-sdc-check-chip

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# Rewritten only when the SHA-256 of an input or the tool's version changes
$(HAND_OFF_SDC_STAMPS): $(HAND_OFF_SDC)/%/inputs.sum: hand-off-sdc-inputs
	@mkdir -p $(@D)
	@{ sha256sum $(hand_off_sdc_inputs_$*) $(HAND_OFF_SDC_TCL) tools/hand_off_sdc.mk; laypnr --version 2>&1 | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hand-off sdc $*: inputs changed"; fi

hand-off-sdc-inputs:

# -----------------------------------------------------------------------------
# Budget check
# -----------------------------------------------------------------------------

# $(1) level. Each mode and corner is timed twice on the final layout, under
# the released SDC as the flow reads it and under the stand-alone one alone.
# The port paths and the constraints that the timer holds must be the same
# to the last digit, and any difference fails the level.
define hand_off_sdc_check
	@mkdir -p $(HAND_OFF_SDC)/$(1)/check $(HAND_OFF_SDC)/$(1)/logs
	@status=0; for mode in $(HAND_OFF_MODES); do for corner in $(HAND_OFF_CORNERS); do \
	    name=$(1)_$${mode}_$$corner; \
	    for run in released alone; do \
	        if [ $$run = released ]; then file=$(HAND_OFF_SDC_SOURCE)/$(1)_$$mode.sdc; flag=1; \
	        else file=$(HAND_OFF_SDC)/$(1)/$$name.sdc; flag=0; fi; \
	        test -s $$file || { echo "hand-off sdc check: $$file is missing"; exit 1; }; \
	        HAND_OFF_LEVEL=$(1) HAND_OFF_BUILD=$(HAND_OFF_SDC_BUILD)/$(1) HAND_OFF_CORNER=$$corner HAND_OFF_SDC=$$file \
	        HAND_OFF_RELEASED=$$flag HAND_OFF_OUT=$(HAND_OFF_SDC)/$(1)/check/$${name}_$$run.txt $(hand_off_sdc_env_$(1)) \
	            $(HAND_OFF_SDC_LAYPNR) -log $(HAND_OFF_SDC)/$(1)/logs/check_$${name}_$$run.log flow/common/port_budgets.tcl \
	            > /dev/null 2>&1 || { tail -20 $(HAND_OFF_SDC)/$(1)/logs/check_$${name}_$$run.log; exit 1; }; \
	    done; \
	    paths=$$(awk '$$2 ~ /^(input|output)$$/ && $$4 != "none"' $(HAND_OFF_SDC)/$(1)/check/$${name}_released.txt | wc -l); \
	    if diff $(HAND_OFF_SDC)/$(1)/check/$${name}_released.txt $(HAND_OFF_SDC)/$(1)/check/$${name}_alone.txt \
	        > $(HAND_OFF_SDC)/$(1)/check/$$name.diff; then \
	        echo "hand-off sdc check: $$name.sdc equal to the released SDC in $$paths port paths"; \
	    else \
	        echo "hand-off sdc check: $$name.sdc differs from the released SDC in $$(grep -c '^<' \
	            $(HAND_OFF_SDC)/$(1)/check/$$name.diff) lines, such as"; \
	        grep -m1 '^<' $(HAND_OFF_SDC)/$(1)/check/$$name.diff; grep -m1 '^>' $(HAND_OFF_SDC)/$(1)/check/$$name.diff; \
	        status=1; \
	    fi; \
	done; done; exit $$status
endef

hand-off-sdc-check-lane hand-off-sdc-check-chip: hand-off-sdc-check-%:
	$(call hand_off_sdc_check,$*)

# -----------------------------------------------------------------------------
# Stand-alone SDCs
# -----------------------------------------------------------------------------

# One file for each mode and corner, since the released lane SDCs take their
# reference pin from the layout at the corner that a session loads.
$(HAND_OFF_SDC_DONE): $(HAND_OFF_SDC)/%/checked: $(HAND_OFF_SDC)/%/inputs.sum
	@rm -f $@ $(HAND_OFF_SDC)/$*/*.sdc
	@mkdir -p $(HAND_OFF_SDC)/$*/logs
	@set -e; for mode in $(HAND_OFF_MODES); do for corner in $(HAND_OFF_CORNERS); do \
	    name=$*_$${mode}_$$corner; \
	    HAND_OFF_LEVEL=$* HAND_OFF_BUILD=$(HAND_OFF_SDC_BUILD)/$* HAND_OFF_CORNER=$$corner \
	    HAND_OFF_SDC=$(HAND_OFF_SDC_SOURCE)/$*_$$mode.sdc HAND_OFF_OUT=$(HAND_OFF_SDC)/$*/$$name.sdc $(hand_off_sdc_env_$*) \
	        $(HAND_OFF_SDC_LAYPNR) -log $(HAND_OFF_SDC)/$*/logs/write_$$name.log flow/common/hand_off_sdc.tcl \
	        > /dev/null 2>&1 || { tail -20 $(HAND_OFF_SDC)/$*/logs/write_$$name.log; exit 1; }; \
	    grep -h "^hand-off sdc:" $(HAND_OFF_SDC)/$*/logs/write_$$name.log; \
	done; done
	$(call hand_off_sdc_check,$*)
	@touch $@
