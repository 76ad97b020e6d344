# ==========================================================================
# plan.mk : re-timing of the 9 Gb/s block at the 10 Gb/s periods
# ==========================================================================

.PHONY: timing-plan-10g timing-plan-10g-fails

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# Release 1.4's routed block, as its sign-off times it flat: the partition
# of the fourth ECO and the top of the base flow.
PLAN_DIR         := $(BUILD)/plan10g/classes
PLAN_PC_NETLIST  ?= $(BUILD)/eco4/$(PC)/final.v
PLAN_PC_SPEF     ?= $(BUILD)/eco4/$(PC)/final.spef
PLAN_TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v
PLAN_TOP_SPEF    ?= $(BUILD)/$(TOP)/final.spef

PLAN_TOP_SDC_func  := constraints/wds_top_10g.sdc
PLAN_TOP_SDC_shift := constraints/wds_top_10g_shift.sdc
PLAN_PC_SDC_func   := constraints/wds_pc_10g.sdc
PLAN_PC_SDC_shift  := constraints/wds_pc_10g_shift.sdc

PLAN_SESSIONS := func_SS func_FF shift_SS shift_FF
PLAN_TABLES   := $(foreach session,$(PLAN_SESSIONS),$(PLAN_DIR)/$(session).tsv)

plan_mode   = $(word 1,$(subst _, ,$(1)))
plan_corner = $(word 2,$(subst _, ,$(1)))

# $(call plan_inputs,SESSION)
plan_inputs = FLAT_CORNER=$(call plan_corner,$(1)) FLAT_MODE=$(call plan_mode,$(1)) \
  FLAT_TOP_NETLIST=$(PLAN_TOP_NETLIST) FLAT_PC_NETLIST=$(PLAN_PC_NETLIST) \
  FLAT_TOP_SPEF=$(PLAN_TOP_SPEF) FLAT_PC_SPEF=$(PLAN_PC_SPEF) \
  FLAT_SDC=$(PLAN_TOP_SDC_$(call plan_mode,$(1))) FLAT_PC_SDC=$(PLAN_PC_SDC_$(call plan_mode,$(1)))

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
# The data file is written last, so a session that stops early leaves
# none, whatever its exit status.
$(PLAN_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(PLAN_DIR)/$*.txt
	@echo "[timing plan] $*"
	@status=0; env $(call plan_inputs,$*) CLASSES_OUT=$(PLAN_DIR)/$*.txt \
	  $(STA) scripts/timing_plan/classes.tcl > $(PLAN_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $@ ]; then \
	  grep -v '^Warning' $(PLAN_DIR)/$*.log | tail -n 20; \
	  echo "[timing plan] $* could not run (exit $$status)"; exit 1; \
	fi

timing-plan-10g: $(PLAN_TABLES)
	python3 scripts/timing_plan/summary.py $(PLAN_TABLES) --out $(PLAN_DIR)/summary.txt

# --------------------------------------------------------------------------
# Bad input
# --------------------------------------------------------------------------
# A partition SPEF that does not exist must stop the session with status 2
# and the make rule with an error.
timing-plan-10g-fails:
	@rm -rf $(PLAN_DIR)/cases
	@status=0; $(MAKE) --no-print-directory $(PLAN_DIR)/cases/func_SS.tsv PLAN_DIR=$(PLAN_DIR)/cases \
	  PLAN_PC_SPEF=tests/cases/timing_plan/absent.spef > $(PLAN_DIR)/cases.log 2>&1 || status=$$?; \
	cat $(PLAN_DIR)/cases.log; \
	if [ $$status -eq 0 ] || ! grep -q '^ERROR FLAT_PC_SPEF: no file' $(PLAN_DIR)/cases.log; then \
	  echo "missing SPEF was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "missing SPEF: make exit $$status, $$(grep -m 1 '^ERROR' $(PLAN_DIR)/cases.log)"
