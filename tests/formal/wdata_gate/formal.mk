# ==========================================================================
# formal.mk : release 2.4 SRAM write-data gates, by the prover
# ==========================================================================

WDATA_GATE_SRC   := tests/formal/wdata_gate
WDATA_GATE_DIR   := $(BUILD)/g24/formal/wdata_gate
WDATA_GATE_RTL   := $(BUILD)/g24/src/rtl
WDATA_GATE_LIMIT ?= 900
SBY              ?= sby

.PHONY: g10-wdata-gate-proof g10-wdata-gate-proof-fails g10-wdata-gate-rtl

# Only release 2.4 gates the write data, so any other release fails here.
g10-wdata-gate-rtl:
	@[ "$(RELEASE)" = 2.4 ] || \
	  { echo "[formal] wdata_gate checks release 2.4, not RELEASE=$(RELEASE)"; exit 1; }
	@$(MAKE) --no-print-directory g10-rtl RELEASE=2.4
	@grep -q 'wdata\[s\] = mw_data & {DATA_BITS{write\[s\]}};' $(WDATA_GATE_RTL)/wds_sid_buf.sv || \
	  { echo "[formal] $(WDATA_GATE_RTL)/wds_sid_buf.sv holds no write-data gates"; exit 1; }

# $(call wdata_gate_run,TASK,EXPECTED_STATUS)
define wdata_gate_run
	@mkdir -p $(WDATA_GATE_DIR)
	@echo "[formal] wdata_gate $(1)"
	@status=0; start=$$(date +%s); cd $(WDATA_GATE_SRC) && \
	timeout $(WDATA_GATE_LIMIT) $(SBY) -f -d $(CURDIR)/$(WDATA_GATE_DIR)/$(1) wdata_gate.sby $(1) \
	  > $(CURDIR)/$(WDATA_GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "  $$(grep -E 'DONE' $(CURDIR)/$(WDATA_GATE_DIR)/$(1).log | tail -n 1 | sed 's/.*DONE/DONE/') in $$(( $$(date +%s) - start )) s"; \
	grep -E 'summary: +(successful|reached|failed)' $(CURDIR)/$(WDATA_GATE_DIR)/$(1).log | sed 's/.*summary: */  /' || true; \
	if [ $$status -eq 124 ]; then echo "[formal] wdata_gate $(1): time-out after $(WDATA_GATE_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne $(2) ]; then \
	  tail -n 8 $(CURDIR)/$(WDATA_GATE_DIR)/$(1).log; \
	  echo "[formal] wdata_gate $(1): status $$status, $(2) expected"; exit 1; \
	fi
endef

# $(call wdata_gate_copy,TASK) writes the buffer with one line changed.
define wdata_gate_copy
	@mkdir -p $(WDATA_GATE_DIR)
	sed -f $(WDATA_GATE_SRC)/$(1).sed $(WDATA_GATE_RTL)/wds_sid_buf.sv > $(WDATA_GATE_DIR)/wds_sid_buf_$(1).sv
	@changed=$$(diff $(WDATA_GATE_RTL)/wds_sid_buf.sv $(WDATA_GATE_DIR)/wds_sid_buf_$(1).sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "[formal] $(1).sed changed $$changed lines, 1 expected"; exit 1; fi
endef

# $(call wdata_gate_fails,TASK,SRAM) passes only for a counterexample from
# the base case, with its trace, on a data check of the named SRAM. An
# error or an undecided run has another status and fails.
define wdata_gate_fails
	$(call wdata_gate_copy,$(1))
	$(call wdata_gate_run,$(1),2)
	@grep -q 'DONE (FAIL' $(WDATA_GATE_DIR)/$(1).log && \
	 test -f $(WDATA_GATE_DIR)/$(1)/engine_0/trace.vcd && \
	 grep -qE 'failed assertion .*sram\[$(2)\]\.(data_at_write|zero_without_write)' $(WDATA_GATE_DIR)/$(1).log || \
	  { echo "[formal] wdata_gate $(1): no trace on a data check of SRAM $(2)"; exit 1; }
endef

# ------------------------------------------------------------------------
# Write data of the four SRAMs
# ------------------------------------------------------------------------
# The covers show that the assumptions leave a write, an idle edge and a
# lone read of every SRAM open, each with data on mw_data. The proof is by
# induction over two steps, which holds for every depth.
g10-wdata-gate-proof: g10-wdata-gate-rtl
	$(call wdata_gate_run,cover,0)
	@n=$$(grep -c 'Reached cover statement' $(WDATA_GATE_DIR)/cover.log || true); \
	if [ "$$n" -ne 12 ]; then echo "[formal] wdata_gate cover: $$n of 12 covers reached"; exit 1; fi
	$(call wdata_gate_run,prove,0)
	@grep -q 'successful proof by k-induction' $(WDATA_GATE_DIR)/prove.log || \
	  { echo "[formal] wdata_gate prove: no proof by induction"; exit 1; }

# The same proof on an SRAM with its data ungated, on one gated by its chip
# enable and on one gated by another SRAM's write enable must fail. The
# second writes the same data as release 2.4 and changes power alone.
g10-wdata-gate-proof-fails: g10-wdata-gate-rtl
	$(call wdata_gate_fails,sram0_ungated,0)
	$(call wdata_gate_fails,sram1_chip_enable,1)
	$(call wdata_gate_fails,sram2_other_write,2)
