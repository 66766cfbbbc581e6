MODEL_BUILD := $(CURDIR)/build/model
MODEL_NAMES := ordering bank_pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_RUNS := $(addprefix model-,$(MODEL_NAMES))
MODEL_THREADS := 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur

.PHONY: model model-tools $(MODEL_RUNS)
model: $(MODEL_RUNS)

# one verifier at a time, since each one takes all of its threads
model-bank_pipeline: model-ordering

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "make model: $(RUMUR) not found, install the apt package rumur" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "make model: no C compiler (cc) found" >&2; exit 1; }

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: model/%.m mk/model.mk | model-tools
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	cc -O2 -mcx16 -pthread -o $@ $@.c

# the verifier exits nonzero on an error, a failed invariant or a deadlock
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%
	@echo "model $*: running, limit $(MODEL_TIME_LIMIT) s, log $<.log"
	@timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	  grep -E "states, .* rules fired" $<.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "make model: $* ran past $(MODEL_TIME_LIMIT) s" >&2; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $<.log; then \
	    sed -n '/error trace/,/End of the error trace/p' $<.log | head -n 200; \
	    echo "make model: $* found an error or counterexample (exit $$status), see $<.log" >&2; exit 1; \
	  fi
	@echo "model $*: no error found"
