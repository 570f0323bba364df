# Equivalence of each level's routed netlist with its RTL, by tools/equiv.sh.
# The top's Makefile includes this file after its level settings.

EQUIV_STAGE ?= 6_final
EQUIV_WALL ?= 1800
EQUIV_DIR ?= $(BUILD)/EQUIV

.PHONY: equiv $(LEVELS:%=equiv-%) equiv-selftest
equiv: $(LEVELS:%=equiv-%)

# $(1) level, $(2) netlist, $(3) work folder
equiv_run = EQUIV_NETLIST=$(2) EQUIV_DIR=$(3) EQUIV_MACROS="$($(1)_MACROS)" \
  EQUIV_BLACKBOXES="$($(1)_BLACKBOXES)" EQUIV_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" \
  EQUIV_BLOCK_LIBS="$($(1)_SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
  BUILD=$(BUILD) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh $(1)

# The check reads the database as it stands. A prerequisite on it would start the layout whenever a
# stamp of the flow has moved on, so a missing database fails in the script instead.
define equiv_rule
equiv-$(1):
	$(call equiv_run,$(1),$(BUILD)/$(1)/$(EQUIV_STAGE).odb,$(EQUIV_DIR))
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))

# SELF-TEST
# The slice's routed netlist with its first two-input AND turned into an OR has to end as a difference;
# a proof, no answer or a refused job fails the test.
EQUIV_SELFTEST_DIR ?= $(EQUIV_DIR)/selftest

equiv-selftest:
	@rm -rf $(EQUIV_SELFTEST_DIR)
	@mkdir -p $(EQUIV_SELFTEST_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_LEFS="$(call macro_lefs,sbu_slice)" \
	EQUIV_ODB=$(BUILD)/sbu_slice/$(EQUIV_STAGE).odb EQUIV_NETLIST=$(EQUIV_SELFTEST_DIR)/netlist.v \
	  laypnr -exit tools/equiv_netlist.tcl > $(EQUIV_SELFTEST_DIR)/netlist.log 2>&1
	sed '0,/^\( *\)AND2x2_ASAP7_75t_\([A-Z]*\) /s//\1OR2x2_ASAP7_75t_\2 /' $(EQUIV_SELFTEST_DIR)/netlist.v \
	  > $(EQUIV_SELFTEST_DIR)/broken.v
	@diff $(EQUIV_SELFTEST_DIR)/netlist.v $(EQUIV_SELFTEST_DIR)/broken.v | grep '^>' || \
	  { echo "equiv-selftest: no AND2x2 to break" >&2; exit 1; }
	@if $(call equiv_run,sbu_slice,$(EQUIV_SELFTEST_DIR)/broken.v,$(EQUIV_SELFTEST_DIR)) \
	    > $(EQUIV_SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(EQUIV_SELFTEST_DIR)/check.log; echo "equiv-selftest: FAILED, the broken netlist was proved" >&2; exit 1; \
	fi
	@cat $(EQUIV_SELFTEST_DIR)/check.log
	@grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_SELFTEST_DIR)/check.log || \
	  { echo "equiv-selftest: FAILED, the check gave no difference" >&2; exit 1; }
	@echo "equiv-selftest: the broken netlist is told apart"
