DFT_OPENROAD ?= openroad
DFT_RUN = $(DFT_OPENROAD) -exit -no_init -threads 2
DFT_LOGS = build/DFT/logs
DFT_CASES = tests/cases
DFT_SLICE_LEF ?= build/sbu_slice/sbu_slice.lef
LEVEL ?= sbu_slice sbu_top

# The final database of a level where it exists, else the placed one.
dft_db = $(firstword $(wildcard build/$(1)/6_final.def) build/$(1)/3_place.def)

.PHONY: check-scan-shift check-collar check-collar-sbu_slice check-collar-sbu_top \
        dft-selftest dft-selftest-collar dft-selftest-scan

# SCAN SHIFT THROUGH EVERY CHAIN

check-scan-shift:
	tools/scan_shift.sh $(addprefix --level ,$(LEVEL))

# MBIST COLLAR RULES

check-collar: $(addprefix check-collar-,$(LEVEL))

check-collar-sbu_slice:
	CHECK_DB=$(call dft_db,sbu_slice) $(DFT_RUN) scripts/check_collar.tcl

check-collar-sbu_top:
	CHECK_DB=$(call dft_db,sbu_top) CHECK_LEFS="$(DFT_SLICE_LEF)" $(DFT_RUN) scripts/check_collar.tcl

# SELF-TEST ON BAD INPUTS
# The collar cases use a two-word macro of their own, so that every pin fits
# in a hand-written netlist. The scan self-test breaks copies of the slice's
# own netlist, so it needs a slice database.

dft-selftest: dft-selftest-collar dft-selftest-scan
	@echo "dft-selftest: passed"

collar_case = CHECK_LEFS=$(DFT_CASES)/collar_ram.lef CHECK_COLLAR_MACROS=collar_ram_4x2 \
  CHECK_NETLIST=$(DFT_CASES)/$(1).v CHECK_TOP=$(1) $(DFT_RUN) scripts/check_collar.tcl > $(DFT_LOGS)/$(1).log 2>&1

dft-selftest-collar:
	@mkdir -p $(DFT_LOGS)
	@$(call collar_case,collar_good) && grep -q '^check_collar: 2 passed, 0 failed' $(DFT_LOGS)/collar_good.log || \
	  { echo "FAIL dft-selftest: collar_good did not pass, see $(DFT_LOGS)/collar_good.log"; exit 1; }
	@echo "PASS dft-selftest: collar_good passes both rules"
	@if $(call collar_case,collar_bad); then \
	  echo "FAIL dft-selftest: collar_bad passed, see $(DFT_LOGS)/collar_bad.log"; exit 1; fi
	@grep -q '^FAIL collar_inputs: 2 faults.*no test path.*a second gate of the test path' $(DFT_LOGS)/collar_bad.log && \
	  grep -q '^FAIL read_data: 1 fault in.*AND2' $(DFT_LOGS)/collar_bad.log || \
	  { echo "FAIL dft-selftest: collar_bad failed for other reasons, see $(DFT_LOGS)/collar_bad.log"; exit 1; }
	@echo "PASS dft-selftest: collar_bad fails"
	@grep '^FAIL ' $(DFT_LOGS)/collar_bad.log
	@if CHECK_DB=$(DFT_CASES)/missing.def $(DFT_RUN) scripts/check_collar.tcl > $(DFT_LOGS)/collar_missing.log 2>&1; then \
	  echo "FAIL dft-selftest: a missing database passed, see $(DFT_LOGS)/collar_missing.log"; exit 1; fi
	@grep -q '^FAIL load: cannot read' $(DFT_LOGS)/collar_missing.log || \
	  { echo "FAIL dft-selftest: a missing database failed for other reasons, see $(DFT_LOGS)/collar_missing.log"; exit 1; }
	@echo "PASS dft-selftest: a missing database fails"

dft-selftest-scan:
	tools/scan_shift.sh --level sbu_slice --selftest
