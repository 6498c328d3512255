# =============================================================================
# hand_off.mk   Hand-off views of both levels in one folder each
# =============================================================================

HAND_OFF         := build/hand_off
HAND_OFF_SDC     := build/hand_off_sdc
HAND_OFF_SDC_122M88 := build/hand_off_sdc/122m88
HAND_OFF_CORNERS := slow typ fast
HAND_OFF_MODES   := func shift

# Each level's folder holds its GDS (named after its top module), abstract,
# netlist, Liberty and SPEF of every corner, and the stand-alone SDC of
# each mode and corner, its spare map, and the chip's also its power reports
# and the trunk's arrivals on the routed database. The lane's
# Liberty views are the files that the chip was built and signed off with.
hand_off_sdc_files  = $(foreach folder,$(HAND_OFF_SDC) $(HAND_OFF_SDC_122M88),$(foreach mode,$(HAND_OFF_MODES),\
                      $(foreach corner,$(HAND_OFF_CORNERS),$(folder)/$(1)/$(1)_$(mode)_$(corner).sdc)))
hand_off_lane_files = build/lane/final.gds build/lane/views/dsm_lane.lef build/lane/views/dsm_lane.v build/lane/spare_map.tsv \
                      $(foreach corner,$(HAND_OFF_CORNERS),build/lane/views/dsm_lane_$(corner).lib \
                      build/lane/views/dsm_lane_$(corner).spef) $(call hand_off_sdc_files,lane) $(HAND_OFF_LANE_EXTRA)
hand_off_chip_files = build/chip/final.gds build/chip/views/hawksbill_chip.lef build/chip/views/hawksbill_chip.v \
                      build/chip/spare_map.tsv build/chip/reports/eco_slow_trunk.tsv \
                      $(foreach corner,$(HAND_OFF_CORNERS),build/chip/views/hawksbill_chip_$(corner).lib \
                      build/chip/views/hawksbill_chip_$(corner).spef) $(call hand_off_sdc_files,chip) \
                      $(foreach folder,build/power build/power/122m88,$(foreach run,idle workload,\
                      $(foreach corner,typ slow,$(folder)/chip_$(run)_$(corner).rpt))) \
                      $(HAND_OFF_CHIP_EXTRA)

# A metal-only change adds its change list and mask list to the folders,
# and marks its used spares in the maps ({level} stands for lane or chip).
HAND_OFF_LANE_EXTRA ?=
HAND_OFF_CHIP_EXTRA ?=
HAND_OFF_SPARE_USED ?=
HAND_OFF_RELEASE    ?= views
HAND_OFF_COMMIT     ?= $(or $(shell git rev-parse --short HEAD 2>/dev/null),unknown)$(shell git diff --quiet HEAD 2>/dev/null || echo ' with local changes')

.PHONY: hand-off hand-off-sdc-122m88 spare-maps

# Spare maps from each level's final layout: one line a group, with its
# place, the clock its flip-flop is on, and its cells. They take seconds, so
# they are written on every call.
spare-maps:
	@set -e; for level in lane chip; do \
	    used="$(subst {level},$${level},$(HAND_OFF_SPARE_USED))"; \
	    python3 scripts/spares.py map --def build/$$level/final.def --lef build/lane/views/dsm_lane.lef \
	        $${used:+--used $$used} --out build/$$level/spare_map.tsv; \
	done

# The SDCs of both speed grades are written from the released ones and
# checked against them first, the 122.88 MHz grade's in a folder of its
# own. Its SDCs and power reports take the suffix _122m88 in the hand-off.
# A missing view stops the target, and the manifest lists each file's
# SHA-256 with the commit that the views were made from.
hand-off-sdc-122m88:
	SPEED_GRADE=122.88 $(MAKE) --no-print-directory hand-off-sdc HAND_OFF_SDC=$(HAND_OFF_SDC_122M88)

hand-off: hand-off-sdc hand-off-sdc-122m88 spare-maps
	@set -e; for level in lane chip; do \
	    case $$level in \
	        lane) top=dsm_lane; files="$(hand_off_lane_files)";; \
	        chip) top=hawksbill_chip; files="$(hand_off_chip_files)";; \
	    esac; \
	    rm -rf $(HAND_OFF)/$$level; mkdir -p $(HAND_OFF)/$$level; \
	    for file in $$files; do \
	        test -s $$file || { echo "hand-off: $$file is missing"; exit 1; }; \
	        name=$$(basename $$file); [ $$name = final.gds ] && name=$$top.gds; \
	        [ $$name = spare_map.tsv ] && name=$${top}_spare_map.tsv; \
	        [ $$name = eco_slow_trunk.tsv ] && name=$${top}_trunk_slow.tsv; \
	        case $$file in */122m88/*) name=$${name%.*}_122m88.$${name##*.};; esac; \
	        cp $$file $(HAND_OFF)/$$level/$$name; \
	    done; \
	    { echo "# $$level $(HAND_OFF_RELEASE) from commit $(HAND_OFF_COMMIT)"; \
	      ( cd $(HAND_OFF)/$$level && sha256sum $$(ls | grep -v MANIFEST) ); } > $(HAND_OFF)/$$level/MANIFEST.new; \
	    mv $(HAND_OFF)/$$level/MANIFEST.new $(HAND_OFF)/$$level/MANIFEST; \
	    echo "hand-off: $$level, $$(ls $(HAND_OFF)/$$level | wc -l) files in $(HAND_OFF)/$$level"; \
	done
