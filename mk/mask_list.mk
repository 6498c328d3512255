# =============================================================================
# mask_list.mk   Changed masks of the metal revision
# =============================================================================

MASK_OLD_LANE ?= build/lane/final.gds
MASK_NEW_LANE ?= build/idle/build/lane/final.gds
MASK_OLD_CHIP ?= build/chip/final.gds
MASK_NEW_CHIP ?= build/idle/build/chip/final.gds
MASK_OUT      ?= build/idle/build/hand_off/mask_list
MASK_THREADS  ?= 4
MASK_TILE     ?= 500
MASK_LAYERS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
MASK_PY       := $(or $(PYTHON_EXE),python3)

.PHONY: mask-list

# The GDS files are not prerequisites, so asking for the list never starts
# a build. A missing or unreadable file stops the target in the script.
mask-list:
	@mkdir -p $(MASK_OUT)
	@set -e; for level in lane chip; do \
	    case $$level in \
	        lane) top=dsm_lane;       old=$(MASK_OLD_LANE); new=$(MASK_NEW_LANE);; \
	        chip) top=hawksbill_chip; old=$(MASK_OLD_CHIP); new=$(MASK_NEW_CHIP);; \
	    esac; \
	    $(MASK_PY) scripts/mask_list.py --old $$old --new $$new --top $$top \
	        $(foreach file,$(MASK_LAYERS),--layers $(file)) \
	        --threads $(MASK_THREADS) --tile $(MASK_TILE) --out $(MASK_OUT)/$${top}_mask_list.rst; \
	done
