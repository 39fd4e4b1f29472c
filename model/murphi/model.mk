MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/murphi
MODEL_NAMES := remote_row insert_pipeline
MODEL_RUNS := $(MODEL_NAMES:%=model-%)
MODEL_SECONDS := 300
MODEL_THREADS := 2

.PHONY: model model-tool $(MODEL_RUNS)

# one model at a time, each on MODEL_THREADS threads
.NOTPARALLEL: model

model: $(MODEL_RUNS)

model-tool:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(@D)
	rumur --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run passes only on exit 0 with the verdict and the totals in its log
$(MODEL_RUNS): model-%: $(MODEL_BUILD)/%.verifier
	@log=$(MODEL_BUILD)/$*.log; status=0; \
	timeout $(MODEL_SECONDS) $< > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: stopped after $(MODEL_SECONDS) s" >&2; exit 1; fi; \
	totals=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$' $$log | sed 's/^[[:space:]]*//'); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found\.' $$log || [ -z "$$totals" ]; then \
	  echo "model $*: failed with exit status $$status, see $$log" >&2; exit 1; \
	fi; \
	echo "model $*: $$totals"
