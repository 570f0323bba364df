# PROTOCOL MODELS
# The default goal is kept as it was, so that including this file changes no plain make.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)
MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/MODEL
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_LIBS := -lpthread
RUMUR ?= rumur

# The message model has no clock, so a state with no enabled rule is a deadlock. The
# pipeline model can always idle a cycle, so its liveness property does that check.
MODEL_DEADLOCK_sbu_messages := stuck
MODEL_DEADLOCK_sbu_pipeline := off

# Rejected alternatives: model, decision constant set false, and the words (joined by +)
# of which the failure must show one. The pipeline variant loses either a write's
# wake-up or a snoop's RSP_DONE, whichever the threads reach first.
MODEL_VARIANTS := \
  sbu_pipeline:SAME_CYCLE_COMPLETION:blocked+RSP_CONFLICT+snoop \
  sbu_messages:COUNT_FROM_BIAS_READ:ownership \
  sbu_messages:CLEANINV_WAITS_FOR_ACCESS:ownership \
  sbu_messages:WRITES_PASS_ACCESS:deadlock \
  sbu_messages:CLEANINV_WRITES_BACK:data \
  sbu_messages:CONFLICT_THEN_DONE:ordered

.PHONY: model model-bug model-variants model-rumur

model-rumur:
	@command -v $(RUMUR) > /dev/null 2>&1 || \
	  { echo "model: $(RUMUR) not found, install it with apt-get install rumur" >&2; exit 1; }

# name, source file, deadlock mode
define model_compile
	mkdir -p $(dir $(MODEL_BUILD)/$(1))
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c $(MODEL_LIBS)
endef

# name; exits with the checker's status
define model_check
	@log=$(MODEL_BUILD)/$(1).log; \
	start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $$log 2>&1; status=$$?; \
	seconds=$$(awk -v from=$$start -v to=$$(date +%s.%N) 'BEGIN { printf "%.1f", to - from }'); \
	grep -E 'cover "|states, .* rules fired' $$log | sed 's/^[[:space:]]*/  /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) ran past $(MODEL_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then \
	  grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	  grep -E '^(Rule|Startstate) ' $$log | sed 's/^/    /'; \
	  echo "model: $(1) FAILED after $$seconds s, trace in $$log"; \
	else \
	  echo "model: $(1) passed in $$seconds s"; \
	fi; \
	exit $$status
endef

model: model-rumur
	$(call model_compile,sbu_messages,$(MODEL_SOURCE)/sbu_messages.m,$(MODEL_DEADLOCK_sbu_messages))
	$(call model_check,sbu_messages)
	$(call model_compile,sbu_pipeline,$(MODEL_SOURCE)/sbu_pipeline.m,$(MODEL_DEADLOCK_sbu_pipeline))
	$(call model_check,sbu_pipeline)

# The pipeline without the same-cycle completion bypass. It must fail with the lost
# wake-up of a write that chains behind a completing way.
model-bug: model-rumur
	mkdir -p $(MODEL_BUILD)/variants
	sed 's/^\(  SAME_CYCLE_COMPLETION : \)true;/\1false;/' $(MODEL_SOURCE)/sbu_pipeline.m \
	  > $(MODEL_BUILD)/variants/sbu_pipeline-bug.m
	grep -q '^  SAME_CYCLE_COMPLETION : false;' $(MODEL_BUILD)/variants/sbu_pipeline-bug.m
	$(call model_compile,variants/sbu_pipeline-bug,$(MODEL_BUILD)/variants/sbu_pipeline-bug.m,$(MODEL_DEADLOCK_sbu_pipeline))
	$(call model_check,variants/sbu_pipeline-bug)

# Passes only when every rejected alternative fails with its expected property.
model-variants: model-rumur
	@mkdir -p $(MODEL_BUILD)/variants; \
	result=0; \
	for variant in $(MODEL_VARIANTS); do \
	  name=$${variant%%:*}; rest=$${variant#*:}; decision=$${rest%%:*}; word=$${rest#*:}; \
	  case $$name in sbu_messages) deadlock=$(MODEL_DEADLOCK_sbu_messages);; \
	    *) deadlock=$(MODEL_DEADLOCK_sbu_pipeline);; esac; \
	  base=$(MODEL_BUILD)/variants/$$name-$$decision; \
	  sed "s/^\(  $$decision : \)true;/\1false;/" $(MODEL_SOURCE)/$$name.m > $$base.m; \
	  if ! grep -q "^  $$decision : false;" $$base.m; then \
	    echo "model: $$name has no decision $$decision"; result=1; continue; fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $$base.c $$base.m || { result=1; continue; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c $(MODEL_LIBS) || { result=1; continue; }; \
	  if timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; then \
	    echo "model: $$name with $$decision false passed, expected a failure"; result=1; \
	  elif grep -A2 'error trace for' $$base.log | tail -1 | grep -Eq "$$(echo $$word | tr + '|')"; then \
	    echo "model: $$name with $$decision false fails as expected:"; \
	    grep -A2 'error trace for' $$base.log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	  else \
	    echo "model: $$name with $$decision false fails for another reason, see $$base.log"; result=1; \
	  fi; \
	done; \
	exit $$result

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
