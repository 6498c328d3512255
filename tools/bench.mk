# =============================================================================
# bench.mk   Chip testbench runs in Verilator and Poppy
# =============================================================================

BENCH_BUILD   ?= build/bench
BENCH_LOGS    := $(BENCH_BUILD)/logs
BENCH_THREADS := 4
BENCH_SEED    ?= 1
# clk_dsm of the 153.6 MHz grade; the 122.88 MHz grade's runs pass 8.138
BENCH_PERIOD  ?= 6.510
BENCH_RUNS    := workload idle reset_host reset_dsm reset_sweep pointer_sweep slip drift \
                 link_loss disabled_lane lane_restart overload disabled_lane@2 link_loss@2

# a run is TEST or TEST@SEED
bench_test = $(word 1,$(subst @, ,$(1)))
bench_seed = $(or $(word 2,$(subst @, ,$(1))),$(BENCH_SEED))

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# Packages compile first. The kit's SRAM models are used as they are; its
# pad and standard-cell models are not, since the pad model's inout pin and
# the cells' timing-check nets do not simulate here, so tb/models stands in.
BENCH_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_RTL_ALL  := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
BENCH_RTL      := $(filter %_pkg.sv,$(BENCH_RTL_ALL)) $(filter-out %_pkg.sv,$(BENCH_RTL_ALL))
BENCH_MACROS   := $(addprefix $(BENCH_KIT)/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
BENCH_MODELS   := $(sort $(wildcard tb/models/*.v))
BENCH_TB       := tb/tx_checker.sv tb/chip_tb.sv
BENCH_FILES    := $(BENCH_MODELS) $(BENCH_MACROS) $(BENCH_RTL) $(BENCH_TB)

# -----------------------------------------------------------------------------
# Verilator
# -----------------------------------------------------------------------------

BENCH_VERILATOR_DIR := $(BENCH_BUILD)/verilator
BENCH_VERILATOR_BIN := $(BENCH_VERILATOR_DIR)/Vchip_tb
BENCH_VERILATOR_OPT := --binary --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
                       -j $(BENCH_THREADS) --top-module chip_tb

$(BENCH_VERILATOR_BIN): $(BENCH_FILES)
	mkdir -p $(BENCH_VERILATOR_DIR) $(BENCH_LOGS)
	verilator $(BENCH_VERILATOR_OPT) -Mdir $(BENCH_VERILATOR_DIR) $(BENCH_FILES) \
	  > $(BENCH_LOGS)/verilator_build.log 2>&1 || (tail -20 $(BENCH_LOGS)/verilator_build.log; exit 1)

# Registers start at 0 here. With random start values a derived reset net
# can start at its asserted level and never see the falling edge that the
# models act on, which leaves registers behind a stopped clock gate set where
# silicon clears them; the four-state Poppy runs cover the unknown start.
bench_verilator_run = $(BENCH_VERILATOR_BIN) +test=$(call bench_test,$(1)) +seed=$(call bench_seed,$(1)) \
                      +period_ns=$(BENCH_PERIOD)

# -----------------------------------------------------------------------------
# Poppy
# -----------------------------------------------------------------------------

BENCH_POPPY_LIST := $(BENCH_BUILD)/bench.f
BENCH_POPPY_OPT  := --top chip_tb -DFUNCTIONAL --timescale 1ns/1ps --threads 1 \
                    --build-threads $(BENCH_THREADS) --cache $(BENCH_BUILD)/poppy

$(BENCH_POPPY_LIST): $(BENCH_FILES)
	mkdir -p $(BENCH_BUILD) $(BENCH_LOGS)
	printf '%s\n' $(abspath $(BENCH_FILES)) > $@

# four-state: every register starts unknown
bench_poppy_run = poppy sim -f $(BENCH_POPPY_LIST) $(BENCH_POPPY_OPT) --seed $(call bench_seed,$(1)) \
                  +test=$(call bench_test,$(1)) +seed=$(call bench_seed,$(1)) +period_ns=$(BENCH_PERIOD)

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes when it exits 0 and the last verdict line in its log is
# BENCH PASS; lines that the simulators add after it are not read.
bench_judge = status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	log=$(BENCH_LOGS)/$(1)_$*.log; \
	last=$$(grep -E '^(BENCH (PASS|FAIL)|%Error|ERROR)' $$log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  printf '%-10s %-16s PASS %6.1f s\n' $(1) $* $$seconds; \
	else \
	  printf '%-10s %-16s FAIL %6.1f s  %s\n' $(1) $* $$seconds "$$(grep -E 'ERROR|%Error|BENCH FAIL' $$log | head -1)"; \
	  exit 1; \
	fi

.PHONY: bench bench-verilator bench-poppy

bench-verilator-%: $(BENCH_VERILATOR_BIN)
	@start=$$(date +%s.%N); \
	$(call bench_verilator_run,$*) > $(BENCH_LOGS)/verilator_$*.log 2>&1; \
	$(call bench_judge,verilator)

bench-poppy-%: $(BENCH_POPPY_LIST)
	@start=$$(date +%s.%N); \
	$(call bench_poppy_run,$*) > $(BENCH_LOGS)/poppy_$*.log 2>&1; \
	$(call bench_judge,poppy)

bench-%:
	@status=0; \
	$(MAKE) --no-print-directory bench-verilator-$* || status=1; \
	$(MAKE) --no-print-directory bench-poppy-$* || status=1; \
	exit $$status

# every run goes, and the target fails if any run failed
bench-verilator bench-poppy:
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory $@-$$run || status=1; \
	done; \
	exit $$status

bench:
	@status=0; \
	$(MAKE) --no-print-directory bench-verilator || status=1; \
	$(MAKE) --no-print-directory bench-poppy || status=1; \
	exit $$status
