# ==========================================================================
# function.mk : function checks of the 10 Gb/s sources
# ==========================================================================

G10_FUNCTION    := $(G10_BUILD)/function
G10_RTL          = $(G10_SRC)/rtl
G10_BASE_RTL     = $(ECO3_SRC)/rtl
G10_SOURCES     := $(G10_SRC_BUILD)/sums/src.sum $(ECO3_BUILD)/sums/src.sum

# Each target keeps to six threads (six simulations of one thread at
# most), so make g10-function runs without -j.
G10_JOBS        := 6
G10_SIM_THREADS := 1

.PHONY: g10-function g10-src-diff g10-equiv g10-equiv-check g10-fifo-proof g10-fifo-proof-fails \
        g10-xcheck g10-unit g10-fifo-mutants g10-fifo-mutants-proof g10-late-sync

g10-function: g10-src-diff g10-equiv g10-equiv-check g10-fifo-proof g10-fifo-proof-fails g10-xcheck g10-unit \
              g10-fifo-mutants g10-fifo-mutants-proof g10-late-sync

# --------------------------------------------------------------------------
# Changed files
# --------------------------------------------------------------------------
# Files of the grade that differ from release 1.4's. A unit whose registers
# change is proved at its ports by a miter of its own. A unit that keeps
# its registers goes to the equivalence check, with the clocks it names.
# Release 2.3's SRAM clock gates are proved at the SRAM pins, and so are
# release 2.4's write-data gates, which keep the clock gates.
G10_CHANGED_PORTS := rtl/wds_host_fifo.sv
G10_CHANGED_EQUIV :=
G10_CHANGED_GATES := $(if $(filter 2.3 2.4,$(RELEASE)),rtl/wds_sid_buf.sv)
G10_GATES_CHECK   := $(if $(filter 2.4,$(RELEASE)),gated clocks and write data (tests/formal/sram_gate and \
                       tests/formal/wdata_gate),gated clocks (tests/formal/sram_gate))

G10_EQUIV_CLOCKS_wds_sched := ck_core

# Every file of both source folders is compared. A file that differs and
# is not listed fails, and so does a listed file that no longer differs.
g10-src-diff: $(G10_SOURCES)
	@mkdir -p $(G10_FUNCTION)
	@listed="$(strip $(G10_CHANGED_PORTS) $(G10_CHANGED_EQUIV) $(G10_CHANGED_GATES))"; problems=; \
	base=$$(cd $(ECO3_SRC) && find . -type f | sort); \
	grade=$$(cd $(G10_SRC) && find . -type f | sort); \
	test -n "$$base" || problems="$$problems; $(ECO3_SRC) is empty"; \
	if [ "$$base" != "$$grade" ]; then \
	  problems="$$problems; file lists differ: $$(diff <(echo "$$base") <(echo "$$grade") | grep '^[<>]' | tr '\n' ' ')"; \
	fi; \
	{ printf '%-28s  %-9s  %s\n' File Compared Check; \
	  for file in $$base; do \
	    name=$${file#./}; \
	    if cmp -s $(ECO3_SRC)/$$name $(G10_SRC)/$$name; then state=equal; else state=differs; fi; \
	    case " $(G10_CHANGED_PORTS) " in *" $$name "*) check="ports (tests/formal/fifo_10g)";; \
	      *) case " $(G10_CHANGED_EQUIV) " in *" $$name "*) check=equivalence;; \
	        *) case " $(G10_CHANGED_GATES) " in *" $$name "*) check="$(G10_GATES_CHECK)";; \
	          *) check=-;; esac;; esac;; esac; \
	    printf '%-28s  %-9s  %s\n' $$name $$state "$$check"; \
	  done; } > $(G10_FUNCTION)/src_diff.txt; \
	cat $(G10_FUNCTION)/src_diff.txt; \
	while read -r name state check; do \
	  [ "$$name" = File ] && continue; \
	  if [ $$state = differs ] && [ "$$check" = - ]; then problems="$$problems; $$name differs and is not listed"; fi; \
	  if [ $$state = equal ] && [ "$$check" != - ]; then problems="$$problems; $$name is listed but equal"; fi; \
	done < $(G10_FUNCTION)/src_diff.txt; \
	if [ -n "$$problems" ]; then echo "[g10-src-diff] FAIL: $${problems#; }"; exit 1; fi; \
	echo "[g10-src-diff] PASS: only $$listed differ$$( [ -n "$$listed" ] || echo ' (none)')"

# --------------------------------------------------------------------------
# Equivalence of units with the same registers
# --------------------------------------------------------------------------
# Each unit in G10_CHANGED_EQUIV is synthesized from the grade's files and
# checked against release 1.4's RTL as a layout netlist is, with scan_en
# held low.
G10_EQUIV_THREADS := 2
G10_EQUIV_BASE     = $(PC_RTL:rtl/%=$(G10_BASE_RTL)/%)
G10_EQUIV_GRADE    = $(PC_RTL:rtl/%=$(G10_RTL)/%)

# $(call g10_equiv_unit,FILE,DIR,GOLDEN_FILES,CANDIDATE_FILES)
define g10_equiv_unit
	@test -n "$(G10_EQUIV_CLOCKS_$(basename $(notdir $(1))))" || \
	  { echo "[g10-equiv] no clocks given for $(basename $(notdir $(1)))"; exit 1; }
	$(call run_equiv_rtl,$(basename $(notdir $(1))),$(2),$(3),$(4),$(G10_EQUIV_CLOCKS_$(basename $(notdir $(1)))))

endef

g10-equiv: THREADS := $(G10_EQUIV_THREADS)
g10-equiv: g10-src-diff
	$(foreach file,$(G10_CHANGED_EQUIV),$(call g10_equiv_unit,$(file),$(G10_FUNCTION)/equiv/$(basename $(notdir $(file))),$(G10_EQUIV_BASE),$(G10_EQUIV_GRADE)))
	@echo "[g10-equiv] PASS: $(if $(G10_CHANGED_EQUIV),equivalent to release 1.4: $(basename $(notdir $(G10_CHANGED_EQUIV))),no unit listed in G10_CHANGED_EQUIV)"

# The check itself, on the scheduler: the grade's copy must pass against
# release 1.4's, and a copy whose slot grant ignores the mask must fail.
G10_EQUIV_CHECK := $(G10_FUNCTION)/equiv_check

g10-equiv-check: THREADS := $(G10_EQUIV_THREADS)
g10-equiv-check: $(G10_SOURCES)
	@rm -rf $(G10_EQUIV_CHECK) && mkdir -p $(G10_EQUIV_CHECK)/bad
	$(call g10_equiv_unit,rtl/wds_sched.sv,$(G10_EQUIV_CHECK)/same,$(G10_EQUIV_BASE),$(G10_EQUIV_GRADE))
	sed -f grade10g/sched_mask.sed $(G10_RTL)/wds_sched.sv > $(G10_EQUIV_CHECK)/bad/wds_sched.sv
	@changed=$$(diff $(G10_RTL)/wds_sched.sv $(G10_EQUIV_CHECK)/bad/wds_sched.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "[g10-equiv-check] sched_mask.sed changed $$changed lines, 1 expected"; exit 1; fi
	@status=0; $(MAKE) --no-print-directory g10-equiv-bad > $(G10_EQUIV_CHECK)/bad.log 2>&1 || status=$$?; \
	checker=$$(cat $(G10_EQUIV_CHECK)/bad_run/status 2>/dev/null || echo none); \
	echo "  bad copy: make exit $$status, checker exit $$checker"; \
	if [ $$status -eq 0 ] || [ "$$checker" != 1 ]; then \
	  echo "[g10-equiv-check] FAIL: the bad scheduler was not found different (exit 1 expected)"; exit 1; \
	fi
	@echo "[g10-equiv-check] PASS: equal scheduler proved, bad scheduler found different"

.PHONY: g10-equiv-bad
g10-equiv-bad: THREADS := $(G10_EQUIV_THREADS)
g10-equiv-bad:
	$(call g10_equiv_unit,rtl/wds_sched.sv,$(G10_EQUIV_CHECK)/bad_run,$(G10_EQUIV_BASE),$(filter-out %/wds_sched.sv,$(G10_EQUIV_GRADE)) $(G10_EQUIV_CHECK)/bad/wds_sched.sv)

# --------------------------------------------------------------------------
# Host FIFO at its ports
# --------------------------------------------------------------------------
# Release 1.4's FIFO and the grade's, on the same inputs from a start of
# zeros, under the assumptions of the release 1.3 miter. Each run is held
# to G10_FORMAL_LIMIT seconds, and a time-out fails.
G10_FORMAL_SRC   := tests/formal/fifo_10g
G10_FORMAL_DIR   := $(BUILD)/formal/fifo_10g
G10_FORMAL_LIMIT ?= 1800

# A proof whose induction step fails while its base case holds ends
# UNKNOWN, with status 4.
G10_PROVE_FAILS := 4

# $(call g10_formal_run,TASK,EXPECTED_STATUS)
define g10_formal_run
	@echo "[formal] fifo_10g $(1)"
	@status=0; start=$$(date +%s); cd $(G10_FORMAL_SRC) && \
	timeout $(G10_FORMAL_LIMIT) $(SBY) -f -d $(CURDIR)/$(G10_FORMAL_DIR)/$(1) fifo_10g.sby $(1) \
	  > $(CURDIR)/$(G10_FORMAL_DIR)/$(1).log 2>&1 || status=$$?; \
	echo "  $$(grep -E 'DONE' $(CURDIR)/$(G10_FORMAL_DIR)/$(1).log | tail -n 1 | sed 's/.*DONE/DONE/') in $$(( $$(date +%s) - start )) s"; \
	grep -E 'summary: +(reached|failed)' $(CURDIR)/$(G10_FORMAL_DIR)/$(1).log | sed 's/.*summary: */  /' || true; \
	if [ $$status -eq 124 ]; then echo "[formal] fifo_10g $(1): time-out after $(G10_FORMAL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne $(2) ]; then \
	  tail -n 8 $(CURDIR)/$(G10_FORMAL_DIR)/$(1).log; \
	  echo "[formal] fifo_10g $(1): status $$status, $(2) expected"; exit 1; \
	fi
endef

# $(call g10_formal_copy,SED_SCRIPT,OUTPUT,LINES) writes the grade's FIFO
# under the module name of the miter, with the given change.
define g10_formal_copy
	@mkdir -p $(G10_FORMAL_DIR)
	sed -e 's/^module wds_host_fifo$$/module wds_host_fifo_10g/' $(if $(1),-f $(1)) \
	  $(G10_RTL)/wds_host_fifo.sv > $(2)
	@changed=$$(diff $(G10_RTL)/wds_host_fifo.sv $(2) | grep -c '^>' || true); \
	if [ "$$changed" -ne $(3) ]; then echo "[formal] $(2): $$changed lines changed, $(3) expected"; exit 1; fi
endef

# The ports are proved equal at every depth by induction over two steps.
# The miter's lemmas pair every control register and clock gate of the two
# copies, and each entry of the grade with release 1.4's, whose parity flag
# is the OR of the grade's eight word checks. The base case covers the first
# two steps from reset, and the induction step carries the lemmas and the
# ports over any later step, so no bound on the 16 states of the Johnson
# pointers or on the number of their cycles is needed. The cover task shows
# that the same assumptions reach a whole cycle of both pointers (8 entries,
# each selected twice) with a parity error at a valid head, within 100
# steps. A plain bounded run of the ports was tried instead and slowed to
# minutes a step past the first read, because the word checks of the two
# copies meet only behind the read mux.
g10-fifo-proof: $(G10_SOURCES)
	$(call g10_formal_copy,,$(G10_FORMAL_DIR)/wds_host_fifo_10g.sv,1)
	$(call g10_formal_run,spec_cover,0)
	$(call g10_formal_run,spec_prove,0)
	$(call g10_formal_run,free_prove,0)

# A grade FIFO whose parity flag leaves out word 0 must fail: the induction
# may not pass, and the bounded run from reset must find the difference
# and leave its trace.
g10-fifo-proof-fails: $(G10_SOURCES)
	$(call g10_formal_copy,$(G10_FORMAL_SRC)/word_bit.sed,$(G10_FORMAL_DIR)/wds_host_fifo_10g_word_bit.sv,2)
	$(call g10_formal_run,word_bit_prove,$(G10_PROVE_FAILS))
	$(call g10_formal_run,word_bit_bmc,2)
	@test -f $(G10_FORMAL_DIR)/word_bit_bmc/engine_0/trace.vcd || \
	  { echo "[formal] fifo_10g word_bit_bmc left no trace"; exit 1; }

# --------------------------------------------------------------------------
# Four-state check after reset
# --------------------------------------------------------------------------
g10-xcheck: $(G10_SOURCES)
	@$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(G10_RTL) XCHECK_DIR=$(G10_FUNCTION)/xcheck \
	  SIM_THREADS=$(G10_SIM_THREADS)

# --------------------------------------------------------------------------
# Unit benches
# --------------------------------------------------------------------------
# The runs of make unit-eco3 on the grade's copy, with the defines of
# release 1.3's FIFO.
G10_UNIT_FIFO = $(patsubst rtl/%,$(G10_RTL)/%,$(UNIT_FIFO)) $(UNIT_ECO3_DEFINE)
G10_UNIT_PC   = $(patsubst rtl/%,$(G10_RTL)/%,$(UNIT_PC)) $(UNIT_ECO3_DEFINE)
G10_UNIT_TOP  = $(patsubst rtl/%,$(G10_RTL)/%,$(UNIT_TOP))

G10_UNIT_RUNS := fifo powerup late random pc top

.PHONY: $(addprefix g10-unit-,$(G10_UNIT_RUNS))

g10-unit: $(addprefix g10-unit-,$(G10_UNIT_RUNS))

g10-unit-%: UNIT_DIR := $(G10_FUNCTION)/unit
g10-unit-%: SIM_THREADS := $(G10_SIM_THREADS)

g10-unit-fifo: $(G10_SOURCES)
	$(call run_unit,wds_host_fifo_tb,$(G10_UNIT_FIFO))

g10-unit-powerup: $(G10_SOURCES)
	$(call run_unit,wds_host_fifo_tb,$(G10_UNIT_FIFO),$(UNIT_ECO3_POWERUP),wds_host_fifo_tb_powerup)

g10-unit-late: $(G10_SOURCES)
	$(call run_unit,wds_host_fifo_tb,$(call unit_late,$(G10_UNIT_FIFO)),$(UNIT_ECO3_LATE),wds_host_fifo_tb_powerup_late)

g10-unit-random: $(G10_SOURCES)
	$(call run_unit,wds_host_fifo_tb,$(call unit_late,$(G10_UNIT_FIFO)),$(UNIT_ECO3_RANDOM),wds_host_fifo_tb_powerup_random)

g10-unit-pc: $(G10_SOURCES)
	$(call run_unit,wds_pc_sched_tb,$(G10_UNIT_PC))

g10-unit-top: $(G10_SOURCES)
	$(call run_unit,wds_top_units_tb,$(G10_UNIT_TOP))

# --------------------------------------------------------------------------
# Host FIFO mutants
# --------------------------------------------------------------------------
# Release 1.3's mutant set and bar on the grade's FIFO, with the bench runs
# of the grade's partition description.
G10_MUTANT_ARGS = MUTANT_SET=eco3 MUTANT_RELEASE="1.4, 10 Gb/s grade" MUTANT_RTL_TARGET=g10-rtl \
                  MUTANT_PATCHED_SRC=$(G10_RTL) MUTANT_DIR=$(G10_FUNCTION)/mutants/runs \
                  MUTANT_DESIGN=designs/wds_pc_10g.json MUTANT_JOBS=$(G10_JOBS) \
                  SIM_THREADS=$(G10_SIM_THREADS)

g10-fifo-mutants: $(G10_SOURCES)
	@$(MAKE) --no-print-directory fifo-mutants $(G10_MUTANT_ARGS)

# The proofs of release 1.3's equivalent mutants, on the grade's FIFO. The
# task files are copied with every source path made absolute and the FIFO
# taken from the grade.
G10_MUTANT_PROOF := $(G10_FUNCTION)/mutants/proof

g10-fifo-mutants-proof: $(G10_SOURCES)
	@rm -rf $(G10_MUTANT_PROOF)
	@mkdir -p $(G10_MUTANT_PROOF)
	@for file in request_ack_eco3 run_flag_eco3; do \
	  sed -e '/^\[files\]/,$$ s|^\([A-Za-z0-9_.]*\.sv\) *\([^ ]*\)$$|\1 $(CURDIR)/tests/mutants/\2|' \
	      -e 's|$(CURDIR)/tests/mutants/\.\./\.\./$(ECO3_SRC)/rtl/|$(CURDIR)/$(G10_RTL)/|' \
	      tests/mutants/$$file.sby > $(G10_MUTANT_PROOF)/$$file.sby; \
	  if ! grep -q -x -F 'wds_host_fifo.sv $(CURDIR)/$(G10_RTL)/wds_host_fifo.sv' $(G10_MUTANT_PROOF)/$$file.sby || \
	     grep -q 'eco3/src' $(G10_MUTANT_PROOF)/$$file.sby; then \
	    echo "[g10-mutants] $(G10_MUTANT_PROOF)/$$file.sby does not take the grade's FIFO"; exit 1; \
	  fi; \
	done
	@for item in $(MUTANT_PROOF_TASKS); do \
	  file=$${item%%:*}; task=$${item#*:}; \
	  log=$(CURDIR)/$(G10_MUTANT_PROOF)/$$task.log; status=0; start=$$(date +%s); \
	  echo "[g10-mutants] $$file $$task"; \
	  ( cd $(G10_MUTANT_PROOF) && $(SBY) -f -d $(CURDIR)/$(G10_MUTANT_PROOF)/$$task $$file.sby $$task ) \
	    > $$log 2>&1 || status=$$?; \
	  echo "  $$(grep -E 'DONE' $$log | tail -n 1 | sed 's/.*DONE/DONE/') in $$(( $$(date +%s) - start )) s"; \
	  if echo " $(MUTANT_PROOF_FAILS) " | grep -q " $$task "; then \
	    if [ $$status -ne 2 ] || [ ! -f $(G10_MUTANT_PROOF)/$$task/engine_0/trace.vcd ]; then \
	      echo "[g10-mutants] $$file $$task found no failure (status $$status)"; exit 1; \
	    fi; \
	  elif [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $$log; then \
	    tail -n 8 $$log; echo "[g10-mutants] $$file $$task not proved (status $$status)"; exit 1; \
	  fi; \
	done

# --------------------------------------------------------------------------
# Clear race under late synchronizers
# --------------------------------------------------------------------------
# bench-late-sync-eco3 on the grade's copy, at the bench's own period of
# 0.889 ns and at the grade's 0.800 ns: every run must pass.
G10_LATE_SYNC    := $(G10_FUNCTION)/late_sync
G10_LATE_PERIODS := 0.889 0.800

g10-late-sync: SIM_THREADS := $(G10_SIM_THREADS)
g10-late-sync: $(G10_SOURCES)
	@test -n "$(strip $(LATE_SYNC_SEEDS))" || { echo "[g10-late-sync] no seeds given"; exit 1; }
	@test -f $(LATE_SYNC_MODEL) || { echo "[g10-late-sync] $(LATE_SYNC_MODEL) is missing"; exit 1; }
	@rm -rf $(G10_LATE_SYNC)
	@mkdir -p $(G10_LATE_SYNC)

# file list, the synchronizer model in place of wds_sync2.sv
	@src=$(G10_RTL); list=$(G10_LATE_SYNC)/g10.f; \
	sed -e "s|^rtl/|$$src/|" -e "s|^$$src/wds_sync2\.sv$$|$(LATE_SYNC_MODEL)|" tb/wds_tb.f > $$list; \
	if [ "$$(grep -c -x -F '$(LATE_SYNC_MODEL)' $$list)" != 1 ] || [ "$$(grep -c 'wds_sync2' $$list)" != 1 ] || \
	   ! grep -q -x -F "$$src/wds_host_fifo.sv" $$list || grep -q '^rtl/' $$list; then \
	  echo "[g10-late-sync] file list $$list is not as expected"; exit 1; \
	fi

# runs
	@echo "[g10-late-sync] grade RTL ($(G10_RTL)), every seed at $(G10_LATE_PERIODS) ns must pass"
	@for period in $(G10_LATE_PERIODS); do printf "%s $$period\n" $(LATE_SYNC_SEEDS); done | \
	  xargs -P $(G10_JOBS) -L 1 sh -c \
	  'start=$$(date +%s); timeout $(LATE_SYNC_LIMIT) $(SIM) wds_tb -f $(G10_LATE_SYNC)/g10.f \
	     +test=$(LATE_SYNC_TEST) +seed=$$0 +period_ns=$$1 > $(G10_LATE_SYNC)/seed$$0_$$1.log 2>&1; \
	   echo "$$? $$(( $$(date +%s) - start ))" > $(G10_LATE_SYNC)/seed$$0_$$1.status'
	@: > $(G10_LATE_SYNC)/results.txt
	@for period in $(G10_LATE_PERIODS); do for seed in $(LATE_SYNC_SEEDS); do \
	  log=$(G10_LATE_SYNC)/seed$${seed}_$$period.log; \
	  read -r status seconds < $(G10_LATE_SYNC)/seed$${seed}_$$period.status || status=none; \
	  first=$$(grep -m 1 '^ERROR' $$log || true); \
	  if [ "$$status" = 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $$log; then \
	    result="PASS, $$(grep -o -m 1 'checked: [0-9]* beats' $$log | sed 's/checked: //' || echo 'beats not counted')"; \
	  elif [ "$$status" = 124 ]; then \
	    result="FAIL time-out after $(LATE_SYNC_LIMIT) s"; \
	  else \
	    result="FAIL (exit $$status) $$first"; \
	  fi; \
	  printf '%-4s  %5s ns  %4s  %4s s  %s\n' g10 $$period $$seed "$${seconds:--}" "$$result" | tee -a $(G10_LATE_SYNC)/results.txt; \
	done; done

# verdict
	@runs=$$(( $(words $(LATE_SYNC_SEEDS)) * $(words $(G10_LATE_PERIODS)) )); \
	passed=$$(grep -c '^g10 .* PASS' $(G10_LATE_SYNC)/results.txt || true); \
	verdict="grade passed $$passed of $$runs runs"; \
	if [ $$passed -eq $$runs ]; then \
	  echo "PASS: $$verdict" | tee $(G10_LATE_SYNC)/summary.txt; \
	else \
	  echo "FAIL: $$verdict" | tee $(G10_LATE_SYNC)/summary.txt; exit 1; \
	fi

# --------------------------------------------------------------------------
# Top-level survivor on the grade's FIFO
# --------------------------------------------------------------------------
# make formal-mutant-eco3 and its failing copies on the grade's FIFO: the
# run flag with its reset term at 1, the top's sign-off survivor of
# releases 1.3 and 1.4, must change no port of the grade's FIFO either.
# The task file is copied with every source path made absolute.
G10_FORMAL3 := $(G10_FUNCTION)/formal_mutant

.PHONY: g10-formal-mutant

# $(call g10_formal3_run,MUTANT,TASK,EXPECTED_STATUS)
define g10_formal3_run
	sed -f $(FORMAL3_SRC)/$(1).sed $(G10_RTL)/wds_host_fifo.sv > $(G10_FORMAL3)/wds_host_fifo_mutant.sv
	@changed=$$(diff $(G10_RTL)/wds_host_fifo.sv $(G10_FORMAL3)/wds_host_fifo_mutant.sv | grep -c '^>' || true); \
	if [ "$$changed" -ne 2 ]; then echo "[formal] $(1).sed changed $$changed lines, 2 expected"; exit 1; fi
	@echo "[formal] grade $(1) $(2)"
	@status=0; start=$$(date +%s); cd $(G10_FORMAL3) && \
	timeout $(G10_FORMAL_LIMIT) $(SBY) -f -d $(CURDIR)/$(G10_FORMAL3)/$(1)/$(2) fifo_mutant_eco3.sby $(2) \
	  > $(CURDIR)/$(G10_FORMAL3)/$(1)_$(2).log 2>&1 || status=$$?; \
	echo "  $$(grep -E 'DONE' $(CURDIR)/$(G10_FORMAL3)/$(1)_$(2).log | tail -n 1 | sed 's/.*DONE/DONE/') in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "[formal] grade $(1) $(2): time-out after $(G10_FORMAL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne $(3) ]; then \
	  tail -n 8 $(CURDIR)/$(G10_FORMAL3)/$(1)_$(2).log; \
	  echo "[formal] grade $(1) $(2): status $$status, $(3) expected"; exit 1; \
	fi
endef

g10-formal-mutant: $(G10_SOURCES)
	@rm -rf $(G10_FORMAL3)
	@mkdir -p $(G10_FORMAL3)
	sed -e '/^\[files\]/,$$ s|^\.\./\.\./\.\./$(ECO3_SRC)/rtl/|$(CURDIR)/$(G10_RTL)/|' \
	    -e '/^\[files\]/,$$ s|^\.\./\.\./\.\./build/formal/fifo_mutant_eco3/|$(CURDIR)/$(G10_FORMAL3)/|' \
	    -e '/^\[files\]/,$$ s|^\.\./fifo_mutant/|$(CURDIR)/tests/formal/fifo_mutant/|' \
	    -e '/^\[files\]/,$$ s|^wds_host_fifo_miter\.sv$$|$(CURDIR)/$(FORMAL3_SRC)/wds_host_fifo_miter.sv|' \
	  $(FORMAL3_SRC)/fifo_mutant_eco3.sby > $(G10_FORMAL3)/fifo_mutant_eco3.sby
	@if [ "$$(sed -n '/^\[files\]/,$$p' $(G10_FORMAL3)/fifo_mutant_eco3.sby | grep -c '^$(CURDIR)/')" != 9 ] || \
	   ! grep -q -x -F '$(CURDIR)/$(G10_RTL)/wds_host_fifo.sv' $(G10_FORMAL3)/fifo_mutant_eco3.sby; then \
	  echo "[formal] $(G10_FORMAL3)/fifo_mutant_eco3.sby does not take the grade's FIFO"; exit 1; \
	fi
	$(call g10_formal3_run,hw_rdy_reset,spec_bmc,2)
	$(call g10_formal3_run,run_ack,spec_bmc,2)
	$(call g10_formal3_run,wr_run_reset,spec_control,0)
	$(call g10_formal3_run,wr_run_reset,spec_data,0)
	$(call g10_formal3_run,wr_run_reset,free_control,0)
	$(call g10_formal3_run,wr_run_reset,free_data,0)
	$(call g10_formal3_run,wr_run_reset,spec_cover,0)
	$(call g10_formal3_run,wr_run_reset,case_a_cover,0)
	$(call g10_formal3_run,wr_run_reset,free_cover,0)

# --------------------------------------------------------------------------
# Testbench on the gated sources
# --------------------------------------------------------------------------
# Every test of the bench at 0.800 ns on the sources that RELEASE selects.
# From release 2.3 the sources hold LVT clock gates, which the kit's
# models lack, so the list takes the project's model of that cell.
G10_BENCH_DIR   := $(G10_SRC_BUILD)/bench
G10_BENCH_TESTS := $(BENCH_PERIODS_TESTS)
G10_BENCH_MODEL := $(if $(filter 2.3 2.4,$(RELEASE)),model/icg_lvt.sv)

.PHONY: g10-bench

g10-bench: SIM_THREADS := 1
g10-bench: $(G10_SRC_BUILD)/sums/src.sum
	@rm -rf $(G10_BENCH_DIR) && mkdir -p $(G10_BENCH_DIR)
	@{ sed -e "s|^rtl/|$(G10_SRC)/rtl/|" tb/wds_tb.f; for model in $(G10_BENCH_MODEL); do echo $$model; done; } \
	  > $(G10_BENCH_DIR)/bench.f
	@if grep -q '^rtl/' $(G10_BENCH_DIR)/bench.f; then echo "[g10-bench] bench.f reads rtl/"; exit 1; fi
	@printf '%s\n' $(G10_BENCH_TESTS) | xargs -P $(G10_JOBS) -I {} sh -c \
	  'timeout $(BENCH_PERIODS_LIMIT) $(SIM) wds_tb -f $(G10_BENCH_DIR)/bench.f +test={} +period_ns=0.800 \
	     > $(G10_BENCH_DIR)/{}.log 2>&1; echo $$? > $(G10_BENCH_DIR)/{}.status'
	@passed=0; for test in $(G10_BENCH_TESTS); do \
	  status=$$(cat $(G10_BENCH_DIR)/$$test.status 2>/dev/null || echo none); \
	  first=$$(grep -m 1 '^ERROR' $(G10_BENCH_DIR)/$$test.log || true); \
	  if [ "$$status" = 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $(G10_BENCH_DIR)/$$test.log; then \
	    result=PASS; passed=$$((passed + 1)); else result="FAIL (exit $$status) $$first"; fi; \
	  printf '%-12s %s\n' $$test "$$result"; \
	done | tee $(G10_BENCH_DIR)/results.txt
	@expected=$(words $(G10_BENCH_TESTS)); passed=$$(grep -c ' PASS$$' $(G10_BENCH_DIR)/results.txt || true); \
	if [ "$$passed" -ne $$expected ]; then echo "[g10-bench] FAIL: $$passed of $$expected tests passed"; exit 1; fi; \
	echo "[g10-bench] PASS: $$expected of $$expected tests at 0.800 ns on $(G10_SRC)"
