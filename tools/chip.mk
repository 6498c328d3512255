# =============================================================================
# chip.mk   Chip synthesis, floorplan and placement
# =============================================================================

CHIP_BUILD      := build/chip
CHIP_REPORTS    := $(CHIP_BUILD)/reports
CHIP_LOGS       := $(CHIP_BUILD)/logs
CHIP_THREADS    := 4
CHIP_TOP        := hawksbill_chip

CHIP_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHIP_TECH_LEF   := $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CHIP_CELL_LEF   := $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
CHIP_IO_LEF     := $(CHIP_KIT)/sg13g2_io/lef/sg13g2_io.lef
CHIP_SRAM       := RM_IHPSG13_2P_256x32_c2_bm_bist
CHIP_SRAM_LEF   := $(CHIP_KIT)/sg13g2_sram/lef/$(CHIP_SRAM).lef
CHIP_CELL_LIB   := $(CHIP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHIP_IO_LIB     := $(CHIP_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
CHIP_SRAM_LIB   := $(CHIP_KIT)/sg13g2_sram/lib/$(CHIP_SRAM)_slow_1p08V_125C.lib

CHIP_RTL        ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHIP_FUNC_SDC   := constraints/chip_func.sdc
CHIP_SHIFT_SDC  := constraints/chip_shift.sdc
CHIP_COMMON_TCL := $(addprefix flow/common/,platform.tcl corners.tcl rc.tcl checks.tcl scan_swap.tcl scan_stitch.tcl)
CHIP_FLOW_TCL   := $(addprefix flow/chip/,settings.tcl views.tcl)

# -----------------------------------------------------------------------------
# Lane views
# -----------------------------------------------------------------------------

# The lane's own abstract and slow Liberty once its flow has written them.
# Until then the chip takes a placeholder abstract from the lane's latest
# database, and a timing model of the placed lane, or a Liberty cell of its
# pins alone before the lane is placed.
CHIP_LANE_DB      := $(firstword $(wildcard build/lane/place.odb build/lane/pdn.odb build/lane/floorplan.odb))
CHIP_LANE_OWN_LEF := $(firstword $(wildcard build/lane/dsm_lane.lef build/lane/views/dsm_lane.lef))
CHIP_LANE_OWN_LIB := $(firstword $(wildcard build/lane/dsm_lane_slow*.lib build/lane/views/dsm_lane_slow*.lib))
CHIP_LANE_LEF     := $(or $(CHIP_LANE_OWN_LEF),$(CHIP_BUILD)/lane/dsm_lane.lef)
CHIP_LANE_LIB     := $(or $(CHIP_LANE_OWN_LIB),$(CHIP_BUILD)/lane/dsm_lane_slow.lib)

CHIP_GATESYN  := gatesyn
CHIP_LAYPNR   := laypnr -threads $(CHIP_THREADS) -no_splash -exit
CHIP_OPENROAD := openroad -threads $(CHIP_THREADS) -no_splash -exit

export CHIP_LANE_DB CHIP_LANE_LEF CHIP_LANE_LIB

.PHONY: chip-synth chip-floorplan chip-place chip-stamps

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the SHA-256 of a stage's inputs and the tool's version, and
# is rewritten only when these change, so a stage is redone on a change of
# content and never on a date alone.
define chip_stamp
$(CHIP_BUILD)/$(1).sum: $(filter $(CHIP_BUILD)/%,$(2)) chip-stamps
	@{ sha256sum $(2); $(3) --version 2>&1 | head -1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "chip $(1): inputs changed"; fi
endef

chip-stamps:
	@mkdir -p $(CHIP_BUILD)/lane $(CHIP_REPORTS) $(CHIP_LOGS)

CHIP_LANE_INPUTS      := $(CHIP_LANE_DB) flow/chip/lane_views.tcl flow/chip/settings.tcl constraints/lane_func.sdc
CHIP_SYNTH_INPUTS     := $(CHIP_RTL) $(CHIP_LANE_LIB) $(CHIP_FUNC_SDC) tools/synth.tcl tools/chip.mk
CHIP_FLOORPLAN_INPUTS := $(CHIP_BUILD)/synth.v $(CHIP_LANE_LEF) $(CHIP_LANE_LIB) flow/chip/floorplan.tcl flow/chip/pdn.tcl \
                         $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC)
CHIP_PLACE_INPUTS     := $(CHIP_BUILD)/floorplan.odb flow/chip/place.tcl flow/chip/scan.tcl flow/chip/image.tcl \
                         $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC)

$(eval $(call chip_stamp,lane,$(CHIP_LANE_INPUTS),laypnr))
$(eval $(call chip_stamp,synth,$(CHIP_SYNTH_INPUTS),gatesyn))
$(eval $(call chip_stamp,floorplan,$(CHIP_FLOORPLAN_INPUTS),laypnr))
$(eval $(call chip_stamp,place,$(CHIP_PLACE_INPUTS),laypnr))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

chip-synth: $(CHIP_BUILD)/synth.v
chip-floorplan: $(CHIP_BUILD)/floorplan.odb
chip-place: $(CHIP_BUILD)/place.def

$(CHIP_BUILD)/lane/dsm_lane.lef $(CHIP_BUILD)/lane/dsm_lane_slow.lib &: $(CHIP_BUILD)/lane.sum
	@test -n "$(CHIP_LANE_DB)" || { echo "chip: no lane database in build/lane yet"; exit 1; }
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/lane_views.log flow/chip/lane_views.tcl > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/lane_views.log; exit 1; }
	@tail -1 $(CHIP_LOGS)/lane_views.log

$(CHIP_BUILD)/synth.v: $(CHIP_BUILD)/synth.sum
	SYNTH_TOP=$(CHIP_TOP) \
	SYNTH_FILES="$(CHIP_RTL)" \
	SYNTH_LIBS="$(CHIP_CELL_LIB) $(CHIP_IO_LIB) $(CHIP_SRAM_LIB) $(CHIP_LANE_LIB)" \
	SYNTH_TECH_LEF=$(CHIP_TECH_LEF) \
	SYNTH_LEFS="$(CHIP_CELL_LEF) $(CHIP_IO_LEF) $(CHIP_SRAM_LEF)" \
	SYNTH_SDC=$(CHIP_FUNC_SDC) \
	SYNTH_OUT=$(CHIP_BUILD) \
	SYNTH_THREADS=$(CHIP_THREADS) \
	$(CHIP_GATESYN) tools/synth.tcl > $(CHIP_LOGS)/synth.log 2>&1 || { tail -20 $(CHIP_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(CHIP_LOGS)/synth.log
	@cat $(CHIP_REPORTS)/synth_cells.rpt

$(CHIP_BUILD)/floorplan.odb: $(CHIP_BUILD)/floorplan.sum
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/floorplan.log flow/chip/floorplan.tcl > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/floorplan.log; exit 1; }
	@cat $(CHIP_REPORTS)/floorplan_figures.rpt

# Pictures come from the open tool, which reads the DEF that the placer wrote.
$(CHIP_BUILD)/place.def: $(CHIP_BUILD)/place.sum
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/place.log flow/chip/place.tcl > /dev/null 2>&1 || { tail -30 $(CHIP_LOGS)/place.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(CHIP_OPENROAD) -log $(CHIP_LOGS)/image.log flow/chip/image.tcl > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/image.log; exit 1; }
	@grep -h "^scan_stitch:" $(CHIP_LOGS)/place.log
	@cat $(CHIP_REPORTS)/place_figures.rpt
