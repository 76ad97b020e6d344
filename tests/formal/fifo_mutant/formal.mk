# ==========================================================================
# formal.mk : host FIFO against its mutant, by the prover
# ==========================================================================

FORMAL_SRC    := tests/formal/fifo_mutant
FORMAL_DIR    := build/formal/fifo_mutant
FORMAL_MUTANT ?= wr_run_reset
SBY           ?= sby

.PHONY: formal-mutant formal-mutant-trace

# The mutated copy is made again by every call, from the RTL as it stands.
# Both targets write it to the same place, so run them one at a time.
define make_mutant
	@mkdir -p $(FORMAL_DIR)
	sed -f $(FORMAL_SRC)/$(FORMAL_MUTANT).sed rtl/wds_host_fifo.sv \
	  > $(FORMAL_DIR)/wds_host_fifo_mutant.sv
	@changed=$$(diff rtl/wds_host_fifo.sv $(FORMAL_DIR)/wds_host_fifo_mutant.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 2 ]; then \
	  echo "[formal] $(FORMAL_MUTANT).sed changed $$changed lines, 2 expected"; exit 1; \
	fi
endef

# $(call run_sby,TASK) runs one task of the .sby file and leaves its own
# exit status, 0 only for PASS.
define run_sby
	@echo "[formal] $(FORMAL_MUTANT) $(1)"
	@cd $(FORMAL_SRC) && $(SBY) -f -d $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)/$(1) \
	  fifo_mutant.sby $(1) > $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)_$(1).log 2>&1 || \
	  { tail -n 8 $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)_$(1).log; exit 1; }
	@grep -E 'DONE' $(FORMAL_DIR)/$(FORMAL_MUTANT)_$(1).log
endef

# ------------------------------------------------------------------------
# Proof under the specified resets and clocks
# ------------------------------------------------------------------------
# The control proof covers the ready, the head-valid flag and the
# invariants, and the data proof takes those invariants as given. The
# covers then show that the assumptions leave the cases of interest open.
formal-mutant:
	$(make_mutant)
	$(call run_sby,spec_control)
	$(call run_sby,spec_data)
	$(call run_sby,spec_cover)

# ------------------------------------------------------------------------
# Difference without them
# ------------------------------------------------------------------------
# With any host reset length and clock ratio the ports differ, so this
# target passes only when the prover finds that difference (status FAIL)
# and leaves its trace.
formal-mutant-trace:
	$(make_mutant)
	@echo "[formal] $(FORMAL_MUTANT) free_bmc"
	@status=0; cd $(FORMAL_SRC) && $(SBY) -f -d $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)/free_bmc \
	  fifo_mutant.sby free_bmc > $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)_free_bmc.log 2>&1 || status=$$?; \
	grep -E 'failed assertion|DONE' $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)_free_bmc.log || true; \
	if [ $$status -ne 2 ] || [ ! -f $(CURDIR)/$(FORMAL_DIR)/$(FORMAL_MUTANT)/free_bmc/engine_0/trace.vcd ]; then \
	  echo "[formal] no difference found (status $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------
# Invariant behind the equivalent mutant 33, releases 1.1 and 1.2
# ------------------------------------------------------------------------
# Both releases must prove the invariant by k-induction, and the same
# invariant without wr_run must fail (status FAIL with a trace), which shows
# that the check can fail at all.
REQUEST_DIR := build/formal/request_ack

.PHONY: formal-request

formal-request: $(BUILD)/eco/sums/src.sum $(BUILD)/eco2/sums/src.sum
	@mkdir -p $(REQUEST_DIR)
	@for task in release_11 release_12 without_run; do \
	  log=$(CURDIR)/$(REQUEST_DIR)/$$task.log; status=0; \
	  echo "[formal] request_ack $$task"; \
	  ( cd $(FORMAL_SRC) && $(SBY) -f -d $(CURDIR)/$(REQUEST_DIR)/$$task request_ack.sby $$task ) \
	    > $$log 2>&1 || status=$$?; \
	  grep -E 'DONE' $$log || true; \
	  if [ $$task = without_run ]; then \
	    if [ $$status -ne 2 ] || [ ! -f $(REQUEST_DIR)/$$task/engine_0/trace.vcd ]; then \
	      echo "[formal] request_ack $$task found no failure (status $$status)"; exit 1; \
	    fi; \
	  elif [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $$log; then \
	    tail -n 8 $$log; echo "[formal] request_ack $$task not proved (status $$status)"; exit 1; \
	  fi; \
	done
