# =============================================================================
# chip_idle.mk   Chip ECO of the idle-pattern change
# =============================================================================

# The ECO's chip is release 1.4's chip layout with the ECO lane's views and
# GDS. Every stage runs in the patched copy (mk/idle.mk) and calls its
# scripts directly, since that copy's own chip targets would rebuild the top
# from synthesis.

IDLE_CHIP            := $(IDLE_ROOT)/build/chip
IDLE_CHIP_LOGS       := $(IDLE_CHIP)/logs
IDLE_CHIP_LANE       := $(IDLE_ROOT)/build/lane
IDLE_CHIP_LANE_VIEWS := $(IDLE_CHIP_LANE)/views
IDLE_CORNERS         := slow typ fast

# Release 1.4's chip and the lane abstract that it was built with
IDLE_RELEASE_LANE_LEF := build/lane/views/dsm_lane.lef

# Each command runs in the ECO root, where the views below are the ECO
# lane's and release 1.4's chip is named by its full path.
IDLE_CHIP_ENV := CHIP_RELEASE_DIR=$(abspath $(CHIP_BUILD)) \
                   CHIP_RELEASE_LANE_LEF=$(abspath $(IDLE_RELEASE_LANE_LEF)) \
                   CHIP_LANE_LEF=build/lane/views/dsm_lane.lef \
                   CHIP_LANE_LIB=build/lane/views/dsm_lane_slow.lib \
                   CHIP_LANE_SLOW_LIB=build/lane/views/dsm_lane_slow.lib \
                   CHIP_LANE_TYP_LIB=build/lane/views/dsm_lane_typ.lib \
                   CHIP_LANE_FAST_LIB=build/lane/views/dsm_lane_fast.lib \
                   CHIP_LANE_GDS=build/lane/final.gds

.PHONY: chip-idle chip-idle-eco chip-idle-views chip-idle-signoff idle-chip-stamps

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# As in chip.mk: the SHA-256 of a stage's inputs and the tool's version.
# The scripts are the copies in the ECO root. The ECO lane's GDS and views
# are made by its own rules first.
IDLE_CHIP_LANE_MADE := $(IDLE_CHIP_LANE)/final.gds $(IDLE_CHIP_LANE_VIEWS)/dsm_lane_fast.lib

define idle_chip_stamp
$(IDLE_CHIP)/$(1).sum: $(filter $(IDLE_CHIP)/%,$(2)) $(IDLE_CHIP_LANE_MADE) $(IDLE_ROOT)/.patched idle-chip-stamps
	@{ sha256sum $(2); $(3) --version 2>&1 | head -1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "chip idle $(1): inputs changed"; fi
endef

idle-chip-stamps: $(IDLE_ROOT)/.patched
	@mkdir -p $(IDLE_CHIP)/reports $(IDLE_CHIP_LOGS)

idle_flow = $(addprefix $(IDLE_ROOT)/,$(1))

IDLE_CHIP_TCL        := $(call idle_flow,$(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL))
IDLE_CHIP_ECO_INPUTS := $(CHIP_BUILD)/final.def $(CHIP_BUILD)/synth.v $(CHIP_BUILD)/scan_chains.txt $(IDLE_RELEASE_LANE_LEF) \
                          $(addprefix $(IDLE_CHIP_LANE_VIEWS)/,dsm_lane.lef dsm_lane_slow.lib dsm_lane_fast.lib) \
                          $(call idle_flow,flow/chip/idle.tcl flow/chip/timing.tcl flow/chip/latency.tcl \
                          $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC)) $(IDLE_CHIP_TCL)
IDLE_CHIP_GDS_INPUTS := $(IDLE_CHIP)/eco.def $(IDLE_CHIP_LANE)/final.gds $(IDLE_CHIP_LANE_VIEWS)/dsm_lane.lef \
                          $(call idle_flow,flow/chip/finish.tcl flow/chip/gds.py flow/chip/image.tcl) $(IDLE_CHIP_TCL)
IDLE_CHIP_VIEWS_INPUTS := $(IDLE_CHIP)/final.gds \
                          $(foreach corner,$(IDLE_CORNERS),$(IDLE_CHIP_LANE_VIEWS)/dsm_lane_$(corner).lib) \
                          $(call idle_flow,flow/chip/hand_off.tcl $(CHIP_FUNC_SDC)) $(IDLE_CHIP_TCL)

$(eval $(call idle_chip_stamp,eco,$(IDLE_CHIP_ECO_INPUTS),laypnr))
$(eval $(call idle_chip_stamp,gds,$(IDLE_CHIP_GDS_INPUTS),klayout))
$(eval $(call idle_chip_stamp,views,$(IDLE_CHIP_VIEWS_INPUTS),laypnr))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

chip-idle-eco: $(IDLE_CHIP)/eco.def
chip-idle: $(IDLE_CHIP)/final.gds
chip-idle-views: $(IDLE_CHIP)/views/hawksbill_chip_fast.lib

# Release 1.4's top read with the new lane abstract and checked against
# release 1.4, then extracted timing at each corner and mode with the new
# lane views. The top's synthesis netlist and chains are those of release
# 1.4, since the patches leave the top's RTL as it is.
$(IDLE_CHIP)/eco.def: $(IDLE_CHIP)/eco.sum
	@rm -f $@
	@test -s $(CHIP_BUILD)/final.def || { echo "chip idle: no release 1.4 chip layout in $(CHIP_BUILD)"; exit 1; }
	( cd $(IDLE_ROOT) && $(IDLE_CHIP_ENV) $(CHIP_LAYPNR) -log build/chip/logs/idle.log flow/chip/idle.tcl > /dev/null 2>&1 ) \
	    || { rm -f $@ $(IDLE_CHIP)/eco.odb; grep -h -E "^(FAULT|idle:|Error)" $(IDLE_CHIP_LOGS)/idle.log; exit 1; }
	@grep -h "^figure" $(IDLE_CHIP_LOGS)/idle.log
	@set -e; for corner in slow fast; do for mode in func shift; do \
	    ( cd $(IDLE_ROOT) && $(IDLE_CHIP_ENV) CHIP_STAGE=eco CHIP_CORNER=$$corner CHIP_MODE=$$mode CHIP_TIMING_DB=eco.odb \
	        $(CHIP_LAYPNR) -log build/chip/logs/eco_$${corner}_$$mode.log flow/chip/timing.tcl > /dev/null 2>&1 ) \
	        || { rm -f $@; tail -30 $(IDLE_CHIP_LOGS)/eco_$${corner}_$$mode.log; exit 1; }; \
	done; done
	@grep -H -E "setup_slack|hold_slack" $(IDLE_CHIP)/reports/eco_slow*_figures.rpt $(IDLE_CHIP)/reports/eco_fast*_figures.rpt
	cp $(CHIP_BUILD)/synth.v $(CHIP_BUILD)/scan_chains.txt $(IDLE_CHIP)/

# Release 1.4's finish stage, seal ring, GDS merge with the ECO lane's GDS
# and picture. Metal fill is made again over the whole die, clear of the
# new lane shapes. The finish stage changes nothing in the top, so its DEF
# must equal the ECO database's.
$(IDLE_CHIP)/final.gds: $(IDLE_CHIP)/gds.sum
	@rm -f $@
	( cd $(IDLE_ROOT) && $(IDLE_CHIP_ENV) $(CHIP_LAYPNR) -log build/chip/logs/finish.log flow/chip/finish.tcl > /dev/null 2>&1 ) \
	    || { tail -30 $(IDLE_CHIP_LOGS)/finish.log; exit 1; }
	@cmp -s $(IDLE_CHIP)/eco.def $(IDLE_CHIP)/final.def || { echo "chip idle: final.def differs from eco.def"; exit 1; }
	read -r width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(IDLE_CHIP)/final.def) && \
	( cd $(IDLE_ROOT) && $(CHIP_SEAL_RING) -rd width=$$height -rd height=$$width -rd output=build/chip/sealring.gds \
	    > build/chip/logs/sealring.log 2>&1 ) || { tail -20 $(IDLE_CHIP_LOGS)/sealring.log; exit 1; }
	( cd $(IDLE_ROOT) && $(IDLE_CHIP_ENV) $(CHIP_KLAYOUT) -rd build_dir=build/chip -rd lane_gds=build/lane/final.gds \
	    -r flow/chip/gds.py > build/chip/logs/gds.log 2>&1 ) || { tail -30 $(IDLE_CHIP_LOGS)/gds.log; exit 1; }
	( cd $(IDLE_ROOT) && $(IDLE_CHIP_ENV) CHIP_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	    $(CHIP_OPENROAD) -log build/chip/logs/final_image.log flow/chip/image.tcl > /dev/null 2>&1 ) \
	    || { tail -20 $(IDLE_CHIP_LOGS)/final_image.log; exit 1; }
	@grep -h "^gds:" $(IDLE_CHIP_LOGS)/gds.log

# Hand-off views of the ECO chip, one corner a session as for the release
$(IDLE_CHIP)/views/hawksbill_chip_fast.lib: $(IDLE_CHIP)/views.sum
	@set -e; for corner in $(IDLE_CORNERS); do \
	    ( cd $(IDLE_ROOT) && $(IDLE_CHIP_ENV) CHIP_CORNER=$$corner $(CHIP_LAYPNR) -log build/chip/logs/views_$$corner.log \
	        flow/chip/hand_off.tcl > /dev/null 2>&1 ) || { rm -f $@; tail -20 $(IDLE_CHIP_LOGS)/views_$$corner.log; exit 1; }; \
	    tail -1 $(IDLE_CHIP_LOGS)/views_$$corner.log; \
	done
	@ls $(IDLE_CHIP)/views

# -----------------------------------------------------------------------------
# Sign-off of the ECO chip
# -----------------------------------------------------------------------------

# After the ECO lane's own run, which the levels check reads
chip-idle-signoff: $(IDLE_CHIP)/final.gds $(IDLE_CHIP)/views/hawksbill_chip_fast.lib
	signoff run signoff/chip_idle.toml -j $(IDLE_SIGNOFF_THREADS) --out build/signoff/chip_idle \
	    > $(IDLE_CHIP_LOGS)/signoff.log 2>&1 || { grep -v "^ *note" $(IDLE_CHIP_LOGS)/signoff.log | tail -40; exit 1; }
	@grep -v "^PASS\|^N/A\|^ *note" $(IDLE_CHIP_LOGS)/signoff.log
