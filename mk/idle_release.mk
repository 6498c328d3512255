# =============================================================================
# idle_release.mk   Checks, power and hand-off of release 1.5
# =============================================================================

IDLE_HAND_OFF  := $(IDLE_ROOT)/build/hand_off
IDLE_CHANGES   := eco/idle/lane_changes.txt
IDLE_MASK_LIST := $(abspath $(IDLE_HAND_OFF))/mask_list
IDLE_BUILT_LANE := $(IDLE_ROOT)/build/lane
IDLE_BUILT_CHIP := $(IDLE_ROOT)/build/chip

.PHONY: idle-change-list idle-spares-test idle-checks idle-power idle-hand-off

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

# The ECO writes the spares that it connected and the nets that it changed,
# and the lane stage compares that list with the committed one. After a
# change of the ECO script, this target copies the new list.
idle-change-list:
	@test -s $(IDLE_BUILT_LANE)/eco/lane_changes.txt || { echo "idle-change-list: run make lane-idle first"; exit 1; }
	cp $(IDLE_BUILT_LANE)/eco/lane_changes.txt $(IDLE_CHANGES)

# The spare check, seen to fail: the ECO lane against its list without the
# inverter of the chosen bit
idle-spares-test: $(IDLE_BUILT_LANE)/final.def
	@bad=$(IDLE_BUILT_LANE)/eco/lane_changes_fault.txt; \
	cell=$$(grep -m1 "^cell .* sg13g2_inv_1$$" $(IDLE_CHANGES) | cut -d' ' -f2); \
	test -n "$$cell" || { echo "idle-spares-test: FAIL  no inverter in $(IDLE_CHANGES)"; exit 1; }; \
	grep -v "^cell $$cell " $(IDLE_CHANGES) > $$bad; \
	if python3 scripts/spares.py check-lane --def $(IDLE_BUILT_LANE)/final.def --settings flow/lane/settings.tcl \
	        --lef $(IDLE_BUILT_LANE)/views/dsm_lane.lef --used $$bad > $(IDLE_BUILT_LANE)/eco/spares_test.log; then \
	    echo "idle-spares-test: FAIL  the check passed the ECO lane with $$cell left off its list"; exit 1; \
	else \
	    echo "idle-spares-test: PASS  the check stopped on $$cell, used but not listed:"; \
	    grep "^FAIL" $(IDLE_BUILT_LANE)/eco/spares_test.log; \
	fi

# -----------------------------------------------------------------------------
# Own checks and power reports
# -----------------------------------------------------------------------------

# The release's targets run in the ECO root, whose build folder holds the
# ECO's lane and chip, so they read the ECO's layouts and chain tables.
idle-checks: $(IDLE_BUILT_CHIP)/final.gds $(IDLE_BUILT_CHIP)/views/hawksbill_chip_fast.lib
	$(MAKE) --no-print-directory -C $(IDLE_ROOT) own-checks CHECKS_SPARE_USED=eco/idle/{session}_changes.txt

idle-power: $(IDLE_BUILT_CHIP)/final.gds $(IDLE_BUILT_CHIP)/views/hawksbill_chip_fast.lib
	$(MAKE) --no-print-directory -C $(IDLE_ROOT) chip-power

# -----------------------------------------------------------------------------
# Hand-off folder
# -----------------------------------------------------------------------------

# The release's hand-off made in the ECO root, with the used spares marked
# in the maps, the change list in the lane's folder and the mask list in
# both.
idle-hand-off: idle-power mask-list
	$(MAKE) --no-print-directory -C $(IDLE_ROOT) hand-off HAND_OFF_RELEASE="release 1.5 views" \
	    HAND_OFF_COMMIT="$(HAND_OFF_COMMIT) with $(notdir $(IDLE_PATCHES))" \
	    HAND_OFF_SPARE_USED=eco/idle/{level}_changes.txt \
	    HAND_OFF_LANE_EXTRA="$(IDLE_CHANGES) $(IDLE_MASK_LIST)/dsm_lane_mask_list.rst $(IDLE_MASK_LIST)/dsm_lane_mask_list.tsv" \
	    HAND_OFF_CHIP_EXTRA="$(IDLE_MASK_LIST)/hawksbill_chip_mask_list.rst $(IDLE_MASK_LIST)/hawksbill_chip_mask_list.tsv"

# -----------------------------------------------------------------------------
# Trunk plan
# -----------------------------------------------------------------------------

# The trunk plan's tables from the ECO chip's routed arrivals and the ECO
# lane's gates. The tree stage's table stays release 1.4's, since the ECO
# builds no tree.
.PHONY: idle-trunk-plan
idle-trunk-plan: $(IDLE_BUILT_CHIP)/final.gds $(IDLE_BUILT_LANE)/views/dsm_lane_fast.lib
	python3 flow/chip/trunk_table.py build/chip/reports/cts_slow_trunk.tsv $(IDLE_BUILT_CHIP)/reports/eco_slow_trunk.tsv \
	    $(IDLE_BUILT_CHIP)/eco.sum doc/trunk_plan.rst $(IDLE_BUILT_LANE)/reports/views_gates_slow.rpt \
	    $(IDLE_BUILT_LANE)/idle_views.sum
