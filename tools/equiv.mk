# Equivalence of each level's routed netlist with its RTL, by tools/equiv.sh.
# The top's Makefile includes this file after its level settings.

EQUIV_STAGE ?= 6_final
EQUIV_WALL ?= 1800

.PHONY: equiv $(LEVELS:%=equiv-%)
equiv: $(LEVELS:%=equiv-%)

# $(1) level
define equiv_rule
equiv-$(1): $(BUILD)/$(1)/$(EQUIV_STAGE).odb
	EQUIV_NETLIST=$(BUILD)/$(1)/$(EQUIV_STAGE).odb EQUIV_MACROS="$($(1)_MACROS)" \
	EQUIV_BLACKBOXES="$($(1)_BLACKBOXES)" EQUIV_BLOCK_LEFS="$($(1)_BLOCK_LEFS)" \
	EQUIV_BLOCK_LIBS="$($(1)_SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	BUILD=$(BUILD) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh $(1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))
