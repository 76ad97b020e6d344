# ==========================================================================
# late_sync.mk : clear race under late synchronizers, each release
# ==========================================================================

LATE_SYNC_DIR   := $(BUILD)/eco/late_sync
LATE_SYNC_MODEL ?= tb/wds_sync2_late.sv
LATE_SYNC_SEEDS ?= 1 2 3 4 5 6 7 8
LATE_SYNC_TEST  := clear_race
LATE_SYNC_LIMIT ?= 120

# first message of a failing run that counts as the scoreboard's
LATE_SYNC_SCOREBOARD := beat [01] |left although|lost although|never left|bursts (lost|survived)

.PHONY: bench-late-sync

# The release RTL is run first and is expected to fail. The target passes
# when every seed passes on the patched RTL and the release RTL fails in
# the scoreboard on at least one seed and nowhere else. The patched copy
# is brought up to date by a make call of its own, since eco.mk may be
# read after this file.
bench-late-sync:
	@$(MAKE) --no-print-directory eco-rtl
	@test -n "$(strip $(LATE_SYNC_SEEDS))" || { echo "[late-sync] no seeds given"; exit 1; }
	@test -f $(LATE_SYNC_MODEL) || { echo "[late-sync] $(LATE_SYNC_MODEL) is missing"; exit 1; }
	@rm -rf $(LATE_SYNC_DIR)
	@mkdir -p $(LATE_SYNC_DIR)

# file lists, the synchronizer model in place of wds_sync2.sv
	@for rtl in release patched; do \
	  if [ $$rtl = release ]; then src=rtl; else src=$(ECO_SRC)/rtl; fi; \
	  sed -e "s|^rtl/|$$src/|" -e "s|^$$src/wds_sync2\.sv$$|$(LATE_SYNC_MODEL)|" tb/wds_tb.f \
	    > $(LATE_SYNC_DIR)/$$rtl.f; \
	  if [ "$$(grep -c -x -F '$(LATE_SYNC_MODEL)' $(LATE_SYNC_DIR)/$$rtl.f)" != 1 ] || \
	     [ "$$(grep -c 'wds_sync2' $(LATE_SYNC_DIR)/$$rtl.f)" != 1 ] || \
	     ! grep -q -x -F "$$src/wds_host_fifo.sv" $(LATE_SYNC_DIR)/$$rtl.f; then \
	    echo "[late-sync] file list $(LATE_SYNC_DIR)/$$rtl.f is not as expected"; exit 1; \
	  fi; \
	done

# runs
	@: > $(LATE_SYNC_DIR)/results.txt
	@for rtl in release patched; do \
	  if [ $$rtl = release ]; then \
	    echo "[late-sync] release RTL (rtl/), expected to fail in the scoreboard"; \
	  else \
	    echo "[late-sync] patched RTL ($(ECO_SRC)/rtl), every seed must pass"; \
	  fi; \
	  for seed in $(LATE_SYNC_SEEDS); do \
	    log=$(LATE_SYNC_DIR)/$$rtl.seed$$seed.log; \
	    status=0; \
	    timeout $(LATE_SYNC_LIMIT) $(SIM) wds_tb -f $(LATE_SYNC_DIR)/$$rtl.f \
	      +test=$(LATE_SYNC_TEST) +seed=$$seed > $$log 2>&1 || status=$$?; \
	    first=$$(grep -m 1 '^ERROR' $$log || true); \
	    if [ $$status -eq 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $$log; then \
	      result=PASS; \
	    elif [ $$status -eq 124 ]; then \
	      result="FAIL time-out after $(LATE_SYNC_LIMIT) s"; \
	    elif [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && ! grep -q '^ERROR .* watchdog:' $$log && \
	         echo "$$first" | grep -q -E '$(LATE_SYNC_SCOREBOARD)'; then \
	      result="FAIL scoreboard"; \
	    else \
	      result="FAIL other (exit $$status)"; \
	    fi; \
	    printf '%-8s  %4s  %s\n' $$rtl $$seed "$$result" | tee -a $(LATE_SYNC_DIR)/results.txt; \
	  done; \
	done

# summary and verdict
	@{ \
	  echo "Clear race under late synchronizers"; \
	  echo "test $(LATE_SYNC_TEST), model $(LATE_SYNC_MODEL), seeds $(strip $(LATE_SYNC_SEEDS))"; \
	  echo "release: rtl/, expected to fail in the scoreboard"; \
	  echo "patched: $(ECO_SRC)/rtl/, must pass every seed"; \
	  echo; \
	  printf '%-8s  %4s  %s\n' RTL Seed Result; \
	  cat $(LATE_SYNC_DIR)/results.txt; \
	  echo; \
	  for rtl in release patched; do \
	    for seed in $(LATE_SYNC_SEEDS); do \
	      if grep -q '^ERROR' $(LATE_SYNC_DIR)/$$rtl.seed$$seed.log; then \
	        echo "$$rtl seed $$seed, first messages:"; \
	        grep -m 3 '^ERROR' $(LATE_SYNC_DIR)/$$rtl.seed$$seed.log | sed 's/^/  /'; \
	      fi; \
	    done; \
	  done; \
	} > $(LATE_SYNC_DIR)/summary.txt
	@seeds=$(words $(LATE_SYNC_SEEDS)); \
	patched=$$(grep -c '^patched .* PASS$$' $(LATE_SYNC_DIR)/results.txt || true); \
	caught=$$(grep -c '^release .* FAIL scoreboard$$' $(LATE_SYNC_DIR)/results.txt || true); \
	passed=$$(grep -c '^release .* PASS$$' $(LATE_SYNC_DIR)/results.txt || true); \
	verdict="patched $$patched of $$seeds passed, release failed in the scoreboard on $$caught and passed on $$passed"; \
	if [ $$patched -eq $$seeds ] && [ $$caught -ge 1 ] && [ $$((caught + passed)) -eq $$seeds ]; then \
	  echo "PASS: $$verdict" | tee -a $(LATE_SYNC_DIR)/summary.txt; \
	else \
	  echo "FAIL: $$verdict" | tee -a $(LATE_SYNC_DIR)/summary.txt; \
	  echo "[late-sync] see $(LATE_SYNC_DIR)/summary.txt"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Release 1.2
# --------------------------------------------------------------------------
# The same run on the release 1.2 copy, where every seed must pass. Its
# core reset only gates the rise of the acknowledge, so the clear under
# late crossings must behave as in release 1.1.
LATE_SYNC_ECO2_DIR := $(BUILD)/eco2/late_sync

.PHONY: bench-late-sync-eco2

bench-late-sync-eco2:
	@$(MAKE) --no-print-directory eco2-rtl
	@test -n "$(strip $(LATE_SYNC_SEEDS))" || { echo "[late-sync] no seeds given"; exit 1; }
	@test -f $(LATE_SYNC_MODEL) || { echo "[late-sync] $(LATE_SYNC_MODEL) is missing"; exit 1; }
	@rm -rf $(LATE_SYNC_ECO2_DIR)
	@mkdir -p $(LATE_SYNC_ECO2_DIR)

# file list, the synchronizer model in place of wds_sync2.sv
	@src=$(ECO2_SRC)/rtl; list=$(LATE_SYNC_ECO2_DIR)/release_1.2.f; \
	sed -e "s|^rtl/|$$src/|" -e "s|^$$src/wds_sync2\.sv$$|$(LATE_SYNC_MODEL)|" tb/wds_tb.f > $$list; \
	if [ "$$(grep -c -x -F '$(LATE_SYNC_MODEL)' $$list)" != 1 ] || [ "$$(grep -c 'wds_sync2' $$list)" != 1 ] || \
	   ! grep -q -x -F "$$src/wds_host_fifo.sv" $$list || grep -q '^rtl/' $$list; then \
	  echo "[late-sync] file list $$list is not as expected"; exit 1; \
	fi

# runs
	@echo "[late-sync] release 1.2 RTL ($(ECO2_SRC)/rtl), every seed must pass"
	@: > $(LATE_SYNC_ECO2_DIR)/results.txt
	@for seed in $(LATE_SYNC_SEEDS); do \
	  log=$(LATE_SYNC_ECO2_DIR)/release_1.2.seed$$seed.log; \
	  status=0; \
	  timeout $(LATE_SYNC_LIMIT) $(SIM) wds_tb -f $(LATE_SYNC_ECO2_DIR)/release_1.2.f \
	    +test=$(LATE_SYNC_TEST) +seed=$$seed > $$log 2>&1 || status=$$?; \
	  first=$$(grep -m 1 '^ERROR' $$log || true); \
	  if [ $$status -eq 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $$log; then \
	    result="PASS, $$(grep -o -m 1 'checked: [0-9]* beats' $$log | sed 's/checked: //' || echo 'beats not counted')"; \
	  elif [ $$status -eq 124 ]; then \
	    result="FAIL time-out after $(LATE_SYNC_LIMIT) s"; \
	  else \
	    result="FAIL (exit $$status) $$first"; \
	  fi; \
	  printf '%-8s  %4s  %s\n' 1.2 $$seed "$$result" | tee -a $(LATE_SYNC_ECO2_DIR)/results.txt; \
	done

# verdict
	@seeds=$(words $(LATE_SYNC_SEEDS)); \
	passed=$$(grep -c '^1\.2 .* PASS' $(LATE_SYNC_ECO2_DIR)/results.txt || true); \
	verdict="release 1.2 passed $$passed of $$seeds seeds"; \
	if [ $$passed -eq $$seeds ]; then \
	  echo "PASS: $$verdict" | tee $(LATE_SYNC_ECO2_DIR)/summary.txt; \
	else \
	  echo "FAIL: $$verdict" | tee $(LATE_SYNC_ECO2_DIR)/summary.txt; exit 1; \
	fi

# --------------------------------------------------------------------------
# Release 1.3
# --------------------------------------------------------------------------
# The same run on the copy of release 1.3, where every seed must pass. Its
# head waits for the run flag's copy, and its acknowledge no longer reads
# the write pointer copy, whose unknown bits gave release 1.2 its unknown
# hw_rdy after power-up (section 4.5 of the bench's README).
LATE_SYNC_ECO3_DIR := $(BUILD)/eco3/late_sync
LATE_SYNC_ECO3_RTL  = $(ECO3_SRC)/rtl

.PHONY: bench-late-sync-eco3

bench-late-sync-eco3:
	@$(MAKE) --no-print-directory eco3-rtl
	@test -n "$(strip $(LATE_SYNC_SEEDS))" || { echo "[late-sync] no seeds given"; exit 1; }
	@test -f $(LATE_SYNC_MODEL) || { echo "[late-sync] $(LATE_SYNC_MODEL) is missing"; exit 1; }
	@rm -rf $(LATE_SYNC_ECO3_DIR)
	@mkdir -p $(LATE_SYNC_ECO3_DIR)

# file list, the synchronizer model in place of wds_sync2.sv
	@src=$(LATE_SYNC_ECO3_RTL); list=$(LATE_SYNC_ECO3_DIR)/release_1.3.f; \
	sed -e "s|^rtl/|$$src/|" -e "s|^$$src/wds_sync2\.sv$$|$(LATE_SYNC_MODEL)|" tb/wds_tb.f > $$list; \
	if [ "$$(grep -c -x -F '$(LATE_SYNC_MODEL)' $$list)" != 1 ] || [ "$$(grep -c 'wds_sync2' $$list)" != 1 ] || \
	   ! grep -q -x -F "$$src/wds_host_fifo.sv" $$list || grep -q '^rtl/' $$list || \
	   ! grep -q 'u_run_sync' $$src/wds_host_fifo.sv; then \
	  echo "[late-sync] file list $$list is not as expected"; exit 1; \
	fi

# runs, three at a time
	@echo "[late-sync] release 1.3 RTL ($(LATE_SYNC_ECO3_RTL)), every seed must pass"
	@printf '%s\n' $(LATE_SYNC_SEEDS) | xargs -P 3 -I{} sh -c \
	  'timeout $(LATE_SYNC_LIMIT) $(SIM) wds_tb -f $(LATE_SYNC_ECO3_DIR)/release_1.3.f \
	     +test=$(LATE_SYNC_TEST) +seed={} > $(LATE_SYNC_ECO3_DIR)/release_1.3.seed{}.log 2>&1; \
	   echo $$? > $(LATE_SYNC_ECO3_DIR)/release_1.3.seed{}.status'
	@: > $(LATE_SYNC_ECO3_DIR)/results.txt
	@for seed in $(LATE_SYNC_SEEDS); do \
	  log=$(LATE_SYNC_ECO3_DIR)/release_1.3.seed$$seed.log; \
	  status=$$(cat $(LATE_SYNC_ECO3_DIR)/release_1.3.seed$$seed.status 2>/dev/null || echo none); \
	  first=$$(grep -m 1 '^ERROR' $$log || true); \
	  if [ "$$status" = 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $$log; then \
	    result="PASS, $$(grep -o -m 1 'checked: [0-9]* beats' $$log | sed 's/checked: //' || echo 'beats not counted')"; \
	  elif [ "$$status" = 124 ]; then \
	    result="FAIL time-out after $(LATE_SYNC_LIMIT) s"; \
	  else \
	    result="FAIL (exit $$status) $$first"; \
	  fi; \
	  printf '%-8s  %4s  %s\n' 1.3 $$seed "$$result" | tee -a $(LATE_SYNC_ECO3_DIR)/results.txt; \
	done

# verdict
	@seeds=$(words $(LATE_SYNC_SEEDS)); \
	passed=$$(grep -c '^1\.3 .* PASS' $(LATE_SYNC_ECO3_DIR)/results.txt || true); \
	verdict="release 1.3 passed $$passed of $$seeds seeds"; \
	if [ $$passed -eq $$seeds ]; then \
	  echo "PASS: $$verdict" | tee $(LATE_SYNC_ECO3_DIR)/summary.txt; \
	else \
	  echo "FAIL: $$verdict" | tee $(LATE_SYNC_ECO3_DIR)/summary.txt; exit 1; \
	fi

# every run of the top-level testbench on release 1.3
include tb/bench_eco3.mk
