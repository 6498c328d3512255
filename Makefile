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

.PHONY: all ci signoff clean

# Release 1.5: release 1.4's layouts from the sources, the idle-pattern ECO
# on them, and the hand-off views of both ECO levels with the power
# reports, spare maps, change list and mask list, gathered under
# build/idle/build/hand_off. The chip's make picks the lane's views when it
# starts, so each level is made in a run of its own.
all:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(MAKE) --no-print-directory chip-gds
	$(MAKE) --no-print-directory lane-idle lane-idle-gds lane-idle-views
	$(MAKE) --no-print-directory chip-idle chip-idle-views
	$(MAKE) --no-print-directory idle-hand-off

# Release 1.4's layouts from the sources, the ECO on them, the patched RTL's
# synthesis and the ECO netlist's proof, the sign-off command at both ECO
# levels, the project's own scripts on the ECO layouts, and release 1.5's
# hand-off. The lane is signed off before the chip, whose levels check
# reads its run. The first failure does not stop the rest, and the target
# fails if any part did.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-gds lane-views || status=1; \
	$(MAKE) --no-print-directory chip-gds || status=1; \
	$(MAKE) --no-print-directory release-1.4-start || status=1; \
	$(MAKE) --no-print-directory lane-idle lane-idle-gds lane-idle-views lane-idle-synth || status=1; \
	$(MAKE) --no-print-directory lane-idle-equiv idle-spares-test idle-bench-faults || status=1; \
	$(MAKE) --no-print-directory lane-idle-signoff || status=1; \
	$(MAKE) --no-print-directory chip-idle chip-idle-views || status=1; \
	$(MAKE) --no-print-directory chip-idle-signoff || status=1; \
	$(MAKE) --no-print-directory idle-checks || status=1; \
	$(MAKE) --no-print-directory idle-hand-off || status=1; \
	exit $$status

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
