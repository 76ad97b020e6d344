# ==========================================================================
# formal.mk : partition loaded flag under the top's slot_ok, by the prover
# ==========================================================================

SCHED_LOADED_SRC := tests/formal/sched_loaded
SCHED_LOADED_DIR := build/formal/sched_loaded
SCHED_LOADED_RTL := $(BUILD)/eco3/src/rtl
SBY              ?= sby

.PHONY: formal-sched-loaded formal-sched-loaded-fails

# $(call sched_loaded_run,TASK,EXPECTED_STATUS)
define sched_loaded_run
	@mkdir -p $(SCHED_LOADED_DIR)
	@echo "[formal] sched_loaded $(1)"
	@status=0; cd $(SCHED_LOADED_SRC) && $(SBY) -f -d $(CURDIR)/$(SCHED_LOADED_DIR)/$(1) \
	  sched_loaded.sby $(1) > $(CURDIR)/$(SCHED_LOADED_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E 'DONE' $(CURDIR)/$(SCHED_LOADED_DIR)/$(1).log || true; \
	if [ $$status -ne $(2) ]; then \
	  tail -n 8 $(CURDIR)/$(SCHED_LOADED_DIR)/$(1).log; \
	  echo "[formal] sched_loaded $(1): status $$status, $(2) expected"; exit 1; \
	fi
endef

# ------------------------------------------------------------------------
# Invariant behind the equivalent sign-off mutant 26 of the partition
# ------------------------------------------------------------------------
# Release 1.4 keeps the RTL of release 1.3. The proof must pass, and both
# covers must be reached.
formal-sched-loaded: $(BUILD)/eco3/sums/src.sum
	$(call sched_loaded_run,prove,0)
	$(call sched_loaded_run,cover,0)

# The same proof on a slot timer that ignores the core's loaded flag must
# fail (status FAIL) and leave its trace, which shows that it can fail.
formal-sched-loaded-fails: $(BUILD)/eco3/sums/src.sum
	@mkdir -p $(SCHED_LOADED_DIR)
	sed -f $(SCHED_LOADED_SRC)/timer_loaded.sed $(SCHED_LOADED_RTL)/wds_slot_timer.sv \
	  > $(SCHED_LOADED_DIR)/wds_slot_timer_bad.sv
	@changed=$$(diff $(SCHED_LOADED_RTL)/wds_slot_timer.sv $(SCHED_LOADED_DIR)/wds_slot_timer_bad.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "[formal] timer_loaded.sed changed $$changed lines, 1 expected"; exit 1; fi
	$(call sched_loaded_run,bad_timer,2)
	@if [ ! -f $(SCHED_LOADED_DIR)/bad_timer/engine_0/trace.vcd ]; then \
	  echo "[formal] sched_loaded bad_timer left no trace"; exit 1; \
	fi
