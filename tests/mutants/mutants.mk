# ==========================================================================
# mutants.mk : targeted mutants of the release 1.1 to 1.3 host FIFO
# ==========================================================================

# MUTANT_SET chooses the release: eco for 1.1 (make fifo-mutants), eco2 for
# 1.2 and eco3 for 1.3 (make fifo-mutants-eco2 and fifo-mutants-eco3, which
# set it).
MUTANT_SET        ?= eco
MUTANT_JOBS       ?= 6
MUTANT_LIMIT      ?= 120
MUTANT_LATE_MODEL ?= tb/wds_sync2_late.sv

# Release 1.2 takes late seeds 3 to 6, because its unmutated copy fails
# seeds 1, 2 and 7 with hw_rdy unknown for up to 3 cycles after power-up.
# Its first clear runs after the host reset there, while bits of the write
# pointer copy are still unknown (Lazulite-WDS top-level testbench, section
# 4.5).
ifeq ($(MUTANT_SET),eco2)
MUTANT_LATE_SEEDS  ?= 3 4 5 6
MUTANT_RELEASE     := 1.2
MUTANT_RTL_TARGET  := eco2-rtl
MUTANT_PATCHED_SRC  = $(ECO2_SRC)/rtl
MUTANT_UNIT_FILES   = $(UNIT_FIFO) $(UNIT_ECO2_DEFINE)
MUTANT_PC_FILES     = $(UNIT_PC) $(UNIT_ECO2_DEFINE)
MUTANT_POWERUP_ARGS =
MUTANT_DIR         := $(BUILD)/eco2/mutants
MUTANT_LIST        ?= $(sort $(wildcard tests/mutants/fifo_eco2/*.patch))
MUTANT_DESIGN      ?= $(firstword $(wildcard designs/wds_pc_eco2.json) designs/wds_pc_eco.json)
else ifeq ($(MUTANT_SET),eco3)
# Release 1.3 passes every late seed and takes all eight. Its power-up
# cases are the three of make unit-eco3, with the same plusargs, the last
# two with the late synchronizer model. The crossing bench of this folder is
# the only run that sees a synchronizer cut to one flop.
MUTANT_LATE_SEEDS  ?= 1 2 3 4 5 6 7 8
MUTANT_RELEASE     := 1.3
MUTANT_RTL_TARGET  := eco3-rtl
MUTANT_PATCHED_SRC  = $(ECO3_SRC)/rtl
MUTANT_UNIT_FILES   = $(UNIT_FIFO) $(UNIT_ECO3_DEFINE)
MUTANT_PC_FILES     = $(UNIT_PC) $(UNIT_ECO3_DEFINE)
MUTANT_CROSS_FILES  = $(filter-out tests/unit/%,$(UNIT_FIFO)) tests/mutants/wds_fifo_crossing_tb.sv
MUTANT_POWERUP_ARGS = $(filter-out +case=powerup,$(UNIT_ECO3_POWERUP))
MUTANT_LATE_POWERUP = $(filter-out +case=powerup,$(UNIT_ECO3_LATE))
MUTANT_RANDOM_POWERUP = $(filter-out +case=powerup,$(UNIT_ECO3_RANDOM))
MUTANT_DIR         := $(BUILD)/eco3/mutants/runs
MUTANT_LIST        ?= $(sort $(wildcard tests/mutants/fifo_eco3/*.patch))
MUTANT_DESIGN      ?= $(firstword $(wildcard designs/wds_pc_eco3.json designs/wds_pc_eco2.json))
MUTANT_NEEDS        = UNIT_ECO3_DEFINE UNIT_ECO3_POWERUP UNIT_ECO3_LATE UNIT_ECO3_RANDOM ECO3_SRC

# Mutants 12, 20, 33, 36 and 75 are proved equivalent by make
# fifo-mutants-eco3-proof.
MUTANT_EQUIVALENT  ?= 12_run_request_stuck1 20_run_compare_bit 33_request_ack_stuck1 \
                      36_request_compare_bit 75_cleared_set_seen_dropped
else
MUTANT_LATE_SEEDS  ?= 1 2 3 4
MUTANT_RELEASE     := 1.1
MUTANT_RTL_TARGET  := eco-rtl
MUTANT_PATCHED_SRC  = $(ECO_SRC)/rtl
MUTANT_UNIT_FILES   = $(UNIT_FIFO)
MUTANT_PC_FILES     =
MUTANT_POWERUP_ARGS = $(UNIT_ECO_START)
MUTANT_DIR         := $(BUILD)/eco/mutants
MUTANT_LIST        ?= $(sort $(wildcard tests/mutants/fifo_eco/*.patch))
MUTANT_DESIGN      ?= designs/wds_pc_eco.json
endif

# The draws of the sign-off's mutation check, also run on the release RTL
# for release 1.1. Release 1.2 runs them on its own copy alone, since
# make fifo-mutants already takes them on the release RTL.
ifneq ($(filter eco2 eco3,$(MUTANT_SET)),)
MUTANT_DRAWN =
else
MUTANT_DRAWN = $(foreach patch,$(MUTANT_LIST),$(if $(findstring _draw,$(notdir $(patch))),$(patch)))
endif

# Mutants that no run can tell from the patched FIFO (Lazulite-WDS top-level
# testbench, section 5.4). Each must survive, or the target fails.
MUTANT_EQUIVALENT ?= 33_request_ack_stuck1

# Lowest share of caught mutants among those not listed as equivalent,
# release 1.2's 46 of 47 for release 1.3. The summary gives the share over
# the whole list as well.
ifeq ($(MUTANT_SET),eco3)
MUTANT_BAR ?= 46/47
else
MUTANT_BAR ?= 0/1
endif

# the bench's runs in the design description, in its order
MUTANT_TESTS = $(shell python3 -c 'import json, sys; \
  print(" ".join(arg[6:] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
  if arg.startswith("+test=")))' $(MUTANT_DESIGN))

comma := ,

# the listed equivalent mutants that the list holds
MUTANT_EQUIVALENT_LISTED = $(filter $(MUTANT_EQUIVALENT),$(basename $(notdir $(MUTANT_LIST))))

MUTANT_ENV = MUTANT_DIR=$(MUTANT_DIR) MUTANT_PATCHED_RTL=$(MUTANT_PATCHED_SRC) MUTANT_RELEASE_RTL=rtl \
  MUTANT_TESTS="$(MUTANT_TESTS)" MUTANT_LATE_SEEDS="$(MUTANT_LATE_SEEDS)" \
  MUTANT_LATE_MODEL=$(MUTANT_LATE_MODEL) MUTANT_LIMIT=$(MUTANT_LIMIT) \
  UNIT_FILES="$(MUTANT_UNIT_FILES)" PC_FILES="$(strip $(MUTANT_PC_FILES))" \
  POWERUP_ARGS="$(MUTANT_POWERUP_ARGS)" CROSS_FILES="$(strip $(MUTANT_CROSS_FILES))" SIM="$(SIM)" \
  LATE_POWERUP_ARGS="$(strip $(MUTANT_LATE_POWERUP))" RANDOM_POWERUP_ARGS="$(strip $(MUTANT_RANDOM_POWERUP))"

.PHONY: fifo-mutants fifo-mutants-eco2 fifo-mutants-eco3

fifo-mutants-eco2:
	@$(MAKE) --no-print-directory fifo-mutants MUTANT_SET=eco2

fifo-mutants-eco3:
	@$(MAKE) --no-print-directory fifo-mutants MUTANT_SET=eco3

# The unmutated copies run first and must pass every run. The release RTL
# takes the sign-off draws only, and without the power-up case and the
# late-synchronizer run, which its unmutated copy fails.
fifo-mutants:
	@$(MAKE) --no-print-directory $(MUTANT_RTL_TARGET)
	@test -n "$(strip $(MUTANT_LIST))" || { echo "[mutants] no mutants given"; exit 1; }
	@test -n "$(strip $(MUTANT_TESTS))" || { echo "[mutants] no bench runs read from $(MUTANT_DESIGN)"; exit 1; }
	@test -f $(MUTANT_LATE_MODEL) || { echo "[mutants] $(MUTANT_LATE_MODEL) is missing"; exit 1; }
	@$(foreach variable,$(MUTANT_NEEDS),test -n "$(strip $($(variable)))" || \
	  { echo "[mutants] $(variable) is not set"; exit 1; };)
	@for file in $(filter %.sv,$(MUTANT_UNIT_FILES) $(MUTANT_CROSS_FILES)); do \
	  case $$file in rtl/*) ;; *) test -f $$file || { echo "[mutants] $$file is missing"; exit 1; } ;; esac; \
	done
	@echo "$(MUTANT_BAR)" | grep -q -E '^[0-9]+/[1-9][0-9]*$$' || { echo "[mutants] MUTANT_BAR must read N/M"; exit 1; }
	@test "$(MUTANT_JOBS)" -ge 1 -a "$(MUTANT_JOBS)" -le 6 || { echo "[mutants] MUTANT_JOBS must be 1 to 6"; exit 1; }
	@for patch in $(MUTANT_LIST); do \
	  test -f $$patch || { echo "[mutants] $$patch is missing"; exit 1; }; \
	done
	@names=$$(for patch in $(MUTANT_LIST); do basename $$patch .patch; done); \
	if [ "$$(echo "$$names" | sort | uniq -d)" != "" ]; then \
	  echo "[mutants] mutant names repeat: $$(echo "$$names" | sort | uniq -d)"; exit 1; \
	fi
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)

# unmutated copies
	@echo "[mutants] unmutated copies, $(words $(MUTANT_TESTS)) bench runs, wds_host_fifo_tb and its power-up case$(if $(strip $(MUTANT_LATE_POWERUP)),s), late seeds $(strip $(MUTANT_LATE_SEEDS))$(if $(strip $(MUTANT_PC_FILES)),$(comma) wds_pc_sched_tb)$(if $(strip $(MUTANT_CROSS_FILES)),$(comma) wds_fifo_crossing_tb twice)"
	@{ echo patched unmutated; if [ -n "$(strip $(MUTANT_DRAWN))" ]; then echo release unmutated; fi; } | \
	  env $(MUTANT_ENV) xargs -P 2 -L 1 tests/mutants/run_mutant.sh
	@for set in patched $(if $(strip $(MUTANT_DRAWN)),release); do \
	  verdict=$$(cut -d'|' -f1 $(MUTANT_DIR)/$$set/unmutated/result.txt); \
	  echo "[mutants] unmutated $$set copy $$verdict"; \
	  if [ "$$verdict" != passes ]; then \
	    grep -v ' pass ' $(MUTANT_DIR)/$$set/unmutated/runs.txt; exit 1; \
	  fi; \
	done

# mutants
	@echo "[mutants] $(words $(MUTANT_LIST)) mutants of the patched RTL, $(words $(MUTANT_DRAWN)) of the release RTL, $(MUTANT_JOBS) at a time"
	@{ for patch in $(MUTANT_LIST); do echo patched $$(basename $$patch .patch) $$patch; done; \
	   for patch in $(MUTANT_DRAWN); do echo release $$(basename $$patch .patch) $$patch; done; } | \
	  env $(MUTANT_ENV) xargs -P $(MUTANT_JOBS) -L 1 tests/mutants/run_mutant.sh || true

# summary and verdict
	@{ \
	  echo "Host FIFO mutants of release $(MUTANT_RELEASE)"; \
	  echo; \
	  echo "patched RTL: $(MUTANT_PATCHED_SRC), runs: $(strip $(MUTANT_TESTS)), wds_host_fifo_tb,"; \
	  echo "  wds_host_fifo_tb +case=powerup $(strip $(MUTANT_POWERUP_ARGS)),"; \
	  if [ -n "$(strip $(MUTANT_LATE_POWERUP))" ]; then \
	    echo "  the same with $(MUTANT_LATE_MODEL) +case=powerup $(strip $(MUTANT_LATE_POWERUP)),"; \
	    echo "  the same with $(MUTANT_LATE_MODEL) +case=powerup $(strip $(MUTANT_RANDOM_POWERUP)),"; \
	  fi; \
	  echo "  clear_race with $(MUTANT_LATE_MODEL) seeds $(strip $(MUTANT_LATE_SEEDS))$(if $(strip $(MUTANT_PC_FILES)),$(comma) wds_pc_sched_tb)$(if $(strip $(MUTANT_CROSS_FILES)),$(comma) wds_fifo_crossing_tb$(comma))"; \
	  $(if $(strip $(MUTANT_CROSS_FILES)),echo "  wds_fifo_crossing_tb +late +seed=1 with $(MUTANT_LATE_MODEL)";) \
	  echo "unmutated patched copy: $$(cut -d'|' -f1,2 --output-delimiter=' ' $(MUTANT_DIR)/patched/unmutated/result.txt)"; \
	  if [ -n "$(strip $(MUTANT_DRAWN))" ]; then \
	    echo "release RTL: rtl, the same runs without the power-up case and clear_race, sign-off draws only"; \
	    echo "unmutated release copy: $$(cut -d'|' -f1,2 --output-delimiter=' ' $(MUTANT_DIR)/release/unmutated/result.txt)"; \
	  fi; \
	  for set in patched release; do \
	    if [ $$set = patched ]; then list="$(strip $(MUTANT_LIST))"; else list="$(strip $(MUTANT_DRAWN))"; fi; \
	    [ -n "$$list" ] || continue; \
	    echo; \
	    echo "$$set RTL"; \
	    printf '%-28s  %-10s  %-30s  %s\n' Mutant Verdict Run Detail; \
	    for patch in $$list; do \
	      name=$$(basename $$patch .patch); \
	      file=$(MUTANT_DIR)/$$set/$$name/result.txt; \
	      if [ -f $$file ]; then \
	        IFS='|' read -r verdict run detail < $$file; \
	      else \
	        verdict="no result"; run=-; detail=; \
	      fi; \
	      printf '%-28s  %-10s  %-30s  %s\n' $$name "$$verdict" "$$run" "$$detail"; \
	    done; \
	  done; \
	} > $(MUTANT_DIR)/summary.txt
	@problems=""; \
	caught=0; survived=0; \
	for patch in $(MUTANT_LIST); do \
	  name=$$(basename $$patch .patch); \
	  verdict=$$(cut -d'|' -f1 $(MUTANT_DIR)/patched/$$name/result.txt 2>/dev/null || echo "no result"); \
	  equivalent=no; \
	  for listed in $(MUTANT_EQUIVALENT); do [ $$listed = $$name ] && equivalent=yes; done; \
	  case "$$verdict/$$equivalent" in \
	    caught/no) caught=$$((caught + 1)) ;; \
	    survived/yes) survived=$$((survived + 1)) ;; \
	    caught/yes) problems="$$problems; $$name is listed as equivalent but was caught" ;; \
	    survived/no) problems="$$problems; $$name survived" ;; \
	    *) problems="$$problems; $$name $$verdict" ;; \
	  esac; \
	done; \
	for patch in $(MUTANT_DRAWN); do \
	  name=$$(basename $$patch .patch); \
	  verdict=$$(cut -d'|' -f1 $(MUTANT_DIR)/release/$$name/result.txt 2>/dev/null || echo "no result"); \
	  case $$verdict in \
	    caught|survived) ;; \
	    *) problems="$$problems; $$name $$verdict on the release RTL" ;; \
	  esac; \
	done; \
	total=$(words $(MUTANT_LIST)); counted=$$((total - $(words $(MUTANT_EQUIVALENT_LISTED)))); \
	bar_caught=$(firstword $(subst /, ,$(MUTANT_BAR))); bar_total=$(lastword $(subst /, ,$(MUTANT_BAR))); \
	if [ $$((caught * bar_total)) -lt $$((bar_caught * counted)) ]; then \
	  problems="$$problems; $$caught of $$counted is below the bar of $(MUTANT_BAR)"; \
	fi; \
	echo "caught $$caught of $$total in all, $$caught of $$counted not listed as equivalent, bar $(MUTANT_BAR)" \
	  >> $(MUTANT_DIR)/summary.txt; \
	verdict="$$total mutants of the patched RTL, $$caught caught, $$survived equivalent"; \
	if [ -z "$$problems" ]; then \
	  echo "PASS: $$verdict" | tee -a $(MUTANT_DIR)/summary.txt; \
	else \
	  echo "FAIL: $$verdict$$problems" | tee -a $(MUTANT_DIR)/summary.txt; \
	  echo "[mutants] see $(MUTANT_DIR)/summary.txt"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Equivalent mutants of release 1.3
# --------------------------------------------------------------------------
# request_ack_eco3.sby proves the invariant of make formal-request for
# mutant 33 with free clocks and core_rst_n. run_flag_eco3.sby proves the
# invariants behind mutants 12, 20, 36 and 75 under the specified resets and
# clock ratios. The tasks without_run and cleared_set must fail with a
# trace, which shows that each check can fail at all.
MUTANT_PROOF_DIR   := $(BUILD)/eco3/mutants/proof
MUTANT_PROOF_TASKS := request_ack_eco3:release_13 request_ack_eco3:without_run \
                      run_flag_eco3:cleared_early run_flag_eco3:run_request \
                      run_flag_eco3:copy_bit run_flag_eco3:cleared_set
MUTANT_PROOF_FAILS := without_run cleared_set

.PHONY: fifo-mutants-eco3-proof

fifo-mutants-eco3-proof:
	@$(MAKE) --no-print-directory eco3-rtl
	@rm -rf $(MUTANT_PROOF_DIR)
	@mkdir -p $(MUTANT_PROOF_DIR)
	@for item in $(MUTANT_PROOF_TASKS); do \
	  file=$${item%%:*}; task=$${item#*:}; \
	  log=$(CURDIR)/$(MUTANT_PROOF_DIR)/$$task.log; status=0; start=$$(date +%s); \
	  echo "[mutants] $$file $$task"; \
	  ( cd tests/mutants && $(SBY) -f -d $(CURDIR)/$(MUTANT_PROOF_DIR)/$$task $$file.sby $$task ) \
	    > $$log 2>&1 || status=$$?; \
	  echo "  $$(grep -E 'DONE' $$log | tail -n 1 | sed 's/.*DONE/DONE/') in $$(( $$(date +%s) - start )) s"; \
	  if echo " $(MUTANT_PROOF_FAILS) " | grep -q " $$task "; then \
	    if [ $$status -ne 2 ] || [ ! -f $(MUTANT_PROOF_DIR)/$$task/engine_0/trace.vcd ]; then \
	      echo "[mutants] $$file $$task found no failure (status $$status)"; exit 1; \
	    fi; \
	  elif [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $$log; then \
	    tail -n 8 $$log; echo "[mutants] $$file $$task not proved (status $$status)"; exit 1; \
	  fi; \
	done
