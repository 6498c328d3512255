# =============================================================================
# lane_idle.mk   Lane idle-pattern ECO, views and sign-off
# =============================================================================

# The ECO runs in the patched copy (mk/idle.mk), whose own build folder
# holds its databases, so the release's stage scripts run there unchanged.
# It starts from release 1.4's routed lane and chip databases in build/.
IDLE_LANE        := $(IDLE_ROOT)/build/lane
IDLE_LANE_LOGS   := $(IDLE_LANE)/logs
IDLE_LAYPNR      := laypnr -threads $(LANE_THREADS) -no_splash -exit
IDLE_OPENROAD    := openroad -threads $(LANE_THREADS) -no_splash -exit
IDLE_LANE_START  := $(ROOT)/build/lane/final.odb
IDLE_LANE_DEF    := $(ROOT)/build/lane/final.def
IDLE_CHIP_START  := $(ROOT)/build/chip/final.odb

IDLE_LANE_TCL    := $(addprefix flow/lane/,idle.tcl idle_common.tcl idle_overlay.tcl idle_touch.py finish.tcl settings.tcl) \
                    flow/common/eco.tcl $(LANE_COMMON_TCL) scripts/spares.py eco/idle/lane_changes.txt

# Route threads are pinned, so that the ECO's wiring repeats exactly. The
# sign-off runs one level at a time with the machine to itself, so its
# mutation and simulation jobs take eight cores.
IDLE_ROUTE_THREADS   := 4
IDLE_SIGNOFF_THREADS := 8

.PHONY: lane-idle-synth lane-idle lane-idle-gds lane-idle-views lane-idle-signoff lane-idle-equiv

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

define idle_lane_stamp
$(IDLE_LANE)/$(1).sum: $(2) $(IDLE_ROOT)/.patched
	@mkdir -p $(IDLE_LANE_LOGS)
	@{ sha256sum $(2); $(3) --version 2>&1 | head -1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lane idle $(1): inputs changed"; fi
endef

$(eval $(call idle_lane_stamp,idle,$(IDLE_LANE_START) $(IDLE_LANE_DEF) $(IDLE_CHIP_START) $(IDLE_LANE_TCL),laypnr))
$(eval $(call idle_lane_stamp,idle_gds,$(IDLE_LANE)/final.def flow/lane/gds.py flow/lane/image.tcl \
    flow/lane/settings.tcl,klayout))
$(eval $(call idle_lane_stamp,idle_views,$(IDLE_LANE)/final.def flow/lane/views.tcl flow/lane/timing.tcl \
    flow/lane/idle_limits.tcl $(IDLE_LANE_TCL) $(LANE_LAYOUT_TCL) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC),laypnr))

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

# The release's synthesis script on the patched RTL gives the netlist that
# equivalence and the sign-off command compare the ECO with.
lane-idle-synth: $(IDLE_LANE)/synth.v

$(IDLE_LANE)/synth.v: $(IDLE_ROOT)/.patched
	$(MAKE) --no-print-directory -C $(IDLE_ROOT) lane-synth

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The spare map of the start layout, the chip's wires over the lanes, the
# edit and the routing of the changed nets, and the release's finish stage.
IDLE_LANE_ENV := LANE_ECO_START=$(IDLE_LANE_START) LANE_ECO_CHIP_DB=$(IDLE_CHIP_START) \
                 LANE_ECO_OVERLAY=build/lane/eco/chip_overlay.txt LANE_ECO_SPARE_MAP=build/lane/eco/start_spare_map.tsv \
                 LANE_ROUTE_THREADS=$(IDLE_ROUTE_THREADS)

lane-idle: $(IDLE_LANE)/final.def

$(IDLE_LANE)/final.def: $(IDLE_LANE)/idle.sum
	@rm -f $@; mkdir -p $(IDLE_LANE)/eco $(IDLE_LANE)/reports
	python3 scripts/spares.py map --def $(IDLE_LANE_DEF) --lef build/lane/views/dsm_lane.lef \
	    --out $(IDLE_LANE)/eco/start_spare_map.tsv
	cd $(IDLE_ROOT) && $(IDLE_LANE_ENV) $(IDLE_LAYPNR) -log build/lane/logs/idle_overlay.log \
	    flow/lane/idle_overlay.tcl > /dev/null 2>&1 || { tail -20 $(IDLE_LANE_LOGS)/idle_overlay.log; exit 1; }
	@grep -h "^overlay:" $(IDLE_LANE_LOGS)/idle_overlay.log
	cd $(IDLE_ROOT) && $(IDLE_LANE_ENV) $(IDLE_LAYPNR) -log build/lane/logs/idle.log \
	    flow/lane/idle.tcl > /dev/null 2>&1 || { tail -30 $(IDLE_LANE_LOGS)/idle.log; exit 1; }
	@grep -h "^eco:" $(IDLE_LANE_LOGS)/idle.log
	cd $(IDLE_ROOT) && python3 flow/lane/idle_touch.py --chip build/lane/eco/chip_overlay.txt \
	    --new build/lane/eco/idle_new_shapes.txt
	@cmp -s $(IDLE_LANE)/eco/lane_changes.txt eco/idle/lane_changes.txt || { \
	    diff eco/idle/lane_changes.txt $(IDLE_LANE)/eco/lane_changes.txt | head -20; \
	    echo "lane idle: the ECO's change list differs from eco/idle/lane_changes.txt (make idle-change-list)"; exit 1; }
	cp $(ROOT)/build/lane/scan_chains.txt $(IDLE_LANE)/scan_chains.txt
	cd $(IDLE_ROOT) && $(IDLE_LAYPNR) -log build/lane/logs/finish.log flow/lane/finish.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(IDLE_LANE_LOGS)/finish.log; exit 1; }

# -----------------------------------------------------------------------------
# GDS, picture and views
# -----------------------------------------------------------------------------

lane-idle-gds: $(IDLE_LANE)/final.gds

$(IDLE_LANE)/final.gds: $(IDLE_LANE)/idle_gds.sum
	cd $(IDLE_ROOT) && $(PYTHON) flow/lane/gds.py --def build/lane/final.def --top $(LANE_TOP) \
	    --tech $(LANE_PLATFORM)/sg13g2.lyt --map $(LANE_PLATFORM)/sg13g2.map \
	    --lef $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_SRAM_LEF) \
	    --gds $(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(LANE_KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds \
	    --allow-empty '$(LANE_GDS_ALLOW)' --out build/lane/final.gds > build/lane/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(IDLE_LANE_LOGS)/gds.log; exit 1; }
	cd $(IDLE_ROOT) && QT_QPA_PLATFORM=offscreen $(IDLE_OPENROAD) -log build/lane/logs/image.log flow/lane/image.tcl \
	    > /dev/null 2>&1 || { rm -f $@; tail -20 $(IDLE_LANE_LOGS)/image.log; exit 1; }
	@tail -1 $(IDLE_LANE_LOGS)/gds.log

# The release's views and timing sessions, one corner and mode each, and
# the ECO's own check of the limits on every pin.
lane-idle-views: $(IDLE_LANE)/views/$(LANE_TOP)_fast.lib

$(IDLE_LANE)/views/$(LANE_TOP)_fast.lib: $(IDLE_LANE)/idle_views.sum
	@set -e; for corner in $(LANE_CORNERS); do \
	    ( cd $(IDLE_ROOT) && LANE_CORNER=$$corner $(IDLE_LAYPNR) -log build/lane/logs/views_$$corner.log \
	        flow/lane/views.tcl > /dev/null 2>&1 ) || { rm -f $@; tail -20 $(IDLE_LANE_LOGS)/views_$$corner.log; exit 1; }; \
	    for mode in func shift; do \
	        for script in timing idle_limits; do \
	            ( cd $(IDLE_ROOT) && LANE_CORNER=$$corner LANE_MODE=$$mode $(IDLE_LAYPNR) \
	                -log build/lane/logs/$${script}_$${corner}_$$mode.log flow/lane/$$script.tcl > /dev/null 2>&1 ) \
	                || { rm -f $@; tail -20 $(IDLE_LANE_LOGS)/$${script}_$${corner}_$$mode.log; exit 1; }; \
	        done; \
	        grep -h "^clock tree:\|^final:" $(IDLE_LANE_LOGS)/timing_$${corner}_$$mode.log; \
	    done; \
	done
	@ls $(IDLE_LANE)/views

# -----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# -----------------------------------------------------------------------------

# As the release's proof, in the patched copy, on the ECO's final netlist.
lane-idle-equiv: $(IDLE_LANE)/final.def $(IDLE_LANE)/synth.v
	@set -e; proof=$(realpath $(IDLE_LANE))/eqcheck/final; \
	rm -rf $$proof; mkdir -p $$proof/in; \
	cp $(LANE_CELL_LIB) $$proof/in/cells.lib; \
	cp $(LANE_SRAM_LIB) $$proof/in/sram.lib; \
	cp -r $(IDLE_LANE)/synth_stages $$proof/in/stages; \
	( cd $(IDLE_ROOT) && $(GATESYN) ref --top $(LANE_TOP) --lib $(LANE_CELL_LIB) --lib $(LANE_SRAM_LIB) \
	    --remove-port scan_out --findings $$proof/in/findings.txt -o $$proof/in/ref.v $(LANE_RTL) ) \
	    > $$proof/ref.log 2>&1 || { tail -20 $$proof/ref.log; exit 1; }; \
	perl -0pe 's/\bscan_out\s*,\s*//; s/,\s*scan_out\s*\)/)/; s/\boutput\s*(\[1:0\])\s*scan_out\s*;/wire $$1 scan_out;/' \
	    $(IDLE_LANE)/final.v > $$proof/in/net.v; \
	cp tools/lane_eqcheck.yaml $$proof/job.yaml; \
	( cd $$proof && $(EQCHECK) --config job.yaml > run.log 2>&1 ) || { tail -3 $$proof/run.log; exit 1; }; \
	echo "lane-idle-equiv final: `grep -o 'Verdict: [A-Z]* (exit [0-9]*)' $$proof/run.log`"

# -----------------------------------------------------------------------------
# Sign-off of the ECO lane
# -----------------------------------------------------------------------------

lane-idle-signoff: $(IDLE_LANE)/final.gds $(IDLE_LANE)/views/$(LANE_TOP)_fast.lib $(IDLE_LANE)/synth.v
	signoff run signoff/lane_idle.toml -j $(IDLE_SIGNOFF_THREADS) --out build/signoff/lane_idle \
	    > $(IDLE_LANE_LOGS)/signoff.log 2>&1 || { tail -40 $(IDLE_LANE_LOGS)/signoff.log; exit 1; }
	@grep -v "^PASS\|^N/A" $(IDLE_LANE_LOGS)/signoff.log
