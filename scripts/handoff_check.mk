# =============================================================================
# handoff_check.mk
# Read-back of the hand-off views in their tools
# =============================================================================

HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_PINS  := python3 scripts/handoff_pins.py
SPARE_TABLE   := python3 scripts/spare_table.py
HANDOFF_GDS   := $(or $(PYTHON_EXE),python3) scripts/handoff_check.py gds
HANDOFF_SDC_SCAN := python3 scripts/handoff_sdc.py scan --folder
TECH_LEF      := $(firstword $(CELL_LEFS))

# Sign-off's timing and parasitics of the same layouts, beside which the port
# slacks are set in both modes
HANDOFF_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing
SIGNOFF_SPEF           ?= $(BUILD)/signoff/$(TOP)/parasitics
HANDOFF_MODES          := func shift

# The macro's outline and the layers of its pins and obstructions. The tile's
# M6 holds only its supply straps, and is left open to the top between them.
TOP_SIZE      := 339.012 225.990
TILE_SIZE     := 60.804 38.070
TOP_SUPPLY    := VDD M8,M9 VSS M8,M9
TILE_SUPPLY   := VDD M6 VSS M6
TOP_BLOCKED   := M1,M2,M3,M4,M5,M6,M7,M8,M9
TILE_BLOCKED  := M1,M2,M3,M4,M5

# Spare clusters are read from the final layouts, and every register must lie
# within these distances (um) of a cluster
TILE_DEF        := $(TILE_RESULTS)/6_final.def
TOP_DEF         := $(TOP_RESULTS)/6_final.def
TILE_SPARE_REACH := 13
TOP_SPARE_REACH  := 70

# Ports left out of the timing read-back: the clocks, scan_en under case
# analysis, apb_addr[1:0], which the design ignores, and in the function mode
# the resets, whose bound to the synchronizer is an exception that the timing
# view drops
TOP_UNTIMED   := clk pclk scan_en apb_addr[0] apb_addr[1]
TOP_EXCEPTED  := func:rst_n func:presetn

# Ports whose arcs are printed
TOP_ARCS      := adc_sample1[3] scan_in[0] det_bits[0] scan_out[0] apb_wdata[17] apb_rdata[0] sector_gate

# $(call handoff_readback,LEVEL,CORNER,SETTINGS)
handoff_readback = status=0; \
	env READ_CORNER=$(2) $(3) $(PNR_EXE) -exit -threads $(THREADS) scripts/handoff_readback.tcl \
	    > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -h -e '^PASS' -e '^FAIL' -e ' at $(2): ' $(HANDOFF_CHECK)/$(1)_$(2).log || true; \
	test $$status -eq 0 || { echo "FAIL: read-back of $(1) at the $(2) corner, see $(HANDOFF_CHECK)/$(1)_$(2).log"; exit 1; }

# Early and late clock arrivals at sign-off's reference registers, timed flat
# with its parasitics and applied constraints, as sign-off times them
# $(call reference_arrivals,MODE,CORNER,OUT)
reference_arrivals = env ARRIVAL_LIBS='$(call CORNER_LIBS,$(2))' ARRIVAL_DB=$(TOP_FINAL_DB) \
	ARRIVAL_SPEF=$(SIGNOFF_SPEF)/$(CORNER_$(2)).spef ARRIVAL_SDC=$(HANDOFF_SIGNOFF_TIMING)/$(1)/$(CORNER_$(2))/effective.sdc \
	ARRIVAL_OUT=$(3)/arrivals_$(1)_$(2).tsv $(PNR_EXE) -exit -threads $(THREADS) scripts/reference_arrivals.tcl \
	> $(3)/arrivals_$(1)_$(2).log 2>&1 || { echo "FAIL: reference arrivals, see $(3)/arrivals_$(1)_$(2).log"; exit 1; }; \
	grep -h ' ps$$' $(3)/arrivals_$(1)_$(2).log | sed 's/^/$(1) $(2): /'

# The top's views are read with a netlist that places the macro once, with
# the port budgets of each mode. The tile's views are read with the top's
# netlist, its parasitics and constraints, and the tile's own netlist with its
# parasitics.
# $(call top_readback,MODE,CORNER,LIBS)
top_readback = $(call handoff_readback,$(TOP)_$(1),$(2),READ_LEFS='$(TECH_LEF) $(HANDOFF)/$(TOP).lef' \
	READ_LIBS='$(3) $(HANDOFF)/$(TOP)_$(2).lib' READ_NETLIST=$(HANDOFF_CHECK)/wrapper.v READ_DESIGN=$(TOP)_soc \
	READ_WRAPPED=1 READ_MACRO=$(TOP) READ_COPIES=1 READ_SIZE='$(TOP_SIZE)' READ_SUPPLY='$(TOP_SUPPLY)' \
	READ_OBS=$(TOP_BLOCKED) READ_SDC=$(HANDOFF_CHECK)/budgets_$(1)_$(2).sdc \
	READ_SLACKS=$(HANDOFF_CHECK)/slack_$(1)_$(2).tsv READ_UNTIMED='$(TOP_UNTIMED)' READ_ARCS='$(TOP_ARCS)')

level_readback = $(call handoff_readback,$(TILE)_in_$(TOP)_$(3),$(1),READ_LEFS='$(CELL_LEFS) $(HANDOFF)/$(TILE).lef' \
	READ_LIBS='$(2) $(HANDOFF)/$(TILE)_$(1).lib' READ_NETLIST=$(HANDOFF)/$(TOP).v READ_DESIGN=$(TOP) \
	READ_MACRO=$(TILE) READ_COPIES=16 READ_SIZE='$(TILE_SIZE)' READ_SUPPLY='$(TILE_SUPPLY)' READ_OBS=$(TILE_BLOCKED) \
	READ_SPEF=$(HANDOFF)/$(TOP)_$(1).spef READ_LEVEL_SDC=$(HANDOFF)/$(TOP)_$(3).sdc)

tile_readback = $(call handoff_readback,$(TILE),$(1),READ_LEFS='$(CELL_LEFS)' READ_LIBS='$(2)' \
	READ_NETLIST=$(HANDOFF)/$(TILE).v READ_DESIGN=$(TILE) READ_SPEF=$(HANDOFF)/$(TILE)_$(1).spef)

.PHONY: handoff-check
handoff-check: handoff
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	for view in $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)); do \
	  test -s $$view || { echo "FAIL: missing view $$view"; exit 1; }; \
	done

	$(HANDOFF_GDS) $(HANDOFF)/$(TOP).gds --top $(TOP) --macro $(TILE)=16 --size $(TOP_SIZE)
	$(HANDOFF_GDS) $(HANDOFF)/$(TILE).gds --top $(TILE) --size $(TILE_SIZE)

	$(HANDOFF_PINS) $(HANDOFF)/$(TOP).lef --check doc/integration.rst
	$(HANDOFF_PINS) $(HANDOFF)/$(TILE).lef --prefix tile --check doc/integration.rst
	$(SPARE_TABLE) tile $(TILE_DEF) --reach $(TILE_SPARE_REACH) --check doc/integration.rst
	$(SPARE_TABLE) top $(TOP_DEF) --reach $(TOP_SPARE_REACH) --check doc/integration.rst

	$(HANDOFF_SDC_SCAN) $(HANDOFF) $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc

	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typ fast,$(call reference_arrivals,$(mode),$(corner),$(HANDOFF_CHECK));))
	python3 scripts/handoff_check.py wrapper --netlist $(HANDOFF)/$(TOP).v --top $(TOP) \
	    --signoff-timing $(HANDOFF_SIGNOFF_TIMING) --arrivals $(HANDOFF_CHECK) --modes $(HANDOFF_MODES) --out $(HANDOFF_CHECK)
	$(call top_readback,func,slow,$(SLOW_LIBS))
	$(call top_readback,func,typ,$(TYP_LIBS))
	$(call top_readback,func,fast,$(FAST_LIBS))
	$(call top_readback,shift,slow,$(SLOW_LIBS))
	$(call top_readback,shift,typ,$(TYP_LIBS))
	$(call top_readback,shift,fast,$(FAST_LIBS))
	$(call level_readback,slow,$(SLOW_LIBS),func)
	$(call level_readback,typ,$(TYP_LIBS),func)
	$(call level_readback,fast,$(FAST_LIBS),func)
	$(call level_readback,slow,$(SLOW_LIBS),shift)
	$(call tile_readback,slow,$(SLOW_LIBS))
	$(call tile_readback,typ,$(TYP_LIBS))
	$(call tile_readback,fast,$(FAST_LIBS))
	python3 scripts/handoff_check.py compare --work $(HANDOFF_CHECK) --signoff-timing $(HANDOFF_SIGNOFF_TIMING) \
	    --modes $(HANDOFF_MODES) --except $(TOP_EXCEPTED)

# -----------------------------------------------------------------------------
# Bad inputs, each of which the read-back must refuse
# -----------------------------------------------------------------------------

# A copy of the top's GDS with an empty cell placed in it, a copy of its LEF
# without the pin det_valid, a copy of the tile's LEF with one survivor input
# two tracks off its place, a copy of the top's DEF without the cluster
# beside the APB block, the delivered function-mode SDC with a source of a
# file that its folder lacks, the same SDC with a spare flip-flop as the
# reference register of clk, the committed one, which sources the sign-off
# installation's helper, and the top's SS view as the writer left it, without
# the derate on its delay arcs
HANDOFF_BAD ?= $(HANDOFF_CHECK)_bad

# $(call sdc_readback,SDC)
sdc_readback = env READ_CORNER=slow READ_LEFS='$(CELL_LEFS) $(HANDOFF)/$(TILE).lef' \
	READ_LIBS='$(SLOW_LIBS) $(HANDOFF)/$(TILE)_slow.lib' READ_NETLIST=$(HANDOFF)/$(TOP).v READ_DESIGN=$(TOP) \
	READ_SPEF=$(HANDOFF)/$(TOP)_slow.spef READ_LEVEL_SDC=$(1) $(PNR_EXE) -exit -threads $(THREADS) scripts/handoff_readback.tcl

# $(call expect_fail,NAME,COMMAND)
expect_fail = if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  echo "FAIL: the read-back passed $(1)"; exit 1; \
	else grep -h '^FAIL' $(HANDOFF_BAD)/$(1).log | head -3; echo "refused: $(1)"; fi

.PHONY: handoff-check-bad
handoff-check-bad: handoff
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(or $(PYTHON_EXE),python3) -c "import klayout.db as k; l = k.Layout(); l.read('$(HANDOFF)/$(TOP).gds'); \
	    top = l.cell('$(TOP)'); top.insert(k.CellInstArray(l.create_cell('spare_empty').cell_index(), k.Trans())); \
	    l.write('$(HANDOFF_BAD)/$(TOP).gds')"
	awk '/^  PIN det_valid$$/ { skip = 1 } !skip { print } /^  END det_valid$$/ { skip = 0 }' \
	    $(HANDOFF)/$(TOP).lef > $(HANDOFF_BAD)/$(TOP).lef
	! grep -q 'PIN det_valid' $(HANDOFF_BAD)/$(TOP).lef
	awk '/^  PIN adc_sample0\[3\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048 } { print } \
	    /^  END adc_sample0\[3\]$$/ { pin = 0 }' $(HANDOFF)/$(TOP).lef > $(HANDOFF_BAD)/$(TOP)_moved.lef
	! cmp -s $(HANDOFF)/$(TOP).lef $(HANDOFF_BAD)/$(TOP)_moved.lef
	awk '/^  PIN pred_survivor_2\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.096; $$4 += 0.096 } { print } \
	    /^  END pred_survivor_2\[5\]$$/ { pin = 0 }' $(HANDOFF)/$(TILE).lef > $(HANDOFF_BAD)/$(TILE)_moved.lef
	! cmp -s $(HANDOFF)/$(TILE).lef $(HANDOFF_BAD)/$(TILE)_moved.lef
	$(call reference_arrivals,func,slow,$(HANDOFF_BAD))
	python3 scripts/handoff_check.py wrapper --netlist $(HANDOFF)/$(TOP).v --top $(TOP) \
	    --signoff-timing $(HANDOFF_SIGNOFF_TIMING) --arrivals $(HANDOFF_BAD) --modes func --corners slow \
	    --out $(HANDOFF_BAD) > /dev/null
	test -s $(HANDOFF_WORK)/$(TOP)_slow_written.lib || { echo "FAIL: no $(HANDOFF_WORK)/$(TOP)_slow_written.lib"; exit 1; }

	$(call expect_fail,gds,$(HANDOFF_GDS) $(HANDOFF_BAD)/$(TOP).gds --top $(TOP) --macro $(TILE)=16 --size $(TOP_SIZE))
	$(call expect_fail,pins,$(HANDOFF_PINS) $(HANDOFF_BAD)/$(TOP).lef --check doc/integration.rst)
	$(call expect_fail,moved_pin,$(HANDOFF_PINS) $(HANDOFF_BAD)/$(TOP)_moved.lef --check doc/integration.rst)
	$(call expect_fail,moved_tile_pin,$(HANDOFF_PINS) $(HANDOFF_BAD)/$(TILE)_moved.lef --prefix tile --check doc/integration.rst)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } !(inside && /^ *- spare_apb_/)' \
	    $(TOP_DEF) > $(HANDOFF_BAD)/$(TOP)_spare.def
	! grep -q '^ *- spare_apb_[a-z0-9]* [A-Z]' $(HANDOFF_BAD)/$(TOP)_spare.def
	$(call expect_fail,spare_cluster,$(SPARE_TABLE) top $(HANDOFF_BAD)/$(TOP)_spare.def --reach $(TOP_SPARE_REACH) --check doc/integration.rst)
	mkdir -p $(HANDOFF_BAD)/missing $(HANDOFF_BAD)/committed
	sed '/^current_design/i source sdc_helpers.tcl' $(HANDOFF)/$(TOP)_func.sdc > $(HANDOFF_BAD)/missing/$(TOP)_func.sdc
	cp constraints/$(TOP)_func.sdc $(HANDOFF_BAD)/committed/
	$(call expect_fail,sdc_missing_scan,$(HANDOFF_SDC_SCAN) $(HANDOFF_BAD)/missing $(HANDOFF_BAD)/missing/$(TOP)_func.sdc)
	$(call expect_fail,sdc_missing_read,$(call sdc_readback,$(HANDOFF_BAD)/missing/$(TOP)_func.sdc))
	mkdir -p $(HANDOFF_BAD)/spare_reference
	sed '/get_clocks {clk}/ s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {spare_target_flop1\/CLK}]/' \
	    $(HANDOFF)/$(TOP)_func.sdc > $(HANDOFF_BAD)/spare_reference/$(TOP)_func.sdc
	grep -q 'spare_target_flop1/CLK' $(HANDOFF_BAD)/spare_reference/$(TOP)_func.sdc
	$(call expect_fail,sdc_spare_reference,$(HANDOFF_SDC_SCAN) $(HANDOFF_BAD)/spare_reference $(HANDOFF_BAD)/spare_reference/$(TOP)_func.sdc)
	$(call expect_fail,sdc_committed_scan,$(HANDOFF_SDC_SCAN) $(HANDOFF_BAD)/committed $(HANDOFF_BAD)/committed/$(TOP)_func.sdc)
	$(call expect_fail,sdc_committed_read,$(call sdc_readback,$(HANDOFF_BAD)/committed/$(TOP)_func.sdc))
	$(call expect_fail,lef,env READ_CORNER=slow READ_LEFS='$(TECH_LEF) $(HANDOFF_BAD)/$(TOP).lef' \
	    READ_LIBS='$(SLOW_LIBS) $(HANDOFF)/$(TOP)_slow.lib' READ_NETLIST=$(HANDOFF_BAD)/wrapper.v READ_DESIGN=$(TOP)_soc READ_WRAPPED=1 \
	    READ_MACRO=$(TOP) READ_COPIES=1 READ_SIZE='$(TOP_SIZE)' READ_SUPPLY='$(TOP_SUPPLY)' READ_OBS=$(TOP_BLOCKED) \
	    $(PNR_EXE) -exit -threads $(THREADS) scripts/handoff_readback.tcl)
	$(call expect_fail,view_without_derate,{ env READ_CORNER=slow READ_LEFS='$(TECH_LEF) $(HANDOFF)/$(TOP).lef' \
	    READ_LIBS='$(SLOW_LIBS) $(HANDOFF_WORK)/$(TOP)_slow_written.lib' READ_NETLIST=$(HANDOFF_BAD)/wrapper.v \
	    READ_DESIGN=$(TOP)_soc READ_SDC=$(HANDOFF_BAD)/budgets_func_slow.sdc READ_SLACKS=$(HANDOFF_BAD)/slack_func_slow.tsv \
	    READ_UNTIMED='$(TOP_UNTIMED)' READ_ARCS= $(PNR_EXE) -exit -threads $(THREADS) scripts/handoff_readback.tcl && \
	    python3 scripts/handoff_check.py compare --work $(HANDOFF_BAD) --signoff-timing $(HANDOFF_SIGNOFF_TIMING) \
	    --modes func --corners slow --except $(TOP_EXCEPTED); })

# -----------------------------------------------------------------------------
# Delivered constraints against the committed ones
# -----------------------------------------------------------------------------

# Port slacks of the final top under the committed constraints and under the
# delivered ones: with the views' parasitics at all three corners in one
# session, as the delivered ones were written, and with sign-off's parasitics
# one corner a session, as sign-off times them. The committed constraints need
# the sign-off installation, so this runs only where it is.
HANDOFF_SDC_EQUIV ?= $(BUILD)/handoff_sdc_equiv
CORNER_LIBS        = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter typ,$(1)),$(TYP_LIBS),$(FAST_LIBS))) \
                     $(HANDOFF)/$(TILE)_$(1).lib

# $(call sdc_slacks,SDC,OUT,CORNERS,SPEF_FOR_CORNER)
sdc_slacks = env -u PSD_SCAN_ENABLE_FREE SLACK_LEFS='$(CELL_LEFS) $(HANDOFF)/$(TILE).lef' SLACK_DB=$(TOP_FINAL_DB) \
	SLACK_CORNERS='$(3)' $(foreach corner,$(3),SLACK_LIBS_$(corner)='$(call CORNER_LIBS,$(corner))' \
	SLACK_SPEF_$(corner)=$(call $(4),$(corner))) SLACK_SDC=$(1) SLACK_OUT=$(2) \
	$(PNR_EXE) -exit -threads $(THREADS) scripts/handoff_sdc_slacks.tcl > $(2:.tsv=.log) 2>&1 \
	|| { echo "FAIL: port slacks under $(1), see $(2:.tsv=.log)"; exit 1; }; tail -1 $(2:.tsv=.log)

handoff_spef = $(HANDOFF)/$(TOP)_$(1).spef
signoff_spef = $(SIGNOFF_SPEF)/$(CORNER_$(1)).spef
CORNER_slow := SS
CORNER_typ  := TT
CORNER_fast := FF

# $(call sdc_equiv_mode,MODE)
define sdc_equiv_mode
	$(call sdc_slacks,$(ROOT)/constraints/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_views_original.tsv,slow typ fast,handoff_spef)
	$(call sdc_slacks,$(HANDOFF)/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_views_delivered.tsv,slow typ fast,handoff_spef)
	$(call sdc_slacks,$(ROOT)/constraints/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_slow_original.tsv,slow,signoff_spef)
	$(call sdc_slacks,$(HANDOFF)/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_slow_delivered.tsv,slow,signoff_spef)
	$(call sdc_slacks,$(ROOT)/constraints/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_typ_original.tsv,typ,signoff_spef)
	$(call sdc_slacks,$(HANDOFF)/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_typ_delivered.tsv,typ,signoff_spef)
	$(call sdc_slacks,$(ROOT)/constraints/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_fast_original.tsv,fast,signoff_spef)
	$(call sdc_slacks,$(HANDOFF)/$(TOP)_$(1).sdc,$(HANDOFF_SDC_EQUIV)/$(1)_fast_delivered.tsv,fast,signoff_spef)
endef

.PHONY: handoff-sdc-equiv
handoff-sdc-equiv: handoff
	rm -rf $(HANDOFF_SDC_EQUIV) && mkdir -p $(HANDOFF_SDC_EQUIV)
	test -f /opt/signoff/sdc.tcl || { echo "FAIL: the committed constraints need /opt/signoff/sdc.tcl"; exit 1; }
	$(call sdc_equiv_mode,func)
	$(call sdc_equiv_mode,shift)
	python3 scripts/handoff_sdc.py compare --handoff $(HANDOFF) --signoff-timing $(HANDOFF_SIGNOFF_TIMING) \
	    --work $(HANDOFF_SDC_EQUIV)
