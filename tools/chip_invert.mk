# =============================================================================
# chip_invert.mk   Chip ECO of the transmit-polarity change
# =============================================================================

# The ECO's chip is the released chip layout with the ECO lane's views and
# GDS. Every stage runs in the patched copy (mk/invert.mk) and calls its
# scripts directly, since that copy's own chip targets would rebuild the top
# from synthesis.

INVERT_CHIP            := $(INVERT_ROOT)/build/chip
INVERT_CHIP_LOGS       := $(INVERT_CHIP)/logs
INVERT_CHIP_LANE       := $(INVERT_ROOT)/build/lane
INVERT_CHIP_LANE_VIEWS := $(INVERT_CHIP_LANE)/views
INVERT_CORNERS         := slow typ fast

# Released chip and the lane abstract that it was built with
INVERT_RELEASE_LANE_LEF := build/lane/views/dsm_lane.lef

# Each command runs in the ECO root, where the views below are the ECO
# lane's and the released chip is named by its full path.
INVERT_CHIP_ENV := CHIP_RELEASE_DIR=$(abspath $(CHIP_BUILD)) \
                   CHIP_RELEASE_LANE_LEF=$(abspath $(INVERT_RELEASE_LANE_LEF)) \
                   CHIP_LANE_LEF=build/lane/views/dsm_lane.lef \
                   CHIP_LANE_LIB=build/lane/views/dsm_lane_slow.lib \
                   CHIP_LANE_SLOW_LIB=build/lane/views/dsm_lane_slow.lib \
                   CHIP_LANE_TYP_LIB=build/lane/views/dsm_lane_typ.lib \
                   CHIP_LANE_FAST_LIB=build/lane/views/dsm_lane_fast.lib \
                   CHIP_LANE_GDS=build/lane/final.gds

.PHONY: chip-invert chip-invert-eco chip-invert-views chip-invert-signoff invert-chip-stamps

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# As in chip.mk: the SHA-256 of a stage's inputs and the tool's version.
# The scripts are the copies in the ECO root. The ECO lane's GDS and views
# are made by its own rules first.
INVERT_CHIP_LANE_MADE := $(INVERT_CHIP_LANE)/final.gds $(INVERT_CHIP_LANE_VIEWS)/dsm_lane_fast.lib

define invert_chip_stamp
$(INVERT_CHIP)/$(1).sum: $(filter $(INVERT_CHIP)/%,$(2)) $(INVERT_CHIP_LANE_MADE) $(INVERT_ROOT)/.patched invert-chip-stamps
	@{ sha256sum $(2); $(3) --version 2>&1 | head -1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "chip invert $(1): inputs changed"; fi
endef

invert-chip-stamps: $(INVERT_ROOT)/.patched
	@mkdir -p $(INVERT_CHIP)/reports $(INVERT_CHIP_LOGS)

invert_flow = $(addprefix $(INVERT_ROOT)/,$(1))

INVERT_CHIP_TCL        := $(call invert_flow,$(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL))
INVERT_CHIP_ECO_INPUTS := $(CHIP_BUILD)/eco.def $(CHIP_BUILD)/synth.v $(CHIP_BUILD)/scan_chains.txt $(INVERT_RELEASE_LANE_LEF) \
                          $(addprefix $(INVERT_CHIP_LANE_VIEWS)/,dsm_lane.lef dsm_lane_slow.lib dsm_lane_fast.lib) \
                          $(call invert_flow,flow/chip/invert.tcl flow/chip/timing.tcl flow/chip/latency.tcl \
                          $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC)) $(INVERT_CHIP_TCL)
INVERT_CHIP_GDS_INPUTS := $(INVERT_CHIP)/eco.def $(INVERT_CHIP_LANE)/final.gds $(INVERT_CHIP_LANE_VIEWS)/dsm_lane.lef \
                          $(call invert_flow,flow/chip/finish.tcl flow/chip/gds.py flow/chip/image.tcl) $(INVERT_CHIP_TCL)
INVERT_CHIP_VIEWS_INPUTS := $(INVERT_CHIP)/final.gds \
                          $(foreach corner,$(INVERT_CORNERS),$(INVERT_CHIP_LANE_VIEWS)/dsm_lane_$(corner).lib) \
                          $(call invert_flow,flow/chip/hand_off.tcl $(CHIP_FUNC_SDC)) $(INVERT_CHIP_TCL)

$(eval $(call invert_chip_stamp,eco,$(INVERT_CHIP_ECO_INPUTS),laypnr))
$(eval $(call invert_chip_stamp,gds,$(INVERT_CHIP_GDS_INPUTS),klayout))
$(eval $(call invert_chip_stamp,views,$(INVERT_CHIP_VIEWS_INPUTS),laypnr))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

chip-invert-eco: $(INVERT_CHIP)/eco.def
chip-invert: $(INVERT_CHIP)/final.gds
chip-invert-views: $(INVERT_CHIP)/views/hawksbill_chip_fast.lib

# The released top read with the new lane abstract and checked against
# release 1.0, then extracted timing at each corner and mode with the new
# lane views. The top's synthesis netlist and chains are those of release
# 1.0, since the patches leave the top's RTL as it is.
$(INVERT_CHIP)/eco.def: $(INVERT_CHIP)/eco.sum
	@rm -f $@
	@test -s $(CHIP_BUILD)/eco.def || { echo "chip invert: no released chip layout in $(CHIP_BUILD)"; exit 1; }
	( cd $(INVERT_ROOT) && $(INVERT_CHIP_ENV) $(CHIP_LAYPNR) -log build/chip/logs/invert.log flow/chip/invert.tcl > /dev/null 2>&1 ) \
	    || { rm -f $@ $(INVERT_CHIP)/eco.odb; grep -h -E "^(FAULT|invert:|Error)" $(INVERT_CHIP_LOGS)/invert.log; exit 1; }
	@grep -h "^figure" $(INVERT_CHIP_LOGS)/invert.log
	@set -e; for corner in slow fast; do for mode in func shift; do \
	    ( cd $(INVERT_ROOT) && $(INVERT_CHIP_ENV) CHIP_STAGE=eco CHIP_CORNER=$$corner CHIP_MODE=$$mode CHIP_TIMING_DB=eco.odb \
	        $(CHIP_LAYPNR) -log build/chip/logs/eco_$${corner}_$$mode.log flow/chip/timing.tcl > /dev/null 2>&1 ) \
	        || { rm -f $@; tail -30 $(INVERT_CHIP_LOGS)/eco_$${corner}_$$mode.log; exit 1; }; \
	done; done
	@grep -H -E "setup_slack|hold_slack" $(INVERT_CHIP)/reports/eco_slow*_figures.rpt $(INVERT_CHIP)/reports/eco_fast*_figures.rpt
	cp $(CHIP_BUILD)/synth.v $(CHIP_BUILD)/scan_chains.txt $(INVERT_CHIP)/

# The release's finish stage, seal ring, GDS merge with the ECO lane's GDS
# and picture. Metal fill is made again over the whole die, clear of the
# new lane shapes. The finish stage changes nothing in the top, so its DEF
# must equal the ECO database's.
$(INVERT_CHIP)/final.gds: $(INVERT_CHIP)/gds.sum
	@rm -f $@
	( cd $(INVERT_ROOT) && $(INVERT_CHIP_ENV) $(CHIP_LAYPNR) -log build/chip/logs/finish.log flow/chip/finish.tcl > /dev/null 2>&1 ) \
	    || { tail -30 $(INVERT_CHIP_LOGS)/finish.log; exit 1; }
	@cmp -s $(INVERT_CHIP)/eco.def $(INVERT_CHIP)/final.def || { echo "chip invert: final.def differs from eco.def"; exit 1; }
	read -r width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(INVERT_CHIP)/final.def) && \
	( cd $(INVERT_ROOT) && $(CHIP_SEAL_RING) -rd width=$$height -rd height=$$width -rd output=build/chip/sealring.gds \
	    > build/chip/logs/sealring.log 2>&1 ) || { tail -20 $(INVERT_CHIP_LOGS)/sealring.log; exit 1; }
	( cd $(INVERT_ROOT) && $(INVERT_CHIP_ENV) $(CHIP_KLAYOUT) -rd build_dir=build/chip -rd lane_gds=build/lane/final.gds \
	    -r flow/chip/gds.py > build/chip/logs/gds.log 2>&1 ) || { tail -30 $(INVERT_CHIP_LOGS)/gds.log; exit 1; }
	( cd $(INVERT_ROOT) && $(INVERT_CHIP_ENV) CHIP_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen \
	    $(CHIP_OPENROAD) -log build/chip/logs/final_image.log flow/chip/image.tcl > /dev/null 2>&1 ) \
	    || { tail -20 $(INVERT_CHIP_LOGS)/final_image.log; exit 1; }
	@grep -h "^gds:" $(INVERT_CHIP_LOGS)/gds.log

# Hand-off views of the ECO chip, one corner a session as for the release
$(INVERT_CHIP)/views/hawksbill_chip_fast.lib: $(INVERT_CHIP)/views.sum
	@set -e; for corner in $(INVERT_CORNERS); do \
	    ( cd $(INVERT_ROOT) && $(INVERT_CHIP_ENV) CHIP_CORNER=$$corner $(CHIP_LAYPNR) -log build/chip/logs/views_$$corner.log \
	        flow/chip/hand_off.tcl > /dev/null 2>&1 ) || { rm -f $@; tail -20 $(INVERT_CHIP_LOGS)/views_$$corner.log; exit 1; }; \
	    tail -1 $(INVERT_CHIP_LOGS)/views_$$corner.log; \
	done
	@ls $(INVERT_CHIP)/views

# -----------------------------------------------------------------------------
# Sign-off of the ECO chip
# -----------------------------------------------------------------------------

# After the ECO lane's own run, which the levels check reads
.PHONY: chip-invert-signoff
chip-invert-signoff: $(INVERT_CHIP)/final.gds $(INVERT_CHIP)/views/hawksbill_chip_fast.lib
	signoff run signoff/chip_invert.toml -j $(CHIP_THREADS) --out build/signoff/chip_invert \
	    > $(INVERT_CHIP_LOGS)/signoff.log 2>&1 || { grep -v "^ *note" $(INVERT_CHIP_LOGS)/signoff.log | tail -40; exit 1; }
	@grep -v "^PASS\|^N/A\|^ *note" $(INVERT_CHIP_LOGS)/signoff.log
