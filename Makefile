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

all: lane-place chip-place

ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
