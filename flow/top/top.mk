# =============================================================================
# top.mk
# Synthesis and layout stages of the detector top level
# =============================================================================

TOP          := psd_top
TOP_BUILD    ?= $(BUILD)/top
TOP_RTL      ?= rtl/psd_top.sv rtl/psd_equalizer.sv rtl/psd_target.sv rtl/psd_pick.sv \
                rtl/psd_compare_sign.sv rtl/psd_output.sv rtl/psd_apb.sv rtl/psd_control.sv \
                rtl/psd_sync.sv rtl/psd_clock_gate.sv rtl/psd_revision.sv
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

$(TOP_VIEWS)/views.sum: $(if $(TOP_TILE_DB),$(TOP_TILE_DB)) FORCE
	$(call content_sum,$(TOP_TILE_DB) $(TILE_SDC) $(TOP_FLOW)/tile_views.tcl $(TOP_FLOW)/open_layer.tcl,$(PNR_VERSION) $(CELL_LEFS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS))

$(TOP_VIEWS)/views.done: $(TOP_VIEWS)/views.sum
	mkdir -p $(TOP_VIEWS)
	grep -v -e set_driving_cell -e set_case_analysis $(TILE_SDC) > $(TOP_VIEWS)/$(TILE)_views.sdc
	$(TOP_VIEW_RUN) VIEW_CORNER=slow VIEW_LIBS='$(SLOW_LIBS)' VIEW_LEF=1 \
	    $(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/tile_views.tcl > $(TOP_VIEWS)/slow.log 2>&1
	python3 scripts/handoff_pins.py $(TOP_TILE_LEF) --prefix tile --check doc/integration.rst
	$(TOP_VIEW_RUN) VIEW_CORNER=typ VIEW_LIBS='$(TYP_LIBS)' \
	    $(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/tile_views.tcl > $(TOP_VIEWS)/typ.log 2>&1
	$(TOP_VIEW_RUN) VIEW_CORNER=fast VIEW_LIBS='$(FAST_LIBS)' \
	    $(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/tile_views.tcl > $(TOP_VIEWS)/fast.log 2>&1
	cp $< $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

TOP_LAYOUT  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(ROOT)/$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
              TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(ROOT)/$(TOP_SDC) TOP_TILE_LEF=$(TOP_TILE_LEF) \
              TOP_TILE_LIB_SLOW=$(TOP_TILE_LIB_SLOW) TOP_TILE_LIB_FAST=$(TOP_TILE_LIB_FAST) \
              TOP_TILE_GDS=$(TILE_GDS) PSD_TOOL_PLACE_TCL=$(PNR_TOP_PLACE_TCL) CTS_ARGS='$(PNR_TOP_CTS_ARGS)' \
              PSD_BUDGET_SDC=$(ROOT)/$(TILE_SDC) $(PNR_FLOW_VARS)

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
	$(call content_sum,$< $(PNR_TOP_PLACE_TCL) scripts/spare_cells.tcl $(addprefix $(TOP_FLOW)/,config.mk geometry.tcl place_setup.tcl place_blockages.tcl scan_stitch.tcl post_global_place.tcl port_cells.tcl spares.tcl report_place.tcl congestion_image.tcl congestion_map.py),)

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

# -----------------------------------------------------------------------------
# Stage reports, one mode and corner a session
# -----------------------------------------------------------------------------

# Timing as sign-off reads it: scan_en held in the function mode, and timed
# in the shift mode alone
TOP_REPORT_RUN = env RESULTS_DIR=$(TOP_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
                 $(PNR_EXE) -exit -threads $(THREADS) $(ROOT)/$(TOP_FLOW)/report_stage.tcl

# $(call top_report,STAGE,MODE,CORNER,LIBS)
top_report = mkdir -p $(TOP_REPORTS)/$(1) && \
	REPORT_STAGE=$(1) REPORT_MODE=$(2) REPORT_CORNER=$(3) REPORT_LIBS='$(4)' \
	REPORT_SDC=$(ROOT)/constraints/$(TOP)_$(2).sdc REPORT_OUT=$(TOP_REPORTS)/$(1)/$(2)_$(3) \
	$(TOP_REPORT_RUN) > $(TOP_REPORTS)/$(1)/$(2)_$(3).log 2>&1 && \
	grep -h '^$(1) $(2) $(3):' $(TOP_REPORTS)/$(1)/$(2)_$(3).log

top_reports = $(call top_report,$(1),func,slow,$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW)) && \
	$(call top_report,$(1),func,fast,$(FAST_LIBS) $(TOP_TILE_LIB_FAST)) && \
	$(call top_report,$(1),shift,slow,$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW)) && \
	$(call top_report,$(1),shift,fast,$(FAST_LIBS) $(TOP_TILE_LIB_FAST))

# -----------------------------------------------------------------------------
# Power of a saved stage
# -----------------------------------------------------------------------------

# The top's own cells at TT with the activity of a sign-off run's workload,
# which names the pins of that run's layout
POWER_STAGE    ?= 6_final
POWER_ACTIVITY ?= $(BUILD)/signoff/psd_top/activity/activity.tcl

.PHONY: power-top
power-top:
	@test -f $(TOP_RESULTS)/$(POWER_STAGE).odb || { echo "FAIL: missing $(TOP_RESULTS)/$(POWER_STAGE).odb"; exit 1; }
	@test -f $(POWER_ACTIVITY) || { echo "FAIL: missing $(POWER_ACTIVITY), give POWER_ACTIVITY"; exit 1; }
	mkdir -p $(TOP_REPORTS)/power
	env POWER_DB=$(TOP_RESULTS)/$(POWER_STAGE).odb POWER_LIBS='$(TYP_LIBS) $(TOP_TILE_LIB_TYP)' \
	    POWER_SDC=$(ROOT)/$(TOP_SDC) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) POWER_OUT=$(TOP_REPORTS)/power/$(POWER_STAGE) \
	    PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(PNR_EXE) -exit -threads $(THREADS) $(ROOT)/$(TOP_FLOW)/report_power.tcl > $(TOP_REPORTS)/power/$(POWER_STAGE).log 2>&1 \
	    || { echo "FAIL: power of $(POWER_STAGE), see $(TOP_REPORTS)/power/$(POWER_STAGE).log"; exit 1; }
	grep -h '^power ' $(TOP_REPORTS)/power/$(POWER_STAGE).log

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

.PHONY: cts-top
cts-top: $(TOP_BUILD)/cts.done

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.done FORCE
	$(call content_sum,$< $(TOP_TILE_LIB_FAST) $(addprefix $(TOP_FLOW)/,config.mk pre_cts.tcl post_cts.tcl flow_constraints.tcl),$(PNR_TOP_CTS_ARGS))

$(TOP_BUILD)/cts.done: $(TOP_BUILD)/cts.sum
	$(TOP_LAYOUT) do-cts
	mkdir -p $(TOP_REPORTS)/4_cts
	{ $(call top_reports,4_cts); } | tee $(TOP_REPORTS)/4_cts/summary.txt
	cp $< $@

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------

.PHONY: grt-top route-top
grt-top:   $(TOP_BUILD)/grt.done
route-top: $(TOP_BUILD)/route.done

$(TOP_BUILD)/grt.sum: $(TOP_BUILD)/cts.done FORCE
	$(call content_sum,$< $(addprefix $(TOP_FLOW)/,config.mk post_grt.tcl),)

$(TOP_BUILD)/grt.done: $(TOP_BUILD)/grt.sum
	$(TOP_LAYOUT) do-5_1_grt
	grep -h -e 'GRT-9038' -e '^wns' -e '^tns' -e '^worst slack' $(TOP_WORK)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -6
	cp $< $@

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/grt.done FORCE
	$(call content_sum,$< $(TOP_FLOW)/config.mk,)

$(TOP_BUILD)/route.done: $(TOP_BUILD)/route.sum
	$(TOP_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# Hold repair on the extracted routes
.PHONY: eco-top
eco-top: $(TOP_BUILD)/eco.done

$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.done FORCE
	$(call content_sum,$< $(TILE_SDC) $(addprefix $(TOP_FLOW)/,config.mk eco.tcl recover.tcl shuffle_budgets.tcl shuffle_repair.tcl flow_constraints.tcl),)

$(TOP_BUILD)/eco.done: $(TOP_BUILD)/eco.sum
	$(TOP_LAYOUT) run RUN_SCRIPT=$(ROOT)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $< $@

# -----------------------------------------------------------------------------
# Final database, parasitics and GDS with the tiles merged
# -----------------------------------------------------------------------------

# The platform has no metal fill, so the repaired database stands in for the
# fill step's copy
.PHONY: final-top
final-top: $(TOP_BUILD)/final.done

TOP_GOALS += final-top

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.done FORCE
	$(call content_sum,$< $(TILE_GDS) $(addprefix $(TOP_FLOW)/,config.mk final_setup.tcl),)

$(TOP_BUILD)/final.done: $(TOP_BUILD)/final.sum
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_LAYOUT) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(TOP_REPORTS)/6_final
	{ $(call top_reports,6_final); } | tee $(TOP_REPORTS)/6_final/summary.txt
	cp $< $@

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Every view of both levels goes into one folder, and the stamps, logs and
# the views' SDC into another
HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work

# $(call handoff_view,LEVEL,DB,CORNER,LIBS,SETTINGS)
handoff_view = env PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DB=$(2) VIEW_NAME=$(1) VIEW_CORNER=$(3) VIEW_LIBS='$(4)' \
	VIEW_TECH_LEFS='$(CELL_LEFS)' VIEW_OUT=$(HANDOFF)/$(1) VIEW_SPEF=$(HANDOFF)/$(1)_$(3).spef $(5) \
	$(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/handoff_views.tcl > $(HANDOFF_WORK)/$(1)_$(3).log 2>&1 \
	|| { echo "FAIL: $(1) views at the $(3) corner, see $(HANDOFF_WORK)/$(1)_$(3).log"; exit 1; }

# Each level's parasitics come from its final DEF in OpenROAD, with the
# extractor and rules of sign-off. The router's own extraction differs from
# sign-off's by up to 5.8 fF on a net of the top. The platform's rules hold
# one process corner, so the three corners' files carry the same values.
# $(call extract_spef,LEVEL,DEF,LEFS)
extract_spef = env PLATFORM_DIR=$(PLATFORM_DIR) SPEF_LEFS='$(3)' SPEF_DEF=$(2) SPEF_OUT=$(HANDOFF)/$(1)_slow.spef \
	openroad -exit -no_splash -threads $(THREADS) $(TOP_FLOW)/handoff_spef.tcl > $(HANDOFF_WORK)/$(1)_spef.log 2>&1 \
	|| { echo "FAIL: $(1) parasitics, see $(HANDOFF_WORK)/$(1)_spef.log"; exit 1; }; \
	cp $(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_typ.spef && cp $(HANDOFF)/$(1)_slow.spef $(HANDOFF)/$(1)_fast.spef

.PHONY: handoff-top handoff-tile
handoff-top:  $(HANDOFF_WORK)/$(TOP).done
handoff-tile: $(HANDOFF_WORK)/$(TILE).done

# Top: each corner's timing view from a session of its own, from constraints
# without the driving cell
TOP_HANDOFF_SDC := $(HANDOFF_WORK)/$(TOP)_views.sdc
TOP_FINAL_DB    := $(TOP_RESULTS)/6_final.odb

# The delivered constraints of each mode are written from a session that
# applies the committed ones to the final layout at all three corners, so
# that they need no file of the sign-off installation. Scan enable is held
# as in sign-off, not left free as in the layout flow.
# $(call handoff_sdc,MODE)
handoff_sdc = env -u PSD_SCAN_ENABLE_FREE SDC_LEFS='$(CELL_LEFS) $(TOP_TILE_LEF)' SDC_DB=$(TOP_FINAL_DB) \
	SDC_LIBS_slow='$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW)' SDC_LIBS_typ='$(TYP_LIBS) $(TOP_TILE_LIB_TYP)' \
	SDC_LIBS_fast='$(FAST_LIBS) $(TOP_TILE_LIB_FAST)' SDC_SPEF_slow=$(HANDOFF)/$(TOP)_slow.spef \
	SDC_SPEF_typ=$(HANDOFF)/$(TOP)_typ.spef SDC_SPEF_fast=$(HANDOFF)/$(TOP)_fast.spef \
	SDC_IN=$(ROOT)/constraints/$(TOP)_$(1).sdc SDC_OUT=$(HANDOFF_WORK)/$(TOP)_$(1)_written.sdc \
	SDC_EXCEPTIONS=$(HANDOFF_WORK)/$(TOP)_$(1)_exceptions.tsv \
	$(PNR_EXE) -exit -threads $(THREADS) $(TOP_FLOW)/handoff_sdc.tcl > $(HANDOFF_WORK)/$(TOP)_$(1)_sdc.log 2>&1 \
	|| { echo "FAIL: $(1) constraints, see $(HANDOFF_WORK)/$(TOP)_$(1)_sdc.log"; exit 1; }; \
	python3 scripts/handoff_sdc.py assemble --written $(HANDOFF_WORK)/$(TOP)_$(1)_written.sdc \
	    --exceptions $(HANDOFF_WORK)/$(TOP)_$(1)_exceptions.tsv --source constraints/$(TOP)_$(1).sdc \
	    --mode $(1) --out $(HANDOFF)/$(TOP)_$(1).sdc

# The writer derates the setup and hold arcs as the constraints ask, but
# leaves the delay arcs and clock tree paths at their nominal delay. Each
# corner's view as written is kept, and its derated copy delivered.
# $(call derate_view,CORNER)
derate_view = mv $(HANDOFF)/$(TOP)_$(1).lib $(HANDOFF_WORK)/$(TOP)_$(1)_written.lib && \
	python3 scripts/derate_view.py $(HANDOFF_WORK)/$(TOP)_$(1)_written.lib --sdc $(TOP_HANDOFF_SDC) \
	    --out $(HANDOFF)/$(TOP)_$(1).lib

$(HANDOFF_WORK)/$(TOP).sum: $(TOP_BUILD)/final.done FORCE
	$(call content_sum,$< $(TOP_SDC) constraints/$(TOP)_shift.sdc $(TOP_TILE_LIB_TYP) $(TOP_TILE_LIB_FAST) $(TOP_FLOW)/handoff_views.tcl $(TOP_FLOW)/handoff_spef.tcl $(TOP_FLOW)/handoff_sdc.tcl scripts/handoff_sdc.py scripts/derate_view.py,$(PNR_VERSION) $(HANDOFF) $(CELL_LEFS) $(TYP_LIBS) $(FAST_LIBS))

$(HANDOFF_WORK)/$(TOP).done: $(HANDOFF_WORK)/$(TOP).sum
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF)/$(TOP).* $(HANDOFF)/$(TOP)_*
	grep -v -e set_driving_cell -e set_case_analysis $(TOP_SDC) > $(TOP_HANDOFF_SDC)
	$(call extract_spef,$(TOP),$(TOP_RESULTS)/6_final.def,$(CELL_LEFS) $(TOP_TILE_LEF))
	$(call handoff_view,$(TOP),$(TOP_FINAL_DB),slow,$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW),VIEW_SDC=$(TOP_HANDOFF_SDC) VIEW_LEF=1)
	$(call handoff_view,$(TOP),$(TOP_FINAL_DB),typ,$(TYP_LIBS) $(TOP_TILE_LIB_TYP),VIEW_SDC=$(TOP_HANDOFF_SDC))
	$(call handoff_view,$(TOP),$(TOP_FINAL_DB),fast,$(FAST_LIBS) $(TOP_TILE_LIB_FAST),VIEW_SDC=$(TOP_HANDOFF_SDC))
	$(call derate_view,slow)
	$(call derate_view,typ)
	$(call derate_view,fast)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/$(TOP).gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/$(TOP).v
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	cp $< $@

# Tile: the abstract and timing views that the top was built with, the
# layout, and the parasitics
$(HANDOFF_WORK)/$(TILE).sum: $(TOP_VIEWS)/views.done $(TILE_BUILD)/final.done FORCE
	$(call content_sum,$(TOP_VIEWS)/views.done $(TILE_BUILD)/final.done $(TOP_FLOW)/handoff_spef.tcl,$(PNR_VERSION) $(HANDOFF) $(CELL_LEFS))

$(HANDOFF_WORK)/$(TILE).done: $(HANDOFF_WORK)/$(TILE).sum
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF)/$(TILE).* $(HANDOFF)/$(TILE)_*
	$(call extract_spef,$(TILE),$(TILE_RESULTS)/6_final.def,$(CELL_LEFS))
	cp $(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW) $(TOP_TILE_LIB_TYP) $(TOP_TILE_LIB_FAST) $(HANDOFF)/
	cp $(TILE_GDS) $(HANDOFF)/$(TILE).gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/$(TILE).v
	cp $< $@

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_SYNTH) $(TOP_WORK) $(TOP_BUILD)/*.sum $(TOP_BUILD)/*.done
