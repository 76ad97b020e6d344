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

# ------------------------------------------------------------------------
# Release 1.3 run flag with its reset term at 1
# ------------------------------------------------------------------------
# The sign-off's top-level survivor of release 1.3. Both copies start from
# zeros. The control and data proofs must hold under the specified resets
# and ratios and without them, and every cover must be reached. Two copies
# that do differ at the ports must fail the bounded check of the same
# miter, which shows that it can fail.
FORMAL3_SRC := tests/formal/fifo_mutant_eco3
FORMAL3_DIR := build/formal/fifo_mutant_eco3
FORMAL3_RTL := $(BUILD)/eco3/src/rtl/wds_host_fifo.sv

.PHONY: formal-mutant-eco3 formal-mutant-eco3-fails

# $(call formal3_run,MUTANT,TASK,EXPECTED_STATUS)
define formal3_run
	@mkdir -p $(FORMAL3_DIR)
	sed -f $(FORMAL3_SRC)/$(1).sed $(FORMAL3_RTL) > $(FORMAL3_DIR)/wds_host_fifo_mutant.sv
	@changed=$$(diff $(FORMAL3_RTL) $(FORMAL3_DIR)/wds_host_fifo_mutant.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 2 ]; then echo "[formal] $(1).sed changed $$changed lines, 2 expected"; exit 1; fi
	@echo "[formal] $(1) $(2)"
	@status=0; cd $(FORMAL3_SRC) && $(SBY) -f -d $(CURDIR)/$(FORMAL3_DIR)/$(1)/$(2) \
	  fifo_mutant_eco3.sby $(2) > $(CURDIR)/$(FORMAL3_DIR)/$(1)_$(2).log 2>&1 || status=$$?; \
	grep -E 'DONE' $(CURDIR)/$(FORMAL3_DIR)/$(1)_$(2).log || true; \
	if [ $$status -ne $(3) ]; then \
	  tail -n 8 $(CURDIR)/$(FORMAL3_DIR)/$(1)_$(2).log; \
	  echo "[formal] $(1) $(2): status $$status, $(3) expected"; exit 1; \
	fi
endef

formal-mutant-eco3: $(BUILD)/eco3/sums/src.sum
	$(call formal3_run,wr_run_reset,spec_control,0)
	$(call formal3_run,wr_run_reset,spec_data,0)
	$(call formal3_run,wr_run_reset,free_control,0)
	$(call formal3_run,wr_run_reset,free_data,0)
	$(call formal3_run,wr_run_reset,spec_cover,0)
	$(call formal3_run,wr_run_reset,case_a_cover,0)
	$(call formal3_run,wr_run_reset,free_cover,0)

formal-mutant-eco3-fails: $(BUILD)/eco3/sums/src.sum
	$(call formal3_run,hw_rdy_reset,spec_bmc,2)
	$(call formal3_run,run_ack,spec_bmc,2)
