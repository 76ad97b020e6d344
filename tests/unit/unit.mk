# ==========================================================================
# unit.mk : unit testbenches of the RTL
# ==========================================================================

UNIT_DIR   := build/unit
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

UNIT_FIFO  := rtl/wds_pkg.sv rtl/wds_icg.sv rtl/wds_and_keep.sv rtl/wds_sync2.sv \
              rtl/wds_rst_sync.sv rtl/wds_host_fifo.sv $(KIT_MODELS) tests/unit/wds_host_fifo_tb.sv
UNIT_CODE  := rtl/wds_pkg.sv rtl/wds_secded_enc.sv tests/unit/wds_tb_pkg.sv tests/unit/wds_secded_tb.sv
UNIT_SHIFT := rtl/wds_pkg.sv rtl/wds_repair_shift.sv tests/unit/wds_tb_pkg.sv \
              tests/unit/wds_repair_shift_tb.sv
UNIT_PC    := $(PC_RTL) $(KIT_MODELS) tests/unit/wds_tb_pkg.sv tests/unit/wds_pc_sched_tb.sv
UNIT_TOP   := $(TOP_RTL) model/fakeram7_64x256.sv $(KIT_MODELS) tests/unit/wds_top_units_tb.sv

UNIT_BENCHES := wds_host_fifo_tb wds_secded_tb wds_repair_shift_tb wds_pc_sched_tb wds_top_units_tb

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))

# $(call run_unit,TOP,FILES[,PLUSARGS,LOG])
define run_unit
	@mkdir -p $(UNIT_DIR)
	@echo "[unit] $(or $(4),$(1))"
	@$(SIM) $(1) $(2) $(3) > $(UNIT_DIR)/$(or $(4),$(1)).log 2>&1 || { tail -n 30 $(UNIT_DIR)/$(or $(4),$(1)).log; exit 1; }
	@tail -n 1 $(UNIT_DIR)/$(or $(4),$(1)).log
	@grep -q -E '^(.*: )?[0-9]+ passed, 0 failed$$' $(UNIT_DIR)/$(or $(4),$(1)).log
endef

unit-wds_host_fifo_tb:
	$(call run_unit,wds_host_fifo_tb,$(UNIT_FIFO))

unit-wds_secded_tb:
	$(call run_unit,wds_secded_tb,$(UNIT_CODE))

unit-wds_repair_shift_tb:
	$(call run_unit,wds_repair_shift_tb,$(UNIT_SHIFT))

unit-wds_pc_sched_tb:
	$(call run_unit,wds_pc_sched_tb,$(UNIT_PC))

unit-wds_top_units_tb:
	$(call run_unit,wds_top_units_tb,$(UNIT_TOP))

# --------------------------------------------------------------------------
# Host FIFO of release 1.1
# --------------------------------------------------------------------------
# make unit-eco runs the host FIFO bench on the patched copy, with its
# power-up case. That case stays out of the run on rtl/, because release
# 1.0 fails it (Unit testbenches, section 1.1). Release 1.1 leaves out start
# 10, which it fails and make unit-e8 expects it to fail.
UNIT_ECO_FIFO  = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(UNIT_FIFO))
UNIT_ECO_START := +skip_start=10

.PHONY: unit-eco

unit-eco: UNIT_DIR := $(BUILD)/eco/unit
unit-eco: $(BUILD)/eco/sums/src.sum
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO_FIFO))
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO_FIFO),+case=powerup $(UNIT_ECO_START),wds_host_fifo_tb_powerup)

# --------------------------------------------------------------------------
# Host FIFO of release 1.2
# --------------------------------------------------------------------------
# Release 1.2 gives the FIFO the port core_rst_n, which the bench drives
# only when WDS_FIFO_CORE_RESET is defined. The partition benches run on
# the same copy, because the patch also changes wds_pc.
UNIT_ECO2_DEFINE := +define+WDS_FIFO_CORE_RESET
UNIT_ECO2_FIFO    = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(UNIT_FIFO)) $(UNIT_ECO2_DEFINE)
UNIT_ECO2_PC      = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(UNIT_PC)) $(UNIT_ECO2_DEFINE)
UNIT_ECO2_TOP     = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(UNIT_TOP))

.PHONY: unit-eco2

# make test runs release 1.2 and start 10 beside release 1.1
test: unit-eco2 unit-e8

unit-eco2: UNIT_DIR := $(BUILD)/eco2/unit
unit-eco2: $(BUILD)/eco2/sums/src.sum
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO2_FIFO))
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO2_FIFO),+case=powerup,wds_host_fifo_tb_powerup)
	$(call run_unit,wds_pc_sched_tb,$(UNIT_ECO2_PC))
	$(call run_unit,wds_top_units_tb,$(UNIT_ECO2_TOP))

# --------------------------------------------------------------------------
# Power-up start 10 (design review row E8)
# --------------------------------------------------------------------------
# Release 1.1 must fail start 10 at a ratio of 3 with the check below, at
# exactly the three phases listed and at no other power-up, and release 1.2
# must pass the same power-ups. UNIT_E8_RTL and UNIT_E8_DEFINE choose the
# RTL that is expected to fail.
UNIT_E8_DIR     := $(BUILD)/eco2/unit_e8
UNIT_E8_ARGS    := +case=powerup +start=10 +ratio=3
UNIT_E8_CHECK   ?= ready fell after it rose
UNIT_E8_PHASES  ?= 707.5 781.6 855.7
UNIT_E8_RTL     ?= $(ECO_SRC)/rtl
UNIT_E8_DEFINE  ?=
UNIT_E8_FILES    = $(patsubst rtl/%,$(UNIT_E8_RTL)/%,$(UNIT_FIFO)) $(UNIT_E8_DEFINE)

.PHONY: unit-e8

unit-e8: $(BUILD)/eco/sums/src.sum $(BUILD)/eco2/sums/src.sum
	@rm -rf $(UNIT_E8_DIR)
	@mkdir -p $(UNIT_E8_DIR)
	@echo "[unit-e8] start 10 at a ratio of 3 on $(UNIT_E8_RTL), expected to fail"
	@log=$(UNIT_E8_DIR)/expected_fail.log; status=0; \
	$(SIM) wds_host_fifo_tb $(UNIT_E8_FILES) $(UNIT_E8_ARGS) > $$log 2>&1 || status=$$?; \
	summary=$$(grep -E '^wds_host_fifo_tb: [0-9]+ passed, [0-9]+ failed$$' $$log || true); \
	{ grep '^ERROR' $$log || true; } | sed -n 's/.*ps: \(power-up at ratio .*, start [0-9]*\): \(.*\)$$/\1|\2/p' \
	  > $(UNIT_E8_DIR)/errors.txt; \
	cut -d'|' -f1 $(UNIT_E8_DIR)/errors.txt | sort -u > $(UNIT_E8_DIR)/failed.txt; \
	for phase in $(UNIT_E8_PHASES); do \
	  echo "power-up at ratio 3, first ck_core edge at $$phase ps, start 10"; \
	done | sort > $(UNIT_E8_DIR)/expected.txt; \
	{ grep -F '|$(UNIT_E8_CHECK)' $(UNIT_E8_DIR)/errors.txt || true; } | cut -d'|' -f1 | sort -u \
	  > $(UNIT_E8_DIR)/checked.txt; \
	echo "  $$summary (exit $$status), failing power-ups:"; sed 's/^/    /' $(UNIT_E8_DIR)/failed.txt; \
	if [ $$status -eq 0 ] || ! echo "$$summary" | grep -q -E ' [1-9][0-9]* failed$$'; then \
	  echo "[unit-e8] FAIL: no failure of the bench's own checks on $(UNIT_E8_RTL)"; exit 1; \
	fi; \
	if [ "$$(grep -c '^ERROR' $$log || true)" != "$$(wc -l < $(UNIT_E8_DIR)/errors.txt)" ]; then \
	  echo "[unit-e8] FAIL: errors outside the power-up checks, see $$log"; exit 1; \
	fi; \
	if ! cmp -s $(UNIT_E8_DIR)/failed.txt $(UNIT_E8_DIR)/expected.txt || \
	   ! cmp -s $(UNIT_E8_DIR)/checked.txt $(UNIT_E8_DIR)/expected.txt; then \
	  echo "[unit-e8] FAIL: expected '$(UNIT_E8_CHECK)' at first ck_core edges $(UNIT_E8_PHASES) ps and nowhere else"; \
	  exit 1; \
	fi
	@echo "[unit-e8] start 10 at a ratio of 3 on $(ECO2_SRC)/rtl, must pass"
	@log=$(UNIT_E8_DIR)/release_1.2.log; \
	$(SIM) wds_host_fifo_tb $(UNIT_ECO2_FIFO) $(UNIT_E8_ARGS) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	tail -n 1 $$log; \
	grep -q -E '^wds_host_fifo_tb: [0-9]+ passed, 0 failed$$' $$log
	@echo "[unit-e8] PASS: release 1.1 fails start 10 as expected, release 1.2 passes it"

# --------------------------------------------------------------------------
# Clear time of the host FIFO, releases 1.3, 1.2, 1.1 and 1.0
# --------------------------------------------------------------------------
# make clear-time runs the bench with crossings of 2 edges and with every
# changed synchronizer bit one edge late. CLEAR_ARGS passes plusargs, such as
# +timeout_cycles=N or +phases=N. Release 1.2 must be no slower than release
# 1.1 in any figure of its table, since no core reset falls in a clear there,
# and release 1.3 no slower than release 1.2, except by the cost that its
# change states: the first burst after a clear may reach the head up to
# CLEAR_ECO3_COST ck_core cycles later.
CLEAR_DIR       := $(BUILD)/eco/clear_time
CLEAR_ECO3_DIR  := $(BUILD)/eco3/unit/clear_time
CLEAR_LATE      ?= 0 100
CLEAR_ARGS      ?=
CLEAR_ECO3_COST ?= 2
CLEAR_FILES      = $(addprefix $(1)/,wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv \
                   wds_rst_sync.sv wds_host_fifo.sv) $(KIT_MODELS) tests/unit/wds_clear_time_tb.sv

# rows of one table: ratio, ck_wr period, reset and sixteen figures
clear_rows = sed -n '/^clear time/,/^$$$$/p' $(1) | grep -E '^(1/3|1|3) +[0-9]'

# $(call clear_compare,NEW LOG,OLD LOG,NEW,OLD,NS ALLOWED,CYCLES ALLOWED): the
# first write to the head may take the allowance more, no other figure more
define clear_compare
	rows=$$($(call clear_rows,$(2)) | wc -l); \
	if [ $$rows -eq 0 ] || [ $$rows -ne $$($(call clear_rows,$(1)) | wc -l) ]; then \
	  echo "[clear-time] FAIL: tables of releases $(3) and $(4) do not match row for row"; exit 1; \
	fi; \
	if ! paste <($(call clear_rows,$(1))) <($(call clear_rows,$(2))) | awk -v ns=$(5) -v cycles=$(6) \
	     '{ if (NF != 40 || $$1 != $$21 || $$3 != $$23) bad = 1; \
	        for (i = 5; i <= 20; i++) { \
	          allowed = (i == 17 || i == 18) ? ns : ((i >= 19) ? cycles : 0); \
	          if ($$i + 0 > $$(i + 20) + allowed + 0.005) bad = 1 } } END { exit bad }'; then \
	  echo "[clear-time] FAIL: release $(3) is slower than release $(4), $$late% of crossings late"; exit 1; \
	fi; \
	if cmp -s <($(call clear_rows,$(1))) <($(call clear_rows,$(2))); then \
	  echo "[clear-time] release $(3) equals release $(4), $$late% of crossings late"; \
	elif paste <($(call clear_rows,$(1))) <($(call clear_rows,$(2))) | \
	     awk '{ for (i = 5; i <= 20; i++) if ($$i + 0 > $$(i + 20) + 0.005) bad = 1 } END { exit !bad }'; then \
	  echo "[clear-time] release $(3) is slower than release $(4) only in the first write to the head, within the stated $(6) ck_core cycles, $$late% of crossings late"; \
	else \
	  echo "[clear-time] release $(3) is no slower than release $(4), $$late% of crossings late"; \
	fi
endef

.PHONY: clear-time

clear-time: $(BUILD)/eco/sums/src.sum $(BUILD)/eco2/sums/src.sum $(BUILD)/eco3/sums/src.sum
	@rm -rf $(CLEAR_DIR) $(CLEAR_ECO3_DIR)
	@mkdir -p $(CLEAR_DIR) $(CLEAR_ECO3_DIR)
	@for run in 1.3:$(ECO3_SRC)/rtl 1.2:$(ECO2_SRC)/rtl 1.1:$(ECO_SRC)/rtl 1.0:rtl; do \
	  release=$${run%%:*}; dir=$${run#*:}; \
	  case $$release in \
	    1.3) define="$(UNIT_ECO3_DEFINE)"; out=$(CLEAR_ECO3_DIR);; \
	    1.2) define="$(UNIT_ECO2_DEFINE)"; out=$(CLEAR_DIR);; \
	    *)   define=; out=$(CLEAR_DIR);; \
	  esac; \
	  for late in $(CLEAR_LATE); do \
	    log=$$out/release_$${release}_late_$${late}.log; \
	    echo "[clear-time] release $$release from $$dir, $$late% of crossings late"; \
	    $(SIM) wds_clear_time_tb $(call CLEAR_FILES,$$dir) $$define +release=$$release +late=$$late \
	      $(CLEAR_ARGS) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    grep -q -E '^(.*: )?[0-9]+ passed, 0 failed$$' $$log || { tail -n 30 $$log; exit 1; }; \
	    sed -n '/^clear time/,/^$$/p' $$log >> $$out/clear_time.txt; \
	  done; \
	done
	@cat $(CLEAR_ECO3_DIR)/clear_time.txt $(CLEAR_DIR)/clear_time.txt

# release 1.2 against release 1.1, and release 1.3 against release 1.2
	@for late in $(CLEAR_LATE); do \
	  new=$(CLEAR_DIR)/release_1.2_late_$$late.log; old=$(CLEAR_DIR)/release_1.1_late_$$late.log; \
	  $(call clear_compare,$$new,$$old,1.2,1.1,0,0); \
	  new=$(CLEAR_ECO3_DIR)/release_1.3_late_$$late.log; old=$(CLEAR_DIR)/release_1.2_late_$$late.log; \
	  $(call clear_compare,$$new,$$old,1.3,1.2,$$(echo "$(CLEAR_ECO3_COST) * 0.889" | bc -l),$(CLEAR_ECO3_COST)); \
	done

# --------------------------------------------------------------------------
# Host FIFO of release 1.3
# --------------------------------------------------------------------------
# Release 1.3 adds the run flag's synchronizer u_run_sync, which the bench
# forces at power-up only when WDS_FIFO_RUN_SYNC is defined. The copy is
# made by make eco3-rtl (eco/eco3.mk), which is read after this file, so
# each target brings it up to date by a make call of its own.
UNIT_ECO3_DEFINE := +define+WDS_FIFO_CORE_RESET +define+WDS_FIFO_RUN_SYNC
UNIT_ECO3_RTL     = $(ECO3_SRC)/rtl
UNIT_ECO3_FIFO    = $(patsubst rtl/%,$(UNIT_ECO3_RTL)/%,$(UNIT_FIFO)) $(UNIT_ECO3_DEFINE)
UNIT_ECO3_PC      = $(patsubst rtl/%,$(UNIT_ECO3_RTL)/%,$(UNIT_PC)) $(UNIT_ECO3_DEFINE)
UNIT_ECO3_TOP     = $(patsubst rtl/%,$(UNIT_ECO3_RTL)/%,$(UNIT_TOP))

# the FIFO's file list with the late synchronizer model for wds_sync2.sv
UNIT_LATE_MODEL ?= tb/wds_sync2_late.sv
unit_late = $(patsubst %/wds_sync2.sv,$(UNIT_LATE_MODEL),$(1))

# Power-up runs of release 1.3: the core reset through the top's path, the
# core popping from the first edge that the top allows, every order of the
# two releases and starts 11 (E9) and 12 (unknown), first with the RTL
# synchronizers and then with the late model from unknown starts. Under
# late crossings the restart is only required to come, within 40 cycles of
# the slower clock, because no bound is given for crossings of 4 edges.
UNIT_ECO3_POWERUP := +case=powerup +top_reset +all_starts +orders
UNIT_ECO3_LATE    := $(UNIT_ECO3_POWERUP) +x_percent=20 +ready_limit=40
UNIT_ECO3_RANDOM  := +case=powerup +top_reset +all_starts +random_starts=200 +x_percent=20 +ready_limit=40

.PHONY: unit-eco3 $(addprefix unit-eco3-,fifo powerup late random pc top)

test: unit-eco3 unit-e9

# Each run is a target of its own, so that make -k takes every run after a
# failure.
unit-eco3: $(addprefix unit-eco3-,fifo powerup late random pc top)

unit-eco3-%: UNIT_DIR := $(BUILD)/eco3/unit

unit-eco3-fifo:
	@$(MAKE) --no-print-directory eco3-rtl
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO3_FIFO))

unit-eco3-powerup: unit-eco3-fifo
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO3_FIFO),$(UNIT_ECO3_POWERUP),wds_host_fifo_tb_powerup)

unit-eco3-late: unit-eco3-fifo
	$(call run_unit,wds_host_fifo_tb,$(call unit_late,$(UNIT_ECO3_FIFO)),$(UNIT_ECO3_LATE),wds_host_fifo_tb_powerup_late)

unit-eco3-random: unit-eco3-fifo
	$(call run_unit,wds_host_fifo_tb,$(call unit_late,$(UNIT_ECO3_FIFO)),$(UNIT_ECO3_RANDOM),wds_host_fifo_tb_powerup_random)

unit-eco3-pc: unit-eco3-fifo
	$(call run_unit,wds_pc_sched_tb,$(UNIT_ECO3_PC))

unit-eco3-top: unit-eco3-fifo
	$(call run_unit,wds_top_units_tb,$(UNIT_ECO3_TOP))

# --------------------------------------------------------------------------
# Power-up start 11 (design review row E9)
# --------------------------------------------------------------------------
# Release 1.2 must fail start 11 at a ratio of 1/3 under late crossings,
# with the core reset through the top's path, with the check below at
# exactly the phases listed and at no other power-up, and release 1.3 must
# pass the same power-ups. UNIT_E9_RTL and UNIT_E9_DEFINE choose the RTL
# that is expected to fail, UNIT_E9_PASS_RTL and UNIT_E9_PASS_DEFINE the
# one that must pass.
UNIT_E9_DIR         := $(BUILD)/eco3/unit/e9
UNIT_E9_ARGS        := +case=powerup +top_reset +start=11 +ratio=1/3
UNIT_E9_CHECK       ?= head valid over an entry not written since the power-up
UNIT_E9_PHASES      ?= 114.8 337.1 559.3 781.6 1003.8 1226.1 1448.3 1670.6 1892.8 2115.1 2337.3 2559.6
UNIT_E9_RTL         ?= $(ECO2_SRC)/rtl
UNIT_E9_DEFINE      ?= $(UNIT_ECO2_DEFINE)
UNIT_E9_PASS_RTL    ?= $(UNIT_ECO3_RTL)
UNIT_E9_PASS_DEFINE ?= $(UNIT_ECO3_DEFINE)
UNIT_E9_FILES        = $(call unit_late,$(patsubst rtl/%,$(UNIT_E9_RTL)/%,$(UNIT_FIFO))) $(UNIT_E9_DEFINE)
UNIT_E9_PASS_FILES   = $(call unit_late,$(patsubst rtl/%,$(UNIT_E9_PASS_RTL)/%,$(UNIT_FIFO))) $(UNIT_E9_PASS_DEFINE)

.PHONY: unit-e9

unit-e9: $(BUILD)/eco2/sums/src.sum
	@$(MAKE) --no-print-directory eco3-rtl
	@test -f $(UNIT_LATE_MODEL) || { echo "[unit-e9] $(UNIT_LATE_MODEL) is missing"; exit 1; }
	@rm -rf $(UNIT_E9_DIR)
	@mkdir -p $(UNIT_E9_DIR)
	@echo "[unit-e9] start 11 at a ratio of 1/3 on $(UNIT_E9_RTL), late crossings, expected to fail"
	@log=$(UNIT_E9_DIR)/expected_fail.log; status=0; \
	$(SIM) wds_host_fifo_tb $(UNIT_E9_FILES) $(UNIT_E9_ARGS) > $$log 2>&1 || status=$$?; \
	summary=$$(grep -E '^wds_host_fifo_tb: [0-9]+ passed, [0-9]+ failed$$' $$log || true); \
	{ grep '^ERROR' $$log || true; } | sed -n 's/.*ps: \(power-up at ratio .*, start [0-9]*\): \(.*\)$$/\1|\2/p' \
	  > $(UNIT_E9_DIR)/errors.txt; \
	cut -d'|' -f1 $(UNIT_E9_DIR)/errors.txt | sort -u > $(UNIT_E9_DIR)/failed.txt; \
	for phase in $(UNIT_E9_PHASES); do \
	  echo "power-up at ratio 1/3, first ck_core edge at $$phase ps, start 11"; \
	done | sort > $(UNIT_E9_DIR)/expected.txt; \
	{ grep -F '|$(UNIT_E9_CHECK)' $(UNIT_E9_DIR)/errors.txt || true; } | cut -d'|' -f1 | sort -u \
	  > $(UNIT_E9_DIR)/checked.txt; \
	echo "  $$summary (exit $$status), failing power-ups:"; sed 's/^/    /' $(UNIT_E9_DIR)/failed.txt; \
	echo "  first message: $$(grep -m 1 '^ERROR' $$log | sed 's/^ERROR: [^ ]* //')"; \
	if [ $$status -eq 0 ] || ! echo "$$summary" | grep -q -E ' [1-9][0-9]* failed$$'; then \
	  echo "[unit-e9] FAIL: no failure of the bench's own checks on $(UNIT_E9_RTL)"; exit 1; \
	fi; \
	if [ "$$(grep -c '^ERROR' $$log || true)" != "$$(wc -l < $(UNIT_E9_DIR)/errors.txt)" ]; then \
	  echo "[unit-e9] FAIL: errors outside the power-up checks, see $$log"; exit 1; \
	fi; \
	if ! cmp -s $(UNIT_E9_DIR)/failed.txt $(UNIT_E9_DIR)/expected.txt || \
	   ! cmp -s $(UNIT_E9_DIR)/checked.txt $(UNIT_E9_DIR)/expected.txt; then \
	  echo "[unit-e9] FAIL: expected '$(UNIT_E9_CHECK)' at first ck_core edges $(UNIT_E9_PHASES) ps and nowhere else"; \
	  exit 1; \
	fi
	@echo "[unit-e9] start 11 at a ratio of 1/3 on $(UNIT_E9_PASS_RTL), late crossings, must pass"
	@log=$(UNIT_E9_DIR)/must_pass.log; \
	$(SIM) wds_host_fifo_tb $(UNIT_E9_PASS_FILES) $(UNIT_E9_ARGS) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	tail -n 1 $$log; \
	grep -q -E '^wds_host_fifo_tb: [0-9]+ passed, 0 failed$$' $$log
	@echo "[unit-e9] PASS: release 1.2 fails start 11 as expected, release 1.3 passes it"
