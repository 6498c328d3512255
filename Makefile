# =============================================================================
# Makefile   Hawksbill-DSM build, checks and sign-off
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

# A stage that fails loses its output, so the next call redoes it and no
# later stage reads a layout that its own stage refused.
.DELETE_ON_ERROR:

ROOT  := $(abspath .)
BUILD := $(ROOT)/build

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

# -----------------------------------------------------------------------------
# Top-level targets
# -----------------------------------------------------------------------------

.PHONY: all ci signoff clean

# Hand-off views of both levels: GDS, LEF, Liberty and SPEF by corner,
# netlists, the SDC of each mode at both speed grades, the spare maps, the
# trunk plan and the chip's idle and full-load power reports, gathered under
# build/hand_off. The chip's make picks the lane's views when it starts, so
# the lane is made in a run of its own first.
all:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(MAKE) --no-print-directory chip-gds chip-views
	$(MAKE) --no-print-directory chip-power
	$(MAKE) --no-print-directory hand-off

# Every level from its sources to GDS, then the sign-off command at both
# levels at 153.6 MHz, the 122.88 MHz grade's timing on the same layouts,
# the project's own scripts, the idle-pattern checks against their
# deliberate test bugs, and the hand-off views with the power reports of
# both grades. The lane's views are written before the chip's run starts,
# for the same reason. The first failure does not stop the rest, and the
# target fails if any part did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-gds lane-views lane-signoff || status=1; \
	$(MAKE) --no-print-directory chip-signoff || status=1; \
	$(MAKE) --no-print-directory lane-timing-122m88 chip-timing-122m88 || status=1; \
	$(MAKE) --no-print-directory own-checks idle-bench-faults || status=1; \
	$(MAKE) --no-print-directory chip-views chip-power hand-off || status=1; \
	exit $$status

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
