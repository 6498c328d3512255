# =============================================================================
# idle_bench.mk   Deliberate test bugs against the idle-pattern checks
# =============================================================================

IDLE_FAULTS     := $(sort $(wildcard tests/faults/idle/*.patch))
IDLE_FAULT_ROOT := build/idle_faults
IDLE_FAULT_SIM  ?= poppy
IDLE_FAULT_RUN  ?= disabled_lane

.PHONY: idle-bench-faults

# Each patch in tests/faults/idle is a deliberate test bug on the RTL, never
# a design change. It is applied to its own copy of the source tree, the run
# that holds the idle checks is made there (Poppy by default, about 4 s a
# fault; IDLE_FAULT_SIM=verilator builds each copy in about 8 minutes), and
# every check named on a "# check:" line of the patch must report an ERROR
# in that run's log. The target fails if a patch does not apply, names no
# check, or any named check passes. Logs stay under build/idle_faults.
idle-bench-faults:
	@status=0; \
	for fault in $(IDLE_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(IDLE_FAULT_ROOT)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $$copy; \
	  if ! patch -d $$copy -p1 -s --no-backup-if-mismatch < $$fault; then \
	    echo "$$name: FAULT PATCH DOES NOT APPLY"; status=1; continue; \
	  fi; \
	  sed -n 's/^# check: //p' $$fault > $$copy/checks.txt; \
	  if [ ! -s $$copy/checks.txt ]; then echo "$$name: NAMES NO CHECK"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory -C $$copy bench-$(IDLE_FAULT_SIM)-$(IDLE_FAULT_RUN) > $$copy/make.log 2>&1; \
	  log=$$copy/build/bench/logs/$(IDLE_FAULT_SIM)_$(IDLE_FAULT_RUN).log; \
	  while IFS= read -r check; do \
	    line=$$(grep -m1 -F "ERROR $$check:" $$log 2>/dev/null); \
	    if [ -n "$$line" ]; then \
	      echo "$$name: fails as named: $${line#* ERROR }"; \
	    else \
	      echo "$$name: CHECK PASSES ON A BAD DESIGN: $$check"; status=1; \
	    fi; \
	  done < $$copy/checks.txt; \
	done; \
	exit $$status
