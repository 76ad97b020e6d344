# ==========================================================================
# bench_eco3.mk : top-level testbench runs on release 1.3
# ==========================================================================

BENCH_ECO3_DIR   := $(BUILD)/eco3/bench
BENCH_ECO3_TESTS ?= workload half trains poison hold rst_core rst_wr rst_ring repair reserve \
                    sched ring clear_race rst_tail rst_wr_tail
BENCH_ECO3_LIMIT ?= 300
BENCH_ECO3_JOBS  ?= 3
BENCH_ECO3_RTL    = $(ECO3_SRC)/rtl

.PHONY: bench-eco3

# Every run of tb/wds_tb.sv with the RTL synchronizers, three at a time,
# then the four-state check after reset, all on the copy of release 1.3.
# The test list must hold every test that the bench knows.
bench-eco3:
	@$(MAKE) --no-print-directory eco3-rtl
	@test "$(BENCH_ECO3_JOBS)" -ge 1 -a "$(BENCH_ECO3_JOBS)" -le 3 || { echo "[bench-eco3] BENCH_ECO3_JOBS must be 1 to 3"; exit 1; }
	@rm -rf $(BENCH_ECO3_DIR)/runs $(BENCH_ECO3_DIR)/xcheck
	@mkdir -p $(BENCH_ECO3_DIR)/runs
	@known=$$(sed -n '/case (test_name)/,/endcase/p' tb/wds_tb.sv | sed -n 's/^ *"\([a-z_]*\)":.*/\1/p' | sort); \
	given=$$(printf '%s\n' $(BENCH_ECO3_TESTS) | sort); \
	if [ -z "$$known" ] || [ "$$known" != "$$given" ]; then \
	  echo "[bench-eco3] tests given ($$(echo $$given)) differ from the bench's ($$(echo $$known))"; exit 1; \
	fi
	@sed -e "s|^rtl/|$(BENCH_ECO3_RTL)/|" tb/wds_tb.f > $(BENCH_ECO3_DIR)/runs/release_1.3.f
	@if grep -q '^rtl/' $(BENCH_ECO3_DIR)/runs/release_1.3.f || \
	   ! grep -q 'u_run_sync' $(BENCH_ECO3_RTL)/wds_host_fifo.sv; then \
	  echo "[bench-eco3] $(BENCH_ECO3_DIR)/runs/release_1.3.f is not release 1.3's"; exit 1; \
	fi
	@echo "[bench-eco3] $(words $(BENCH_ECO3_TESTS)) runs on $(BENCH_ECO3_RTL)"
	@printf '%s\n' $(BENCH_ECO3_TESTS) | xargs -P $(BENCH_ECO3_JOBS) -I{} sh -c \
	  'start=$$(date +%s); timeout $(BENCH_ECO3_LIMIT) $(SIM) wds_tb -f $(BENCH_ECO3_DIR)/runs/release_1.3.f \
	     +test={} > $(BENCH_ECO3_DIR)/runs/{}.log 2>&1; \
	   echo "$$? $$(( $$(date +%s) - start ))" > $(BENCH_ECO3_DIR)/runs/{}.status'
	@: > $(BENCH_ECO3_DIR)/results.txt
	@for test in $(BENCH_ECO3_TESTS); do \
	  log=$(BENCH_ECO3_DIR)/runs/$$test.log; \
	  read -r status seconds < $(BENCH_ECO3_DIR)/runs/$$test.status || status=none; \
	  first=$$(grep -m 1 '^ERROR' $$log || true); \
	  if [ "$$status" = 0 ] && [ -z "$$first" ] && grep -q '^BENCH PASS' $$log; then \
	    result=PASS; \
	  elif [ "$$status" = 124 ]; then \
	    result="FAIL time-out after $(BENCH_ECO3_LIMIT) s"; \
	  else \
	    result="FAIL (exit $$status) $$first"; \
	  fi; \
	  printf '%-11s %4s s  %s\n' $$test "$$seconds" "$$result" | tee -a $(BENCH_ECO3_DIR)/results.txt; \
	done
	@status=0; $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(BENCH_ECO3_RTL) XCHECK_DIR=$(BENCH_ECO3_DIR)/xcheck \
	  > $(BENCH_ECO3_DIR)/xcheck.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then result=PASS; else result="FAIL (exit $$status), see $(BENCH_ECO3_DIR)/xcheck.log"; fi; \
	printf '%-11s %4s    %s  %s\n' xcheck - "$$result" "$$(tail -n 1 $(BENCH_ECO3_DIR)/xcheck.log)" | tee -a $(BENCH_ECO3_DIR)/results.txt
	@runs=$$(wc -l < $(BENCH_ECO3_DIR)/results.txt); passed=$$(grep -c ' PASS' $(BENCH_ECO3_DIR)/results.txt || true); \
	if [ $$passed -eq $$runs ] && [ $$runs -eq $$(( $(words $(BENCH_ECO3_TESTS)) + 1 )) ]; then \
	  echo "PASS: release 1.3 passed $$passed of $$runs runs" | tee $(BENCH_ECO3_DIR)/summary.txt; \
	else \
	  echo "FAIL: release 1.3 passed $$passed of $$runs runs" | tee $(BENCH_ECO3_DIR)/summary.txt; exit 1; \
	fi
