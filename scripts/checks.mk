# ==========================================================================
# checks.mk : floorplan and scan target checks
# ==========================================================================

FLOORPLAN_CHECK := openroad -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_CASES := tests/cases/check_floorplan
FLOORPLAN_LOGS  := build/check_floorplan

.PHONY: check-floorplan-pc check-floorplan-top check-floorplan-fails

# partition as CI leaves it: globally placed, chains stitched
check-floorplan-pc:
	env LEVEL=wds_pc DEF=build/wds_pc/8_global_place_scan.def $(FLOORPLAN_CHECK)

# top after legal placement, where its keep-outs can be judged
check-floorplan-top:
	env LEVEL=wds_top DEF=build/wds_top/9_detail_place.def $(FLOORPLAN_CHECK)

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# Each case must end with its exit status and print the miss that it holds.
# $(call expect_failure,NAME,ENVIRONMENT,STATUS,LINE)
define expect_failure
	@mkdir -p $(FLOORPLAN_LOGS)
	@status=0; env $(2) $(FLOORPLAN_CHECK) > $(FLOORPLAN_LOGS)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ] || ! grep -q -E '$(4)' $(FLOORPLAN_LOGS)/$(1).log; then \
	  tail -n 20 $(FLOORPLAN_LOGS)/$(1).log; \
	  echo "check_floorplan missed the fault of case $(1) (exit $$status)"; exit 1; \
	fi; \
	echo "case $(1): exit $$status, $$(grep -m 1 -E '$(4)' $(FLOORPLAN_LOGS)/$(1).log)"
endef

MISPLACED := DEF=$(FLOORPLAN_CASES)/wds_pc_misplaced.def START_DEF=$(FLOORPLAN_CASES)/wds_pc_misplaced.def

check-floorplan-fails:
	$(call expect_failure,pin_side,LEVEL=wds_pc $(MISPLACED),1,^FAIL pins/sides: .*hw_vld on the north edge)
	$(call expect_failure,chain_end,LEVEL=wds_pc $(MISPLACED),1,^FAIL chain/0: .*ends on the synchronizer stage)
	$(call expect_failure,layers,LEVEL=wds_pc $(MISPLACED) SETTINGS=$(FLOORPLAN_CASES)/wds_pc_settings_wrong.tcl,1,^FAIL layers/signal: signal layers M2-M7)
	$(call expect_failure,chain_length,LEVEL=wds_pc $(MISPLACED) SETTINGS=$(FLOORPLAN_CASES)/wds_pc_settings_wrong.tcl,1,^FAIL settings/chain_length)
	$(call expect_failure,missing_def,LEVEL=wds_pc DEF=$(FLOORPLAN_CASES)/absent.def,2,could not be read)

# --------------------------------------------------------------------------
# X check after power-up reset
# --------------------------------------------------------------------------
# $(SIM) TOP FILE... must compile and run TOP in four states, with the cell
# models' timing blocks off, and end non-zero on $fatal. tools/tools.mk
# gives it.
SIM ?= $(error SIM is not set, tools/tools.mk must give the simulator command)

XCHECK_DIR  := build/xcheck
XCHECK_CASE ?=
XCHECK_RTL  ?= rtl

.PHONY: xcheck scanshift

xcheck:
	XCHECK_RTL=$(XCHECK_RTL) bash scripts/xcheck/run_xcheck.sh "$(SIM)" $(XCHECK_DIR)$(if $(XCHECK_CASE),/case) $(XCHECK_CASE)

# --------------------------------------------------------------------------
# Scan shift through the stitched netlists
# --------------------------------------------------------------------------
SCANSHIFT_DIR  := build/scanshift
SCANSHIFT_CASE ?=
# LEVEL=FILE pairs, to take a netlist other than the newest stitched one
SCANSHIFT_NETLISTS ?=
# LEVEL=FLOP pairs of plain flops that an ECO added on no chain
SCANSHIFT_UNCHAINED ?=

SCANSHIFT_ARGS = $(if $(SCANSHIFT_CASE),--case $(SCANSHIFT_CASE)) \
                 $(foreach pair,$(SCANSHIFT_NETLISTS),--netlist $(pair)) \
                 $(foreach pair,$(SCANSHIFT_UNCHAINED),--unchained '$(pair)')

scanshift:
	python3 scripts/scanshift/scanshift.py --sim "$(SIM)" --build build \
	  --out $(SCANSHIFT_DIR)$(if $(SCANSHIFT_CASE),/case) $(SCANSHIFT_ARGS)
