# =============================================================================
# Makefile   Hawksbill-DSM build, checks and sign-off
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

ROOT  := $(abspath .)
BUILD := $(ROOT)/build

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

# -----------------------------------------------------------------------------
# Top-level targets
# -----------------------------------------------------------------------------

.PHONY: all release-1.0 ci signoff clean

# Release 1.1: the hand-off views of both levels from the transmit-polarity
# ECO's databases, which start from release 1.0's. The chip's make picks
# the lane's views when it starts, so each level is made in a run of its
# own.
all:
	$(MAKE) --no-print-directory lane-views
	$(MAKE) --no-print-directory chip-eco
	$(MAKE) --no-print-directory lane-invert lane-invert-gds lane-invert-views
	$(MAKE) --no-print-directory chip-invert chip-invert-views
	$(MAKE) --no-print-directory invert-hand-off

# Release 1.0 alone: hand-off views of both levels, GDS, LEF, Liberty and
# SPEF by corner, netlists and the SDCs of each mode, with the chip's idle
# and full-load power reports, gathered under build/hand_off.
release-1.0:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(MAKE) --no-print-directory chip-gds chip-views
	$(MAKE) --no-print-directory chip-power
	$(MAKE) --no-print-directory hand-off

# Release 1.0's routed databases from the sources, the ECO on them, the sign-off
# command at both ECO levels, the project's own scripts on the ECO layouts,
# and release 1.1's hand-off views with its power reports. The lane is
# signed off before the chip, whose levels check reads its run. The first
# failure does not stop the rest, and the target fails if any part did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-views || status=1; \
	$(MAKE) --no-print-directory chip-eco || status=1; \
	$(MAKE) --no-print-directory lane-invert lane-invert-gds lane-invert-views lane-invert-synth || status=1; \
	$(MAKE) --no-print-directory lane-invert-signoff || status=1; \
	$(MAKE) --no-print-directory chip-invert chip-invert-views || status=1; \
	$(MAKE) --no-print-directory chip-invert-signoff || status=1; \
	$(MAKE) --no-print-directory invert-checks || status=1; \
	$(MAKE) --no-print-directory invert-hand-off || status=1; \
	exit $$status

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
