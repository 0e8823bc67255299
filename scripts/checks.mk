# =============================================================================
# checks.mk
# Project checks of scan, flat timing, skew and shuffle wires
# =============================================================================

include $(TOOLS_DIR)/checks.mk

CHECKS_BUILD ?= $(BUILD)/checks
CELL_MODELS  := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: checks
checks: scan-tile scan-top flat-timing tile-skew shuffle-report loop-delay

# -----------------------------------------------------------------------------
# Netlist and parasitics of each level
# -----------------------------------------------------------------------------

# Results are copied first, because the layouts may be rerun while the checks
# read them. The routed top brings its own netlist and SPEF. Until then the
# router reads the placed database and writes its netlist and estimated
# parasitics.
TOP_CHECK_STAGE ?= $(if $(wildcard $(TOP_RESULTS)/6_final.spef),6_final,3_place)
TILE_CHECK_DIR  ?= $(CHECKS_BUILD)/tile
TOP_CHECK_DIR   ?= $(CHECKS_BUILD)/top

.PHONY: check-netlists
check-netlists: $(TILE_CHECK_DIR)/netlist.done $(TOP_CHECK_DIR)/netlist.done

$(TILE_CHECK_DIR)/netlist.done: FORCE
	@mkdir -p $(@D)
	@for file in 6_final.v 6_final.spef; do \
	  test -f $(TILE_RESULTS)/$$file || { echo "FAIL: missing $(TILE_RESULTS)/$$file"; exit 1; }; \
	done
	cp $(TILE_RESULTS)/6_final.v $(@D)/psd_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(@D)/psd_tile.spef
	echo "6_final $$(date -r $(TILE_RESULTS)/6_final.v '+%F %T')" > $@

$(TOP_CHECK_DIR)/netlist.done: FORCE
	@mkdir -p $(@D)
ifeq ($(TOP_CHECK_STAGE),6_final)
	@for file in 6_final.v 6_final.spef 6_final.def; do \
	  test -f $(TOP_RESULTS)/$$file || { echo "FAIL: missing $(TOP_RESULTS)/$$file"; exit 1; }; \
	done
	cp $(TOP_RESULTS)/6_final.v $(@D)/psd_top.v
	cp $(TOP_RESULTS)/6_final.spef $(@D)/psd_top.spef
	cp $(TOP_RESULTS)/6_final.def $(@D)/psd_top.def
	echo "6_final extracted $$(date -r $(TOP_RESULTS)/6_final.v '+%F %T')" > $@
else
	@test -f $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb || { echo "FAIL: missing $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb"; exit 1; }
	@test -f $(TOP_TILE_LIB_SLOW) || { echo "FAIL: missing $(TOP_TILE_LIB_SLOW)"; exit 1; }
	cp $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb $(@D)/layout.odb
	cp $(TOP_RESULTS)/$(TOP_CHECK_STAGE).def $(@D)/psd_top.def
	env PLATFORM_DIR=$(PLATFORM_DIR) LEVEL_LIBS='$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW)' LEVEL_DB=$(@D)/layout.odb \
	    LEVEL_OUT=$(@D)/psd_top LEVEL_ESTIMATE=1 $(CHECK_PNR) scripts/level_netlist.tcl > $(@D)/netlist.log 2>&1
	echo "$(TOP_CHECK_STAGE) estimated $$(date -r $(@D)/layout.odb '+%F %T')" > $@
endif

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

SCAN_TILE_NETLIST ?= $(TILE_CHECK_DIR)/psd_tile.v
SCAN_TOP_NETLIST  ?= $(TOP_CHECK_DIR)/psd_top.v

# $(call scan_shift,TOP,CHAINS,NETLISTS,DEFINES,OUT)
scan_shift = python3 scripts/scan_shift.py --top $(1) --chains $(2) --netlist $(3) $(addprefix --define ,$(4)) \
	--models $(CELL_MODELS) --bench tb/psd_scan_tb.sv --sim '$(CHECK_SIM)' --out $(5)

.PHONY: scan-tile scan-top
scan-tile: $(TILE_CHECK_DIR)/netlist.done
	$(call scan_shift,psd_tile,2,$(SCAN_TILE_NETLIST),,$(CHECKS_BUILD)/scan_tile)

# The top's netlist holds the tiles as cells, so the tile's netlist goes under it
scan-top: $(TILE_CHECK_DIR)/netlist.done $(TOP_CHECK_DIR)/netlist.done
	$(call scan_shift,psd_top,17,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),SCAN_TOP,$(CHECKS_BUILD)/scan_top)

# -----------------------------------------------------------------------------
# Flat timing, skew at the recursion registers and shuffle wires
# -----------------------------------------------------------------------------

# One corner is loaded in each session. Before the top has a clock tree its
# clocks are ideal, and the skew covers the tiles' own trees.
FLAT_DIR      ?= $(CHECKS_BUILD)/flat
FLAT_TOP_TREE ?= $(if $(filter 2_% 3_%,$(TOP_CHECK_STAGE)),0,1)
SKEW_LIMIT    ?= 120
# The wire budgets of the shuffle buses stand in the tile's constraints
SHUFFLE_BUDGETS ?= $(TILE_SDC)

FLAT_RUN = env FLAT_TILE_NETLIST=$(TILE_CHECK_DIR)/psd_tile.v FLAT_TILE_SPEF=$(TILE_CHECK_DIR)/psd_tile.spef \
           FLAT_TOP_NETLIST=$(TOP_CHECK_DIR)/psd_top.v FLAT_TOP_SPEF=$(TOP_CHECK_DIR)/psd_top.spef \
           FLAT_SDC=$(abspath $(TOP_SDC)) FLAT_TOP_TREE=$(FLAT_TOP_TREE) FLAT_MAP=$(FLAT_DIR)

.PHONY: flat-timing tile-skew shuffle-report
flat-timing: $(FLAT_DIR)/slow.done $(FLAT_DIR)/fast.done
	python3 scripts/flat_checks.py crossing --flat $(FLAT_DIR) --corners slow fast

tile-skew: $(FLAT_DIR)/slow.done $(FLAT_DIR)/fast.done
	python3 scripts/flat_checks.py skew --flat $(FLAT_DIR) --corners slow fast --limit $(SKEW_LIMIT)

shuffle-report: $(FLAT_DIR)/slow.done
	python3 scripts/flat_checks.py shuffle --flat $(FLAT_DIR) --corner slow \
	    --budgets $(SHUFFLE_BUDGETS) --def $(TOP_CHECK_DIR)/psd_top.def

$(FLAT_DIR)/map.done: $(TILE_CHECK_DIR)/netlist.done $(TOP_CHECK_DIR)/netlist.done
	python3 scripts/flat_checks.py map --top-netlist $(TOP_CHECK_DIR)/psd_top.v \
	    --tile-netlist $(TILE_CHECK_DIR)/psd_tile.v --out $(FLAT_DIR)
	{ echo "tile $$(cat $(TILE_CHECK_DIR)/netlist.done)"; echo "top $$(cat $(TOP_CHECK_DIR)/netlist.done)"; } \
	    | paste -sd, > $(FLAT_DIR)/stage.txt
	touch $@

$(FLAT_DIR)/slow.done: $(FLAT_DIR)/map.done
	rm -rf $(FLAT_DIR)/slow
	$(FLAT_RUN) FLAT_LIBS='$(SLOW_LIBS)' FLAT_SHUFFLE=1 FLAT_OUT=$(FLAT_DIR)/slow \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/slow.log 2>&1 \
	    || { echo "FAIL: flat timing at the slow corner, see $(FLAT_DIR)/slow.log"; exit 1; }
	touch $@

$(FLAT_DIR)/fast.done: $(FLAT_DIR)/map.done
	rm -rf $(FLAT_DIR)/fast
	$(FLAT_RUN) FLAT_LIBS='$(FAST_LIBS)' FLAT_SHUFFLE=0 FLAT_OUT=$(FLAT_DIR)/fast \
	    $(CHECK_PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/fast.log 2>&1 \
	    || { echo "FAIL: flat timing at the fast corner, see $(FLAT_DIR)/fast.log"; exit 1; }
	touch $@

# -----------------------------------------------------------------------------
# Pins-to-update delay of the survivor loops
# -----------------------------------------------------------------------------

.PHONY: loop-delay
loop-delay:
	status=0; python3 -m pytest -q -p no:cacheprovider tests/test_loop_delay.py || status=$$?; \
	python3 tests/test_loop_delay.py | tail -1; exit $$status
