# ==========================================================================
# model.mk : protocol model checks, run outside CI
# ==========================================================================

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_NAMES   := wds_msg wds_pipe wds_clear
MODEL_THREADS := 8

MODEL_BINS    := $(MODEL_NAMES:%=$(MODEL_OUT)/%)
MODEL_LOGS    := $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)

# --------------------------------------------------------------------------
# Time bounds
# --------------------------------------------------------------------------

# Each run must end within its bound in seconds, MODEL_TIMEOUT unless the
# verifier has one of its own. A run that does not end fails its target.
MODEL_TIMEOUT                        := 300
MODEL_BOUND_wds_msg                  := 900
MODEL_BOUND_wds_clear_ratio_0        := 600
MODEL_BOUND_wds_clear_ratio_3        := 600
MODEL_BOUND_wds_clear_ratio_4        := 600
MODEL_BOUND_wds_clear_pulse_1.2_free := 2400

# $(call model_bound,VERIFIER)
model_bound = $(or $(MODEL_BOUND_$(notdir $(1))),$(MODEL_TIMEOUT))

# $(call model_run,VERIFIER) runs the verifier into VERIFIER.log within its
# bound and leaves its exit status in $$status, 124 for a time-out.
define model_run
	status=0; timeout $(call model_bound,$(1)) $(1) > $(1).log || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  tail -n 5 $(1).log; echo; \
	  echo "$@: no end within $(call model_bound,$(1)) s"; \
	  exit 1; \
	fi
endef

.PHONY: model model-release-late model-power-pulse model-power-late model-power-up-timing

model: $(MODEL_LOGS) model-release-late model-power-pulse model-power-late model-power-up-timing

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
	status=0; timeout $(call model_bound,$*) $< > $@.part || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  tail -n 5 $@.part; echo; \
	  echo "$@: no end within $(call model_bound,$*) s"; \
	  exit 1; \
	elif [ $$status -ne 0 ]; then \
	  tail -n 40 $@.part; \
	  exit 1; \
	fi
	mv $@.part $@
	grep -A 2 "State Space Explored" $@

# --------------------------------------------------------------------------
# Copies with other settings
# --------------------------------------------------------------------------

# $(call model_copy,COPY,SOURCE,SETTINGS) writes COPY.m from SOURCE with each
# NAME=VALUE of SETTINGS set, fails if a constant is not found exactly once,
# and builds the verifier.
define model_copy
	mkdir -p $(MODEL_OUT)
	cp $(2) $(1).m
	for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[a-z0-9]*;/\1$$value;/" $(1).m; \
	  test "$$(grep -c "^  $$name *: *$$value;" $(1).m)" = 1; \
	done
	rumur $(1).m --threads $(MODEL_THREADS) --output $(1).c
	cc -O2 -mcx16 -o $(1) $(1).c -lpthread
endef

# $(call expect_violation,COPY,SOURCE,SETTINGS,VIOLATION) passes only if the
# copy fails on VIOLATION. A pass, a time-out or the failure of any other
# check fails it.
define expect_violation
	$(call model_copy,$(1),$(2),$(3))
	$(call model_run,$(1)); \
	if [ $$status -ne 1 ] || ! grep -qF '$(4)' $(1).log; then \
	  tail -n 20 $(1).log; \
	  echo "$@: exit $$status, expected the known violation"; \
	  exit 1; \
	fi
	grep -F '$(4)' $(1).log
	grep -A 2 "State Space Explored" $(1).log
endef

# $(call expect_pass,COPY,SOURCE,SETTINGS,COVERS) passes only if the copy
# finds no error but the covers named in COVERS (separated by |), which its
# settings cannot reach.
define expect_pass
	$(call model_copy,$(1),$(2),$(3))
	$(call model_run,$(1)); \
	expected=$$(echo '$(4)' | tr '|' '\n' | grep -c . || true); \
	unhit=$$(grep -c 'not hit' $(1).log || true); \
	errors=$$(sed -n 's/^\t*\([0-9]*\) error(s) found\./\1/p' $(1).log); \
	if [ $$expected -eq 0 ]; then \
	  test $$status -eq 0 || { tail -n 20 $(1).log; echo "$@: exit $$status"; exit 1; }; \
	elif [ $$status -ne 1 ] || [ "$$errors" != "$$expected" ] || [ "$$unhit" != "$$expected" ]; then \
	  tail -n 20 $(1).log; \
	  echo "$@: exit $$status, $$errors errors, $$unhit covers not hit, expected $$expected"; \
	  exit 1; \
	fi; \
	echo '$(4)' | tr '|' '\n' | sed '/^$$/d' | while read -r name; do \
	  grep -qF "cover \"$$name\" not hit" $(1).log || { echo "$@: cover \"$$name\" was hit"; exit 1; }; \
	done
	grep -A 2 "State Space Explored" $(1).log
endef

# --------------------------------------------------------------------------
# Known violations
# --------------------------------------------------------------------------

# release 1.0 clear with crossings of up to 4 edges
MODEL_LATE_SRC   := $(MODEL_SRC)/wds_clear.m
MODEL_LATE_ERROR := invariant "head valid only over data written since the clear" failed

model-release-late:
	$(call expect_violation,$(MODEL_OUT)/wds_clear_late,$(MODEL_LATE_SRC),LATE_EDGES=2,$(MODEL_LATE_ERROR))

# Release 1.3 with crossings of 2 to 4 edges, one clock ratio for the whole
# run (ratios 4, 0 and 3 are ck_wr at 1/3, 1 and 3 times ck_core), every
# phase and every power-up value. The first pop that the core keeps comes
# at ck_core edge FIRST_POP, and the host restarts within the figures of
# the interface description, sections 9.1 and 9.3, in hundredths of a
# cycle of the slower clock. Ratios 4 and 3 run with 4 entries to finish in
# time. The covers listed for a ratio are those its timing cannot reach.
MODEL_READY          := READY_POWER_UP=2100 READY_AT_REST=1400 READY_IN_CLEAR=2010
MODEL_RATIO_0_COVERS := stopped write side asks for a clear|request raised after an acknowledge that outlasted the host reset|request seen again over data written since the clear
MODEL_RATIO_4_COVERS := $(MODEL_RATIO_0_COVERS)|host reset again before the core sees the request|request seen to fall before the cleared write pointer has crossed
MODEL_RATIO_3_COVERS :=
MODEL_RATIO_0_DEPTH  := 5
MODEL_RATIO_4_DEPTH  := 4
MODEL_RATIO_3_DEPTH  := 4

.PHONY: model-power-up-timing-0 model-power-up-timing-3 model-power-up-timing-4
model-power-up-timing: model-power-up-timing-4 model-power-up-timing-0 model-power-up-timing-3

model-power-up-timing-0 model-power-up-timing-3 model-power-up-timing-4: model-power-up-timing-%:
	$(call expect_pass,$(MODEL_OUT)/wds_clear_ratio_$*,$(MODEL_SRC)/wds_clear_eco.m,ONLY_RATIO=$* DEPTH=$(MODEL_RATIO_$*_DEPTH) FIRST_POP=15 $(MODEL_READY),$(MODEL_RATIO_$*_COVERS))

# Power-up with a request pulse in the core's request synchronizer: release
# 1.1 loses bursts from the start of the design review's row E8 at a ratio
# of 3 with every crossing at 2 edges, and the write pointer clear under
# them leaves entries outside the pointers. Release 1.2 passes every pulse
# start at that ratio with crossings of 2 to 4 edges, 4 entries and the
# ratio kept for the whole run. Its restart is held only to 40 cycles here.
MODEL_PULSE_SRC    := $(MODEL_SRC)/wds_clear_eco.m
MODEL_PULSE_ERROR  := invariant "FIFO entries lie between the pointers" failed
MODEL_PULSE_COVERS := stopped write side asks for a clear|request raised after an acknowledge that outlasted the host reset
MODEL_PULSE_1.2    := RUN_SYNC=false PULSE_ONLY=true READY_POWER_UP=4000 READY_AT_REST=4000 READY_IN_CLEAR=4000

.PHONY: model-power-pulse-1.1 model-power-pulse-1.2
model-power-pulse: model-power-pulse-1.1 model-power-pulse-1.2

model-power-pulse-1.1:
	$(call expect_violation,$(MODEL_OUT)/wds_clear_pulse_1.1,$(MODEL_PULSE_SRC),ACK_WAITS_CORE_RESET=false RUN_SYNC=false KEEP_RATIO=false PULSE_ONLY=true POWER_UP_LATE=0 READY_POWER_UP=4000 START_ROW=8 ONLY_RATIO=3,$(MODEL_PULSE_ERROR))

model-power-pulse-1.2:
	$(call expect_pass,$(MODEL_OUT)/wds_clear_pulse_1.2,$(MODEL_PULSE_SRC),$(MODEL_PULSE_1.2) ONLY_RATIO=3 DEPTH=4,$(MODEL_PULSE_COVERS))

# Release 1.2 from every pulse start at all seven ratios of the power-up,
# with 5 entries and the clocks free after the first clear. This run is
# outside make model, because it takes about 16 minutes.
MODEL_PULSE_FREE_COVERS := $(MODEL_PULSE_COVERS)|restart timed from a host reset at rest|restart timed from a host reset in the last clear

.PHONY: model-power-pulse-1.2-free
model-power-pulse-1.2-free:
	$(call expect_pass,$(MODEL_OUT)/wds_clear_pulse_1.2_free,$(MODEL_PULSE_SRC),$(MODEL_PULSE_1.2) KEEP_RATIO=false,$(MODEL_PULSE_FREE_COVERS))

# Row E9: release 1.2 from the row's start at a ratio of 1/3 with crossings
# of 2 to 4 edges and the top's core reset path must fail, and release 1.3
# must pass, which the run of release 1.3 at that ratio shows.
MODEL_E9_ERROR := invariant "head valid only over data written since the clear" failed

.PHONY: model-power-late model-power-late-1.2 model-power-late-1.3
model-power-late: model-power-late-1.2 model-power-late-1.3

model-power-late-1.2:
	$(call expect_violation,$(MODEL_OUT)/wds_clear_late_1.2,$(MODEL_SRC)/wds_clear_eco.m,RUN_SYNC=false ONLY_RATIO=4 DEPTH=4 READY_POWER_UP=4000 START_ROW=9,$(MODEL_E9_ERROR))

model-power-late-1.3: model-power-up-timing-4
