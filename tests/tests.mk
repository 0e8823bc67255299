# =============================================================================
# tests.mk
# Model tests and the four-state reset simulation
# =============================================================================

TEST_BUILD     := $(BUILD)/tests
TOP_RTL_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/psd_top.json'))['files']))")
FOURSTATE_RUNS := reset_clk reset_pclk workload

.PHONY: model-test fourstate

model-test:
	python3 -m pytest -q tests/test_model.py

# No detector or APB output may be unknown once its domain's reset has ended;
# the bench asserts it, and only a four-state simulator can show it.
fourstate:
	@mkdir -p $(TEST_BUILD)/fourstate
	@for run in $(FOURSTATE_RUNS); do \
	  log=$(TEST_BUILD)/fourstate/$$run.log; \
	  $(SIM_FOUR_STATE) $(TOP_RTL_FILES) $(SIM_CELL_MODELS) tb/psd_tb.sv --top psd_tb +test=$$run +period_ns=0.8 > $$log 2>&1 || true; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "fourstate $$run: pass"; \
	  else \
	    echo "fourstate $$run: FAIL, see $$log"; exit 1; \
	  fi; \
	done
