# =============================================================================
# releases.mk   Earlier releases from their release commits
# =============================================================================

RELEASE_1_0_COMMIT := 497e8c0
RELEASE_1_1_COMMIT := 61089ab
RELEASE_1_2_COMMIT := 8df8177
RELEASE_1_3_COMMIT := e240d51
RELEASE_1_4_COMMIT := 822d9eb
RELEASE_1_5_COMMIT := 2dcf6ed
RELEASE_SUMS       := runs/release_databases.sha256

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-1.5 release-compare

# -----------------------------------------------------------------------------
# Release checkouts
# -----------------------------------------------------------------------------

# Each release is a clone of this repository at its release commit, in a
# folder of build/, and its own make builds the release's hand-off in the
# clone's build folder. A clone already at the right commit is kept, so a
# second call redoes only what its own stamps ask for.
define release_checkout
	@set -e; dir=$(BUILD)/release-$(1); \
	if [ "$$(git -C $$dir rev-parse --short=7 HEAD 2>/dev/null)" != "$(2)" ]; then \
	    rm -rf $$dir; \
	    git clone -q --no-checkout $(ROOT) $$dir; \
	    git -C $$dir checkout -q --detach $(2); \
	fi; \
	echo "release-$(1): commit $$(git -C $$dir rev-parse --short=7 HEAD) in $$dir"
endef

# Release 1.0: both levels from its RTL and scripts, hand-off in
# build/release-1.0/build/hand_off.
release-1.0:
	$(call release_checkout,1.0,$(RELEASE_1_0_COMMIT))
	$(MAKE) --no-print-directory -C $(BUILD)/release-1.0 all

# Release 1.1: release 1.0's databases and the transmit-polarity ECO on
# them, hand-off in build/release-1.1/build/invert/build/hand_off.
release-1.1:
	$(call release_checkout,1.1,$(RELEASE_1_1_COMMIT))
	$(MAKE) --no-print-directory -C $(BUILD)/release-1.1 all

# Release 1.2: the lane with load-enable clock gates and the chip rebuilt
# around it, hand-off in build/release-1.2/build/hand_off.
release-1.2:
	$(call release_checkout,1.2,$(RELEASE_1_2_COMMIT))
	$(MAKE) --no-print-directory -C $(BUILD)/release-1.2 all

# Release 1.3: release 1.2's layouts with the lane's shift-mode reset bound,
# the testbench's exact INVERT and reset-pin checks, and the mutation
# patience, hand-off in build/release-1.3/build/hand_off.
release-1.3:
	$(call release_checkout,1.3,$(RELEASE_1_3_COMMIT))
	$(MAKE) --no-print-directory -C $(BUILD)/release-1.3 all

# Release 1.4: the lane at 52% with spare cells and the chip around it,
# hand-off in build/release-1.4/build/hand_off.
release-1.4:
	$(call release_checkout,1.4,$(RELEASE_1_4_COMMIT))
	$(MAKE) --no-print-directory -C $(BUILD)/release-1.4 all

# Release 1.5: release 1.4's layouts and the idle-pattern ECO on them,
# hand-off in build/release-1.5/build/idle/build/hand_off.
release-1.5:
	$(call release_checkout,1.5,$(RELEASE_1_5_COMMIT))
	$(MAKE) --no-print-directory -C $(BUILD)/release-1.5 all

# -----------------------------------------------------------------------------
# Comparison with the release runs
# -----------------------------------------------------------------------------

# The routed databases of the releases against the checksums of runs
# release_2 to release_7. The chip's
# merged GDS is left out, since its bytes hold the time it was written.
release-compare:
	@cd $(BUILD) && sha256sum --check --strict $(ROOT)/$(RELEASE_SUMS)
