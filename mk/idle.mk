# =============================================================================
# idle.mk   Patched source tree of the idle-pattern ECO
# =============================================================================

IDLE_ROOT    := build/idle
IDLE_PATCHES := $(sort $(wildcard eco/idle/*.patch))

.PHONY: idle-tree

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The ECO's sources are a copy of the released tree with the patches of
# eco/idle applied, so rtl/, tb/ and the documents here stay at release
# 1.4. The copy keeps its own build folder, which holds the ECO's databases,
# and is made again only when a tracked file or a patch changes.
idle-tree: $(IDLE_ROOT)/.patched

$(IDLE_ROOT)/tree.sum: FORCE_IDLE
	@mkdir -p $(IDLE_ROOT)
	@{ git ls-files -z | xargs -0 sha256sum; sha256sum $(IDLE_PATCHES); patch --version | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "idle-tree: sources changed"; fi

$(IDLE_ROOT)/.patched: $(IDLE_ROOT)/tree.sum
	@find $(IDLE_ROOT) -mindepth 1 -maxdepth 1 ! -name build ! -name tree.sum -exec rm -rf {} +
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(IDLE_ROOT)
	@set -e; for file in $(IDLE_PATCHES); do \
	    patch -d $(IDLE_ROOT) -p1 --no-backup-if-mismatch --forward -s < $$file \
	        || { echo "idle-tree: $$file does not apply"; rm -f $(IDLE_ROOT)/tree.sum; exit 1; }; \
	done
	@touch $@
	@echo "idle-tree: $(words $(IDLE_PATCHES)) patches applied in $(IDLE_ROOT)"

.PHONY: FORCE_IDLE
FORCE_IDLE:
