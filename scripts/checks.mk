# =============================================================================
# checks.mk
# Project checks of scan, timing, skew, shuffle wires and power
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

# -----------------------------------------------------------------------------
# Power of each level by function, threshold and drive
# -----------------------------------------------------------------------------

# Each level's sign-off folder is read as it stands. The flip-flops' clock
# share comes from a second power run of sign-off's inputs, which takes half a
# minute at either level.
POWER_SIGNOFF ?= $(BUILD)/signoff/psd_tile $(BUILD)/signoff/psd_top
POWER_THREADS ?= 4
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --threads $(POWER_THREADS)

.PHONY: power-breakdown
power-breakdown:
	for folder in $(POWER_SIGNOFF); do \
	  $(POWER_BREAKDOWN) $$folder --out $(CHECKS_BUILD) || exit 1; \
	done

# Copies of the first level's folder, linked file by file, each with one file
# broken: the table cut after 1,000 lines, the table with an instance that the
# netlist lacks, a row whose parts miss its total, and no activity file
POWER_BAD        ?= $(CHECKS_BUILD)/power_bad
POWER_BAD_SOURCE ?= $(abspath $(firstword $(POWER_SIGNOFF)))
POWER_BAD_CASES  := truncated_table unknown_instance unbalanced_row missing_activity

# $(call power_refused,CASE)
power_refused = if $(POWER_BREAKDOWN) $(POWER_BAD)/$(1) --out $(POWER_BAD)/$(1)_out > $(POWER_BAD)/$(1).log 2>&1; then \
	  echo "FAIL: the power breakdown passed $(1)"; exit 1; \
	fi; \
	grep -h '^FAIL' $(POWER_BAD)/$(1).log || { echo "FAIL: $(1) ended without a message, see $(POWER_BAD)/$(1).log"; exit 1; }; \
	echo "refused: $(1)"

.PHONY: power-breakdown-bad
power-breakdown-bad:
	test -d $(POWER_BAD_SOURCE) || { echo "FAIL: missing $(POWER_BAD_SOURCE)"; exit 1; }
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	for case in $(POWER_BAD_CASES); do cp -rs $(POWER_BAD_SOURCE) $(POWER_BAD)/$$case; done
	table=power/instances.tsv; \
	rm $(POWER_BAD)/truncated_table/$$table && head -n 1000 $(POWER_BAD_SOURCE)/$$table > $(POWER_BAD)/truncated_table/$$table; \
	rm $(POWER_BAD)/unknown_instance/$$table && { cat $(POWER_BAD_SOURCE)/$$table; \
	  printf '_99999_\tBUFx2_ASAP7_75t_R\t1e-06\t1e-06\t0.0\t2e-06\n'; } > $(POWER_BAD)/unknown_instance/$$table; \
	rm $(POWER_BAD)/unbalanced_row/$$table && awk -F'\t' -v OFS='\t' 'NR > 1 && $$6 > 0 && !done { $$6 = 2 * $$6; done = 1 } 1' \
	  $(POWER_BAD_SOURCE)/$$table > $(POWER_BAD)/unbalanced_row/$$table
	rm $(POWER_BAD)/missing_activity/activity/activity.tcl
	$(foreach case,$(POWER_BAD_CASES),$(call power_refused,$(case));)
