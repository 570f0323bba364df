FLAT_TIMING_DIR ?= build/flat_timing
FLAT_MODES ?= func shift mbist
FLAT_CORNERS ?= SS FF
FLAT_THREADS ?= 4
FLAT_CORE_PERIOD_NS ?=

# INPUTS
# Each level's sign-off output folder. Until a full run of the top exists, its netlist and parasitics
# are written from its routed database.
FLAT_SLICE_OUT ?= build/signoff/sbu_slice
FLAT_TOP_RUN ?= build/signoff/sbu_top
FLAT_TOP_DB ?= build/sbu_top/6_final.odb
FLAT_TOP_STANDIN := $(FLAT_TIMING_DIR)/top_standin
FLAT_TOP_OUT ?= $(if $(wildcard $(FLAT_TOP_RUN)/layout/final.v),$(FLAT_TOP_RUN),$(FLAT_TOP_STANDIN))

.PHONY: flat-timing

flat-timing: $(if $(filter $(FLAT_TOP_STANDIN),$(FLAT_TOP_OUT)),$(FLAT_TOP_STANDIN)/layout/final.v)
	FLAT_DIR=$(FLAT_TIMING_DIR) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_THREADS=$(FLAT_THREADS) \
	  FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_CORE_PERIOD_NS=$(FLAT_CORE_PERIOD_NS) \
	  tools/flat_timing.sh

$(FLAT_TOP_STANDIN)/layout/final.v: $(FLAT_TOP_DB)
	mkdir -p $(FLAT_TIMING_DIR)
	FLAT_THREADS=$(FLAT_THREADS) \
	  tools/flat_timing.sh extract $(FLAT_TOP_DB) $(FLAT_TOP_STANDIN)

# SELF-TEST
# Six port figures of run 17 in tests/cases/flat_timing_run pass against the slice's own budgets. The
# same figures fail against tests/cases/flat_budget_tight.toml, which cuts the disp_* output budget to
# 0.2500 ns, below the 0.2647 ns at disp_credit. A folder without a run fails too.
FLAT_CASES = tests/cases
FLAT_SELFTEST = $(FLAT_TIMING_DIR)/selftest

.PHONY: flat-timing-selftest

flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	@tools/flat_timing.sh summary $(FLAT_CASES)/flat_timing_run > $(FLAT_SELFTEST)/good.log 2>&1 && \
	  ! grep -q '^FAIL' $(FLAT_SELFTEST)/good.log && grep -q '^FLAT TIMING PASS: 2 sessions, 6 port budgets' $(FLAT_SELFTEST)/good.log || \
	  { echo "FAIL flat-timing-selftest: the run 17 figures did not pass, see $(FLAT_SELFTEST)/good.log"; exit 1; }
	@echo "PASS flat-timing-selftest: $$(tail -1 $(FLAT_SELFTEST)/good.log)"
	@if FLAT_SLICE_SETTINGS=$(FLAT_CASES)/flat_budget_tight.toml tools/flat_timing.sh summary $(FLAT_CASES)/flat_timing_run \
	    > $(FLAT_SELFTEST)/tight.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: a budget under the figure passed, see $(FLAT_SELFTEST)/tight.log"; exit 1; fi
	@[ $$(grep -c '^FAIL' $(FLAT_SELFTEST)/tight.log) -eq 1 ] && \
	  grep -q '^FAIL flat_timing budget: func disp_credit out takes 0.2647 ns .* against 0.2500 ns' $(FLAT_SELFTEST)/tight.log || \
	  { echo "FAIL flat-timing-selftest: the tight budget failed for other reasons, see $(FLAT_SELFTEST)/tight.log"; exit 1; }
	@echo "PASS flat-timing-selftest: $$(grep '^FAIL' $(FLAT_SELFTEST)/tight.log)"
	@if tools/flat_timing.sh summary $(FLAT_CASES)/missing > $(FLAT_SELFTEST)/missing.log 2>&1; then \
	  echo "FAIL flat-timing-selftest: a missing run passed, see $(FLAT_SELFTEST)/missing.log"; exit 1; fi
	@grep -q '^FAIL flat_timing no $(FLAT_CASES)/missing/verdicts.txt' $(FLAT_SELFTEST)/missing.log || \
	  { echo "FAIL flat-timing-selftest: a missing run failed for other reasons, see $(FLAT_SELFTEST)/missing.log"; exit 1; }
	@echo "PASS flat-timing-selftest: $$(grep -m1 '^FAIL' $(FLAT_SELFTEST)/missing.log)"
