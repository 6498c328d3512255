# =============================================================================
# lane.mk   Lane implementation, views, equivalence and sign-off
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
LANE_COMMON     := $(addprefix rtl/common/,sram_1p_256x32.sv clock_gate.sv sync_bit.sv reset_mux.sv reset_sync.sv)
LANE_RTL        ?= $(LANE_PACKAGES) $(filter-out $(LANE_PACKAGES),$(sort $(wildcard rtl/lane/*.sv))) $(LANE_COMMON)

LANE_FUNC_SDC   := constraints/lane_func.sdc
LANE_SHIFT_SDC  := constraints/lane_shift.sdc
LANE_COMMON_TCL := $(addprefix flow/common/,platform.tcl corners.tcl rc.tcl checks.tcl scan_swap.tcl scan_stitch.tcl spares.tcl)

LANE_LAYOUT_TCL := flow/common/clock_tree.tcl flow/common/ports.tcl
LANE_CORNERS    := slow typ fast
LANE_VIEWS      := $(LANE_BUILD)/views
LANE_PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
LANE_GDS_ALLOW  := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The tree builder trades skew for slack unless bounded, so skew is held to
# half of the lane's 0.6 ns limit. The tree aims at 0.15 ns of transition,
# a margin under the SDC's 0.20 ns on clock paths for the routed wires and
# the load-enable gates' single drive strength.
LANE_CTS_ARGS   := -max_skew 0.30 -max_slew 0.15 -max_sink_slew 0.15

# Detailed routing takes 8 threads only while the machine is lightly loaded.
LANE_ROUTE_THREADS ?= $(shell awk '{ print ($$1 < 7) ? 8 : 4 }' /proc/loadavg)

GATESYN         := gatesyn
LAYPNR          := laypnr -threads $(LANE_THREADS) -no_splash -exit
OPENROAD        := openroad -threads $(LANE_THREADS) -no_splash -exit
EQCHECK         := eqcheck
SIGNOFF         := signoff run signoff/lane.toml -j $(LANE_THREADS)

.PHONY: lane-synth lane-floorplan lane-place lane-equiv lane-check-floorplan lane-stamps \
        lane-cts lane-route lane-eco lane-gds lane-views lane-signoff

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

LANE_CTS_INPUTS       := $(LANE_BUILD)/place.def flow/lane/cts.tcl flow/lane/settings.tcl $(LANE_COMMON_TCL) \
                         $(LANE_LAYOUT_TCL) $(LANE_FUNC_SDC)
LANE_ROUTE_INPUTS     := $(LANE_BUILD)/cts.odb flow/lane/route.tcl flow/lane/settings.tcl \
                         $(LANE_COMMON_TCL) $(LANE_LAYOUT_TCL) $(LANE_FUNC_SDC)
LANE_ECO_INPUTS       := $(LANE_BUILD)/route.odb flow/lane/eco_extract.tcl flow/lane/eco.tcl flow/common/eco.tcl \
                         flow/lane/settings.tcl $(LANE_COMMON_TCL) $(LANE_FUNC_SDC)
LANE_FINISH_INPUTS    := $(LANE_BUILD)/eco.odb flow/lane/finish.tcl flow/lane/settings.tcl $(LANE_COMMON_TCL)
LANE_GDS_INPUTS       := $(LANE_BUILD)/final.def flow/lane/gds.py flow/lane/image.tcl flow/lane/settings.tcl
LANE_VIEWS_INPUTS     := $(LANE_BUILD)/final.def flow/lane/views.tcl flow/lane/timing.tcl flow/lane/settings.tcl \
                         $(LANE_COMMON_TCL) $(LANE_LAYOUT_TCL) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC)
LANE_SIGNOFF_INPUTS   := $(LANE_BUILD)/synth.v $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds \
                         signoff/lane.toml signoff/lane.limits.toml $(wildcard signoff/pending) designs/lane.json \
                         $(LANE_RTL) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) \
                         $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv tb/*.sv tb/models/* tests/cases/*/*))

$(eval $(call lane_stamp,synth,$(LANE_SYNTH_INPUTS),gatesyn))
$(eval $(call lane_stamp,floorplan,$(LANE_FLOORPLAN_INPUTS),laypnr))
$(eval $(call lane_stamp,pdn,$(LANE_PDN_INPUTS),laypnr))
$(eval $(call lane_stamp,place,$(LANE_PLACE_INPUTS),laypnr))
$(eval $(call lane_stamp,cts,$(LANE_CTS_INPUTS),laypnr))
$(eval $(call lane_stamp,route,$(LANE_ROUTE_INPUTS),laypnr))
$(eval $(call lane_stamp,eco,$(LANE_ECO_INPUTS),laypnr))
$(eval $(call lane_stamp,finish,$(LANE_FINISH_INPUTS),laypnr))
$(eval $(call lane_stamp,gds,$(LANE_GDS_INPUTS),klayout))
$(eval $(call lane_stamp,views,$(LANE_VIEWS_INPUTS),laypnr))
$(eval $(call lane_stamp,signoff,$(LANE_SIGNOFF_INPUTS),signoff))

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
# Clock tree, routing, layout and views
# -----------------------------------------------------------------------------

lane-cts: $(LANE_BUILD)/cts.odb
lane-route: $(LANE_BUILD)/route.odb
lane-eco: $(LANE_BUILD)/final.def
lane-gds: $(LANE_BUILD)/final.gds
lane-views: $(LANE_VIEWS)/$(LANE_TOP)_fast.lib

$(LANE_BUILD)/cts.odb: $(LANE_BUILD)/cts.sum
	LANE_CTS_ARGS="$(LANE_CTS_ARGS)" $(LAYPNR) -log $(LANE_LOGS)/cts.log flow/lane/cts.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(LANE_LOGS)/cts.log; exit 1; }
	@cat $(LANE_REPORTS)/cts_clock.rpt $(LANE_REPORTS)/cts_timing.rpt

$(LANE_BUILD)/route.odb: $(LANE_BUILD)/route.sum
	LANE_ROUTE_THREADS=$(LANE_ROUTE_THREADS) $(LAYPNR) -log $(LANE_LOGS)/route.log flow/lane/route.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(LANE_LOGS)/route.log; exit 1; }
	@grep -h "^route:" $(LANE_LOGS)/route.log
	@cat $(LANE_REPORTS)/route_repair_timing.rpt

# Post-route repair on the routed database's own parasitics, extracted in a
# session before it.
$(LANE_BUILD)/eco.odb: $(LANE_BUILD)/eco.sum
	$(LAYPNR) -log $(LANE_LOGS)/eco_extract.log flow/lane/eco_extract.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(LANE_LOGS)/eco_extract.log; exit 1; }
	LANE_ROUTE_THREADS=$(LANE_ROUTE_THREADS) $(LAYPNR) -log $(LANE_LOGS)/eco.log flow/lane/eco.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(LANE_LOGS)/eco.log; exit 1; }
	@grep -h "^eco:" $(LANE_LOGS)/eco.log
	@cat $(LANE_REPORTS)/eco_timing.rpt

$(LANE_BUILD)/final.def: $(LANE_BUILD)/finish.sum
	$(LAYPNR) -log $(LANE_LOGS)/finish.log flow/lane/finish.tcl > /dev/null 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/finish.log; exit 1; }

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/gds.sum
	$(PYTHON) flow/lane/gds.py --def $(LANE_BUILD)/final.def --top $(LANE_TOP) \
	    --tech $(LANE_PLATFORM)/sg13g2.lyt --map $(LANE_PLATFORM)/sg13g2.map \
	    --lef $(LANE_PLATFORM)/lef/sg13g2_tech.lef $(LANE_PLATFORM)/lef/sg13g2_stdcell.lef $(LANE_SRAM_LEF) \
	    --gds $(LANE_PLATFORM)/gds/sg13g2_stdcell.gds $(LANE_KIT)/sg13g2_sram/gds/$(LANE_SRAM).gds \
	    --allow-empty '$(LANE_GDS_ALLOW)' --out $@ > $(LANE_LOGS)/gds.log 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LANE_LOGS)/image.log flow/lane/image.tcl > /dev/null 2>&1 \
	    || { rm -f $@; tail -20 $(LANE_LOGS)/image.log; exit 1; }
	@tail -1 $(LANE_LOGS)/gds.log

# Each corner's parasitics, timing view and timing report come from a
# session of their own, the view from constraints without port drivers.
$(LANE_VIEWS)/$(LANE_TOP)_fast.lib: $(LANE_BUILD)/views.sum
	@set -e; for corner in $(LANE_CORNERS); do \
	    LANE_CORNER=$$corner $(LAYPNR) -log $(LANE_LOGS)/views_$$corner.log flow/lane/views.tcl > /dev/null 2>&1 \
	        || { rm -f $@; tail -20 $(LANE_LOGS)/views_$$corner.log; exit 1; }; \
	    for mode in func shift; do \
	        LANE_CORNER=$$corner LANE_MODE=$$mode $(LAYPNR) -log $(LANE_LOGS)/timing_$${corner}_$$mode.log flow/lane/timing.tcl \
	            > /dev/null 2>&1 || { rm -f $@; tail -20 $(LANE_LOGS)/timing_$${corner}_$$mode.log; exit 1; }; \
	        grep -h "^clock tree:\|^final:" $(LANE_LOGS)/timing_$${corner}_$$mode.log; \
	    done; \
	done
	@ls $(LANE_VIEWS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole run takes many minutes. Its verdict line is kept in the stamp's
# folder, and a failing verdict fails the target.
lane-signoff: $(LANE_BUILD)/signoff.done

$(LANE_BUILD)/signoff.done: $(LANE_BUILD)/signoff.sum
	$(SIGNOFF) --out build/signoff/lane > $(LANE_LOGS)/signoff.log 2>&1 || { tail -40 $(LANE_LOGS)/signoff.log; exit 1; }
	@grep -v "^PASS\|^N/A" $(LANE_LOGS)/signoff.log
	@tail -1 $(LANE_LOGS)/signoff.log > $@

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

# -----------------------------------------------------------------------------
# The 122.88 MHz grade on the same layout
# -----------------------------------------------------------------------------

# The sign-off timing groups under the 122.88 MHz constraints, in a folder
# of their own, with their verdict lines and figures listed. The
# configuration's port entries and targets are the 153.6 MHz grade's, which
# the 122.88 MHz constraints cannot meet (tx_data and the target period in
# the sdc check), so the verdict is listed and not judged. A run that
# leaves no report fails.
.PHONY: lane-timing-122m88
lane-timing-122m88: $(LANE_BUILD)/final.gds
	SPEED_GRADE=122.88 signoff run signoff/lane.toml --only timing -j $(LANE_THREADS) --out build/signoff/lane_122m88 \
	    > $(LANE_LOGS)/signoff_122m88.log 2>&1 || true
	@test -s build/signoff/lane_122m88/report.json || { tail -20 $(LANE_LOGS)/signoff_122m88.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|N/A) |^figures:" $(LANE_LOGS)/signoff_122m88.log
