# =============================================================================
# top.mk
# Synthesis and layout stages of the detector top level
# =============================================================================

TOP          := psd_top
TOP_BUILD    ?= $(BUILD)/top
TOP_RTL      ?= rtl/psd_top.sv rtl/psd_equalizer.sv rtl/psd_target.sv rtl/psd_pick.sv \
                rtl/psd_compare_sign.sv rtl/psd_output.sv rtl/psd_apb.sv rtl/psd_control.sv \
                rtl/psd_sync.sv rtl/psd_clock_gate.sv
TOP_SDC      := constraints/psd_top_func.sdc
TOP_FLOW     := flow/top

TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

TOP_SYNTH    := $(TOP_BUILD)/synth
TOP_NETLIST  := $(TOP_SYNTH)/$(TOP).v
TOP_WORK     := $(TOP_BUILD)/layout
TOP_RESULTS  := $(TOP_WORK)/results/asap7/$(TOP)/base
TOP_REPORTS  := $(TOP_WORK)/reports/asap7/$(TOP)/base

# -----------------------------------------------------------------------------
# Views of the tile
# -----------------------------------------------------------------------------

# The abstract and the timing views are written from the tile's layout, each
# corner in a session of its own. TOP_TILE_DB may name the placed database
# (3_place.odb) to start the top early. The views' SDC drops the driving cell,
# which write_timing_model would count into every arc, and the case analysis,
# so that one view serves both modes.
TOP_TILE_DB       ?= $(TILE_RESULTS)/6_final.odb
TOP_VIEWS         ?= $(TOP_BUILD)/views
TOP_TILE_LEF      := $(TOP_VIEWS)/$(TILE).lef
TOP_TILE_LIB_SLOW := $(TOP_VIEWS)/$(TILE)_slow.lib
TOP_TILE_LIB_TYP  := $(TOP_VIEWS)/$(TILE)_typ.lib
TOP_TILE_LIB_FAST := $(TOP_VIEWS)/$(TILE)_fast.lib

TYP_LIBS  := $(foreach flavor,LVT SLVT RVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_TT_nldm_2*.lib*)))
FAST_LIBS := $(foreach flavor,LVT SLVT RVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_FF_nldm_2*.lib*)))

TOP_VIEW_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DB=$(TOP_TILE_DB) VIEW_SDC=$(TOP_VIEWS)/$(TILE)_views.sdc \
               VIEW_TECH_LEFS='$(CELL_LEFS)' VIEW_OUT=$(TOP_VIEWS)/$(TILE)

.PHONY: views-top
views-top: $(TOP_VIEWS)/views.done

$(TOP_VIEWS)/views.done: $(if $(TOP_TILE_DB),$(TOP_TILE_DB) $(TILE_SDC) $(TOP_FLOW)/tile_views.tcl $(TOP_FLOW)/top.mk)
	mkdir -p $(TOP_VIEWS)
	grep -v -e set_driving_cell -e set_case_analysis $(TILE_SDC) > $(TOP_VIEWS)/$(TILE)_views.sdc
	$(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_LIBS='$(SLOW_LIBS)' VIEW_LEF=1 \
	    $(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/tile_views.tcl > $(TOP_VIEWS)/slow.log 2>&1
	$(TOP_VIEW_RUN) VIEW_CORNER=typ VIEW_LIBS='$(TYP_LIBS)' \
	    $(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/tile_views.tcl > $(TOP_VIEWS)/typ.log 2>&1
	$(TOP_VIEW_RUN) VIEW_CORNER=fast VIEW_LIBS='$(FAST_LIBS)' \
	    $(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/tile_views.tcl > $(TOP_VIEWS)/fast.log 2>&1
	touch $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

TOP_LAYOUT  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ROOT)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
              TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(ROOT)/$(TOP_SDC) TOP_TILE_LEF=$(TOP_TILE_LEF) \
              TOP_TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TOP_TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
              PSD_TOOL_PLACE_TCL=$(PNR_TOP_PLACE_TCL) $(PNR_FLOW_VARS)

.PHONY: synth-top floorplan-top place-top check-top
synth-top:     $(TOP_BUILD)/synth.done
floorplan-top: $(TOP_BUILD)/floorplan.done
place-top:     $(TOP_BUILD)/place.done
check-top:     $(TOP_BUILD)/check.done

TOP_GOALS += check-top

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The tile is a library cell here, so its Liberty comes last
$(TOP_BUILD)/synth.sum: $(TOP_VIEWS)/views.done FORCE
	$(call content_sum,$(TOP_RTL) $(TOP_SDC) $(TOP_TILE_LIB_SLOW) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(TOP_SYNTH_DONT_USE) $(notdir $(SLOW_LIBS)))

$(TOP_BUILD)/synth.done: $(TOP_BUILD)/synth.sum
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(TOP_SYNTH)/files.f
	$(call synth_run,$(TOP),$(TOP_SYNTH)/files.f,$(ROOT)/$(TOP_SDC),$(TOP_SYNTH),$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW),$(CELL_LEFS) $(TOP_TILE_LEF),$(PLATFORM_DIR)/setRC.tcl,$(TOP_SYNTH_DONT_USE),$(TIE_LOW),$(TIE_HIGH))
	cp $< $@

# -----------------------------------------------------------------------------
# Floorplan, tiles, scan swap and power grid
# -----------------------------------------------------------------------------

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.done FORCE
	$(call content_sum,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TILE_LEF) $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl die.tcl floorplan.tcl pins.tcl pdn.tcl scan_swap.tcl) flow/tile/scan_swap.tcl,$(PNR_VERSION))

$(TOP_BUILD)/floorplan.done: $(TOP_BUILD)/floorplan.sum
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_LAYOUT) do-1_synth do-floorplan
	cp $< $@

# -----------------------------------------------------------------------------
# Placement, scan chains and pins
# -----------------------------------------------------------------------------

# The placement picture comes from OpenROAD itself, which reads the DEF, and
# the overflow map from the global router's report
TOP_PICTURE = env QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(CELL_LEFS) $(TOP_TILE_LEF)' \
              IMAGE_DEF=$(TOP_RESULTS)/3_place.def IMAGE_PNG=$(abspath $(TOP_REPORTS))/3_place.png \
              openroad -no_splash -threads $(THREADS) $(TOP_FLOW)/congestion_image.tcl
TOP_CONGESTION_MAP = python3 $(TOP_FLOW)/congestion_map.py --def $(TOP_RESULTS)/3_place.def \
              --report $(TOP_REPORTS)/3_congestion.rpt --lef $(TOP_TILE_LEF) --png $(TOP_REPORTS)/3_congestion.png

$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.done FORCE
	$(call content_sum,$< $(PNR_TOP_PLACE_TCL) $(addprefix $(TOP_FLOW)/,config.mk place_setup.tcl scan_stitch.tcl report_place.tcl congestion_image.tcl congestion_map.py),)

$(TOP_BUILD)/place.done: $(TOP_BUILD)/place.sum
	$(TOP_LAYOUT) do-place
	$(TOP_LAYOUT) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report
	$(TOP_PICTURE) > $(TOP_WORK)/picture.log 2>&1
	$(TOP_CONGESTION_MAP)
	cp $< $@

$(TOP_BUILD)/check.done: $(TOP_BUILD)/place.done scripts/check_top_floorplan.py
	python3 scripts/check_top_floorplan.py --def $(TOP_RESULTS)/3_place.def \
	    --lef $(CELL_LEFS) $(TOP_TILE_LEF) --config $(TOP_FLOW)/config.mk
	touch $@

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_SYNTH) $(TOP_WORK) $(TOP_BUILD)/*.sum $(TOP_BUILD)/*.done
