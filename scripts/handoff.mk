# HAND-OFF VIEWS
# Views of both levels for chip integration, from the final databases and their sign-off runs. The
# sub-make never rebuilds a layout stage. It takes each final database and the slice's views as they
# stand, and stops on any input that is missing.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift mbist
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

# The power and IR figures come from each level's sign-off report; a partial run that has both
# checks may stand in.
HANDOFF_REPORT_sbu_slice ?= $(HANDOFF_SIGNOFF)/sbu_slice/report.json
HANDOFF_REPORT_sbu_top ?= $(HANDOFF_SIGNOFF)/sbu_top/report.json

# The unit's timing views come from the constraints that its layout ran with.
HANDOFF_MODEL_SDC := constraints/sbu_top_layout.sdc

HANDOFF_FROZEN := $(LEVELS:%=$(BUILD)/%/6_final.odb) $(SLICE_VIEWS) $(SLICE_LIB_slow) $(SLICE_LIB_typical) $(SLICE_LIB_fast)

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pg.v _power.json \
  $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/sbu_top/sbu_top_slow_vs_flat.txt

# Liberty of each level for the timing sessions: its macros, and its blocks' handed-off views.
handoff_libs = $(call macro_libs,$(1)) $(foreach block,$($(1)_BLACKBOXES),$(HANDOFF)/$(block)/$(block)_$(2).lib)

.PHONY: handoff handoff-views
handoff:
	rm -f $(HANDOFF)/SHA256SUMS
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_FROZEN:%=-o %) handoff-views

handoff-views: $(HANDOFF)/SHA256SUMS

# UNIT VIEWS
# The unit's LEF and Liberty, in sessions of their own like the slice's. The typical corner needs the
# slice's typical view, which of the layout's sessions only the clock-pin slew check reads.
$(BUILD)/sbu_top/stamps/views: $(BUILD)/sbu_top/6_final.odb flow/abstract.tcl flow/common.tcl \
    $(wildcard constraints/sbu_top*.sdc) $(SLICE_VIEWS) $(SLICE_LIB_slow) $(SLICE_LIB_typical) $(SLICE_LIB_fast) FORCE
	$(call stamp,$@,6_final)

define unit_view
	@mkdir -p $(BUILD)/sbu_top/logs
	$(call layout_env,sbu_top) FLOW_BLOCK_LIBS_TT="$(SLICE_LIB_typical)" ABSTRACT_SOURCE=6_final ABSTRACT_VIEW=$(1) \
	  $(LAYOUT_RUN) flow/abstract.tcl > $(BUILD)/sbu_top/logs/abstract_$(1).log 2>&1 || \
	  { tail -20 $(BUILD)/sbu_top/logs/abstract_$(1).log; exit 1; }
endef

$(BUILD)/sbu_top/sbu_top.lef: $(BUILD)/sbu_top/stamps/views
	$(call unit_view,lef)
$(BUILD)/sbu_top/sbu_top_%.lib: $(BUILD)/sbu_top/stamps/views
	$(call unit_view,$*)

# A copy is made only when the content changes, so that dates never rebuild what follows.
define handoff_copy
@mkdir -p $(@D)
cmp -s $< $@ || cp $< $@
endef

# INPUTS
# Every input must exist, and the sign-off must have read exactly the final layout that is handed off:
# its report gives the content hash of each file that it read. (Its own DEF, written again from the
# database, lists a region's members in another order, so it is no copy of the layout's.)
handoff_inputs = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.def \
  $(HANDOFF_SIGNOFF)/$(1)/layout/final.v $(HANDOFF_SIGNOFF)/$(1)/layout/final.pg.v $(HANDOFF_SIGNOFF)/$(1)/layout/final.def \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_tag,$(corner)).spef)

define handoff_level
.PHONY: handoff-inputs-$(1)
handoff-inputs-$(1):
	@missing=0; for file in $(call handoff_inputs,$(1)); do \
	  [ -s $$$$file ] || { echo "handoff: $(1) lacks $$$$file"; missing=1; }; \
	done; [ $$$$missing = 0 ]
	@want=$$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	    $(HANDOFF_REPORT_$(1)) build/$(1)/6_final.def) || want=""; \
	  have=$$$$(sha256sum $(BUILD)/$(1)/6_final.def | cut -d' ' -f1); \
	  [ -n "$$$$want" ] && [ "$$$$want" = "$$$$have" ] || \
	  { echo "handoff: the sign-off run of $(HANDOFF_REPORT_$(1)) did not read $(BUILD)/$(1)/6_final.def"; exit 1; }

# LAYOUT AND NETLISTS
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds FORCE | handoff-inputs-$(1)
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef FORCE | handoff-inputs-$(1)
	python3 scripts/handoff.py lef $$< $(BUILD)/$(1)/6_final.def $(1)
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SIGNOFF)/$(1)/layout/final.v FORCE | handoff-inputs-$(1)
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).pg.v: $(HANDOFF_SIGNOFF)/$(1)/layout/final.pg.v FORCE | handoff-inputs-$(1)
	$$(handoff_copy)

# POWER AND IR DROP
$(HANDOFF)/$(1)/$(1)_power.json: FORCE
	@mkdir -p $$(@D)
	python3 scripts/handoff.py power $(HANDOFF_REPORT_$(1)) $(1) $$@.new || { rm -f $$@; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PARASITICS AND LIBERTY
# $(1) level, $(2) corner
define handoff_corner
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_tag,$(2)).spef FORCE | handoff-inputs-$(1)
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/$(1)_$(2).lib FORCE | handoff-inputs-$(1)
	$$(handoff_copy)
endef

# CONSTRAINTS
# Each mode is written from a session on the handed-off netlist and slow parasitics, where the port
# budgets find the register nearest the tree's mean arrival as the sign-off does at that corner. The
# file is then read with the handed-off views alone, and must give the same setup and hold slack as
# the mode's own files, without a warning. Both sessions run in the open timer, because the layout
# tool's timer differs from it by a few hundredths of a picosecond on the same files.
# $(1) level, $(2) mode
handoff_timing_env = HANDOFF_DESIGN=$(1) HANDOFF_CORNER=SS HANDOFF_LIB_DIR=$(LIB_DIR) HANDOFF_THREADS=$(THREADS) \
  HANDOFF_LIBS="$(call handoff_libs,$(1),slow)" HANDOFF_NETLISTS=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_slow.spef

define handoff_mode
$(HANDOFF_WORK)/$(1)_$(2).sdc: constraints/$(1)_$(2).sdc $(wildcard constraints/$(1)*.sdc) scripts/handoff.tcl \
    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_slow.spef $(call handoff_libs,$(1),slow)
	@mkdir -p $$(@D)
	HANDOFF_STEP=write $(call handoff_timing_env,$(1)) HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
	  sta -no_init -exit scripts/handoff.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@if sed -n '/^READ SDC BEGIN/,/^READ SDC END/p' $$@.log | grep -E 'Warning|Error'; then \
	  echo "handoff: constraints/$(1)_$(2).sdc does not read cleanly"; rm $$@; exit 1; fi
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2).sdc
	HANDOFF_STEP=readback $(call handoff_timing_env,$(1)) HANDOFF_SDC=$$< HANDOFF_OUT=$$<.readback \
	  sta -no_init -exit scripts/handoff.tcl > $$<.readback.log 2>&1 || { tail -20 $$<.readback.log; exit 1; }
	@if sed -n '/^READ SDC BEGIN/,/^READ SDC END/p' $$<.readback.log | grep -E 'Warning|Error'; then \
	  echo "handoff: $$< does not read back cleanly"; exit 1; fi
	cat $$<.readback
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# LIBERTY AGAINST FLAT TIMING
# The unit's slow-corner Liberty at each port group against flat timing of both handed-off netlists
# with their slow parasitics, from the constraints that the Liberty was written from.
$(HANDOFF_WORK)/sbu_top_ports.txt: $(HANDOFF)/sbu_top/sbu_top_slow.lib scripts/handoff.py
	@mkdir -p $(@D)
	python3 scripts/handoff.py groups $< $@

$(HANDOFF_WORK)/sbu_top_flat.txt: $(HANDOFF_WORK)/sbu_top_ports.txt scripts/handoff.tcl $(wildcard constraints/sbu_top*.sdc) \
    $(HANDOFF)/sbu_top/sbu_top.v $(HANDOFF)/sbu_slice/sbu_slice.v $(HANDOFF)/sbu_top/sbu_top_slow.spef $(HANDOFF)/sbu_slice/sbu_slice_slow.spef
	HANDOFF_STEP=flat HANDOFF_DESIGN=sbu_top HANDOFF_CORNER=SS HANDOFF_LIB_DIR=$(LIB_DIR) HANDOFF_THREADS=$(THREADS) \
	  HANDOFF_LIBS="$(sort $(call macro_libs,sbu_slice) $(call macro_libs,sbu_top))" \
	  HANDOFF_NETLISTS="$(HANDOFF)/sbu_top/sbu_top.v $(HANDOFF)/sbu_slice/sbu_slice.v" \
	  HANDOFF_SPEF=$(HANDOFF)/sbu_top/sbu_top_slow.spef HANDOFF_BLOCK="sbu_slice $(HANDOFF)/sbu_slice/sbu_slice_slow.spef" \
	  HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_GROUPS=$< HANDOFF_OUT=$@ \
	  $(LAYOUT_RUN) scripts/handoff.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(HANDOFF)/sbu_top/sbu_top_slow_vs_flat.txt: $(HANDOFF)/sbu_top/sbu_top_slow.lib $(HANDOFF_WORK)/sbu_top_flat.txt scripts/handoff.py
	python3 scripts/handoff.py compare $< $(HANDOFF_WORK)/sbu_top_flat.txt $@
	cat $@

# CHECKSUMS
# Only the listed files may stand in the folder, so that nothing stale is handed off with them.
$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_WORK)
	@printf '%s\n' $(HANDOFF_FILES:$(HANDOFF)/%=%) | sort > $(HANDOFF_WORK)/listed
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | sort | comm -23 - $(abspath $(HANDOFF_WORK))/listed > $(abspath $(HANDOFF_WORK))/stray
	@if [ -s $(HANDOFF_WORK)/stray ]; then echo "handoff: not a view, remove it:"; cat $(HANDOFF_WORK)/stray; exit 1; fi
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES:$(HANDOFF)/%=%) > SHA256SUMS
