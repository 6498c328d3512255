# =============================================================================
# chip.mk   Chip synthesis, layout stages and GDS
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
CHIP_BOND_LIB   := views/bondpad_70x70.lib

CHIP_RTL        ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHIP_FUNC_SDC   := constraints/chip_func.sdc
CHIP_SHIFT_SDC  := constraints/chip_shift.sdc
CHIP_LANE_SHIFT_SDC := constraints/lane_shift.sdc
CHIP_COMMON_TCL := $(addprefix flow/common/,platform.tcl corners.tcl rc.tcl checks.tcl scan_swap.tcl scan_stitch.tcl spares.tcl)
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

# From the clock tree on, each corner's view with the lane tree's latency.
# The placeholders carry a planned latency (settings.tcl) in place of the
# lane's own.
CHIP_LANE_OWN_FAST := $(firstword $(wildcard build/lane/views/dsm_lane_fast*.lib))
CHIP_LANE_SLOW_LIB := $(or $(CHIP_LANE_OWN_LIB),$(CHIP_BUILD)/lane/dsm_lane_slow_tree.lib)
CHIP_LANE_FAST_LIB := $(or $(CHIP_LANE_OWN_FAST),$(CHIP_BUILD)/lane/dsm_lane_fast_tree.lib)
CHIP_LANE_TYP_LIB  := $(firstword $(wildcard build/lane/views/dsm_lane_typ*.lib))
CHIP_LANE_GDS      := $(wildcard build/lane/final.gds)

CHIP_GATESYN  := gatesyn
CHIP_LAYPNR   := laypnr -threads $(CHIP_THREADS) -no_splash -exit
CHIP_OPENROAD := openroad -threads $(CHIP_THREADS) -no_splash -exit

CHIP_KLAYOUT  := klayout -b

export CHIP_LANE_DB CHIP_LANE_LEF CHIP_LANE_LIB CHIP_LANE_SLOW_LIB CHIP_LANE_FAST_LIB CHIP_LANE_TYP_LIB CHIP_LANE_GDS

.PHONY: chip-synth chip-floorplan chip-place chip-cts chip-route chip-eco chip-gds chip-trunk-plan chip-stamps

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
CHIP_SYNTH_INPUTS     := $(CHIP_RTL) $(CHIP_LANE_LIB) $(CHIP_BOND_LIB) $(CHIP_FUNC_SDC) tools/synth.tcl tools/chip.mk
CHIP_FLOORPLAN_INPUTS := $(CHIP_BUILD)/synth.v $(CHIP_LANE_LEF) $(CHIP_LANE_LIB) flow/chip/floorplan.tcl flow/chip/pdn.tcl \
                         $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC)
CHIP_PLACE_INPUTS     := $(CHIP_BUILD)/floorplan.odb flow/chip/place.tcl flow/chip/scan.tcl flow/chip/image.tcl \
                         $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC)

CHIP_CTS_INPUTS       := $(CHIP_BUILD)/place.def $(CHIP_LANE_SLOW_LIB) $(CHIP_LANE_FAST_LIB) \
                         flow/chip/cts.tcl flow/chip/trunk.tcl flow/chip/latency.tcl flow/chip/timing.tcl \
                         $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC) $(CHIP_LANE_SHIFT_SDC)
CHIP_ROUTE_INPUTS     := $(CHIP_BUILD)/cts.def flow/chip/route.tcl flow/chip/latency.tcl flow/chip/timing.tcl \
                         $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC) $(CHIP_LANE_SHIFT_SDC)
CHIP_ECO_INPUTS       := $(CHIP_BUILD)/route.def $(CHIP_LANE_SLOW_LIB) $(CHIP_LANE_FAST_LIB) \
                         flow/chip/eco_extract.tcl flow/chip/eco.tcl flow/common/eco.tcl flow/chip/latency.tcl \
                         flow/chip/timing.tcl $(CHIP_FLOW_TCL) $(CHIP_COMMON_TCL) $(CHIP_FUNC_SDC) $(CHIP_SHIFT_SDC) $(CHIP_LANE_SHIFT_SDC) \
                         tools/chip.mk
CHIP_GDS_INPUTS       := $(CHIP_BUILD)/eco.def $(CHIP_LANE_GDS) flow/chip/finish.tcl flow/chip/gds.py \
                         flow/chip/image.tcl flow/chip/trunk_table.py $(CHIP_FLOW_TCL)

$(eval $(call chip_stamp,lane,$(CHIP_LANE_INPUTS),laypnr))
$(eval $(call chip_stamp,synth,$(CHIP_SYNTH_INPUTS),gatesyn))
$(eval $(call chip_stamp,floorplan,$(CHIP_FLOORPLAN_INPUTS),laypnr))
$(eval $(call chip_stamp,place,$(CHIP_PLACE_INPUTS),laypnr))
$(eval $(call chip_stamp,cts,$(CHIP_CTS_INPUTS),laypnr))
$(eval $(call chip_stamp,route,$(CHIP_ROUTE_INPUTS),laypnr))
$(eval $(call chip_stamp,eco,$(CHIP_ECO_INPUTS),laypnr))
$(eval $(call chip_stamp,gds,$(CHIP_GDS_INPUTS),klayout))

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

chip-synth: $(CHIP_BUILD)/synth.v
chip-floorplan: $(CHIP_BUILD)/floorplan.odb
chip-place: $(CHIP_BUILD)/place.def
chip-cts: $(CHIP_BUILD)/cts.def
chip-route: $(CHIP_BUILD)/route.def
chip-eco: $(CHIP_BUILD)/eco.def
chip-gds: $(CHIP_BUILD)/final.gds

$(CHIP_BUILD)/lane/dsm_lane.lef $(CHIP_BUILD)/lane/dsm_lane_slow.lib &: $(CHIP_BUILD)/lane.sum
	@test -n "$(CHIP_LANE_DB)" || { echo "chip: no lane database in build/lane yet"; exit 1; }
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/lane_views.log flow/chip/lane_views.tcl > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/lane_views.log; exit 1; }
	@tail -1 $(CHIP_LOGS)/lane_views.log

$(CHIP_BUILD)/synth.v: $(CHIP_BUILD)/synth.sum
	SYNTH_TOP=$(CHIP_TOP) \
	SYNTH_FILES="$(CHIP_RTL)" \
	SYNTH_LIBS="$(CHIP_CELL_LIB) $(CHIP_IO_LIB) $(CHIP_SRAM_LIB) $(CHIP_LANE_LIB) $(CHIP_BOND_LIB)" \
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

$(CHIP_BUILD)/lane/dsm_lane_slow_tree.lib $(CHIP_BUILD)/lane/dsm_lane_fast_tree.lib &: $(CHIP_BUILD)/lane.sum
	@test -n "$(CHIP_LANE_DB)" || { echo "chip: no lane database in build/lane yet"; exit 1; }
	for corner in slow fast; do \
	    CHIP_LANE_CORNER=$$corner $(CHIP_LAYPNR) -log $(CHIP_LOGS)/lane_views_$$corner.log flow/chip/lane_views.tcl \
	        > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/lane_views_$$corner.log; exit 1; }; \
	    tail -1 $(CHIP_LOGS)/lane_views_$$corner.log; \
	done

# The tree and slow-corner repair, then hold repair with one corner and
# mode loaded in each session: scan shift at both corners, then the fast
# corner, and last the slow corner's reports on the result.
$(CHIP_BUILD)/cts.def: $(CHIP_BUILD)/cts.sum
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/cts.log flow/chip/cts.tcl > /dev/null 2>&1 || { tail -30 $(CHIP_LOGS)/cts.log; exit 1; }
	cp $(CHIP_BUILD)/cts_slow.odb $(CHIP_BUILD)/cts.odb
	for step in fast:shift slow:shift fast:func; do \
	    CHIP_STAGE=cts CHIP_CORNER=$${step%:*} CHIP_MODE=$${step#*:} CHIP_TIMING_DB=cts.odb CHIP_TIMING_OUT=cts.odb \
	        $(CHIP_LAYPNR) -log $(CHIP_LOGS)/cts_$${step/:/_}.log flow/chip/timing.tcl > /dev/null 2>&1 \
	        || { tail -30 $(CHIP_LOGS)/cts_$${step/:/_}.log; exit 1; }; \
	done
	CHIP_STAGE=cts CHIP_CORNER=slow CHIP_TIMING_DB=cts.odb \
	    $(CHIP_LAYPNR) -log $(CHIP_LOGS)/cts_slow.log flow/chip/timing.tcl > /dev/null 2>&1 || { tail -30 $(CHIP_LOGS)/cts_slow.log; exit 1; }
	CHIP_IMAGE_STAGE=cts QT_QPA_PLATFORM=offscreen $(CHIP_OPENROAD) -log $(CHIP_LOGS)/cts_image.log flow/chip/image.tcl \
	    > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/cts_image.log; exit 1; }
	@cat $(CHIP_REPORTS)/cts_figures.rpt $(CHIP_REPORTS)/cts_slow_trunk.tsv
	@grep -H -E "setup_slack|hold_slack" $(CHIP_REPORTS)/cts_slow*_figures.rpt $(CHIP_REPORTS)/cts_fast*_figures.rpt

# Routing, then extracted timing at each corner and in shift mode.
$(CHIP_BUILD)/route.def: $(CHIP_BUILD)/route.sum
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/route.log flow/chip/route.tcl > /dev/null 2>&1 || { tail -30 $(CHIP_LOGS)/route.log; exit 1; }
	for corner in slow fast; do for mode in func shift; do \
	    CHIP_STAGE=route CHIP_CORNER=$$corner CHIP_MODE=$$mode CHIP_TIMING_DB=route.odb \
	        $(CHIP_LAYPNR) -log $(CHIP_LOGS)/route_$${corner}_$$mode.log flow/chip/timing.tcl > /dev/null 2>&1 \
	        || { tail -30 $(CHIP_LOGS)/route_$${corner}_$$mode.log; exit 1; }; \
	done; done
	CHIP_IMAGE_STAGE=route QT_QPA_PLATFORM=offscreen $(CHIP_OPENROAD) -log $(CHIP_LOGS)/route_image.log flow/chip/image.tcl \
	    > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/route_image.log; exit 1; }
	@cat $(CHIP_REPORTS)/route_figures.rpt $(CHIP_REPORTS)/route_slow_trunk.tsv
	@grep -H -E "setup_slack|hold_slack" $(CHIP_REPORTS)/route_slow*_figures.rpt $(CHIP_REPORTS)/route_fast*_figures.rpt

# Post-route repair: setup and the cells' limits with the slow corner
# loaded, the lanes' reset arrival in shift mode at the slow corner, then
# hold with the fast one in each mode, and the limits again at the slow
# corner, each on parasitics extracted from its input database in a
# session before it. Extracted timing at each corner and mode follows.
CHIP_ECO_STEPS := slow:func:route.odb:eco_setup.odb slow:shift:eco_setup.odb:eco_reset.odb \
                  fast:shift:eco_reset.odb:eco_shift.odb fast:func:eco_shift.odb:eco_hold.odb \
                  slow:func:eco_hold.odb:eco_limits.odb fast:func:eco_limits.odb:eco.odb

$(CHIP_BUILD)/eco.def: $(CHIP_BUILD)/eco.sum
	@rm -f $@
	@set -e; for step in $(CHIP_ECO_STEPS); do \
	    IFS=: read -r corner mode source target <<< "$$step"; \
	    CHIP_ECO_DB=$$source $(CHIP_LAYPNR) -log $(CHIP_LOGS)/$${target%.odb}_extract.log flow/chip/eco_extract.tcl \
	        > /dev/null 2>&1 || { tail -30 $(CHIP_LOGS)/$${target%.odb}_extract.log; exit 1; }; \
	    step=$${target%.odb}; \
	    CHIP_ECO_CORNER=$$corner CHIP_ECO_MODE=$$mode CHIP_ECO_DB=$$source CHIP_ECO_OUT=$$target \
	        $(CHIP_LAYPNR) -log $(CHIP_LOGS)/$${step}_repair.log flow/chip/eco.tcl > /dev/null 2>&1 \
	        || { rm -f $(CHIP_BUILD)/eco.def; tail -30 $(CHIP_LOGS)/$${step}_repair.log; exit 1; }; \
	    echo "$$step: $$corner corner, $$mode mode"; \
	    cat $(CHIP_REPORTS)/$${step}_timing.rpt; \
	    grep -h "^figure  eco_" $(CHIP_LOGS)/$${step}_repair.log; \
	done
	@set -e; for corner in slow fast; do for mode in func shift; do \
	    CHIP_STAGE=eco CHIP_CORNER=$$corner CHIP_MODE=$$mode CHIP_TIMING_DB=eco.odb \
	        $(CHIP_LAYPNR) -log $(CHIP_LOGS)/eco_$${corner}_$$mode.log flow/chip/timing.tcl > /dev/null 2>&1 \
	        || { rm -f $@; tail -30 $(CHIP_LOGS)/eco_$${corner}_$$mode.log; exit 1; }; \
	done; done
	@grep -H -E "setup_slack|hold_slack" $(CHIP_REPORTS)/eco_slow*_figures.rpt $(CHIP_REPORTS)/eco_fast*_figures.rpt

# The final database and DEF, the kit's seal ring for the die, the GDS
# merged with the lane, SRAM, pad and cell layouts and filled, and the
# picture. The lane's GDS is merged once the lane flow has written it. The
# seal ring generator takes the die's height as its width.
CHIP_SEAL_RING := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py

$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/gds.sum
	$(CHIP_LAYPNR) -log $(CHIP_LOGS)/finish.log flow/chip/finish.tcl > /dev/null 2>&1 || { tail -30 $(CHIP_LOGS)/finish.log; exit 1; }
	read -r width height < <(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(CHIP_BUILD)/final.def) && \
	$(CHIP_SEAL_RING) -rd width=$$height -rd height=$$width -rd output=$(CHIP_BUILD)/sealring.gds \
	    > $(CHIP_LOGS)/sealring.log 2>&1 || { tail -20 $(CHIP_LOGS)/sealring.log; exit 1; }
	$(CHIP_KLAYOUT) -rd build_dir=$(CHIP_BUILD) -rd lane_gds="$(CHIP_LANE_GDS)" -r flow/chip/gds.py \
	    > $(CHIP_LOGS)/gds.log 2>&1 || { tail -30 $(CHIP_LOGS)/gds.log; exit 1; }
	CHIP_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(CHIP_OPENROAD) -log $(CHIP_LOGS)/final_image.log flow/chip/image.tcl \
	    > /dev/null 2>&1 || { tail -20 $(CHIP_LOGS)/final_image.log; exit 1; }
	@grep -h "^gds:" $(CHIP_LOGS)/gds.log

# The trunk plan's tables, from the tree stage's and the routed database's
# arrivals at the slow corner, and the lane's gates from its views stage.
chip-trunk-plan: $(CHIP_BUILD)/eco.def
	python3 flow/chip/trunk_table.py $(CHIP_REPORTS)/cts_slow_trunk.tsv $(CHIP_REPORTS)/eco_slow_trunk.tsv \
	    $(CHIP_BUILD)/eco.sum doc/trunk_plan.rst build/lane/reports/views_gates_slow.rpt build/lane/views.sum

# README picture, committed as doc/images/chip.png
.PHONY: chip-readme-image
chip-readme-image: $(CHIP_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen $(CHIP_OPENROAD) -log $(CHIP_LOGS)/readme_image.log flow/chip/readme_image.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHIP_LOGS)/readme_image.log; exit 1; }

# Whole chip sign-off, after the lane's own, which its levels check reads
.PHONY: chip-signoff
chip-signoff: $(CHIP_BUILD)/final.gds
	signoff run signoff/chip.toml -j $(CHIP_THREADS) --out build/signoff/chip > $(CHIP_LOGS)/signoff.log 2>&1 \
	    || { grep -v "^ *note" $(CHIP_LOGS)/signoff.log | tail -40; exit 1; }
	@grep -v "^PASS\|^N/A\|^ *note" $(CHIP_LOGS)/signoff.log

# The sign-off timing groups under the 122.88 MHz constraints, listed as
# for the lane.
.PHONY: chip-timing-122m88
chip-timing-122m88: $(CHIP_BUILD)/final.gds
	SPEED_GRADE=122.88 signoff run signoff/chip.toml --only timing -j $(CHIP_THREADS) --out build/signoff/chip_122m88 \
	    > $(CHIP_LOGS)/signoff_122m88.log 2>&1 || true
	@test -s build/signoff/chip_122m88/report.json || { tail -20 $(CHIP_LOGS)/signoff_122m88.log; exit 1; }
	@grep -E "^(PASS|FAIL|OPEN|N/A) |^figures:" $(CHIP_LOGS)/signoff_122m88.log
