# =============================================================================
# metal_eco.mk
# Metal-only ECO stage of both levels
# =============================================================================

# ECO names a folder with the change list changes.tsv, and any RTL or bench
# change as *.patch for patch -p1. The stage writes its layout as a flow
# variant beside the base one, and leaves the base layout as it is.
ECO           ?=
ECO_NAME       = $(notdir $(patsubst %/,%,$(ECO)))
METAL_VARIANT  = metal_$(patsubst metal_%,%,$(ECO_NAME))
METAL_SCRIPT  := $(ROOT)/flow/metal_eco.tcl

# Cells that a change list may name: spare cells at either level and the
# revision cells of the APB's ID register
METAL_CELLS   ?= spare_* u_apb.u_revision.*

METAL_TOP_BASE  := $(TOP_RESULTS)
METAL_TILE_BASE := $(TILE_RESULTS)

# $(call metal_run,BASE_RESULTS,LAYOUT,RESULTS,LOGS)
metal_run = test -s $(1)/6_final.odb || { echo "FAIL: no routed base $(1)/6_final.odb"; exit 1; }; \
	env METAL_BASE_DB=$(1)/6_final.odb METAL_CHANGES=$(abspath $(ECO))/changes.tsv METAL_CELLS='$(METAL_CELLS)' \
	    $(2) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(METAL_SCRIPT) RUN_LOG_NAME_STEM=6_0_metal_eco \
	    > /dev/null 2>&1 || { tail -20 $(4)/6_0_metal_eco.log; echo "FAIL: metal ECO, see $(4)/6_0_metal_eco.log"; exit 1; }; \
	grep -h '^metal_eco:' $(4)/6_0_metal_eco.log; \
	test -s $(3)/6_1_fill.odb || { echo "FAIL: the stage wrote no $(3)/6_1_fill.odb"; exit 1; }; \
	cp $(1)/6_final.sdc $(3)/6_1_fill.sdc; \
	cp $(1)/6_final.sdc $(3)/6_final.sdc; \
	$(2) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds

metal_check = test -n "$(ECO)" -a -s "$(ECO)/changes.tsv" || { echo "FAIL: ECO=$(ECO) has no changes.tsv"; exit 1; }

.PHONY: eco-metal-top eco-metal-tile eco-sources

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# The top's final reports run on the variant's results and reports
eco-metal-top: TOP_RESULTS = $(TOP_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT)
eco-metal-top: TOP_REPORTS = $(TOP_WORK)/reports/asap7/$(TOP)/$(METAL_VARIANT)
METAL_TOP_LOGS = $(TOP_WORK)/logs/asap7/$(TOP)/$(METAL_VARIANT)

eco-metal-top:
	$(metal_check)
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(METAL_TOP_LOGS)
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	$(call metal_run,$(METAL_TOP_BASE),$(TOP_LAYOUT),$(TOP_RESULTS),$(METAL_TOP_LOGS))
	mkdir -p $(TOP_REPORTS)/6_final
	{ $(call top_reports,6_final); } | tee $(TOP_REPORTS)/6_final/summary.txt

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

METAL_TILE_RESULTS = $(TILE_WORK)/results/asap7/$(TILE)/$(METAL_VARIANT)
METAL_TILE_LOGS    = $(TILE_WORK)/logs/asap7/$(TILE)/$(METAL_VARIANT)

eco-metal-tile:
	$(metal_check)
	rm -rf $(METAL_TILE_RESULTS) $(TILE_WORK)/reports/asap7/$(TILE)/$(METAL_VARIANT) $(METAL_TILE_LOGS)
	mkdir -p $(METAL_TILE_RESULTS)
	$(call metal_run,$(METAL_TILE_BASE),$(TILE_LAYOUT),$(METAL_TILE_RESULTS),$(METAL_TILE_LOGS))
	$(TILE_LAYOUT) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/report_timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final

# -----------------------------------------------------------------------------
# RTL and bench of the ECO
# -----------------------------------------------------------------------------

# The committed RTL and bench stay as they are. The ECO's patches go into a
# copy, with design files of both levels that name the copy.
ECO_SOURCES     = $(BUILD)/eco/$(METAL_VARIANT)
ECO_SOURCES_REL = $(patsubst $(ROOT)/%,%,$(ECO_SOURCES))

eco-sources:
	test -n "$(ECO)" -a -d "$(ECO)" || { echo "FAIL: ECO=$(ECO) is no folder"; exit 1; }
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -a rtl tb $(ECO_SOURCES)/
	for patch in $(sort $(wildcard $(ECO)/*.patch)); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $$(realpath $$patch) || exit 1; \
	done
	for level in $(TOP) $(TILE); do \
	  sed -e 's#"rtl/#"$(ECO_SOURCES_REL)/rtl/#' -e 's#"tb/#"$(ECO_SOURCES_REL)/tb/#' \
	      designs/$$level.json > $(ECO_SOURCES)/$$level.json; \
	done
	diff -r rtl $(ECO_SOURCES)/rtl || true
	diff -r tb $(ECO_SOURCES)/tb || true
