# =============================================================================
# checks.mk   Project's own sign-off checks
# =============================================================================

CHECKS_BUILD     := build/checks
CHECKS_THREADS   := 4
CHECKS_LIMIT     := 1800
CHECKS_PYTHON    := python3
CHECKS_LAYOUT_PY := $(or $(PYTHON_EXE),python3)
CHECKS_JUDGE     := $(CHECKS_PYTHON) scripts/checks/judge.py
CHECKS_TIMER     := laypnr -threads $(CHECKS_THREADS) -no_splash -exit
CHECKS_LIBERTY   := yosys
CHECKS_COMPILER  := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                    -DFUNCTIONAL -j $(CHECKS_THREADS)

CHECKS_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_CORNERS   := slow typ fast
CHECKS_MODES     := func shift

.PHONY: own-checks check-clock-insertion check-clock-skew check-flat-timing check-power-ratio \
        check-tm2-spacing check-scan-shift check-clock-slew check-reset-share check-spares checks-views

# -----------------------------------------------------------------------------
# Views of both levels
# -----------------------------------------------------------------------------

# The lane's hand-off netlist and parasitics once its flow writes them, else
# a netlist and parasitics taken from its latest database. The chip's are
# always taken from its latest database. {corner} stands for slow, typ or
# fast.
CHECKS_STAGES  := final route cts place
CHECKS_LANE_DB ?= $(firstword $(wildcard $(foreach stage,$(CHECKS_STAGES),build/lane/$(stage).odb)))
CHECKS_CHIP_DB ?= $(firstword $(wildcard $(foreach stage,$(CHECKS_STAGES),build/chip/$(stage).odb)))

# Views taken from a database are named after its level and stage
# (chip_final.v, chip_final_slow.spef).
CHECKS_LANE_DERIVED := $(CHECKS_BUILD)/views/lane_$(basename $(notdir $(CHECKS_LANE_DB)))
CHECKS_CHIP_DERIVED := $(CHECKS_BUILD)/views/chip_$(basename $(notdir $(CHECKS_CHIP_DB)))

ifneq ($(wildcard build/lane/views/dsm_lane.v),)
CHECKS_LANE_NETLIST ?= build/lane/views/dsm_lane.v
CHECKS_LANE_SPEF    ?= build/lane/views/dsm_lane_{corner}.spef
else
CHECKS_LANE_NETLIST ?= $(CHECKS_LANE_DERIVED).v
CHECKS_LANE_SPEF    ?= $(CHECKS_LANE_DERIVED)_{corner}.spef
endif
CHECKS_CHIP_NETLIST ?= $(CHECKS_CHIP_DERIVED).v
CHECKS_CHIP_SPEF    ?= $(CHECKS_CHIP_DERIVED)_{corner}.spef

CHECKS_FUNC_SDC  ?= constraints/chip_func.sdc
CHECKS_SHIFT_SDC ?= constraints/chip_shift.sdc

CHECKS_FLAT_ENV := CHECK_CHIP_NETLIST=$(CHECKS_CHIP_NETLIST) CHECK_LANE_NETLIST=$(CHECKS_LANE_NETLIST) \
                   CHECK_CHIP_SPEF=$(CHECKS_CHIP_SPEF) CHECK_LANE_SPEF=$(CHECKS_LANE_SPEF) \
                   CHECK_FUNC_SDC=$(CHECKS_FUNC_SDC) CHECK_SHIFT_SDC=$(CHECKS_SHIFT_SDC)

# $(1) output prefix, $(2) database
define checks_views
	@test -n "$(2)" || { echo "checks: no database for $(notdir $(1))"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/views
	@CHECK_DATABASE=$(2) CHECK_OUTPUT=$(1) $(CHECKS_TIMER) scripts/checks/views.tcl > $(1).log 2>&1 \
	    || { tail -20 $(1).log; exit 1; }
	@grep -h "^views:" $(1).log
endef

checks_view_files = $(1).v $(foreach corner,$(CHECKS_CORNERS),$(1)_$(corner).spef)

$(call checks_view_files,$(CHECKS_LANE_DERIVED)) &: $(CHECKS_LANE_DB) scripts/checks/views.tcl flow/common/rc.tcl
	$(call checks_views,$(CHECKS_LANE_DERIVED),$(CHECKS_LANE_DB))

$(call checks_view_files,$(CHECKS_CHIP_DERIVED)) &: $(CHECKS_CHIP_DB) scripts/checks/views.tcl flow/common/rc.tcl
	$(call checks_views,$(CHECKS_CHIP_DERIVED),$(CHECKS_CHIP_DB))

CHECKS_VIEWS := $(if $(filter $(CHECKS_LANE_DERIVED).v,$(CHECKS_LANE_NETLIST)),$(call checks_view_files,$(CHECKS_LANE_DERIVED))) \
                $(if $(filter $(CHECKS_CHIP_DERIVED).v,$(CHECKS_CHIP_NETLIST)),$(call checks_view_files,$(CHECKS_CHIP_DERIVED)))

checks-views: $(CHECKS_VIEWS)

# -----------------------------------------------------------------------------
# Clock insertion, skew and flat timing
# -----------------------------------------------------------------------------

CHECKS_FLAT_TCL := scripts/checks/flat_chip.tcl $(CHECKS_FUNC_SDC) $(CHECKS_SHIFT_SDC)

# $(1) check name, $(2) sessions (corner/mode), $(3) script
define checks_timer
	@$(CHECKS_FLAT_ENV) $(CHECKS_JUDGE) $(1) --log $(CHECKS_BUILD)/$(1).log --timeout $(CHECKS_LIMIT) \
	    $(addprefix --session ,$(2)) -- $(CHECKS_TIMER) $(3)
endef

check-clock-insertion: $(CHECKS_VIEWS) $(CHECKS_FLAT_TCL) scripts/checks/clock_insertion.tcl
	$(call checks_timer,clock_insertion,$(foreach corner,$(CHECKS_CORNERS),$(addprefix $(corner)/,$(CHECKS_MODES))),scripts/checks/clock_insertion.tcl)

# Skew is a figure of the functional clock. In shift mode the host domain
# hangs on clk_dsm through its own tree, and only hold counts there.
check-clock-skew: $(CHECKS_VIEWS) $(CHECKS_FLAT_TCL) scripts/checks/clock_skew.tcl
	$(call checks_timer,clock_skew,$(addsuffix /func,$(CHECKS_CORNERS)),scripts/checks/clock_skew.tcl)

check-flat-timing: $(CHECKS_VIEWS) $(CHECKS_FLAT_TCL) scripts/checks/flat_timing.tcl
	$(call checks_timer,flat_timing,slow/func slow/shift fast/func fast/shift,scripts/checks/flat_timing.tcl)

# Clock-path slew against each level's own SDC: the flat chip against the
# chip's, and the lane alone against the lane's (sessions CORNER/MODE/lane).
CHECKS_LANE_FUNC_SDC  ?= constraints/lane_func.sdc
CHECKS_LANE_SHIFT_SDC ?= constraints/lane_shift.sdc
CHECKS_SLEW_SESSIONS  := $(foreach corner,$(CHECKS_CORNERS),$(addprefix $(corner)/,$(CHECKS_MODES)) \
                         $(addsuffix /lane,$(addprefix $(corner)/,$(CHECKS_MODES))))

check-clock-slew: $(CHECKS_VIEWS) $(CHECKS_FLAT_TCL) scripts/checks/clock_slew.tcl $(CHECKS_LANE_FUNC_SDC) $(CHECKS_LANE_SHIFT_SDC)
	@$(CHECKS_FLAT_ENV) CHECK_LANE_FUNC_SDC=$(CHECKS_LANE_FUNC_SDC) CHECK_LANE_SHIFT_SDC=$(CHECKS_LANE_SHIFT_SDC) \
	    $(CHECKS_JUDGE) clock_slew --log $(CHECKS_BUILD)/clock_slew.log --timeout $(CHECKS_LIMIT) \
	    $(addprefix --session ,$(CHECKS_SLEW_SESSIONS)) -- $(CHECKS_TIMER) scripts/checks/clock_slew.tcl

# The top's share of the shift-mode reset bound, read on the flat chip
# against the share that the lane's shift constraints leave to it.
check-reset-share: $(CHECKS_VIEWS) $(CHECKS_FLAT_TCL) scripts/checks/reset_share.tcl $(CHECKS_LANE_SHIFT_SDC)
	@$(CHECKS_FLAT_ENV) CHECK_LANE_SHIFT_SDC=$(CHECKS_LANE_SHIFT_SDC) \
	    $(CHECKS_JUDGE) reset_share --log $(CHECKS_BUILD)/reset_share.log --timeout $(CHECKS_LIMIT) \
	    --session slow/shift -- $(CHECKS_TIMER) scripts/checks/reset_share.tcl

# -----------------------------------------------------------------------------
# Idle against full-load power
# -----------------------------------------------------------------------------

# The bench is built as bench.mk builds it, under a wrapper top that dumps
# the activity of a window of each run.
CHECKS_POWER_BENCH := $(BENCH_FILES) scripts/checks/power_top.sv
CHECKS_FULL_RUN    ?= workload
CHECKS_IDLE_RUN    ?= idle

check-power-ratio: $(CHECKS_VIEWS) $(CHECKS_FLAT_TCL) scripts/checks/power_ratio.tcl scripts/checks/power_ratio.py
	@test -n "$(BENCH_FILES)" || { echo "power_ratio: FAIL  no bench sources from bench.mk"; exit 1; }
	@$(CHECKS_FLAT_ENV) $(CHECKS_JUDGE) power_ratio --log $(CHECKS_BUILD)/power_ratio.log --timeout $(CHECKS_LIMIT) \
	    --session slow/func -- $(CHECKS_PYTHON) scripts/checks/power_ratio.py --build $(CHECKS_BUILD)/power \
	    --bench $(CHECKS_POWER_BENCH) --compiler "$(CHECKS_COMPILER) --trace-saif --trace-underscore" \
	    --timer "$(CHECKS_TIMER)" --script scripts/checks/power_ratio.tcl --period-ns $(BENCH_PERIOD) \
	    --full-run $(CHECKS_FULL_RUN) --idle-run $(CHECKS_IDLE_RUN)

# -----------------------------------------------------------------------------
# TopMetal2 spacing
# -----------------------------------------------------------------------------

# The chip's GDS, else its latest DEF.
CHECKS_CHIP_LAYOUT ?= $(firstword $(wildcard build/chip/final.gds $(foreach stage,$(CHECKS_STAGES),build/chip/$(stage).def)))
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
               $(CHECKS_KIT)/sg13g2_io/lef/sg13g2_io.lef $(CHECKS_PLATFORM)/lef/bondpad_70x70.lef \
               $(addprefix $(CHECKS_KIT)/sg13g2_sram/lef/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef) \
               $(firstword $(wildcard build/lane/views/dsm_lane.lef build/chip/lane/dsm_lane.lef))

check-tm2-spacing: scripts/checks/tm2_spacing.py
	@test -n "$(CHECKS_CHIP_LAYOUT)" || { echo "tm2_spacing: FAIL  no chip GDS or DEF in build/chip"; exit 1; }
	@$(CHECKS_JUDGE) tm2_spacing --log $(CHECKS_BUILD)/tm2_spacing.log --timeout $(CHECKS_LIMIT) --session chip -- \
	    $(CHECKS_LAYOUT_PY) scripts/checks/tm2_spacing.py $(CHECKS_CHIP_LAYOUT) --lef $(CHECKS_LEFS) \
	    --layer-map $(CHECKS_PLATFORM)/sg13g2.map --markers $(CHECKS_BUILD)/tm2_spacing_markers.txt

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# Cells come from the kit's typical Liberty, whose functions are the same at
# every corner. The bench's models stand in for the pads and clock gates.
CHECKS_SCAN_LIB    := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SCAN_MODELS := tb/models/sg13g2_io_pads.v tb/models/sg13g2_slgcp_1.v
CHECKS_SCAN_SRAMS  := $(addprefix $(CHECKS_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                      RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                      RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHECKS_LANE_CHAINS ?= build/lane/scan_chains.txt
CHECKS_CHIP_CHAINS ?= build/chip/scan_chains.txt

check-scan-shift: $(CHECKS_VIEWS) scripts/checks/scan_shift.py scripts/checks/scan_chip_tb.sv scripts/checks/scan_lane_tb.sv
	@$(CHECKS_JUDGE) scan_shift --log $(CHECKS_BUILD)/scan_shift.log --timeout $(CHECKS_LIMIT) \
	    --session lane --session chip_lanes_disabled --session chip_lanes_enabled -- \
	    $(CHECKS_PYTHON) scripts/checks/scan_shift.py --session {session} --build $(CHECKS_BUILD)/scan \
	    --chip-netlist $(CHECKS_CHIP_NETLIST) --lane-netlist $(CHECKS_LANE_NETLIST) \
	    --chip-chains $(CHECKS_CHIP_CHAINS) --lane-chains $(CHECKS_LANE_CHAINS) \
	    --liberty $(CHECKS_SCAN_LIB) --models $(CHECKS_SCAN_MODELS) --srams $(CHECKS_SCAN_SRAMS) \
	    --benches scripts/checks/scan_chip_tb.sv scripts/checks/scan_lane_tb.sv \
	    --synthesis "$(CHECKS_LIBERTY)" --compiler "$(CHECKS_COMPILER) --x-assign unique --x-initial unique"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Each level's final layout against its spare grid, mix, ties and clocks.
# {session} stands for lane or chip.
# After a metal-only change, CHECKS_SPARE_USED names each level's list of
# the spares that it connected.
CHECKS_LANE_LEF   ?= build/lane/views/dsm_lane.lef
CHECKS_SPARE_DEF  ?= build/{session}/final.def
CHECKS_SPARE_USED ?=

check-spares: scripts/spares.py
	@$(CHECKS_JUDGE) spares --log $(CHECKS_BUILD)/spares.log --timeout $(CHECKS_LIMIT) --session lane --session chip -- \
	    $(CHECKS_PYTHON) scripts/spares.py check-{session} --session {session} --def $(CHECKS_SPARE_DEF) \
	    --settings flow/{session}/settings.tcl --lef $(CHECKS_LANE_LEF) $(if $(CHECKS_SPARE_USED),--used $(CHECKS_SPARE_USED))

# -----------------------------------------------------------------------------
# All checks
# -----------------------------------------------------------------------------

# Every check runs, and each ends in one verdict line. A check that stops
# before its verdict, on a missing input for one, is reported as failed.
CHECKS_ALL := clock_insertion clock_skew flat_timing reset_share power_ratio tm2_spacing scan_shift clock_slew spares

own-checks:
	@mkdir -p $(CHECKS_BUILD); rm -f $(CHECKS_BUILD)/summary.txt; status=0; \
	for name in $(CHECKS_ALL); do \
	    rm -f $(CHECKS_BUILD)/$$name.log; \
	    $(MAKE) --no-print-directory check-$$(echo $$name | tr _ -) > $(CHECKS_BUILD)/$$name.out 2>&1 || status=1; \
	    cat $(CHECKS_BUILD)/$$name.out; \
	    verdict=$$(grep -E "^$$name: (PASS|FAIL)" $(CHECKS_BUILD)/$$name.out | tail -1); \
	    if [ -z "$$verdict" ]; then \
	        verdict=$$(grep -E "^$$name: " $(CHECKS_BUILD)/$$name.out | tail -1); \
	    fi; \
	    if [ -z "$$verdict" ]; then verdict="$$name: FAIL  stopped before its verdict, see $(CHECKS_BUILD)/$$name.out"; status=1; fi; \
	    echo "$$verdict" >> $(CHECKS_BUILD)/summary.txt; \
	done; \
	echo; echo "own checks:"; cat $(CHECKS_BUILD)/summary.txt; exit $$status
