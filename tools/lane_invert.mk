# =============================================================================
# lane_invert.mk   Lane transmit-polarity ECO, views and sign-off
# =============================================================================

# The ECO runs in the patched copy (mk/invert.mk), whose own build folder
# holds its databases, so the release's stage scripts run there unchanged.
# It starts from the released lane and chip databases in build/.
INVERT_LANE       := $(INVERT_ROOT)/build/lane
INVERT_LANE_LOGS  := $(INVERT_LANE)/logs
INVERT_LAYPNR     := laypnr -threads $(LANE_THREADS) -no_splash -exit
INVERT_OPENROAD   := openroad -threads $(LANE_THREADS) -no_splash -exit
INVERT_LANE_START := $(ROOT)/build/lane/final.odb
INVERT_CHIP_START := $(ROOT)/build/chip/eco.odb

INVERT_LANE_TCL   := $(addprefix flow/lane/,invert.tcl invert_common.tcl invert_overlay.tcl invert_extract.tcl \
                     invert_repair.tcl invert_limits.tcl invert_touch.py finish.tcl settings.tcl) \
                     flow/common/eco.tcl $(LANE_COMMON_TCL) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)

.PHONY: lane-invert-synth lane-invert lane-invert-gds lane-invert-views lane-invert-signoff lane-invert-touch-test

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

define invert_lane_stamp
$(INVERT_LANE)/$(1).sum: $(2) $(INVERT_ROOT)/.patched
	@mkdir -p $(INVERT_LANE_LOGS)
	@{ sha256sum $(2); $(3) --version 2>&1 | head -1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lane invert $(1): inputs changed"; fi
endef

$(eval $(call invert_lane_stamp,invert,$(INVERT_LANE_START) build/lane/scan_chains.txt $(INVERT_CHIP_START) \
    $(INVERT_LANE_TCL),laypnr))
$(eval $(call invert_lane_stamp,invert_gds,$(INVERT_LANE)/final.def flow/lane/gds.py flow/lane/image.tcl \
    flow/lane/settings.tcl,klayout))
$(eval $(call invert_lane_stamp,invert_views,$(INVERT_LANE)/final.def flow/lane/views.tcl flow/lane/timing.tcl \
    flow/lane/invert_limits.tcl $(INVERT_LANE_TCL) $(LANE_LAYOUT_TCL),laypnr))

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The release's synthesis script on the patched RTL gives the netlist that
# equivalence and gate simulation compare the ECO with.
lane-invert-synth: $(INVERT_LANE)/synth.v

$(INVERT_LANE)/synth.v: $(INVERT_ROOT)/.patched
	$(MAKE) --no-print-directory -C $(INVERT_ROOT) lane-synth

# -----------------------------------------------------------------------------
# ECO stages
# -----------------------------------------------------------------------------

# The chip's wires over the lanes, the edit and its routing, repair in
# functional mode and then in scan shift, each on parasitics extracted from
# its input, the check of new shapes against the chip's wires, and the
# release's finish stage on the result.
INVERT_LANE_STEPS := repair_func:func:route.odb:eco_func.odb repair_shift:shift:eco_func.odb:eco.odb
INVERT_LANE_ENV   := LANE_ECO_START=$(INVERT_LANE_START) LANE_ECO_START_CHAINS=$(ROOT)/build/lane/scan_chains.txt \
                     LANE_ECO_CHIP_DB=$(INVERT_CHIP_START) LANE_ECO_OVERLAY=build/lane/eco/chip_overlay.txt \
                     LANE_ROUTE_THREADS=$(LANE_ROUTE_THREADS)

lane-invert: $(INVERT_LANE)/final.def

$(INVERT_LANE)/final.def: $(INVERT_LANE)/invert.sum
	@rm -f $@; mkdir -p $(INVERT_LANE)/eco $(INVERT_LANE)/reports
	cd $(INVERT_ROOT) && $(INVERT_LANE_ENV) $(INVERT_LAYPNR) -log build/lane/logs/invert_overlay.log \
	    flow/lane/invert_overlay.tcl > /dev/null 2>&1 || { tail -20 $(INVERT_LANE_LOGS)/invert_overlay.log; exit 1; }
	@grep -h "^overlay:" $(INVERT_LANE_LOGS)/invert_overlay.log
	cd $(INVERT_ROOT) && $(INVERT_LANE_ENV) $(INVERT_LAYPNR) -log build/lane/logs/invert.log \
	    flow/lane/invert.tcl > /dev/null 2>&1 || { tail -20 $(INVERT_LANE_LOGS)/invert.log; exit 1; }
	@grep -h "^eco:" $(INVERT_LANE_LOGS)/invert.log
	@set -e; for entry in $(INVERT_LANE_STEPS); do \
	    IFS=: read -r step mode source target <<< "$$entry"; \
	    ( cd $(INVERT_ROOT) && LANE_ECO_STEP=$$step LANE_ECO_DB=$$source $(INVERT_LAYPNR) \
	        -log build/lane/logs/$${step}_extract.log flow/lane/invert_extract.tcl > /dev/null 2>&1 ) \
	        || { tail -20 $(INVERT_LANE_LOGS)/$${step}_extract.log; exit 1; }; \
	    ( cd $(INVERT_ROOT) && $(INVERT_LANE_ENV) LANE_ECO_STEP=$$step LANE_ECO_MODE=$$mode LANE_ECO_DB=$$source \
	        LANE_ECO_OUT=$$target $(INVERT_LAYPNR) -log build/lane/logs/$$step.log flow/lane/invert_repair.tcl \
	        > /dev/null 2>&1 ) || { tail -20 $(INVERT_LANE_LOGS)/$$step.log; exit 1; }; \
	    grep -h "^eco:" $(INVERT_LANE_LOGS)/$$step.log; \
	    cat $(INVERT_LANE)/reports/$${step}_timing.rpt; \
	done
	cd $(INVERT_ROOT) && python3 flow/lane/invert_touch.py --chip build/lane/eco/chip_overlay.txt \
	    --new build/lane/eco/invert_new_shapes.txt $(foreach entry,$(INVERT_LANE_STEPS),build/lane/eco/$(word 1,$(subst :, ,$(entry)))_new_shapes.txt)
	cd $(INVERT_ROOT) && $(INVERT_LAYPNR) -log build/lane/logs/finish.log flow/lane/finish.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(INVERT_LANE_LOGS)/finish.log; exit 1; }

# The touch check, seen to fail: one new shape copied into the chip's wires
lane-invert-touch-test: $(INVERT_LANE)/final.def
	@shapes=$(INVERT_LANE)/eco/invert_new_shapes.txt; bad=$(INVERT_LANE)/eco/chip_overlay_fault.txt; \
	{ grep -v "^#\|^spacing" $$shapes | head -1 | awk '{ print $$1, $$2, $$3, $$4, $$5, "fault_net", "u_lane0", "-" }'; \
	  cat $(INVERT_LANE)/eco/chip_overlay.txt; } > $$bad; \
	if python3 flow/lane/invert_touch.py --chip $$bad --new $$shapes; then \
	    echo "lane-invert-touch-test: FAIL  the check passed a chip wire laid over a new shape"; exit 1; \
	else echo "lane-invert-touch-test: PASS  the check stopped on the planted chip wire"; fi

# -----------------------------------------------------------------------------
# GDS, picture and views
# -----------------------------------------------------------------------------

lane-invert-gds: $(INVERT_LANE)/final.gds

$(INVERT_LANE)/final.gds: $(INVERT_LANE)/invert_gds.sum
	cd $(INVERT_ROOT) && $(PYTHON) flow/lane/gds.py --def build/lane/final.def --top $(LANE_TOP) \
	    --tech $(LANE_PLATFORM)/sg13g2.lyt --map $(LANE_PLATFORM)/sg13g2.map \
	    --lef $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_SRAM_LEF) \
	    --gds $(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(LANE_KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds \
	    --allow-empty '$(LANE_GDS_ALLOW)' --out build/lane/final.gds > build/lane/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(INVERT_LANE_LOGS)/gds.log; exit 1; }
	cd $(INVERT_ROOT) && QT_QPA_PLATFORM=offscreen $(INVERT_OPENROAD) -log build/lane/logs/image.log flow/lane/image.tcl \
	    > /dev/null 2>&1 || { rm -f $@; tail -20 $(INVERT_LANE_LOGS)/image.log; exit 1; }
	@tail -1 $(INVERT_LANE_LOGS)/gds.log

# The release's views and timing sessions, one corner and mode each, and
# the ECO's own check of the cells' limits.
lane-invert-views: $(INVERT_LANE)/views/$(LANE_TOP)_fast.lib

$(INVERT_LANE)/views/$(LANE_TOP)_fast.lib: $(INVERT_LANE)/invert_views.sum
	@set -e; for corner in $(LANE_CORNERS); do \
	    ( cd $(INVERT_ROOT) && LANE_CORNER=$$corner $(INVERT_LAYPNR) -log build/lane/logs/views_$$corner.log \
	        flow/lane/views.tcl > /dev/null 2>&1 ) || { rm -f $@; tail -20 $(INVERT_LANE_LOGS)/views_$$corner.log; exit 1; }; \
	    for mode in func shift; do \
	        for script in timing invert_limits; do \
	            ( cd $(INVERT_ROOT) && LANE_CORNER=$$corner LANE_MODE=$$mode $(INVERT_LAYPNR) \
	                -log build/lane/logs/$${script}_$${corner}_$$mode.log flow/lane/$$script.tcl > /dev/null 2>&1 ) \
	                || { rm -f $@; tail -20 $(INVERT_LANE_LOGS)/$${script}_$${corner}_$$mode.log; exit 1; }; \
	        done; \
	        grep -h "^clock tree:\|^final:" $(INVERT_LANE_LOGS)/timing_$${corner}_$$mode.log; \
	    done; \
	done
	@ls $(INVERT_LANE)/views

# -----------------------------------------------------------------------------
# Sign-off of the ECO lane
# -----------------------------------------------------------------------------

lane-invert-signoff: $(INVERT_LANE)/final.gds $(INVERT_LANE)/views/$(LANE_TOP)_fast.lib $(INVERT_LANE)/synth.v
	signoff run signoff/lane_invert.toml -j $(LANE_THREADS) --out build/signoff/lane_invert \
	    > $(INVERT_LANE_LOGS)/signoff.log 2>&1 || { tail -40 $(INVERT_LANE_LOGS)/signoff.log; exit 1; }
	@grep -v "^PASS\|^N/A" $(INVERT_LANE_LOGS)/signoff.log
