CHECK_OPENROAD ?= openroad
CHECK_RUN = $(CHECK_OPENROAD) -exit -no_init -threads 2
CHECK_STAGE ?= 3_place
CHECK_SLICE_SETTINGS ?=
CHECK_TOP_SETTINGS ?=
CHECK_SLICE_LEF ?= build/sbu_slice/sbu_slice.lef
CHECK_LOGS = build/checks
CHECK_CASES = tests/cases

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-vt check-vt-slice check-vt-top check-vt-synth \
        check-xcheck check-xcheck-selftest check-selftest

# FLOOR PLAN, SCAN AND THRESHOLD RULES ON THE FLOW'S DATABASES

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	CHECK_DB=build/sbu_slice/$(CHECK_STAGE).def CHECK_SETTINGS="$(CHECK_SLICE_SETTINGS)" \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_DB=build/sbu_top/$(CHECK_STAGE).def CHECK_LEFS="$(CHECK_SLICE_LEF)" CHECK_SETTINGS="$(CHECK_TOP_SETTINGS)" \
	  $(CHECK_RUN) scripts/check_floorplan.tcl

check-vt: check-vt-slice check-vt-top

check-vt-slice:
	CHECK_DB=build/sbu_slice/$(CHECK_STAGE).def $(CHECK_RUN) scripts/check_vt.tcl

check-vt-top:
	CHECK_DB=build/sbu_top/$(CHECK_STAGE).def CHECK_LEFS="$(CHECK_SLICE_LEF)" $(CHECK_RUN) scripts/check_vt.tcl

check-vt-synth:
	CHECK_NETLIST=build/sbu_slice/1_synth.v CHECK_TOP=sbu_slice $(CHECK_RUN) scripts/check_vt.tcl
	CHECK_NETLIST=build/sbu_top/1_synth.v CHECK_TOP=sbu_top CHECK_LEFS="$(CHECK_SLICE_LEF)" $(CHECK_RUN) scripts/check_vt.tcl

# FOUR-STATE SIMULATION OF THE CONTROL OUTPUTS

check-xcheck:
	tools/xcheck.sh

check-xcheck-selftest:
	tools/xcheck.sh --selftest

# SELF-TEST ON THE HAND-WRITTEN CASES

# Each case: script, DEF, settings, one extra environment setting and the
# one rule that must fail (pass for a good case). A top case also reads the
# small slice abstract.
check.case.slice_good = check_floorplan slice_good.def slice_settings.mk - pass
check.case.slice_no_settings = check_floorplan slice_good.def - - pass
check.case.slice_bad_utilization = check_floorplan slice_bad_utilization.def slice_settings.mk - utilization
check.case.slice_bad_rectangle = check_floorplan slice_bad_rectangle.def slice_settings.mk - rectangle
check.case.slice_bad_pin_sides = check_floorplan slice_bad_pin_sides.def slice_settings.mk - pin_sides
check.case.slice_bad_macro_orientation = check_floorplan slice_bad_macro_orientation.def slice_settings.mk - macro_orientation
check.case.slice_bad_macro_logic = check_floorplan slice_bad_macro_logic.def - - macro_pins_face_logic
check.case.slice_bad_routing_layers = check_floorplan slice_bad_routing_layers.def slice_settings.mk - routing_layers
check.case.slice_bad_route_setting = check_floorplan slice_good.def slice_route_m7.tcl - routing_layers
check.case.slice_unstitched = check_floorplan slice_unstitched.def slice_settings.mk - scan_chains
check.case.slice_bad_scan_sync = check_floorplan slice_bad_scan_sync.def slice_settings.mk - scan_chains
check.case.slice_bad_scan_orphan = check_floorplan slice_bad_scan_orphan.def slice_settings.mk - scan_chains
check.case.slice_bad_scan_length = check_floorplan slice_good.def slice_settings.mk CHECK_CHAIN_MAX=2 scan_chains
check.case.slice_missing = check_floorplan slice_missing.def - - load
check.case.top_good = check_floorplan top_good.def top_settings.tcl - pass
check.case.top_bad_channels = check_floorplan top_bad_channels.def top_settings.tcl - channels
check.case.top_bad_keepout_cell = check_floorplan top_bad_keepout_cell.def top_settings.tcl - keepout
check.case.top_bad_keepout_wire = check_floorplan top_bad_keepout_wire.def top_settings.tcl - keepout
check.case.top_bad_keepout_blockages = check_floorplan top_bad_keepout_blockages.def top_settings.tcl - keepout_blockages
check.case.top_bad_pin_sides = check_floorplan top_bad_pin_sides.def top_settings.tcl - pin_sides
check.case.top_bad_macro_orientation = check_floorplan top_bad_macro_orientation.def top_settings.tcl - macro_orientation
check.case.top_bad_routing_layers = check_floorplan top_bad_routing_layers.def top_settings.tcl - routing_layers
check.case.top_bad_scan_domain = check_floorplan top_bad_scan_domain.def top_settings.tcl - scan_chains
check.case.top_bad_scan_closed = check_floorplan top_bad_scan_closed.def top_settings.tcl - scan_chains
check.case.vt_slice_good = check_vt slice_good.def - - pass
check.case.vt_top_good = check_vt top_good.def - - pass
check.case.vt_slice_bad = check_vt slice_bad_vt.def - - slvt_share

CHECK_SELFTEST_CASES = $(patsubst check.case.%,%,$(filter check.case.%,$(.VARIABLES)))

check-selftest: $(addprefix check-case-,$(CHECK_SELFTEST_CASES))
	@echo "check-selftest: $(words $(CHECK_SELFTEST_CASES)) passed, 0 failed"

check-case-%:
	@mkdir -p $(CHECK_LOGS)/selftest
	@set -- $(check.case.$*); \
	  log=$(CHECK_LOGS)/selftest/$*.log; \
	  settings=; [ "$$3" = - ] || settings=$(CHECK_CASES)/$$3; \
	  lefs=; case $$2 in top_*) lefs=$(CHECK_CASES)/slice_abstract.lef;; esac; \
	  extra=; [ "$$4" = - ] || extra=$$4; \
	  env CHECK_DB=$(CHECK_CASES)/$$2 CHECK_SETTINGS="$$settings" CHECK_LEFS="$$lefs" $$extra \
	    $(CHECK_RUN) scripts/$$1.tcl > $$log 2>&1; status=$$?; \
	  failures=$$(grep -c '^FAIL ' $$log); \
	  if [ "$$5" = pass ]; then \
	    [ $$status -eq 0 ] && [ $$failures -eq 0 ]; \
	  else \
	    [ $$status -ne 0 ] && [ $$failures -eq 1 ] && grep -q "^FAIL $$5:" $$log; \
	  fi || { echo "FAIL $*: wanted $$5, exit $$status, see $$log"; grep '^FAIL ' $$log; exit 1; }; \
	  if [ "$$5" = pass ]; then echo "PASS $*: $$(grep ' passed, ' $$log)"; else echo "PASS $*: $$(grep '^FAIL ' $$log)"; fi
