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
