# ==========================================================================
# model.mk : protocol model checks, run outside CI
# ==========================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_NAMES   := wds_msg wds_pipe wds_clear wds_clear_eco
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_BINS    := $(MODEL_NAMES:%=$(MODEL_OUT)/%)
MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

.PHONY: model model-release-late model-power-pulse

model: $(MODEL_LOGS) model-release-late model-power-pulse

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

# --------------------------------------------------------------------------
# Known violations
# --------------------------------------------------------------------------

# $(call expect_violation,COPY,SOURCE,CONSTANT,VALUE,VIOLATION) copies
# SOURCE with CONSTANT set to VALUE, and passes only if the copy fails on
# VIOLATION. A pass, a time-out or the failure of any other check fails it.
define expect_violation
	mkdir -p $(MODEL_OUT)
	sed 's/^\(  $(3) *: *\)[a-z0-9]*;/\1$(4);/' $(2) > $(1).m
	test "$$(grep -c '^  $(3) *: *$(4);' $(1).m)" = 1
	rumur $(1).m --threads $(MODEL_THREADS) --output $(1).c
	cc -O2 -mcx16 -o $(1) $(1).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(1) > $(1).log || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$(5)' $(1).log; then \
	  tail -n 20 $(1).log; \
	  echo "$@: exit $$status, expected the known violation"; \
	  exit 1; \
	fi
	grep -F '$(5)' $(1).log
	grep -A 2 "State Space Explored" $(1).log
endef

# release 1.0 clear with crossings of up to 4 edges
MODEL_LATE_SRC   := $(MODEL_SRC)/wds_clear.m
MODEL_LATE_ERROR := invariant "head valid only over data written since the clear" failed

model-release-late:
	$(call expect_violation,$(MODEL_OUT)/wds_clear_late,$(MODEL_LATE_SRC),LATE_EDGES,2,$(MODEL_LATE_ERROR))

# release 1.1 after a power-up with a request pulse in the core's
# request synchronizer
MODEL_PULSE_SRC   := $(MODEL_SRC)/wds_clear_eco.m
MODEL_PULSE_ERROR := core discards data written after the last host reset

model-power-pulse:
	$(call expect_violation,$(MODEL_OUT)/wds_clear_pulse,$(MODEL_PULSE_SRC),REQUEST_PULSE,true,$(MODEL_PULSE_ERROR))
