# ==========================================================================
# model.mk : protocol model checks, run outside CI
# ==========================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_NAMES   := wds_msg wds_pipe wds_clear
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_BINS    := $(MODEL_NAMES:%=$(MODEL_OUT)/%)
MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

.PHONY: model

model: $(MODEL_LOGS)

# generate the verifier
$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	mkdir -p $(MODEL_OUT)
	rumur $< --threads $(MODEL_THREADS) --output $@

# compile
$(MODEL_BINS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# run, bounded in time
# An error, an unreached cover or the time limit fails the target.
$(MODEL_LOGS): %.log: %
	timeout $(MODEL_TIMEOUT) $< > $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -A 2 "State Space Explored" $@
