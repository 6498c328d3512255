# =============================================================================
# formal.mk   Output edge proofs and the four-state reset check
# =============================================================================

FORMAL_BUILD   := build/formal
FORMAL_LOGS    := $(FORMAL_BUILD)/logs
FORMAL_MUTANTS := $(FORMAL_BUILD)/mutants
FORMAL_THREADS := 3
FORMAL_RTL     ?= $(abspath rtl)
FORMAL_DIR     := $(abspath formal)
FORMAL_LIMIT   := 900

SBY := timeout $(FORMAL_LIMIT) sby -j $(FORMAL_THREADS) -f

.PHONY: proof-tx proof-lane proof-tx-mutants proof-lane-mutants xcheck xcheck-mutant

# -----------------------------------------------------------------------------
# Proof runs
# -----------------------------------------------------------------------------

# $(1) job name, $(2) proof file, $(3) RTL folder, $(4) tasks (empty for all).
# Every task prints one line, and the run fails unless all of them pass.
define formal_proof
	@mkdir -p $(FORMAL_LOGS)
	@start=$$(date +%s); \
	FORMAL_RTL=$(3) FORMAL_DIR=$(FORMAL_DIR) $(SBY) --prefix $(FORMAL_BUILD)/$(1) $(2) $(4) \
	    > $(FORMAL_LOGS)/$(1).log 2>&1; \
	status=$$?; \
	sed -n 's/^SBY .*\[.*\/\([a-z_]*\)\] DONE (\([A-Z]*\), rc=[0-9]*)$$/\1  \2/p' $(FORMAL_LOGS)/$(1).log; \
	grep -h 'failed assertion\|reached cover\|unreached cover' $(FORMAL_LOGS)/$(1).log \
	    | sed 's/^SBY .*summary: */    /; s/ [^ ]*\.\([ac]_[a-z_]*\) at [^ ]*/ \1/'; \
	if [ $$status -ne 0 ]; then \
	    echo "$(1): FAIL (exit $$status, $$(( $$(date +%s) - start )) s, log $(FORMAL_LOGS)/$(1).log)"; exit 1; \
	fi; \
	echo "$(1): PASS ($$(( $$(date +%s) - start )) s)"
endef

proof-tx:
	$(call formal_proof,tx_pack,formal/tx_pack.sby,$(FORMAL_RTL),)

proof-lane:
	$(call formal_proof,dsm_lane,formal/dsm_lane.sby,$(FORMAL_RTL),)

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

# $(1) mutant name, $(2) file under rtl/, $(3) sed edit, $(4) proof file,
# $(5) tasks. The copy must differ from the source, and the proof must end
# in a failed assertion, not in an error or a time-out.
define formal_mutant
	@rm -rf $(FORMAL_MUTANTS)/$(1); mkdir -p $(FORMAL_MUTANTS)/$(1) $(FORMAL_LOGS)
	@cp -r rtl $(FORMAL_MUTANTS)/$(1)/rtl
	@sed -i '$(3)' $(FORMAL_MUTANTS)/$(1)/rtl/$(2)
	@if cmp -s rtl/$(2) $(FORMAL_MUTANTS)/$(1)/rtl/$(2); then echo "mutant $(1): edit did not apply to rtl/$(2)"; exit 1; fi
	@start=$$(date +%s); \
	FORMAL_RTL=$(abspath $(FORMAL_MUTANTS)/$(1)/rtl) FORMAL_DIR=$(FORMAL_DIR) \
	    $(SBY) --prefix $(FORMAL_MUTANTS)/$(1)/proof $(4) $(5) > $(FORMAL_LOGS)/mutant_$(1).log 2>&1; \
	status=$$?; \
	failed=$$(grep -h 'failed assertion' $(FORMAL_LOGS)/mutant_$(1).log \
	    | sed 's/.*failed assertion [^ ]*\.\(a_[a-z_]*\) .* step \([0-9]*\)/\1 at step \2/' | sort -u | paste -sd ',' | sed 's/,/, /g'); \
	if [ $$status -eq 2 ] && [ -n "$$failed" ] && ! grep -q 'DONE (ERROR\|DONE (TIMEOUT' $(FORMAL_LOGS)/mutant_$(1).log; then \
	    echo "mutant $(1): proof fails as it should ($$(( $$(date +%s) - start )) s): $$failed"; \
	else \
	    echo "mutant $(1): FAIL, the proof did not catch it (exit $$status, log $(FORMAL_LOGS)/mutant_$(1).log)"; exit 1; \
	fi
endef

TX_PACK_CLOCK_EDIT := s/tx_clk <= tx_phase;/tx_clk <= !tx_phase;/
TX_PACK_DATA_EDIT  := s/if (tx_phase) begin/if (!tx_phase) begin/

proof-tx-mutants:
	$(call formal_mutant,tx_clock,lane/tx_pack.sv,$(TX_PACK_CLOCK_EDIT),formal/tx_pack.sby,bmc prove)
	$(call formal_mutant,tx_data,lane/tx_pack.sv,$(TX_PACK_DATA_EDIT),formal/tx_pack.sby,bmc prove)

# No lane data bit can change within the bounded depth, so the lane's
# mutants are run by the unbounded engine alone.
proof-lane-mutants:
	$(call formal_mutant,lane_clock,lane/tx_pack.sv,$(TX_PACK_CLOCK_EDIT),formal/dsm_lane.sby,prove)
	$(call formal_mutant,lane_data,lane/tx_pack.sv,$(TX_PACK_DATA_EDIT),formal/dsm_lane.sby,prove)

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

XCHECK_BUILD  := $(FORMAL_BUILD)/xcheck
XCHECK_RTL    ?= rtl
XCHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_CELLS  := $(addprefix $(XCHECK_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
XCHECK_MACROS := $(addprefix $(XCHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
XCHECK_PADS   := tb/models/sg13g2_io_pads.v tb/models/bondpad_70x70.v
XCHECK_BENCH  := scripts/xcheck/xcheck_tb.sv
XCHECK_LIMIT  := 900

XCHECK_SIMULATOR := poppy sim
XCHECK_OPTIONS   := --top xcheck_tb -DFUNCTIONAL --timescale 1ns/1ps --threads 1 --build-threads 4 --seed 1

# $(1) run name, $(2) RTL folder. Packages compile first.
xcheck_files = $(XCHECK_PADS) $(XCHECK_CELLS) $(XCHECK_MACROS) \
               $(sort $(wildcard $(2)/*/*_pkg.sv)) \
               $(filter-out %_pkg.sv,$(sort $(wildcard $(2)/common/*.sv $(2)/lane/*.sv $(2)/top/*.sv))) \
               $(XCHECK_BENCH)

# The simulator starts every register unknown. The kit's cell models keep
# their timing paths, which carry no delay.
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)/$(1)
	@printf '%s\n' $(abspath $(call xcheck_files,$(1),$(2))) > $(XCHECK_BUILD)/$(1)/files.f
	@python3 scripts/xcheck/judge.py --log $(XCHECK_BUILD)/$(1)/sim.log --timeout $(XCHECK_LIMIT) -- \
	    $(XCHECK_SIMULATOR) -f $(XCHECK_BUILD)/$(1)/files.f $(XCHECK_OPTIONS) --cache $(XCHECK_BUILD)/$(1)/cache
endef

xcheck:
	$(call xcheck_run,chip,$(XCHECK_RTL))

# The mutant's tx_pack loses the reset of its tx_clk register, so a disabled
# lane keeps an unknown clock pin. The check must fail on unknown outputs,
# not on an error of its own.
XCHECK_MUTANT_EDIT := /^ *tx_clk <= 1.b0;$$/d

xcheck-mutant: xcheck-mutant-rtl
	@printf '%s\n' $(abspath $(call xcheck_files,mutant,$(XCHECK_BUILD)/mutant/rtl)) > $(XCHECK_BUILD)/mutant/files.f
	@python3 scripts/xcheck/judge.py --log $(XCHECK_BUILD)/mutant/sim.log --timeout $(XCHECK_LIMIT) -- \
	    $(XCHECK_SIMULATOR) -f $(XCHECK_BUILD)/mutant/files.f $(XCHECK_OPTIONS) --cache $(XCHECK_BUILD)/mutant/cache \
	    | tee $(XCHECK_BUILD)/mutant/verdict.txt
	@if grep -q '^XCHECK FAIL  unknown outputs' $(XCHECK_BUILD)/mutant/verdict.txt; then \
	    echo "xcheck mutant: check fails as it should"; \
	else \
	    echo "xcheck mutant: FAIL, the check did not report the register without reset"; exit 1; \
	fi

# The copy is made first, since make expands a recipe before running it.
.PHONY: xcheck-mutant-rtl
xcheck-mutant-rtl:
	@rm -rf $(XCHECK_BUILD)/mutant; mkdir -p $(XCHECK_BUILD)/mutant
	@cp -r rtl $(XCHECK_BUILD)/mutant/rtl
	@sed -i '$(XCHECK_MUTANT_EDIT)' $(XCHECK_BUILD)/mutant/rtl/lane/tx_pack.sv
	@if cmp -s rtl/lane/tx_pack.sv $(XCHECK_BUILD)/mutant/rtl/lane/tx_pack.sv; then echo "xcheck mutant: edit did not apply"; exit 1; fi
