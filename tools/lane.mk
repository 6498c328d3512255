# =============================================================================
# lane.mk   Lane synthesis, floorplan, placement and equivalence
# =============================================================================

LANE_BUILD      := build/lane
LANE_REPORTS    := $(LANE_BUILD)/reports
LANE_LOGS       := $(LANE_BUILD)/logs
LANE_THREADS    := 4
LANE_TOP        := dsm_lane

LANE_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LANE_TECH_LEF   := $(LANE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
LANE_CELL_LEF   := $(LANE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LANE_SRAM       := RM_IHPSG13_1P_256x32_c2_bm_bist
LANE_SRAM_LEF   := $(LANE_KIT)/sg13g2_sram/lef/$(LANE_SRAM).lef
LANE_CELL_LIB   := $(LANE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_SRAM_LIB   := $(LANE_KIT)/sg13g2_sram/lib/$(LANE_SRAM)_slow_1p08V_125C.lib

LANE_PACKAGES   := rtl/lane/dsm_lane_pkg.sv rtl/lane/lane_coef_pkg.sv
LANE_COMMON     := $(addprefix rtl/common/,sram_1p_256x32.sv clock_gate.sv sync_bit.sv reset_sync.sv)
LANE_RTL        ?= $(LANE_PACKAGES) $(filter-out $(LANE_PACKAGES),$(sort $(wildcard rtl/lane/*.sv))) $(LANE_COMMON)

LANE_FUNC_SDC   := constraints/lane_func.sdc
LANE_SHIFT_SDC  := constraints/lane_shift.sdc
LANE_COMMON_TCL := $(addprefix flow/common/,platform.tcl corners.tcl rc.tcl checks.tcl scan_swap.tcl scan_stitch.tcl)

GATESYN         := gatesyn
LAYPNR          := laypnr -threads $(LANE_THREADS) -no_splash -exit
EQCHECK         := eqcheck

.PHONY: lane-synth lane-floorplan lane-place lane-equiv lane-check-floorplan lane-stamps

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the SHA-256 of a stage's inputs and the tool's version, and is
# rewritten only when these change, so a stage is redone on a change of
# content and never on a date alone.
define lane_stamp
$(LANE_BUILD)/$(1).sum: $(filter $(LANE_BUILD)/%,$(2)) lane-stamps
	@{ sha256sum $(2); $(3) --version 2>&1 | head -1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

lane-stamps:
	@mkdir -p $(LANE_BUILD) $(LANE_REPORTS) $(LANE_LOGS)

LANE_SYNTH_INPUTS     := $(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl tools/lane.mk
LANE_FLOORPLAN_INPUTS := $(LANE_BUILD)/synth.v flow/lane/floorplan.tcl flow/lane/settings.tcl $(LANE_COMMON_TCL) $(LANE_FUNC_SDC)
LANE_PDN_INPUTS       := $(LANE_BUILD)/floorplan.odb flow/lane/pdn.tcl flow/lane/settings.tcl $(LANE_COMMON_TCL)
LANE_PLACE_INPUTS     := $(LANE_BUILD)/pdn.odb flow/lane/place.tcl flow/lane/shift_check.tcl flow/lane/settings.tcl \
                         $(LANE_COMMON_TCL) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

$(eval $(call lane_stamp,synth,$(LANE_SYNTH_INPUTS),gatesyn))
$(eval $(call lane_stamp,floorplan,$(LANE_FLOORPLAN_INPUTS),laypnr))
$(eval $(call lane_stamp,pdn,$(LANE_PDN_INPUTS),laypnr))
$(eval $(call lane_stamp,place,$(LANE_PLACE_INPUTS),laypnr))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

lane-synth: $(LANE_BUILD)/synth.v
lane-floorplan: $(LANE_BUILD)/pdn.odb
lane-place: $(LANE_BUILD)/place.def

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.sum
	SYNTH_TOP=$(LANE_TOP) \
	SYNTH_FILES="$(LANE_RTL)" \
	SYNTH_LIBS="$(LANE_CELL_LIB) $(LANE_SRAM_LIB)" \
	SYNTH_TECH_LEF=$(LANE_TECH_LEF) \
	SYNTH_LEFS="$(LANE_CELL_LEF) $(LANE_SRAM_LEF)" \
	SYNTH_SDC=$(LANE_FUNC_SDC) \
	SYNTH_OUT=$(LANE_BUILD) \
	SYNTH_THREADS=$(LANE_THREADS) \
	$(GATESYN) tools/synth.tcl > $(LANE_LOGS)/synth.log 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LANE_LOGS)/synth.log
	@cat $(LANE_REPORTS)/synth_cells.rpt

$(LANE_BUILD)/floorplan.odb: $(LANE_BUILD)/floorplan.sum
	$(LAYPNR) -log $(LANE_LOGS)/floorplan.log flow/lane/floorplan.tcl > /dev/null 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/floorplan.log; exit 1; }
	@cat $(LANE_REPORTS)/outline.rpt

$(LANE_BUILD)/pdn.odb: $(LANE_BUILD)/pdn.sum
	$(LAYPNR) -log $(LANE_LOGS)/pdn.log flow/lane/pdn.tcl > /dev/null 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/pdn.log; exit 1; }
	@tail -1 $(LANE_LOGS)/pdn.log

$(LANE_BUILD)/place.def: $(LANE_BUILD)/place.sum
	$(LAYPNR) -log $(LANE_LOGS)/place.log flow/lane/place.tcl > /dev/null 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/place.log; exit 1; }
	$(LAYPNR) -log $(LANE_LOGS)/shift_check.log flow/lane/shift_check.tcl > /dev/null 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/shift_check.log; exit 1; }
	@grep -h "^scan_stitch:" $(LANE_LOGS)/place.log
	@cat $(LANE_REPORTS)/place_timing.rpt

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

lane-check-floorplan: $(LANE_BUILD)/place.def
	python3 scripts/check_floorplan.py --def $(LANE_BUILD)/place.def --netlist $(LANE_BUILD)/synth.v \
	    --settings flow/lane/settings.tcl --chains $(LANE_BUILD)/scan_chains.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its own folder, so
# each proof runs in the real build folder with its inputs one folder below.
# The scan outputs leave both designs and scan_en is held at 0. The six stage
# clocks behind the lane's clock gates count as several clocks, so the rule on
# clock and reset pulses is off, as the checker requires for that case.
LANE_PROOFS := $(realpath $(dir $(abspath $(LANE_BUILD))))/$(notdir $(LANE_BUILD))/eqcheck

lane-equiv: $(LANE_BUILD)/synth.v $(LANE_BUILD)/place.def
	@set -e; \
	for netlist in synth place; do \
	    proof=$(LANE_PROOFS)/$$netlist; \
	    rm -rf $$proof; mkdir -p $$proof/in; \
	    cp $(LANE_CELL_LIB) $$proof/in/cells.lib; \
	    cp $(LANE_SRAM_LIB) $$proof/in/sram.lib; \
	    cp -r $(LANE_BUILD)/synth_stages $$proof/in/stages; \
	    $(GATESYN) ref --top $(LANE_TOP) --lib $(LANE_CELL_LIB) --lib $(LANE_SRAM_LIB) \
	        --remove-port scan_out --findings $$proof/in/findings.txt -o $$proof/in/ref.v $(LANE_RTL) \
	        > $$proof/ref.log 2>&1 || { tail -20 $$proof/ref.log; exit 1; }; \
	    perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s*(\[1:0\])\s*scan_out\s*;/wire $$1 scan_out;/' \
	        $(LANE_BUILD)/$$netlist.v > $$proof/in/net.v; \
	    cp tools/lane_eqcheck.yaml $$proof/job.yaml; \
	    ( cd $$proof && $(EQCHECK) --config job.yaml > run.log 2>&1 ) || { tail -3 $$proof/run.log; exit 1; }; \
	    echo "lane-equiv $$netlist: `grep -o 'Verdict: [A-Z]* (exit [0-9]*)' $$proof/run.log`"; \
	done
