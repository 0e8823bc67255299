# =============================================================================
# tests.mk
# Model tests and the four-state reset simulation
# =============================================================================

TEST_BUILD     := $(BUILD)/tests
TOP_RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/psd_top.json'))['files']))")
TILE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/psd_tile.json'))['files']))")
TOP_RUNS       := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/psd_top.json'))['bench']['plusargs']))")
TILE_RUNS      := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/psd_tile.json'))['bench']['plusargs']))")
FOURSTATE_RUNS ?= $(TOP_RUNS)
FOURSTATE_TILE ?= $(TILE_RUNS)

.PHONY: model-test fourstate

model-test:
	python3 -m pytest -q tests/test_model.py

# Every run of both benches in a four-state simulator, with the RTL's
# assertions on: no detector or APB output may be unknown once its domain's
# reset has ended (the bench asserts it), and no assertion may fail.
# $(call fourstate_run,TOP,FILES,RUN,LOG)
define fourstate_run
status=0; $(SIM_FOUR_STATE) $(2) $(SIM_CELL_MODELS) tb/$(1).sv --top $(1) +test=$(3) +period_ns=0.8 > $(4) 2>&1 || status=$$?; \
if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(4); then \
  echo "fourstate $(1) $(3): pass"; \
else \
  echo "fourstate $(1) $(3): FAIL (exit $$status), see $(4)"; exit 1; \
fi
endef

fourstate:
	@mkdir -p $(TEST_BUILD)/fourstate
	@for run in $(FOURSTATE_RUNS); do \
	  $(call fourstate_run,psd_tb,$(TOP_RTL_FILES),$$run,$(TEST_BUILD)/fourstate/top_$$run.log); \
	done
	@for run in $(FOURSTATE_TILE); do \
	  $(call fourstate_run,psd_tile_tb,$(TILE_RTL_FILES),$$run,$(TEST_BUILD)/fourstate/tile_$$run.log); \
	done
