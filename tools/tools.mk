# =============================================================================
# tools.mk
# Commands and options of the flow's tools
# =============================================================================

THREADS ?= 8

# -----------------------------------------------------------------------------
# Synthesis: gatesyn
# -----------------------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | head -1)
SYNTH_SCRIPT   := $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT   ?= high

# SLVT counts as this share larger than its LVT twin, so that it goes only
# where a path needs it
SYNTH_FIGURES  ?= leak_price 1.0

# Weight of power against area in the tile's synthesis (1% of power is worth
# this share of area), judged on the tile bench's run test=basic, which is
# the run that signs off the tile's power. Clock gates stay those of the RTL.
SYNTH_POWER    ?= 1

# Synthesis runs on a fixed number of threads, since its netlist changes with
# the count (11,288 cells of the tile on 6 threads, 11,285 on 10), and a
# release must rebuild the netlists of its record
SYNTH_THREADS  := 6

# synth_run TOP,FILE_LIST,SDC,OUT_DIR,LIBS,LEFS,RC,DONT_USE,TIE_LOW,TIE_HIGH[,ACTIVITY,SCOPE]
synth_run = env SYNTH_TOP='$(1)' SYNTH_FILE_LIST='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
	SYNTH_LIBS='$(5)' SYNTH_LEFS='$(6)' SYNTH_RC='$(7)' SYNTH_DONT_USE='$(8)' \
	SYNTH_TIE_LOW='$(9)' SYNTH_TIE_HIGH='$(10)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_FIGURES='$(SYNTH_FIGURES)' THREADS='$(SYNTH_THREADS)' \
	SYNTH_ACTIVITY='$(11)' SYNTH_ACTIVITY_SCOPE='$(12)' SYNTH_POWER='$(if $(11),$(SYNTH_POWER),0)' \
	$(SYNTH) --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 && \
	{ grep -h 'FLOW-040' $(4)/synth.log || true; }

# -----------------------------------------------------------------------------
# Layout: laypnr under the stock flow
# -----------------------------------------------------------------------------

PNR            := laypnr
PNR_EXE        := $(shell command -v $(PNR))
PNR_VERSION    := $(shell $(PNR) -version 2>/dev/null | head -1)
PNR_FLOW_VARS   = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# Settings of the top level in laypnr's own commands, before global placement
PNR_TOP_PLACE_TCL := $(TOOLS_DIR)/pnr_top_place.tcl

# Clock tree of the top level. Without a skew limit laypnr's tree builder
# spends skew on timing.
PNR_TOP_CTS_ARGS  := -sink_clustering_enable -repair_clock_nets -max_skew 20

# -----------------------------------------------------------------------------
# Simulation: Poppy
# -----------------------------------------------------------------------------

SIM            := poppy
SIM_VERSION    := $(shell $(SIM) --version 2>/dev/null | head -1)
SIM_RUN         = $(SIM) sim

# -----------------------------------------------------------------------------
# Equivalence: eqcheck
# -----------------------------------------------------------------------------

EQUIV          := eqcheck
EQUIV_VERSION  := $(shell $(EQUIV) --version 2>/dev/null | head -1)
EQUIV_RUN       = $(EQUIV) --config
EQUIV_WALL     ?= 1800

# equiv_run TOP,NETLIST,FILE_LIST,STAGES,WORK,LIBS,CLOCKS,REMOVED_OUTPUTS,CONSTANTS[,SETTINGS]
# The work folder is resolved to a real path, because the checker refuses a
# path through a symbolic link. Only its exit code 0 counts as a pass.
equiv_run = python3 $(TOOLS_DIR)/eqcheck_job.py --top '$(1)' --netlist '$(2)' --file-list '$(3)' --stages '$(4)' \
	--work '$(5)' --lib $(6) --clock $(7) --remove-port $(8) --const $(9) $(if $(10),--setting $(10)) --wall $(EQUIV_WALL) --threads $(THREADS) && \
	cd $$(realpath '$(5)') && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	tail -5 $$(realpath '$(5)')/run.log; exit $$status

# Four-state run of a bench, with the kit's clock gate and tie cells by their
# own models
SIM_FOUR_STATE  = $(SIM) sim --timescale 1ns/1ps --build-threads $(THREADS) --seed 1
SIM_CELL_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv tb/models/TIEHIx1_ASAP7_75t_L.sv \
                  tb/models/TIELOx1_ASAP7_75t_L.sv

# Activity of a bench run as a dump of its signals, for synthesis
SIM_ACTIVITY    = $(SIM) sim --timescale 1ns/1ps --build-threads $(THREADS) --seed 1 --public-depth 2 -vcd

# With two clocks the checker's clock-control rule is off: glitches and
# crossings are then left to the crossing check of sign-off
EQUIV_TWO_CLOCKS := control_rule=off

# -----------------------------------------------------------------------------
# Commands that a run needs on the path
# -----------------------------------------------------------------------------

TOOL_COMMANDS  := $(SYNTH) $(PNR) $(SIM) $(EQUIV)
