# =============================================================================
# invert.mk   Patched source tree of the transmit-polarity ECO
# =============================================================================

INVERT_ROOT    := build/invert
INVERT_PATCHES := $(sort $(wildcard eco/invert/*.patch))

.PHONY: invert-tree

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The ECO's sources are a copy of the released tree with the patches of
# eco/invert applied, so rtl/, tb/ and the documents here stay at release
# 1.0. The copy keeps its own build folder, which holds the ECO's databases,
# and is made again only when a tracked file or a patch changes.
invert-tree: $(INVERT_ROOT)/.patched

$(INVERT_ROOT)/tree.sum: FORCE_INVERT
	@mkdir -p $(INVERT_ROOT)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(INVERT_PATCHES); patch --version | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "invert-tree: sources changed"; fi

$(INVERT_ROOT)/.patched: $(INVERT_ROOT)/tree.sum
	@find $(INVERT_ROOT) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.sum -exec rm -rf {} +
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(INVERT_ROOT)
	@set -e; for file in $(INVERT_PATCHES); do \
	    patch -d $(INVERT_ROOT) -p1 --no-backup-if-mismatch --forward -s < $$file \
	        || { echo "invert-tree: $$file does not apply"; rm -f $(INVERT_ROOT)/tree.sum; exit 1; }; \
	done
	@touch $@
	@echo "invert-tree: $(words $(INVERT_PATCHES)) patches applied in $(INVERT_ROOT)"

.PHONY: FORCE_INVERT
FORCE_INVERT:
