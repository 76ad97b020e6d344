# ==========================================================================
# guard.mk : testbench runs at both periods and the reset guard
# ==========================================================================

BENCH_PERIODS_DIR   := $(BUILD)/bench_periods
BENCH_PERIODS       ?= 0.889 0.800
BENCH_PERIODS_TESTS ?= workload half trains poison hold rst_core rst_wr rst_ring repair reserve \
                       sched ring clear_race rst_tail rst_wr_tail
BENCH_PERIODS_LIMIT ?= 300
BENCH_PERIODS_JOBS  ?= 8
BENCH_GUARD_DIR     := $(BUILD)/bench_guard

.PHONY: bench-periods bench-guard-fails

bench-periods bench-guard-fails: SIM_THREADS := 1

# --------------------------------------------------------------------------
# Every run at both periods
# --------------------------------------------------------------------------
# Release 1.4's sources and the 10 Gb/s grade's, every test of the bench at
# each period in four states. The reset guard stops a run whose reset edge
# comes near a clock event, so a pass also shows every edge clear of them.
bench-periods:
	@$(MAKE) --no-print-directory eco3-rtl g10-rtl
	@rm -rf $(BENCH_PERIODS_DIR) && mkdir -p $(BENCH_PERIODS_DIR)
	@known=$$(sed -n '/case (test_name)/,/endcase/p' tb/wds_tb.sv | sed -n 's/^ *"\([a-z_]*\)":.*/\1/p' | sort); \
	given=$$(printf '%s\n' $(BENCH_PERIODS_TESTS) | sort); \
	if [ -z "$$known" ] || [ "$$known" != "$$given" ]; then \
	  echo "[bench-periods] tests given ($$(echo $$given)) differ from the bench's ($$(echo $$known))"; exit 1; \
	fi
	@sed -e "s|^rtl/|$(ECO3_SRC)/rtl/|" tb/wds_tb.f > $(BENCH_PERIODS_DIR)/release_1.4.f
	@sed -e "s|^rtl/|$(G10_SRC)/rtl/|" tb/wds_tb.f > $(BENCH_PERIODS_DIR)/grade_10g.f
	@for list in release_1.4 grade_10g; do \
	  if grep -q '^rtl/' $(BENCH_PERIODS_DIR)/$$list.f; then echo "[bench-periods] $$list.f reads rtl/"; exit 1; fi; \
	done
	@for list in release_1.4 grade_10g; do for period in $(BENCH_PERIODS); do for test in $(BENCH_PERIODS_TESTS); do \
	  echo "$$list $$period $$test"; done; done; done | \
	  xargs -P $(BENCH_PERIODS_JOBS) -n 3 sh -c \
	  'start=$$(date +%s); timeout $(BENCH_PERIODS_LIMIT) $(SIM) wds_tb \
	     -f $(BENCH_PERIODS_DIR)/$$0.f +test=$$2 +period_ns=$$1 > $(BENCH_PERIODS_DIR)/$$0_$$1_$$2.log 2>&1; \
	   echo "$$? $$(( $$(date +%s) - start ))" > $(BENCH_PERIODS_DIR)/$$0_$$1_$$2.status'
	@: > $(BENCH_PERIODS_DIR)/results.txt
	@for list in release_1.4 grade_10g; do for period in $(BENCH_PERIODS); do for test in $(BENCH_PERIODS_TESTS); do \
	  run=$(BENCH_PERIODS_DIR)/$${list}_$${period}_$$test; \
	  read -r status seconds < $$run.status || status=none; \
	  first=$$(grep -m 1 '^ERROR' $$run.log || true); \
	  if [ "$$status" = 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $$run.log; then \
	    result=PASS; \
	  elif [ "$$status" = 124 ]; then \
	    result="FAIL time-out after $(BENCH_PERIODS_LIMIT) s"; \
	  else \
	    result="FAIL (exit $$status) $$first"; \
	  fi; \
	  printf '%-11s %5s ns  %-11s %4s s  %s\n' $$list $$period $$test "$${seconds:--}" "$$result" \
	    >> $(BENCH_PERIODS_DIR)/results.txt; \
	done; done; done
	@cat $(BENCH_PERIODS_DIR)/results.txt
	@runs=$$(wc -l < $(BENCH_PERIODS_DIR)/results.txt); passed=$$(grep -c ' PASS$$' $(BENCH_PERIODS_DIR)/results.txt || true); \
	expected=$$(( 2 * $(words $(BENCH_PERIODS)) * $(words $(BENCH_PERIODS_TESTS)) )); \
	if [ $$passed -eq $$expected ] && [ $$runs -eq $$expected ]; then \
	  echo "PASS: $$passed of $$expected runs" | tee $(BENCH_PERIODS_DIR)/summary.txt; \
	else \
	  echo "FAIL: $$passed of $$expected runs passed" | tee $(BENCH_PERIODS_DIR)/summary.txt; exit 1; \
	fi

# --------------------------------------------------------------------------
# Guard bad case
# --------------------------------------------------------------------------
# A copy of the bench whose settle_away returns at once runs rst_wr_tail at
# 0.800 ns on the grade's sources. It must stop with the guard's own message
# as its first error, never with the hw_rdy check that the race trips.
bench-guard-fails:
	@$(MAKE) --no-print-directory g10-rtl
	@rm -rf $(BENCH_GUARD_DIR) && mkdir -p $(BENCH_GUARD_DIR)
	@sed '/^  task automatic settle_away();$$/a\    return;' tb/wds_tb.sv > $(BENCH_GUARD_DIR)/wds_tb.sv
	@if [ $$(diff tb/wds_tb.sv $(BENCH_GUARD_DIR)/wds_tb.sv | grep -c '^>') -ne 1 ]; then \
	  echo "[bench-guard-fails] the copy does not skip settle_away"; exit 1; \
	fi
	@sed -e "s|^rtl/|$(G10_SRC)/rtl/|" -e "s|^tb/wds_tb.sv$$|$(BENCH_GUARD_DIR)/wds_tb.sv|" tb/wds_tb.f \
	  > $(BENCH_GUARD_DIR)/guard.f
	@status=0; timeout $(BENCH_PERIODS_LIMIT) $(SIM) wds_tb \
	  -f $(BENCH_GUARD_DIR)/guard.f +test=rst_wr_tail +period_ns=0.800 > $(BENCH_GUARD_DIR)/rst_wr_tail.log 2>&1 \
	  || status=$$?; \
	first=$$(grep -m 1 '^ERROR' $(BENCH_GUARD_DIR)/rst_wr_tail.log || true); \
	echo "[bench-guard-fails] exit $$status, first error: $$first"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "FAIL: the copy without the guard did not stop"; exit 1; \
	elif ! echo "$$first" | grep -q ' reset guard: '; then \
	  echo "FAIL: the first error is not the reset guard's"; exit 1; \
	elif ! grep -q '^BENCH FAIL .* in test rst_wr_tail, stopped by the reset guard' $(BENCH_GUARD_DIR)/rst_wr_tail.log; then \
	  echo "FAIL: the run did not end with the guard's stop"; exit 1; \
	elif grep -q 'hw_rdy is 1 while rst_wr_n is low' $(BENCH_GUARD_DIR)/rst_wr_tail.log; then \
	  echo "FAIL: the race's hw_rdy error came through"; exit 1; \
	else \
	  echo "PASS: the copy without the guard stopped in rst_wr_tail at the guard"; \
	fi
