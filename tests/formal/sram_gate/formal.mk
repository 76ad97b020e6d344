# ==========================================================================
# formal.mk : release 2.3 SRAM clock gates, by the prover
# ==========================================================================

# Release 2.4 keeps the gates, so RELEASE=2.4 runs the same tasks on its
# own sources. Any other release takes release 2.3's.
SRAM_GATE_RELEASE := $(if $(filter 2.4,$(RELEASE)),2.4,2.3)
SRAM_GATE_BUILD   := $(BUILD)/$(if $(filter 2.4,$(RELEASE)),g24,g23)

SRAM_GATE_SRC   := tests/formal/sram_gate
SRAM_GATE_DIR   := $(SRAM_GATE_BUILD)/formal/sram_gate
SRAM_GATE_RTL   := $(SRAM_GATE_BUILD)/src/rtl
SRAM_GATE_LIMIT ?= 900
SBY             ?= sby

# The task file names release 2.3's sources. For release 2.4 a copy in the
# run folder takes every file by its full path, with the build folder of
# release 2.4.
ifeq ($(SRAM_GATE_RELEASE),2.4)
SRAM_GATE_SBY := $(CURDIR)/$(SRAM_GATE_DIR)/sram_gate.sby
else
SRAM_GATE_SBY := sram_gate.sby
endif

.PHONY: g23-gate-proof g23-gate-proof-fails g23-gate-rtl

# The sources of release 2.3 or 2.4 are built by a make of their own,
# because the grade's rules name the release that RELEASE selects.
g23-gate-rtl:
	@$(MAKE) --no-print-directory g10-rtl RELEASE=$(SRAM_GATE_RELEASE)
	@grep -q 'wds_icg_sram u_sram_cg3' $(SRAM_GATE_RTL)/wds_sid_buf.sv || \
	  { echo "[formal] $(SRAM_GATE_RTL)/wds_sid_buf.sv holds no SRAM clock gates"; exit 1; }
ifeq ($(SRAM_GATE_RELEASE),2.4)
	@mkdir -p $(SRAM_GATE_DIR)
	sed -e '/^\[files\]/,$$ s|\.\./\.\./\.\./build/g23/|$(CURDIR)/$(SRAM_GATE_BUILD)/|' \
	    -e '/^\[files\]/,$$ s|^kit_cells\.sv$$|$(CURDIR)/$(SRAM_GATE_SRC)/&|' \
	    -e '/^\[files\]/,$$ s|^wds_sid_buf_gate_check\.sv$$|$(CURDIR)/$(SRAM_GATE_SRC)/&|' \
	  $(SRAM_GATE_SRC)/sram_gate.sby > $(SRAM_GATE_SBY)
	@if grep -q 'g23' $(SRAM_GATE_SBY) || \
	   [ "$$(sed -n '/^\[files\]/,$$p' $(SRAM_GATE_SBY) | grep -c '$(CURDIR)/')" != 9 ]; then \
	  echo "[formal] $(SRAM_GATE_SBY) does not take release 2.4's files"; exit 1; \
	fi
endif

# $(call sram_gate_run,TASK,EXPECTED_STATUS)
define sram_gate_run
	@mkdir -p $(SRAM_GATE_DIR)
	@echo "[formal] sram_gate $(1)"
	@status=0; start=$$(date +%s); cd $(SRAM_GATE_SRC) && \
	timeout $(SRAM_GATE_LIMIT) $(SBY) -f -d $(CURDIR)/$(SRAM_GATE_DIR)/$(1) $(SRAM_GATE_SBY) $(1) \
	  > $(CURDIR)/$(SRAM_GATE_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "  $$(grep -E 'DONE' $(CURDIR)/$(SRAM_GATE_DIR)/$(1).log | tail -n 1 | sed 's/.*DONE/DONE/') in $$(( $$(date +%s) - start )) s"; \
	grep -E 'summary: +(successful|reached|failed)' $(CURDIR)/$(SRAM_GATE_DIR)/$(1).log | sed 's/.*summary: */  /' || true; \
	if [ $$status -eq 124 ]; then echo "[formal] sram_gate $(1): time-out after $(SRAM_GATE_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne $(2) ]; then \
	  tail -n 8 $(CURDIR)/$(SRAM_GATE_DIR)/$(1).log; \
	  echo "[formal] sram_gate $(1): status $$status, $(2) expected"; exit 1; \
	fi
endef

# $(call sram_gate_copy,SED_SCRIPT,TASK) writes the buffer with one line changed.
define sram_gate_copy
	@mkdir -p $(SRAM_GATE_DIR)
	sed -f $(SRAM_GATE_SRC)/$(1).sed $(SRAM_GATE_RTL)/wds_sid_buf.sv > $(SRAM_GATE_DIR)/wds_sid_buf_$(1).sv
	@changed=$$(diff $(SRAM_GATE_RTL)/wds_sid_buf.sv $(SRAM_GATE_DIR)/wds_sid_buf_$(1).sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "[formal] $(1).sed changed $$changed lines, 1 expected"; exit 1; fi
endef

# $(call sram_gate_fails,TASK,GATE) passes only for a counterexample from
# the base case, with its trace, on a clock check of the named gate.
define sram_gate_fails
	$(call sram_gate_copy,$(1))
	$(call sram_gate_run,$(1),2)
	@grep -q 'DONE (FAIL' $(SRAM_GATE_DIR)/$(1).log && \
	 test -f $(SRAM_GATE_DIR)/$(1)/engine_0/trace.vcd && \
	 grep -qE 'failed assertion .*gate\[$(2)\]\.(rise_at_enabled_edge|high_in_high|whole_pulse)' $(SRAM_GATE_DIR)/$(1).log || \
	  { echo "[formal] sram_gate $(1): no trace on a clock check of gate $(2)"; exit 1; }
endef

# ------------------------------------------------------------------------
# Gated clocks of the four SRAMs
# ------------------------------------------------------------------------
# The covers show that the assumptions leave pulses and closed edges of
# every gate open. The proof is by induction over two steps, which holds
# for every depth.
g23-gate-proof: g23-gate-rtl
	$(call sram_gate_run,cover,0)
	@n=$$(grep -c 'Reached cover statement' $(SRAM_GATE_DIR)/cover.log || true); \
	if [ "$$n" -ne 8 ]; then echo "[formal] sram_gate cover: $$n of 8 covers reached"; exit 1; fi
	$(call sram_gate_run,prove,0)
	@grep -q 'successful proof by k-induction' $(SRAM_GATE_DIR)/prove.log || \
	  { echo "[formal] sram_gate prove: no proof by induction"; exit 1; }

# The same proof on a gate enabled by the wrong chip enable, on a gate held
# open and on a gate clocked by the inverted clock must fail. The last two
# survive the sign-off bench, since neither changes a port.
g23-gate-proof-fails: g23-gate-rtl
	$(call sram_gate_fails,gate2_ce1,2)
	$(call sram_gate_fails,gate0_held,0)
	$(call sram_gate_fails,gate1_inverted,1)
