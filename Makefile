include tools/tools.mk
-include model/model.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD ?= build
# Layout results repeat exactly only at one thread count, so every build uses the same one.
THREADS ?= 8
LEVELS := sbu_slice sbu_top

# The furthest stage that the flow reaches at every level.
FLOW_STAGE ?= route

# Each level's RTL is the file list of its design description; RTL_FILES replaces it for both.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
rtl_files = $(if $(RTL_FILES),$(RTL_FILES),$(call design_files,$(1)))
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LEVEL SETTINGS
sbu_slice_MACROS := fakeram7_64x256 fakeregfile_64x64
sbu_slice_BLACKBOXES :=
sbu_slice_SCAN := core_clk 0 43
sbu_slice_DENSITY := 0.62
sbu_slice_LAYERS := M2-M6
sbu_slice_HOLD_MARGIN := 6

# The top takes the slice as a hardened block, through its abstract and its timing views.
SLICE_VIEWS := $(BUILD)/sbu_slice/sbu_slice.lef
SLICE_LIB_slow := $(BUILD)/sbu_slice/sbu_slice_slow.lib
SLICE_LIB_typical := $(BUILD)/sbu_slice/sbu_slice_typical.lib
SLICE_LIB_fast := $(BUILD)/sbu_slice/sbu_slice_fast.lib
sbu_top_MACROS := fakeram_256x64
sbu_top_BLACKBOXES := sbu_slice
sbu_top_SCAN := core_clk 176 227 apb_clk 228 228
sbu_top_DENSITY := 0.60
sbu_top_LAYERS := M2-M7
# At a margin of 0 hold repair also pads every end that meets hold narrowly: at the top that put
# 7,947 buffers on input-pin paths after global routing and left setup at -19.7 ps (run 18).
sbu_top_HOLD_MARGIN := 5
sbu_top_BLOCK_LEFS := $(SLICE_VIEWS)
sbu_top_BLOCK_LIBS_SS := $(SLICE_LIB_slow)
sbu_top_BLOCK_LIBS_FF := $(SLICE_LIB_fast)
sbu_top_SYNTH_LIBS := $(SLICE_LIB_slow)

# The longest scan chain of the specification.
SCAN_LENGTH ?= 400

# Where an abstract is written from; the routed slice once it exists.
ABSTRACT_SOURCE ?= 6_final

macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef) $($(1)_BLOCK_LEFS)
macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)

.PHONY: all flow synth floorplan place cts route final abstract clean FORCE
all: flow
flow: $(LEVELS:%=%-$(FLOW_STAGE))
synth: $(LEVELS:%=%-synth)
floorplan: $(LEVELS:%=%-floorplan)
place: $(LEVELS:%=%-place)
cts: $(LEVELS:%=%-cts)
route: $(LEVELS:%=%-route)
final: $(LEVELS:%=%-final)
abstract: sbu_slice-abstract

# CONTENT STAMPS
# A stage runs again when the hash of its inputs and settings changes, not when their dates do.
# $(1) is the stamp, $(2) the settings that also count.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(filter-out FORCE,$^); echo '$(2)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DESIGN=$(1) FLOW_RESULTS=$(BUILD)/$(1) \
  FLOW_REPORTS=$(BUILD)/$(1)/reports FLOW_THREADS=$(THREADS) \
  FLOW_MACRO_LEFS="$(call macro_lefs,$(1))" FLOW_MACRO_LIBS="$(call macro_libs,$(1))" \
  FLOW_BLOCK_LIBS_SS="$($(1)_BLOCK_LIBS_SS)" FLOW_BLOCK_LIBS_FF="$($(1)_BLOCK_LIBS_FF)" \
  FLOW_NETLIST=$(BUILD)/$(1)/1_synth.v FLOW_SDC=constraints/$(1)_layout.sdc \
  FLOW_PLACE_DENSITY=$($(1)_DENSITY) FLOW_SCAN_DOMAINS="$($(1)_SCAN)" FLOW_SCAN_LENGTH=$(SCAN_LENGTH) \
  FLOW_ROUTING_LAYERS=$($(1)_LAYERS) FLOW_CLOCK_LAYERS=M4-$(lastword $(subst -, ,$($(1)_LAYERS))) \
  FLOW_HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
  FLOW_MODE_SDCS="$(foreach mode,func shift mbist,constraints/$(1)_$(mode).sdc)"

# The clock-pin slew check reads the typical corner, with the block's typical view at the top.
# Sign-off's bar at typical is 60 ps on ASAP7; the flow's keeps a margin below it.
CLOCK_SLEW_PS ?= 55
sbu_top_BLOCK_LIBS_TT := $(SLICE_LIB_typical)
clock_slew_env = FLOW_CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) FLOW_BLOCK_LIBS_TT="$($(1)_BLOCK_LIBS_TT)"

# $(1) level, $(2) stage script, $(3) log name, $(4) more of the environment
define layout_step
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) $(4) $(LAYOUT_RUN) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

define level_rules
$(1)_LAYOUT_INPUTS := flow/common.tcl $(wildcard constraints/$(1)*.sdc)

# SYNTHESIS
$(BUILD)/$(1)/stamps/synth: $(call rtl_files,$(1)) tools/synth.tcl $(wildcard constraints/$(1)*.sdc) $(call macro_libs,$(1)) FORCE
	$$(call stamp,$$@,$(call rtl_files,$(1)) $($(1)_BLACKBOXES) $(THREADS))
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(1)) $($(1)_SYNTH_LIBS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_SOURCES="$(call rtl_files,$(1))" \
	SYNTH_SDC=constraints/$(1)_layout.sdc SYNTH_REPORTS=$(BUILD)/$(1)/reports SYNTH_NETLIST=$$@ \
	$(SYNTH_RUN) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }

# FLOORPLAN: outline, macros and pins, scan flops, taps, power grid
$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/1_synth.v flow/common.tcl flow/$(1)/floorplan.tcl flow/scan_swap.tcl \
    flow/tapcell.tcl flow/$(1)/pdn.tcl $(wildcard constraints/$(1)*.sdc) $(call macro_lefs,$(1)) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)))
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call layout_step,$(1),flow/$(1)/floorplan.tcl,2_1_floorplan)
	$$(call layout_step,$(1),flow/tapcell.tcl,2_2_tapcell)
	$$(call layout_step,$(1),flow/$(1)/pdn.tcl,2_3_pdn)

# PLACEMENT: global placement, scan chains, repair, detailed placement
$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)))
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call layout_step,$(1),flow/place.tcl,3_place)

# CLOCK TREE
$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/3_place.odb flow/cts.tcl flow/scan_reorder.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)))
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call layout_step,$(1),flow/cts.tcl,4_cts)

# ROUTING
$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/4_cts.odb flow/route.tcl $$($(1)_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)))
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call layout_step,$(1),flow/route.tcl,5_route)

# ECO
# The last setup, hold and slew misses after detailed routing are repaired on the routed database.
# The stage starts from a copy of the router's database, taken whenever routing has run again, and
# writes 5_route.odb in its place, so it runs once for each routing and the gate and the finish read
# its result. With nothing to repair it leaves the database as it is.
$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/stamps/route flow/eco.tcl flow/slew.tcl flow/slice_budgets.tcl \
    $$($(1)_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)) $$($(1)_ECO_ENV))
$(BUILD)/$(1)/5_eco.ok: $(BUILD)/$(1)/stamps/eco | $(BUILD)/$(1)/5_route.odb
	@rm -f $$@
	@if [ ! -e $(BUILD)/$(1)/5_route_pre_eco.odb ] || \
	    [ $(BUILD)/$(1)/stamps/route -nt $(BUILD)/$(1)/5_route_pre_eco.odb ]; then \
	  cp $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route_pre_eco.odb; \
	fi
	$$(call layout_step,$(1),flow/eco.tcl,5_eco,$$($(1)_ECO_ENV))
	touch $$@

# ROUTING GATE
# Stops the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro,
# a supply or net left open, a router DRC marker or negative slack, unless signoff/pending lists it.
$(BUILD)/$(1)/stamps/gate: $(BUILD)/$(1)/5_eco.ok $(BUILD)/$(1)/5_route.odb flow/gate.tcl $$($(1)_LAYOUT_INPUTS) $(wildcard signoff/pending) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)))
$(BUILD)/$(1)/5_gate.ok: $(BUILD)/$(1)/stamps/gate
	@rm -f $$@
	$$(call layout_step,$(1),flow/gate.tcl,5_gate)

# FINISH: fill, final checks, GDS
# The routed database is an input of its own: a change that leaves the gate's figures as they were
# (run 26's threshold swaps) must still reach the final database.
$(BUILD)/$(1)/stamps/final: $(BUILD)/$(1)/5_gate.ok $(BUILD)/$(1)/5_route.odb flow/final.tcl flow/clock_slew.tcl \
    flow/gds.py $$($(1)_LAYOUT_INPUTS) FORCE
	$$(call stamp,$$@,$(call layout_env,$(1)) $(CLOCK_SLEW_PS))
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/final
	$$(call layout_step,$(1),flow/final.tcl,6_final)
	$(call layout_env,$(1)) $(call clock_slew_env,$(1)) $(LAYOUT_RUN) flow/clock_slew.tcl > $(BUILD)/$(1)/logs/6_clock_slew.log 2>&1 || \
	  { tail -20 $(BUILD)/$(1)/logs/6_clock_slew.log; rm -f $$@; exit 1; }
	$(GDS_RUN) -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(BUILD)/$(1)/6_final.def \
	  -rd gds=$(BUILD)/$(1)/6_final.gds -rd macros="$($(1)_MACROS)" -rd blocks="$($(1)_BLACKBOXES)" \
	  -rd build=$(BUILD) > $(BUILD)/$(1)/logs/6_gds.log 2>&1

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final
$(1)-synth: $(BUILD)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place: $(BUILD)/$(1)/3_place.odb
$(1)-cts: $(BUILD)/$(1)/4_cts.odb
$(1)-route: $(BUILD)/$(1)/5_gate.ok
$(1)-final: $(BUILD)/$(1)/6_final.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# THE TOP'S SLICE BUDGETS
# The top's ECO stage also judges each slice output against its share of the period outside the
# slice, from the slice's mean clock arrival, and moves the top's cells on a path over it to a faster
# flavour.
sbu_top_ECO_ENV = ECO_SLICE_CLOCK=$(BUILD)/sbu_slice/sbu_slice_slow.clock ECO_SLICE_PORTS=constraints/sbu_slice_ports.sdc \
  ECO_SETUP_UNCERTAINTY=25 ECO_BUDGET_MARGIN=10
$(BUILD)/sbu_top/stamps/eco: $(BUILD)/sbu_slice/sbu_slice_slow.clock constraints/sbu_slice_ports.sdc

# SLICE CLOCK ARRIVAL
# The mean clock arrival at the slice's registers by slew at its clock pin, on its routed wires, at
# the slow corner: the origin of its port budgets, which the top's ECO stage reads.
$(BUILD)/sbu_slice/stamps/clock_mean: $(BUILD)/sbu_slice/$(ABSTRACT_SOURCE).odb flow/clock_mean.tcl flow/common.tcl \
    $(wildcard constraints/sbu_slice*.sdc) FORCE
	$(call stamp,$@,$(ABSTRACT_SOURCE))
$(BUILD)/sbu_slice/sbu_slice_slow.clock: $(BUILD)/sbu_slice/stamps/clock_mean
	$(call layout_step,sbu_slice,flow/clock_mean.tcl,clock_mean,CLOCK_MEAN_SOURCE=$(ABSTRACT_SOURCE))

# SLICE VIEWS FOR THE TOP
# The abstract and each corner's timing view are written in sessions of their own.
$(BUILD)/sbu_slice/stamps/abstract: $(BUILD)/sbu_slice/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/common.tcl \
    flow/supply_pins.tcl $(wildcard constraints/sbu_slice*.sdc) FORCE
	$(call stamp,$@,$(ABSTRACT_SOURCE))
$(SLICE_VIEWS): $(BUILD)/sbu_slice/stamps/abstract
	for view in lef slow typical fast; do \
	  $(call layout_env,sbu_slice) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_VIEW=$$view \
	    $(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/sbu_slice/logs/abstract_$$view.log 2>&1 || \
	    { tail -20 $(BUILD)/sbu_slice/logs/abstract_$$view.log; exit 1; }; \
	done
	tclsh flow/supply_pins.tcl $(BUILD)/sbu_slice/sbu_slice.lef > $(BUILD)/sbu_slice/logs/abstract_supply_pins.log
$(SLICE_LIB_slow) $(SLICE_LIB_typical) $(SLICE_LIB_fast): $(SLICE_VIEWS)

.PHONY: sbu_slice-abstract
sbu_slice-abstract: $(SLICE_VIEWS)

include scripts/handoff.mk

# The top's synthesis and every layout stage read the slice's views, so each stamp holds their content.
$(BUILD)/sbu_top/stamps/synth: $(SLICE_VIEWS) $(SLICE_LIB_slow)
$(addprefix $(BUILD)/sbu_top/stamps/,floorplan place cts route eco gate final): \
  $(SLICE_VIEWS) $(SLICE_LIB_slow) $(SLICE_LIB_fast)
$(BUILD)/sbu_top/stamps/final: $(SLICE_LIB_typical)

# PICTURES
%.png: %.def
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1200 PICTURE_POWER=0 \
	  FLOW_MACRO_LEFS="$(call macro_lefs,$(notdir $(patsubst %/,%,$(dir $<))))" $(PICTURE_RUN) flow/picture.tcl > $@.log 2>&1

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%)

FORCE:

# PROJECT CHECKS
-include scripts/checks.mk
-include scripts/dft.mk
-include tools/equiv.mk

# CONTINUOUS INTEGRATION
# The README's test command. Each level's function checks run beside the other level's layout: the top's
# mutant proofs need most of the machine's memory, and the slice's layout needs little. The checks on
# the layout follow. A project check that fails passes only where signoff/pending lists its key
# (a key without a colon), and it then prints PENDING with the listed reason.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 4

# $(1) the check's key, $(2) the make goals that run it
define pending_check
	@mkdir -p $(CI_OUT); \
	if $(MAKE) --no-print-directory $(2) > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "PASS $(1)"; \
	elif grep -q '^$(1)[[:space:]]' signoff/pending 2>/dev/null; then \
	  echo "PENDING $(1): $$(grep '^$(1)[[:space:]]' signoff/pending | sed 's/^$(1)[[:space:]]*//')"; \
	else \
	  tail -30 $(CI_OUT)/$(1).log; echo "FAIL $(1)"; exit 1; \
	fi
endef

.PHONY: ci ci-function ci-layout ci-layout-sbu_slice ci-layout-sbu_top ci-early ci-checks signoff-checks ci-equiv ci-selftest
ci:
	$(MAKE) ci-selftest
	$(MAKE) ci-function-sbu_top ci-layout-sbu_slice
	$(MAKE) ci-function-sbu_slice ci-layout-sbu_top
	$(MAKE) ci-early ci-checks ci-equiv

# The scan-shift self-test breaks copies of the slice's own database, so it runs after the layout.
ci-selftest: check-selftest dft-selftest-collar flat-timing-selftest mbist-sweep-selftest

ci-function: $(LEVELS:%=ci-function-%)
ci-function-%:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/$*-function

ci-layout: ci-layout-sbu_top
ci-layout-sbu_slice:
	$(MAKE) sbu_slice-final sbu_slice-abstract
ci-layout-sbu_top: ci-layout-sbu_slice
	$(MAKE) sbu_top-final

ci-early: $(LEVELS:%=ci-early-%)
ci-early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/3_place.def --out $(CI_OUT)/$*-early

$(CI_OUT)/%.settings: Makefile
	@mkdir -p $(CI_OUT)
	echo "MAX_ROUTING_LAYER = $(lastword $(subst -, ,$($*_LAYERS)))" > $@

# PROJECT CHECKS ON THE FINAL DATABASES
# One list for CI and sign-off. Each name is the check's key in signoff/pending, and its goals run it
# on the 6_final databases of both levels. Flat timing needs both levels' sign-off output, so only
# make signoff runs it.
project.check.check-floorplan-slice = check-floorplan-slice CHECK_STAGE=6_final CHECK_SLICE_SETTINGS=$(CI_OUT)/sbu_slice.settings
project.check.check-floorplan-top = check-floorplan-top CHECK_STAGE=6_final CHECK_TOP_SETTINGS=$(CI_OUT)/sbu_top.settings
project.check.check-vt = check-vt CHECK_STAGE=6_final
project.check.check-collar = check-collar
project.check.check-scan-shift = check-scan-shift
project.check.check-xcheck = check-xcheck
project.check.flat-timing = flat-timing FLAT_TIMING_DIR=$(SIGNOFF_OUT)/flat_timing FLAT_SLICE_OUT=$(SIGNOFF_OUT)/sbu_slice \
  FLAT_TOP_RUN=$(SIGNOFF_OUT)/sbu_top
project.check.mbist-sweep = mbist-sweep
project.check.mbist-sweep-netlist = mbist-sweep-netlist
project.check.unit-benches = unit-benches
project.check.flip-count-wrap = flip-count-wrap
PROJECT_CHECKS ?= check-floorplan-slice check-floorplan-top check-vt check-collar check-scan-shift check-xcheck mbist-sweep \
  unit-benches flip-count-wrap
SIGNOFF_CHECKS ?= $(PROJECT_CHECKS) mbist-sweep-netlist flat-timing

# In CI a check listed in signoff/pending prints PENDING and passes. Every check runs, and the target
# fails at the end if any failed.
ci-checks: $(CI_OUT)/sbu_slice.settings $(CI_OUT)/sbu_top.settings
	$(MAKE) dft-selftest-scan
	$(MAKE) -k $(addprefix ci-check-,$(PROJECT_CHECKS))

ci-check-%:
	$(call pending_check,$*,$(project.check.$*))

# Sign-off takes no pending row: each check must pass.
signoff-checks: $(CI_OUT)/sbu_slice.settings $(CI_OUT)/sbu_top.settings
	$(MAKE) dft-selftest-scan
	$(MAKE) -k $(addprefix signoff-check-,$(SIGNOFF_CHECKS))

signoff-check-%:
	$(MAKE) --no-print-directory $(project.check.$*)

ci-equiv:
	$(MAKE) equiv-selftest
	$(call pending_check,equiv-sbu_slice,equiv-sbu_slice)
	$(call pending_check,equiv-sbu_top,equiv-sbu_top)

# MBIST ACCEPTANCE
# March C- through the controller on every macro, with a stuck cell, a coupling fault and a decoder
# fault planted in each macro in turn: 84 runs, each flagged by its macro's fail bit alone.
.PHONY: mbist-sweep mbist-sweep-netlist mbist-sweep-selftest
mbist-sweep:
	BENCH_NAME=mbist_sweep tools/bench.sh +test=mbist_sweep +sram_fault_sweep=4000

# The sweep must fail on a copy of the RTL whose register-file compare is cut.
mbist-sweep-selftest:
	rm -rf build/checks/bench/rtl_bad && mkdir -p build/checks/bench && cp -r rtl build/checks/bench/rtl_bad
	patch -s -d build/checks/bench/rtl_bad -p1 < tests/cases/mbist_no_check_compare.patch
	@if BENCH_NAME=mbist_sweep_bad BENCH_RTL=build/checks/bench/rtl_bad tools/bench.sh +test=mbist_sweep \
	    +sram_fault_sweep=4000 > build/checks/bench/selftest.out 2>&1; then \
	  echo "FAIL mbist-sweep-selftest: the sweep passed without the register file's compare"; exit 1; fi
	@grep -q '^FAIL bench' build/checks/bench/selftest.out && echo "PASS mbist-sweep-selftest: the sweep fails without the register file's compare"

mbist-sweep-netlist:
	BENCH_NAME=mbist_sweep_netlist tools/bench.sh --netlist +test=mbist_sweep +sram_fault_sweep=4000

# UNIT BENCHES AND LONG BENCH PARTS
UNIT_BENCHES := sbu_apb_tb sbu_mbist_tb sbu_ecc_tb sbu_slice_unit_tb sbu_top_unit_tb
.PHONY: unit-benches flip-count-wrap
unit-benches: $(UNIT_BENCHES:%=unit-bench-%)
unit-bench-%:
	tools/unit_bench.sh $*

# 65,537 flips take 11 million cycles, far over the sign-off bench's time budget, so this part runs here.
flip-count-wrap:
	BENCH_NAME=flip_count_wrap tools/bench.sh +test=flip +part=count_wrap +watchdog_us=20000

# FLAT TIMING
# The top with its four slice copies as netlists, from the output folders of each level's sign-off run.
.PHONY: flat-timing flat-timing-selftest
flat-timing:
	$(MAKE) -f scripts/flat_timing.mk flat-timing

flat-timing-selftest:
	$(MAKE) -f scripts/flat_timing.mk flat-timing-selftest

# SIGN-OFF
# Rebuilds both levels to GDS with the slice's views, runs the sign-off of each level, the flat timing
# across them and the project's own checks. Every step runs even when an earlier one fails, and the
# target fails at the end if any did. It runs outside CI. The steps can also run one at a time
# (signoff-layout, signoff-run-LEVEL, signoff-checks, ci-equiv): the layouts are rebuilt only where an
# input's content changed. SIGNOFF_FLAGS passes more to each sign-off run, such as --release --record.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-layout
signoff-layout:
	$(MAKE) sbu_slice-final sbu_slice-abstract
	$(MAKE) sbu_top-final

signoff-run-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$*

signoff:
	@failed=""; \
	$(MAKE) signoff-layout || failed="$$failed layout"; \
	$(MAKE) signoff-run-sbu_slice || failed="$$failed sbu_slice-signoff"; \
	$(MAKE) signoff-run-sbu_top || failed="$$failed sbu_top-signoff"; \
	$(MAKE) signoff-checks || failed="$$failed project-checks"; \
	$(MAKE) ci-equiv || failed="$$failed ci-equiv"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
