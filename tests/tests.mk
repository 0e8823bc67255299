# =============================================================================
# tests.mk
# Model tests, the four-state reset simulation and the handshake sweep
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

# -----------------------------------------------------------------------------
# Configuration copy handshake under resets
# -----------------------------------------------------------------------------

# The APB registers and the control alone, swept with rst_n and presetn pulses
# across the copy handshake. The log must end in the bench's PASS line.
HANDSHAKE_BUILD  := $(TEST_BUILD)/handshake
HANDSHAKE_FILES  := rtl/psd_sync.sv rtl/psd_clock_gate.sv rtl/psd_revision.sv rtl/psd_apb.sv rtl/psd_control.sv
HANDSHAKE_RANDOM ?= 100
HANDSHAKE_LOG    := $(HANDSHAKE_BUILD)/handshake.log

.PHONY: handshake

handshake:
	@mkdir -p $(HANDSHAKE_BUILD)
	@status=0; $(SIM_FOUR_STATE) $(HANDSHAKE_FILES) $(SIM_CELL_MODELS) tb/psd_handshake_tb.sv --top psd_handshake_tb \
	  +random=$(HANDSHAKE_RANDOM) > $(HANDSHAKE_LOG) 2>&1 || status=$$?; \
	{ grep '^psd_handshake_tb: FAIL' $(HANDSHAKE_LOG) | head -5; grep -E '^psd_handshake_tb: (sweep|check|[0-9]+ cases)' $(HANDSHAKE_LOG); } || true; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(HANDSHAKE_LOG))" = "HANDSHAKE PASS" ] && ! grep -q '^HANDSHAKE FAIL' $(HANDSHAKE_LOG); then \
	  echo "handshake: pass"; \
	else \
	  echo "handshake: FAIL (exit $$status), see $(HANDSHAKE_LOG)"; exit 1; \
	fi
