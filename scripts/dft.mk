DFT_OPENROAD ?= openroad
DFT_RUN = $(DFT_OPENROAD) -exit -no_init -threads 2
DFT_LOGS ?= build/DFT/logs
DFT_SCAN_OUT ?= build/DFT/scan
DFT_CASES = tests/cases
DFT_SLICE_LEF ?= build/sbu_slice/sbu_slice.lef
LEVEL ?= sbu_slice sbu_top

# The final database of a level where it exists, else the placed one.
dft_db = $(firstword $(wildcard build/$(1)/6_final.def) build/$(1)/3_place.def)

.PHONY: check-scan-shift check-collar check-collar-sbu_slice check-collar-sbu_top \
        dft-selftest dft-selftest-collar dft-selftest-scan

# SCAN SHIFT THROUGH EVERY CHAIN

check-scan-shift:
	SCAN_SHIFT_OUT=$(DFT_SCAN_OUT) tools/scan_shift.sh $(addprefix --level ,$(LEVEL))

# MBIST COLLAR RULES
# The slice's 20 macros of the four copies are judged once, in the slice. The
# top's own judgement covers its eight bias macros.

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

# Each case: netlist, one extra setting and the rules that must fail, each
# with a pattern of its message (pass for the good case). Every rule not named
# must pass.
collar.case.collar_good = collar_good - pass
collar.case.collar_bad = collar_bad - \
  "collar_inputs:=2 faults.*ce_in of u_macro: no test path.*addr_in\[0\] of u_macro: a second gate of the test path" \
  "read_data:=1 fault in.*rd_out\[0\] of u_macro reaches AND2/A"
collar.case.collar_missing_macro = collar_good CHECK_COLLAR_EXPECT="collar_ram_4x2 2" \
  "macros:=1 collar_ram_4x2 against 2"
collar.case.collar_unjudged_pin = collar_good CHECK_COLLAR_INPUTS="ce_in we_in addr_in" \
  "macros:=2 pins in no list: collar_ram_4x2/wd_in\[0\], collar_ram_4x2/wd_in\[1\]"
collar.case.collar_missing_netlist = missing - "load:=cannot read"

COLLAR_SELFTEST_CASES = $(patsubst collar.case.%,%,$(filter collar.case.%,$(.VARIABLES)))

dft-selftest-collar: $(addprefix dft-case-,$(COLLAR_SELFTEST_CASES))
	@echo "dft-selftest-collar: $(words $(COLLAR_SELFTEST_CASES)) passed, 0 failed"

dft-case-%:
	@mkdir -p $(DFT_LOGS)
	@set -- $(collar.case.$*); \
	  log=$(DFT_LOGS)/$*.log; \
	  extra=; [ "$$2" = - ] || extra=$$2; \
	  env CHECK_LEFS=$(DFT_CASES)/collar_ram.lef CHECK_COLLAR_MACROS=collar_ram_4x2 CHECK_COLLAR_EXPECT="collar_ram_4x2 1" \
	    CHECK_NETLIST=$(DFT_CASES)/$$1.v CHECK_TOP=$$1 $${extra:+"$$extra"} $(DFT_RUN) scripts/check_collar.tcl > $$log 2>&1; \
	  status=$$?; shift 2; \
	  if [ "$$1" = pass ]; then \
	    [ $$status -eq 0 ] && ! grep -q '^FAIL ' $$log && grep -q '^check_collar: [1-9][0-9]* passed, 0 failed' $$log || \
	      { echo "FAIL $*: wanted a pass, exit $$status, see $$log"; grep '^FAIL ' $$log; exit 1; }; \
	    echo "PASS $*: $$(grep '^check_collar: ' $$log)"; exit 0; \
	  fi; \
	  [ $$status -ne 0 ] && [ $$(grep -c '^FAIL ' $$log) -eq $$# ] || \
	    { echo "FAIL $*: wanted $$# failed rules, exit $$status, see $$log"; grep '^FAIL ' $$log; exit 1; }; \
	  for want in "$$@"; do \
	    grep -q "^FAIL $${want%%:=*}: $${want#*:=}" $$log || \
	      { echo "FAIL $*: no 'FAIL $${want%%:=*}: $${want#*:=}', see $$log"; grep '^FAIL ' $$log; exit 1; }; \
	  done; \
	  grep '^FAIL ' $$log | cut -c1-220 | sed "s/^/PASS $*: /"

dft-selftest-scan:
	SCAN_SHIFT_OUT=$(DFT_SCAN_OUT) tools/scan_shift.sh --level sbu_slice --selftest
