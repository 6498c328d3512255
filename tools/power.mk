# =============================================================================
# power.mk   Idle and full-load power reports of the chip
# =============================================================================

POWER_BUILD    ?= build/power
POWER_PERIOD   ?= $(BENCH_PERIOD)
POWER_CORNERS  := typ slow
POWER_REVISION := $(or $(shell git log -1 --format=%h 2>/dev/null),unknown)$(shell git diff --quiet HEAD 2>/dev/null || echo ' with local changes')

.PHONY: chip-power chip-power-grade

# Both speed grades: 153.6 MHz in build/power, 122.88 MHz in
# build/power/122m88 with that grade's constraints and bench period.
chip-power:
	$(MAKE) --no-print-directory chip-power-grade
	SPEED_GRADE=122.88 $(MAKE) --no-print-directory chip-power-grade POWER_BUILD=build/power/122m88 POWER_PERIOD=8.138

# The flat chip as the own checks read it, with the activity of the same
# bench runs as check-power-ratio. Its tables are taken where they came from
# the same bench, seed and period; otherwise the runs are simulated here.
chip-power-grade: $(CHECKS_VIEWS) scripts/power/chip_power.py scripts/power/chip_power.tcl scripts/power/flat_power.tcl
	@test -n "$(BENCH_FILES)" || { echo "chip_power: FAIL  no bench sources from bench.mk"; exit 1; }
	@mkdir -p $(POWER_BUILD)
	@$(CHECKS_FLAT_ENV) $(CHECKS_PYTHON) scripts/power/chip_power.py --build $(POWER_BUILD) \
	    --reuse $(CHECKS_BUILD)/power --bench $(CHECKS_POWER_BENCH) \
	    --compiler "$(CHECKS_COMPILER) --trace-saif --trace-underscore" --timer "$(CHECKS_TIMER)" \
	    --script scripts/power/chip_power.tcl --corners $(POWER_CORNERS) --period-ns $(POWER_PERIOD) \
	    --full-run $(CHECKS_FULL_RUN) --idle-run $(CHECKS_IDLE_RUN) --revision "$(POWER_REVISION)" \
	    --timeout $(CHECKS_LIMIT)
