# ==========================================================================
# timing.mk : flat timing, skew schedule and layout budgets
# ==========================================================================

TIMING_DIR := build/timing

# Each session is single-threaded: run with make -j4 for four at a time.
STA       ?= sta -no_splash -exit -threads 1
ODB_SHELL ?= openroad -no_splash -exit -threads 1

.PHONY: timing-checks flat-timing skew-schedule budgets timing-fails \
        flat-timing-fails skew-schedule-fails budgets-fails FORCE

timing-checks: flat-timing skew-schedule budgets

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
# The flow's final netlists and parasitics by default. The flow writes one
# SPEF for both corners, since ASAP7 has one set of extraction rules.
# TIMING_FROM=signoff takes the sign-off run's own export instead.
TIMING_FROM ?= flow

ifeq ($(TIMING_FROM),signoff)
TOP_NETLIST ?= build/signoff/wds_top/layout/final.v
PC_NETLIST  ?= build/signoff/wds_pc/layout/final.v
top_spef     = build/signoff/wds_top/parasitics/$(1).spef
pc_spef      = build/signoff/wds_pc/parasitics/$(1).spef
else
TOP_NETLIST ?= build/wds_top/final.v
PC_NETLIST  ?= build/wds_pc/final.v
top_spef     = build/wds_top/final.spef
pc_spef      = build/wds_pc/final.spef
endif

# constraints of each mode, the top's and the partition's
TOP_SDC_func  := constraints/wds_top.sdc
TOP_SDC_shift := constraints/wds_top_shift.sdc
PC_SDC_func   := constraints/wds_pc.sdc
PC_SDC_shift  := constraints/wds_pc_shift.sdc

# $(call flat_inputs,CORNER)
flat_inputs = FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PC_NETLIST=$(PC_NETLIST) \
  FLAT_TOP_SPEF=$(call top_spef,$(1)) FLAT_PC_SPEF=$(call pc_spef,$(1))

# --------------------------------------------------------------------------
# Flat timing
# --------------------------------------------------------------------------
# A session ends with 1 on a timing miss and 2 on an input it can't read.
# A miss still leaves its reports, and the summary gives the verdict.
FLAT_DIR      := $(TIMING_DIR)/flat
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF
FLAT_RESULTS  := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt)

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT_DIR)/%/result.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "[flat timing] $*"
	@status=0; env $(call flat_inputs,$(call flat_corner,$*)) FLAT_MODE=$(call flat_mode,$*) \
	  FLAT_SDC=$(TOP_SDC_$(call flat_mode,$*)) FLAT_PC_SDC=$(PC_SDC_$(call flat_mode,$*)) \
	  FLAT_OUT=$(@D) $(STA) scripts/flat_timing/flat_timing.tcl > $(@D)/log.txt 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) ' $(@D)/log.txt || true; \
	if [ $$status -gt 1 ] || [ ! -s $@ ]; then \
	  tail -n 20 $(@D)/log.txt; echo "[flat timing] $* could not run (exit $$status)"; exit 1; \
	fi

flat-timing: $(FLAT_RESULTS)
	python3 scripts/flat_timing/summary.py $(FLAT_RESULTS) --out $(FLAT_DIR)/summary.txt

# --------------------------------------------------------------------------
# Skew schedule
# --------------------------------------------------------------------------
# The document is generated from the measurement of both corners.
SCHEDULE_DIR     := $(TIMING_DIR)/skew_schedule
SCHEDULE_TARGETS ?= scripts/skew_schedule/targets.toml
SCHEDULE_DOC     ?= doc/skew_schedule.rst

$(SCHEDULE_DIR)/%.tsv: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@echo "[skew schedule] measuring at $*"
	@env $(call flat_inputs,$*) SCHEDULE_SDC=$(TOP_SDC_func) SCHEDULE_PC_SDC=$(PC_SDC_func) \
	  SCHEDULE_OUT=$@ $(STA) scripts/skew_schedule/measure.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -n 20 $(@D)/$*.log; echo "[skew schedule] measurement at $* could not run"; exit 1; }

skew-schedule: $(SCHEDULE_DIR)/SS.tsv $(SCHEDULE_DIR)/FF.tsv
	python3 scripts/skew_schedule/write_schedule.py --targets $(SCHEDULE_TARGETS) \
	  --measured $(SCHEDULE_DIR) --out $(SCHEDULE_DOC)

# --------------------------------------------------------------------------
# Budgets
# --------------------------------------------------------------------------
BUDGET_DIR    := $(TIMING_DIR)/budgets
BUDGET_INPUTS := BUDGET_PC_DEF=build/wds_pc/final.def BUDGET_TOP_DEF=build/wds_top/final.def \
                 BUDGET_PC_START_DEF=build/wds_pc/2_floorplan.def \
                 BUDGET_PC_LEF=build/wds_pc/views/wds_pc.lef BUDGET_LIMITS=scripts/budgets/limits.tcl

budgets:
	@mkdir -p $(BUDGET_DIR)
	@status=0; env $(BUDGET_INPUTS) $(ODB_SHELL) scripts/budgets/budgets.tcl \
	  > $(BUDGET_DIR)/log.txt 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|note) |^budgets' $(BUDGET_DIR)/log.txt | tee $(BUDGET_DIR)/report.txt; \
	exit $$status

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# Each case must end with its exit status and print the miss that it holds.
# The cases on measured data need the routed levels, and the skew schedule
# cases its measurement, which make skew-schedule leaves.
CASE_DIR := $(TIMING_DIR)/cases

# $(call expect_miss,NAME,COMMAND,STATUS,LINE)
define expect_miss
	@mkdir -p $(CASE_DIR)
	@status=0; $(2) > $(CASE_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ] || ! grep -q -E '$(4)' $(CASE_DIR)/$(1).log; then \
	  tail -n 20 $(CASE_DIR)/$(1).log; \
	  echo "case $(1) was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case $(1): exit $$status, $$(grep -m 1 -E '$(4)' $(CASE_DIR)/$(1).log)"
endef

timing-fails: flat-timing-fails skew-schedule-fails budgets-fails

FLAT_RUN := scripts/flat_timing/flat_timing.tcl

$(CASE_DIR)/tight_clock.sdc: $(TOP_SDC_func) tests/cases/flat_timing/tight_core_clock.sed
	@mkdir -p $(@D)
	sed -f tests/cases/flat_timing/tight_core_clock.sed $(TOP_SDC_func) > $@
	@grep -q -- '-period 300 ' $@

flat-timing-fails: $(CASE_DIR)/tight_clock.sdc
	$(call expect_miss,flat_tight_clock,env $(call flat_inputs,SS) FLAT_MODE=func \
	  FLAT_SDC=$(CASE_DIR)/tight_clock.sdc FLAT_PC_SDC=$(PC_SDC_func) \
	  FLAT_OUT=$(CASE_DIR)/flat_tight_clock $(STA) $(FLAT_RUN),1,^FAIL func SS: setup -[0-9.]+ ps)
	$(call expect_miss,flat_missing_netlist,env $(call flat_inputs,SS) FLAT_MODE=func \
	  FLAT_PC_NETLIST=tests/cases/flat_timing/absent.v FLAT_SDC=$(TOP_SDC_func) \
	  FLAT_PC_SDC=$(PC_SDC_func) FLAT_OUT=$(CASE_DIR)/flat_missing_netlist $(STA) $(FLAT_RUN),2,^ERROR FLAT_PC_NETLIST: no file)
	$(call expect_miss,flat_missing_session,python3 scripts/flat_timing/summary.py \
	  $(FLAT_DIR)/func_SS/result.txt tests/cases/flat_timing/absent/result.txt \
	  --out $(CASE_DIR)/flat_missing_session.txt,2,^MISSING tests/cases)

SCHEDULE_WRITE := python3 scripts/skew_schedule/write_schedule.py

skew-schedule-fails:
	$(call expect_miss,skew_moved_offset,$(SCHEDULE_WRITE) --targets $(SCHEDULE_TARGETS) \
	  --measured tests/cases/skew_schedule/moved_offset --out $(CASE_DIR)/skew_moved_offset.rst,1,^MISS u_buf0.u_sram1.u_ram: offset 58.0 ps at SS)
	$(call expect_miss,skew_wrong_intent,$(SCHEDULE_WRITE) \
	  --targets tests/cases/skew_schedule/targets_wrong.toml --measured $(SCHEDULE_DIR) \
	  --out $(CASE_DIR)/skew_wrong_intent.rst,1,^MISS .*offset .* at SS. intent 20.0)
	$(call expect_miss,skew_missing_measurement,$(SCHEDULE_WRITE) --targets $(SCHEDULE_TARGETS) \
	  --measured tests/cases/skew_schedule/absent --out $(CASE_DIR)/skew_missing.rst,2,^ERROR no measurement)

BUDGET_RUN := $(ODB_SHELL) scripts/budgets/budgets.tcl

# the top with u_pc1 moved 5 um east, which widens the channel west of it
$(CASE_DIR)/wds_top_moved.def: build/wds_top/final.def tests/cases/budgets/move_partition.py
	@mkdir -p $(@D)
	python3 tests/cases/budgets/move_partition.py --instance u_pc1 --east 5.0 $< $@

# the partition with its hold buffers named as the ECO stage names its own
$(CASE_DIR)/wds_pc_eco_hold.def: build/wds_pc/final.def tests/cases/budgets/eco_hold_names.py
	@mkdir -p $(@D)
	python3 tests/cases/budgets/eco_hold_names.py --prefix eco4 $< $@

budgets-fails: $(CASE_DIR)/wds_top_moved.def $(CASE_DIR)/wds_pc_eco_hold.def
	$(call expect_miss,budgets_moved_partition,env $(BUDGET_INPUTS) \
	  BUDGET_TOP_DEF=$(CASE_DIR)/wds_top_moved.def $(BUDGET_RUN),1,^FAIL channels: widest 1[3-9])
	$(call expect_miss,budgets_wrong_limits,env $(BUDGET_INPUTS) \
	  BUDGET_LIMITS=tests/cases/budgets/limits_wrong.tcl $(BUDGET_RUN),1,^FAIL slvt/wds_pc)
	$(call expect_miss,budgets_eco_hold_names,env $(BUDGET_INPUTS) \
	  BUDGET_PC_DEF=$(CASE_DIR)/wds_pc_eco_hold.def BUDGET_LIMITS=tests/cases/budgets/limits_low_hold.tcl \
	  $(BUDGET_RUN),1,^FAIL hold_area/wds_pc: [1-9][0-9]* hold buffers)
	$(call expect_miss,budgets_missing_def,env $(BUDGET_INPUTS) \
	  BUDGET_PC_DEF=tests/cases/budgets/absent.def $(BUDGET_RUN),2,^ERROR BUDGET_PC_DEF: no file)
