# =============================================================================
# metal_eco.mk
# Metal-only ECO stage of both levels
# =============================================================================

# ECO names a folder with a change list for each level that it changes
# (top.tsv, tile.tsv), and any RTL, model or bench change as *.patch for
# patch -p1. The stage writes its layout as a flow variant beside the base
# one, and leaves the base layout as it is.
ECO           ?=
ECO_NAME       = $(notdir $(patsubst %/,%,$(ECO)))
METAL_VARIANT  = metal_$(patsubst metal_%,%,$(ECO_NAME))
METAL_SCRIPT  := $(ROOT)/flow/metal_eco.tcl

# Cells that a change list may name: spare cells at either level and the
# revision cells of the APB's ID register
METAL_CELLS   ?= spare_* u_apb.u_revision.*

METAL_TOP_BASE  := $(TOP_RESULTS)
METAL_TILE_BASE := $(TILE_RESULTS)

# The change list is checked against the base netlist first, with the pin
# directions of every cell and of the tile
METAL_LEFS = $(CELL_LEFS) $(TOP_TILE_LEF)
metal_list = python3 scripts/metal_changes.py $(1) --netlist $(2)/6_final.v --lef $(METAL_LEFS) --cells $(METAL_CELLS)

# $(call metal_run,BASE_RESULTS,LAYOUT,RESULTS,LOGS,LIST)
metal_run = test -s $(1)/6_final.odb || { echo "FAIL: no routed base $(1)/6_final.odb"; exit 1; }; \
	$(call metal_list,$(5),$(1)) | tee $(3)/6_0_metal_changes.txt; \
	env METAL_BASE_DB=$(1)/6_final.odb METAL_CHANGES=$(abspath $(5)) METAL_CELLS='$(METAL_CELLS)' \
	    $(2) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(METAL_SCRIPT) RUN_LOG_NAME_STEM=6_0_metal_eco \
	    > /dev/null 2>&1 || { tail -20 $(4)/6_0_metal_eco.log; echo "FAIL: metal ECO, see $(4)/6_0_metal_eco.log"; exit 1; }; \
	grep -h '^metal_eco:' $(4)/6_0_metal_eco.log; \
	test -s $(3)/6_1_fill.odb || { echo "FAIL: the stage wrote no $(3)/6_1_fill.odb"; exit 1; }; \
	cp $(1)/6_final.sdc $(3)/6_1_fill.sdc; \
	cp $(1)/6_final.sdc $(3)/6_final.sdc; \
	$(2) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds

# $(call metal_check,LEVEL)
# Worst setup path at SS and hold path at FF through every changed signal net,
# timed with the level's own constraints on the variant's extraction
# $(call metal_paths,RESULTS,REPORTS,SDC,SLOW_LIBS,FAST_LIBS)
metal_paths = for check in setup hold; do \
	  if [ $$check = setup ]; then corner=SS; libs='$(4)'; else corner=FF; libs='$(5)'; fi; \
	  env REPORT_CHECK=$$check REPORT_CORNER=$$corner REPORT_LIBS="$$libs" REPORT_SDC=$(3) \
	      REPORT_OUT=$(2)/6_0_metal_paths_$$check METAL_CHANGED=$(2)/6_0_metal_eco_changed.txt \
	      RESULTS_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	      $(PNR_EXE) -exit -threads $(THREADS) $(ROOT)/flow/metal_paths.tcl > $(2)/6_0_metal_paths_$$check.log 2>&1 \
	    || { tail -5 $(2)/6_0_metal_paths_$$check.log; echo "FAIL: paths of the metal ECO, $$check"; exit 1; }; \
	  grep -h '^metal_paths:' $(2)/6_0_metal_paths_$$check.log; \
	done

metal_check = test -n "$(ECO)" -a -s "$(ECO)/$(1).tsv" || { echo "FAIL: ECO=$(ECO) has no $(1).tsv"; exit 1; }

.PHONY: eco-metal-top eco-metal-tile eco-sources

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# The top's final reports run on the variant's results and reports
eco-metal-top: TOP_RESULTS = $(TOP_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT)
eco-metal-top: TOP_REPORTS = $(TOP_WORK)/reports/asap7/$(TOP)/$(METAL_VARIANT)
METAL_TOP_LOGS = $(TOP_WORK)/logs/asap7/$(TOP)/$(METAL_VARIANT)

eco-metal-top:
	$(call metal_check,top)
	rm -rf $(TOP_RESULTS) $(TOP_REPORTS) $(METAL_TOP_LOGS)
	mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	$(call metal_run,$(METAL_TOP_BASE),$(TOP_LAYOUT),$(TOP_RESULTS),$(METAL_TOP_LOGS),$(ECO)/top.tsv)
	mkdir -p $(TOP_REPORTS)/6_final
	{ $(call top_reports,6_final); } | tee $(TOP_REPORTS)/6_final/summary.txt
	$(call metal_paths,$(TOP_RESULTS),$(TOP_REPORTS),$(ROOT)/$(TOP_SDC),$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW),$(FAST_LIBS) $(TOP_TILE_LIB_FAST))

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

METAL_TILE_RESULTS = $(TILE_WORK)/results/asap7/$(TILE)/$(METAL_VARIANT)
METAL_TILE_LOGS    = $(TILE_WORK)/logs/asap7/$(TILE)/$(METAL_VARIANT)

eco-metal-tile:
	$(call metal_check,tile)
	rm -rf $(METAL_TILE_RESULTS) $(TILE_WORK)/reports/asap7/$(TILE)/$(METAL_VARIANT) $(METAL_TILE_LOGS)
	mkdir -p $(METAL_TILE_RESULTS)
	$(call metal_run,$(METAL_TILE_BASE),$(TILE_LAYOUT),$(METAL_TILE_RESULTS),$(METAL_TILE_LOGS),$(ECO)/tile.tsv)
	$(TILE_LAYOUT) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(ROOT)/$(TILE_FLOW)/report_timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing TIMING_STAGE=6_final
	$(call metal_paths,$(METAL_TILE_RESULTS),$(TILE_WORK)/reports/asap7/$(TILE)/$(METAL_VARIANT),$(ROOT)/$(TILE_SDC),$(SLOW_LIBS),$(FAST_LIBS))

# Views of the changed tile for the top, each corner in a session of its own
# as for the release, with the tile's pins compared with the pin table
METAL_TILE_VIEWS = $(TOP_BUILD)/views_$(METAL_VARIANT)

.PHONY: eco-views-tile
eco-views-tile:
	test -s $(METAL_TILE_RESULTS)/6_final.odb || { echo "FAIL: no $(METAL_TILE_RESULTS)/6_final.odb, run make eco-metal-tile"; exit 1; }
	$(MAKE) --no-print-directory views-top TOP_TILE_DB=$(METAL_TILE_RESULTS)/6_final.odb TOP_VIEWS=$(METAL_TILE_VIEWS)

# The top with 16 tiles of a changed master: the top's own change list (its
# revision cells) on the release top, with the changed tile's views and GDS,
# then the equivalence of its netlist and the flat checks across the boundary
METAL_TILE_TOP_VARS = TOP_VIEWS=$(METAL_TILE_VIEWS) TILE_GDS=$(METAL_TILE_RESULTS)/6_final.gds

.PHONY: eco-tile-top eco-checks-tile-top
eco-tile-top:
	$(MAKE) --no-print-directory eco-metal-top $(METAL_TILE_TOP_VARS)
	$(MAKE) --no-print-directory eco-equiv-top $(METAL_TILE_TOP_VARS)

eco-checks-tile-top:
	$(MAKE) --no-print-directory -k flat-timing tile-skew shuffle-report TILE_RESULTS=$(METAL_TILE_RESULTS) \
	    TOP_RESULTS=$(TOP_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT) CHECKS_BUILD=$(BUILD)/checks_$(METAL_VARIANT)

# Pictures of the changed region of each level, the changed nets highlighted.
# Highlighting needs the router's graphical mode, which runs off screen here.
# $(call metal_picture,LEFS,RESULTS,REPORTS,PNG)
metal_picture = test -s $(3)/6_0_metal_eco_changed.txt || { echo "FAIL: no $(3)/6_0_metal_eco_changed.txt"; exit 1; }; \
	area=$$(python3 scripts/metal_region.py $(3)/6_0_metal_eco_changed.txt --print area) && \
	nets=$$(python3 scripts/metal_region.py $(3)/6_0_metal_eco_changed.txt --print nets) && \
	env QT_QPA_PLATFORM=offscreen IMAGE_LEFS='$(1)' IMAGE_DEF=$(2)/6_final.def IMAGE_PNG=$(4) \
	    IMAGE_RESOLUTION=0.08 IMAGE_AREA="$$area" IMAGE_NETS="$$nets" \
	    openroad -gui -no_splash -threads $(THREADS) scripts/layout_image.tcl > $(4:.png=.log) 2>&1 \
	    && test -s $(4) || { echo "FAIL: picture $(4)"; exit 1; }; \
	echo "picture $(4): area $$area um"

.PHONY: eco-pictures
eco-pictures:
	mkdir -p $(BUILD)/pictures
	if [ -s $(ECO)/top.tsv ]; then \
	  $(call metal_picture,$(CELL_LEFS) $(TOP_TILE_LEF),$(TOP_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT),$(TOP_WORK)/reports/asap7/$(TOP)/$(METAL_VARIANT),$(BUILD)/pictures/$(METAL_VARIANT)_top.png); \
	fi
	if [ -s $(ECO)/tile.tsv ]; then \
	  $(call metal_picture,$(CELL_LEFS),$(METAL_TILE_RESULTS),$(TILE_WORK)/reports/asap7/$(TILE)/$(METAL_VARIANT),$(BUILD)/pictures/$(METAL_VARIANT)_tile.png); \
	fi

# -----------------------------------------------------------------------------
# Refusals of the change list check
# -----------------------------------------------------------------------------

# Each bad list under tests/metal_eco names the refusal that it must meet in a
# line "# refused: TEXT". The ECOs' own lists must pass the same check.
METAL_TESTS = $(sort $(wildcard tests/metal_eco/*/*.tsv))
METAL_LISTS = $(sort $(wildcard eco/*/*.tsv))

.PHONY: metal-eco-tests
metal-eco-tests:
	@status=0; \
	for list in $(METAL_TESTS); do \
	  expected=$$(sed -n 's/^# refused: //p' $$list); \
	  if [ -z "$$expected" ]; then echo "FAIL: $$list names no refusal"; status=1; continue; fi; \
	  base=$$(case $$(basename $$list) in tile.tsv) echo $(TILE_RESULTS);; *) echo $(TOP_RESULTS);; esac); \
	  if output=$$($(call metal_list,$$list,$$base) 2>&1); then \
	    echo "FAIL: $$list was accepted"; status=1; \
	  elif ! grep -q "^FAIL: .*$$expected" <<< "$$output"; then \
	    echo "FAIL: $$list refused for another reason: $$(tail -1 <<< "$$output")"; status=1; \
	  else \
	    echo "refused as expected: $$list: $$(grep '^FAIL' <<< "$$output")"; \
	  fi; \
	done; \
	for list in $(METAL_LISTS); do \
	  base=$$(case $$(basename $$list) in tile.tsv) echo $(TILE_RESULTS);; *) echo $(TOP_RESULTS);; esac); \
	  if output=$$($(call metal_list,$$list,$$base) 2>&1); then \
	    echo "accepted: $$list: $$(tail -1 <<< "$$output")"; \
	  else \
	    echo "FAIL: $$list: $$(tail -1 <<< "$$output")"; status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# RTL and bench of the ECO
# -----------------------------------------------------------------------------

# The committed RTL, model, bench and cases stay as they are. The ECO's
# patches go into a copy, with design files of both levels that name the
# copy. When a patch changes the model or the case generator, the copy's
# cases are written again by the copy's generator. The benches open their
# cases by a path from the project's root, which is pointed at the copy.
ECO_SOURCES     = $(BUILD)/eco/$(METAL_VARIANT)
ECO_SOURCES_REL = $(patsubst $(ROOT)/%,%,$(ECO_SOURCES))
ECO_COPIED     := rtl tb model tests/gen_cases.py tests/cases

eco-sources:
	test -n "$(ECO)" -a -d "$(ECO)" || { echo "FAIL: ECO=$(ECO) is no folder"; exit 1; }
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/tests
	for path in $(ECO_COPIED); do cp -a $$path $(ECO_SOURCES)/$$path; done
	for patch in $(sort $(wildcard $(ECO)/*.patch)); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCES) -i $$(realpath $$patch) || exit 1; \
	done
	if ! diff -rq model $(ECO_SOURCES)/model > /dev/null || ! cmp -s tests/gen_cases.py $(ECO_SOURCES)/tests/gen_cases.py; then \
	  rm -rf $(ECO_SOURCES)/tests/cases; \
	  python3 $(ECO_SOURCES)/tests/gen_cases.py --jobs $(THREADS) > $(ECO_SOURCES)/gen_cases.log 2>&1 \
	    || { tail -5 $(ECO_SOURCES)/gen_cases.log; echo "FAIL: cases of the ECO"; exit 1; }; \
	fi
	sed -i -e 's#"tests/cases/#"$(ECO_SOURCES_REL)/tests/cases/#' $(ECO_SOURCES)/tb/*.sv
	for level in $(TOP) $(TILE); do \
	  sed -e 's#"rtl/#"$(ECO_SOURCES_REL)/rtl/#' -e 's#"tb/#"$(ECO_SOURCES_REL)/tb/#' \
	      -e 's#"model/#"$(ECO_SOURCES_REL)/model/#' -e 's#"tests/cases"#"$(ECO_SOURCES_REL)/tests/cases"#' \
	      designs/$$level.json > $(ECO_SOURCES)/$$level.json; \
	done
	for path in rtl tb model tests/cases; do diff -r $$path $(ECO_SOURCES)/$$path | grep -v '^Only in' | head -40 || true; done
	diff -rq tests/cases $(ECO_SOURCES)/tests/cases | sed 's#^#cases: #' || true

# -----------------------------------------------------------------------------
# Equivalence of the ECO's netlists with the patched RTL
# -----------------------------------------------------------------------------

# The release synthesis gives the file order and the checker's hints, and
# the file list names the patched copy
.PHONY: eco-equiv-top eco-equiv-tile

eco-equiv-top:
	test -d $(ECO_SOURCES)/rtl || { echo "FAIL: no ECO sources, run make eco-sources"; exit 1; }
	sed 's#^.*/rtl/#$(ECO_SOURCES)/rtl/#' $(TOP_SYNTH)/files.f > $(ECO_SOURCES)/$(TOP)_files.f
	$(call equiv_run,$(TOP),$(TOP_WORK)/results/asap7/$(TOP)/$(METAL_VARIANT)/6_final.v,$(ECO_SOURCES)/$(TOP)_files.f,$(TOP_SYNTH)/stages,$(ECO_SOURCES)/equiv_top,$(SLOW_LIBS) $(TOP_TILE_LIB_SLOW),clk pclk,scan_out,scan_en=0,$(EQUIV_TWO_CLOCKS))

eco-equiv-tile:
	test -d $(ECO_SOURCES)/rtl || { echo "FAIL: no ECO sources, run make eco-sources"; exit 1; }
	sed 's#^.*/rtl/#$(ECO_SOURCES)/rtl/#' $(TILE_SYNTH)/files.f > $(ECO_SOURCES)/$(TILE)_files.f
	$(call equiv_run,$(TILE),$(METAL_TILE_RESULTS)/6_final.v,$(ECO_SOURCES)/$(TILE)_files.f,$(TILE_SYNTH)/stages,$(ECO_SOURCES)/equiv_tile,$(SLOW_LIBS),clk,scan_out,scan_en=0)
