# =============================================================================
# invert_release.mk   Checks, power and hand-off of release 1.1
# =============================================================================

INVERT_HAND_OFF := $(INVERT_ROOT)/build/hand_off

.PHONY: invert-checks invert-power invert-hand-off

# -----------------------------------------------------------------------------
# Own checks and power reports
# -----------------------------------------------------------------------------

# The released targets run in the ECO root, whose build folder holds the
# ECO's lane and chip, so they read the ECO's layouts and chain tables.
invert-checks: chip-invert
	$(MAKE) --no-print-directory -C $(INVERT_ROOT) own-checks

invert-power: chip-invert
	$(MAKE) --no-print-directory -C $(INVERT_ROOT) chip-power

# -----------------------------------------------------------------------------
# Hand-off folder
# -----------------------------------------------------------------------------

# The release's list of files, each taken from the ECO root, with the
# hand-off SDCs written on the ECO's layouts.
invert_hand_off_files = $(patsubst build/%,$(INVERT_ROOT)/build/%,$(patsubst constraints/%,$(INVERT_ROOT)/constraints/%,$(1)))

invert-hand-off: chip-invert-views invert-power
	@$(MAKE) --no-print-directory hand-off-sdc HAND_OFF_SDC_BUILD=$(INVERT_ROOT)/build \
	    HAND_OFF_SDC_SOURCE=$(INVERT_ROOT)/constraints HAND_OFF_SDC=$(INVERT_ROOT)/build/hand_off_sdc
	@set -e; for level in lane chip; do \
	    case $$level in \
	        lane) top=dsm_lane; files="$(call invert_hand_off_files,$(hand_off_lane_files))";; \
	        chip) top=hawksbill_chip; files="$(call invert_hand_off_files,$(hand_off_chip_files))";; \
	    esac; \
	    rm -rf $(INVERT_HAND_OFF)/$$level; mkdir -p $(INVERT_HAND_OFF)/$$level; \
	    for file in $$files; do \
	        test -s $$file || { echo "invert-hand-off: $$file is missing"; exit 1; }; \
	        name=$$(basename $$file); [ $$name = final.gds ] && name=$$top.gds; \
	        cp $$file $(INVERT_HAND_OFF)/$$level/$$name; \
	    done; \
	    { echo "# $$level views of release 1.1 from commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes') and $(notdir $(INVERT_PATCHES))"; \
	      ( cd $(INVERT_HAND_OFF)/$$level && sha256sum $$(ls | grep -v MANIFEST) ); } > $(INVERT_HAND_OFF)/$$level/MANIFEST.new; \
	    mv $(INVERT_HAND_OFF)/$$level/MANIFEST.new $(INVERT_HAND_OFF)/$$level/MANIFEST; \
	    echo "invert-hand-off: $$level, $$(ls $(INVERT_HAND_OFF)/$$level | wc -l) files in $(INVERT_HAND_OFF)/$$level"; \
	done
