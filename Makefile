# =============================================================================
# Makefile
# Implementation flow of Nooksack-PSD
# =============================================================================

SHELL       := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

ROOT      := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     ?= $(ROOT)/build
TOOLS_DIR := $(ROOT)/tools
FLOW_HOME ?= /opt/orfs/flow

include $(TOOLS_DIR)/tools.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS    := $(foreach flavor,LVT SLVT RVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)))
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TIE_LOW      := TIELOx1_ASAP7_75t_L L
TIE_HIGH     := TIEHIx1_ASAP7_75t_L H

.PHONY: all
all: tile check-tile

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each stage
# has a sum of its input files' contents and its settings, which is rewritten
# only when it differs, and a done stamp that depends on that sum by date. The
# files' names and places are not part of the sum.
# $(call content_sum,FILES,SETTINGS)
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; printf '%s\n' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# =============================================================================
# State tile
# =============================================================================

TILE         := psd_tile
TILE_BUILD   ?= $(BUILD)/tile
TILE_RTL     ?= rtl/psd_tile.sv rtl/psd_window.sv rtl/psd_farrow.sv rtl/psd_gain.sv \
                rtl/psd_branch.sv rtl/psd_acs.sv rtl/psd_compare_sign.sv rtl/psd_clock_gate.sv
TILE_SDC     := constraints/psd_tile_func.sdc
TILE_FLOW    := flow/tile

# Scan flip-flops come in after the floorplan, and DFFHQx4 has no scan twin
TILE_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

TILE_SYNTH   := $(TILE_BUILD)/synth
TILE_NETLIST := $(TILE_SYNTH)/$(TILE).v
TILE_WORK    := $(TILE_BUILD)/layout
TILE_RESULTS := $(TILE_WORK)/results/asap7/$(TILE)/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/$(TILE)/base
TILE_LOGS    := $(TILE_WORK)/logs/asap7/$(TILE)/base

TILE_LAYOUT  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base \
               TILE_NETLIST=$(TILE_NETLIST) TILE_SDC=$(ROOT)/$(TILE_SDC) $(PNR_FLOW_VARS)

TILE_GDS     := $(TILE_RESULTS)/6_final.gds

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile tile check-tile
synth-tile:     $(TILE_BUILD)/synth.done
floorplan-tile: $(TILE_BUILD)/floorplan.done
place-tile:     $(TILE_BUILD)/place.done
cts-tile:       $(TILE_BUILD)/cts.done
route-tile:     $(TILE_BUILD)/route.done
eco-tile:       $(TILE_BUILD)/eco.done
tile:           $(TILE_BUILD)/final.done
check-tile:     $(TILE_BUILD)/check.done

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Activity of the tile bench's run test=basic, which signs off the tile's power
TILE_ACTIVITY_FILES := tb/psd_tile_tb.sv $(TILE_RTL) $(SIM_CELL_MODELS)

$(TILE_BUILD)/activity.sum: FORCE
	$(call content_sum,$(TILE_ACTIVITY_FILES) $(wildcard tests/cases/tile_basic/*) $(TOOLS_DIR)/tools.mk,$(SIM_VERSION))

$(TILE_BUILD)/activity.done: $(TILE_BUILD)/activity.sum
	$(SIM_ACTIVITY) $(TILE_BUILD)/activity.vcd --top psd_tile_tb $(TILE_ACTIVITY_FILES) \
	    +test=basic +period_ns=0.8 > $(TILE_BUILD)/activity.log 2>&1
	grep -q 'BENCH PASS' $(TILE_BUILD)/activity.log
	cp $< $@

$(TILE_BUILD)/synth.sum: FORCE $(TILE_BUILD)/activity.done
	$(call content_sum,$(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(TILE_BUILD)/activity.vcd,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(TILE_SYNTH_DONT_USE) $(notdir $(SLOW_LIBS)))

$(TILE_BUILD)/synth.done: $(TILE_BUILD)/synth.sum
	rm -rf $(TILE_SYNTH) && mkdir -p $(TILE_SYNTH)
	printf '%s\n' $(abspath $(TILE_RTL)) > $(TILE_SYNTH)/files.f
	$(call synth_run,$(TILE),$(TILE_SYNTH)/files.f,$(ROOT)/$(TILE_SDC),$(TILE_SYNTH),$(SLOW_LIBS),$(CELL_LEFS),$(PLATFORM_DIR)/setRC.tcl,$(TILE_SYNTH_DONT_USE),$(TIE_LOW),$(TIE_HIGH),$(abspath $(TILE_BUILD)/activity.vcd),psd_tile_tb/dut)
	cp $< $@

# -----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# -----------------------------------------------------------------------------

$(TILE_BUILD)/floorplan.sum: $(TILE_BUILD)/synth.done FORCE
	$(call content_sum,$(TILE_NETLIST) $(TILE_SDC) $(addprefix $(TILE_FLOW)/,config.mk floorplan.tcl pins.tcl scan_swap.tcl pdn.tcl rows.tcl),$(PNR_VERSION))

$(TILE_BUILD)/floorplan.done: $(TILE_BUILD)/floorplan.sum
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_LAYOUT) do-1_synth do-floorplan
	cp $< $@

# -----------------------------------------------------------------------------
# Placement, scan chains and pins
# -----------------------------------------------------------------------------

$(TILE_BUILD)/place.sum: $(TILE_BUILD)/floorplan.done FORCE
	$(call content_sum,$< scripts/spare_cells.tcl $(addprefix $(TILE_FLOW)/,config.mk scan_stitch.tcl post_global_place.tcl port_cells.tcl spares.tcl resize.tcl place_repair.tcl report_timing.tcl),)

$(TILE_BUILD)/place.done: $(TILE_BUILD)/place.sum
	$(TILE_LAYOUT) do-place
	$(TILE_LAYOUT) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=3_timing TIMING_STAGE=3_place
	cp $< $@

$(TILE_BUILD)/check.done: $(TILE_BUILD)/place.done scripts/check_floorplan.py
	python3 scripts/check_floorplan.py tile --def $(TILE_RESULTS)/3_place.def \
	    --lef $(CELL_LEFS) --config $(TILE_FLOW)/config.mk --start-log $(TILE_LOGS)/2_4_floorplan_pdn.log
	touch $@

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

$(TILE_BUILD)/cts.sum: $(TILE_BUILD)/place.done FORCE
	$(call content_sum,$< $(addprefix $(TILE_FLOW)/,config.mk post_cts.tcl port_delays.tcl report_timing.tcl),)

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/cts.sum
	$(TILE_LAYOUT) do-cts
	$(TILE_LAYOUT) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=4_timing TIMING_STAGE=4_cts
	cp $< $@

$(TILE_BUILD)/route.sum: $(TILE_BUILD)/cts.done FORCE
	$(call content_sum,$< $(TILE_FLOW)/config.mk,)

$(TILE_BUILD)/route.done: $(TILE_BUILD)/route.sum
	$(TILE_LAYOUT) do-route
	cp $< $@

# Threshold swaps on the routed database, which need no new wiring
$(TILE_BUILD)/eco.sum: $(TILE_BUILD)/route.done FORCE
	$(call content_sum,$< $(addprefix $(TILE_FLOW)/,config.mk eco.tcl port_delays.tcl),)

$(TILE_BUILD)/eco.done: $(TILE_BUILD)/eco.sum
	$(TILE_LAYOUT) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $< $@

# The platform has no metal fill, so the swapped database stands in for the
# fill step's copy of the routed one
$(TILE_BUILD)/final.sum: $(TILE_BUILD)/eco.done FORCE
	$(call content_sum,$< $(TILE_FLOW)/config.mk $(TILE_FLOW)/report_timing.tcl,)

$(TILE_BUILD)/final.done: $(TILE_BUILD)/final.sum
	cp $(TILE_RESULTS)/5_4_eco.odb $(TILE_RESULTS)/6_1_fill.odb
	$(TILE_LAYOUT) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(TILE_LAYOUT) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/report_timing.tcl RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final
	cp $< $@

# -----------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# -----------------------------------------------------------------------------

# Scan shift is held off, and the scan outputs, which the RTL ties low, are
# left out of both sides
.PHONY: equiv-tile
equiv-tile: $(TILE_BUILD)/final.done
	$(call equiv_run,$(TILE),$(TILE_RESULTS)/6_final.v,$(TILE_SYNTH)/files.f,$(TILE_SYNTH)/stages,$(TILE_BUILD)/equiv,$(SLOW_LIBS),clk,scan_out,scan_en=0)

# Results by name, for rules that read them
$(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.def: $(TILE_BUILD)/place.done
$(TILE_RESULTS)/4_cts.odb: $(TILE_BUILD)/cts.done
$(TILE_RESULTS)/5_route.odb: $(TILE_BUILD)/route.done
$(TILE_RESULTS)/5_4_eco.odb: $(TILE_BUILD)/eco.done
$(TILE_RESULTS)/6_final.odb $(TILE_GDS): $(TILE_BUILD)/final.done

# =============================================================================
# Top level
# =============================================================================

# The top's fragment adds its own stages. It may use ROOT, BUILD, TOOLS_DIR,
# THREADS, content_sum, the tools' variables and the tile's results above, and
# appends its final goals to TOP_GOALS, which 'all' builds.
TOP_GOALS :=

-include flow/top/top.mk
include flow/metal_eco.mk
include tests/tests.mk
include scripts/checks.mk

all: $(TOP_GOALS)

# -----------------------------------------------------------------------------
# Threshold share of both levels
# -----------------------------------------------------------------------------

VT_SHARE_TILE ?= $(TILE_RESULTS)/6_final.def
VT_SHARE_TOP  ?= $(BUILD)/top/layout/results/asap7/psd_top/base/6_final.def

.PHONY: vt-share
vt-share:
	python3 scripts/vt_share.py --tile $(VT_SHARE_TILE) --top $(VT_SHARE_TOP) --tile-module $(TILE) --copies 16 --limit 25

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_BUILD)

# -----------------------------------------------------------------------------
# Pictures of both routed levels and of the top's placement congestion
# -----------------------------------------------------------------------------

# The README's and the runs' pictures are copies of these
PICTURES := $(BUILD)/pictures
PICTURE  = env QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(1)' IMAGE_DEF=$(2) IMAGE_PNG=$(PICTURES)/$(3) \
           IMAGE_RESOLUTION=$(4) openroad -no_splash -threads $(THREADS) scripts/layout_image.tcl \
           > $(PICTURES)/$(3:.png=.log) 2>&1 || { echo "FAIL: picture $(3)"; exit 1; }

.PHONY: pictures
pictures:
	mkdir -p $(PICTURES)
	$(call PICTURE,$(CELL_LEFS),$(TILE_RESULTS)/6_final.def,tile_routed.png,0.15)
	$(call PICTURE,$(CELL_LEFS) $(TOP_TILE_LEF),$(TOP_RESULTS)/6_final.def,top_routed.png,0.5)
	cp $(TOP_REPORTS)/3_congestion.png $(PICTURES)/top_congestion.png
	ls -l $(PICTURES)/*.png

# -----------------------------------------------------------------------------
# Equivalence of the top's final netlist with its RTL, the tiles as cells
# -----------------------------------------------------------------------------

.PHONY: equiv-top
equiv-top:
	$(call equiv_run,$(TOP),$(TOP_RESULTS)/6_final.v,$(TOP_SYNTH)/files.f,$(TOP_SYNTH)/stages,$(TOP_BUILD)/equiv,$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW),clk pclk,scan_out,scan_en=0,$(EQUIV_TWO_CLOCKS))

# -----------------------------------------------------------------------------
# Hand-off views of both levels and their read-back
# -----------------------------------------------------------------------------

# The shuffle report is copied as the checks left it, with the names of the
# layouts that it timed
SHUFFLE_FILES := slow/shuffle.tsv shuffle_nets.tsv stage.txt
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
                 $(foreach level,$(TOP) $(TILE),$(foreach corner,slow typ fast,$(level)_$(corner).lib $(level)_$(corner).spef)) \
                 $(TILE).gds $(TILE).lef $(TILE).v shuffle.tsv shuffle_nets.tsv shuffle_stage.txt

.PHONY: handoff
handoff: handoff-top handoff-tile
	for file in $(SHUFFLE_FILES); do \
	  test -s $(FLAT_DIR)/$$file || { echo "FAIL: no $(FLAT_DIR)/$$file, run make shuffle-report"; exit 1; }; \
	done
	cp -p $(FLAT_DIR)/slow/shuffle.tsv $(FLAT_DIR)/shuffle_nets.tsv $(HANDOFF)/
	cp -p $(FLAT_DIR)/stage.txt $(HANDOFF)/shuffle_stage.txt
	cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) > contents.sha256 && du -b $(HANDOFF_VIEWS)

include scripts/handoff_check.mk

# -----------------------------------------------------------------------------
# Prerequisites of a run
# -----------------------------------------------------------------------------

# Every command, folder and Python module that the README lists is looked
# for, and each one that is missing is named before the test fails
PREREQUISITE_COMMANDS := signoff verilator klayout openroad python3 $(TOOL_COMMANDS)
PREREQUISITE_MODULES  := numpy pytest
KLAYOUT_PYTHON        := $(or $(PYTHON_EXE),python3)

.PHONY: prerequisites
prerequisites:
	@missing=(); \
	for command in $(PREREQUISITE_COMMANDS); do \
	  command -v $$command > /dev/null || missing+=("command $$command"); \
	done; \
	test -f $(FLOW_HOME)/Makefile || missing+=("the flow scripts in FLOW_HOME ($(FLOW_HOME))"); \
	test -f $(PLATFORM_DIR)/setRC.tcl -a -n "$(SLOW_LIBS)" -a -n "$(TYP_LIBS)" -a -n "$(FAST_LIBS)" \
	  || missing+=("the ASAP7 platform with its SS, TT and FF libraries in $(PLATFORM_DIR)"); \
	for module in $(PREREQUISITE_MODULES); do \
	  python3 -c "import $$module" 2> /dev/null || missing+=("Python module $$module for python3"); \
	done; \
	$(KLAYOUT_PYTHON) -c "import klayout.db" 2> /dev/null || missing+=("KLayout's Python module klayout.db for $(KLAYOUT_PYTHON)"); \
	if [ $${#missing[@]} -gt 0 ]; then printf 'FAIL: missing %s\n' "$${missing[@]}"; exit 1; fi; \
	echo "PASS: $(PREREQUISITE_COMMANDS), $(PREREQUISITE_MODULES), klayout.db, $(FLOW_HOME) with ASAP7"

# -----------------------------------------------------------------------------
# Sign-off of both levels, from the committed files
# -----------------------------------------------------------------------------

# The tile's whole run must pass before the top's, whose check of levels reads
# it. Both runs apply the release bars, which compare the figures with the
# runs' record. The project's own checks, the hand-off views with their
# read-back and its bad inputs, the worst paths and the pictures follow,
# every one of them even after a failure.
SIGNOFF_FLAGS ?= --release

.PHONY: signoff
signoff: prerequisites
	$(MAKE) tile equiv-tile
	signoff run signoff/psd_tile.toml $(SIGNOFF_FLAGS)
	$(MAKE) final-top equiv-top
	signoff run signoff/psd_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) -k checks vt-share fourstate handoff handoff-check handoff-check-bad worst-paths pictures

# A release run refuses to write the record, so a layout that moves the
# figures is recorded first in a run of its own. The top's deck is left out
# there, since it adds no figure and takes most of the run.
RECORD_TOP_CHECKS := function,logic,timing,layout,project,lvs

.PHONY: signoff-record
signoff-record: prerequisites
	$(MAKE) tile equiv-tile
	signoff run signoff/psd_tile.toml --record
	$(MAKE) final-top equiv-top
	signoff run signoff/psd_top.toml --record --only $(RECORD_TOP_CHECKS)

# The five worst setup paths at SS and hold paths at FF of each level, from
# the sign-off reports, with the clock skew and the largest stage of each
SIGNOFF_OUT ?= $(BUILD)/signoff

.PHONY: worst-paths
worst-paths:
	for level in $(TILE) $(TOP); do \
	  echo "$$level: setup at SS"; \
	  python3 scripts/worst_paths.py $(SIGNOFF_OUT)/$$level/timing/func/SS/setup.rpt || exit 1; \
	  echo "$$level: hold at FF"; \
	  python3 scripts/worst_paths.py $(SIGNOFF_OUT)/$$level/timing/func/FF/hold.rpt || exit 1; \
	done
