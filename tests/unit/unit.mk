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
# Clear time of the host FIFO, releases 1.2, 1.1 and 1.0
# --------------------------------------------------------------------------
# make clear-time runs the bench with crossings of 2 edges and with every
# changed synchronizer bit one edge late. CLEAR_ARGS passes plusargs, such as
# +timeout_cycles=N or +phases=N. Release 1.2 must be no slower than release
# 1.1 in any figure of its table, since no core reset falls in a clear there.
CLEAR_DIR   := $(BUILD)/eco/clear_time
CLEAR_LATE  ?= 0 100
CLEAR_ARGS  ?=
CLEAR_FILES  = $(addprefix $(1)/,wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv \
               wds_rst_sync.sv wds_host_fifo.sv) $(KIT_MODELS) tests/unit/wds_clear_time_tb.sv

# rows of one table: ratio, ck_wr period, reset and twelve figures
clear_rows = sed -n '/^clear time/,/^$$$$/p' $(1) | grep -E '^(1/3|1|3) +[0-9]'

.PHONY: clear-time

clear-time: $(BUILD)/eco/sums/src.sum $(BUILD)/eco2/sums/src.sum
	@rm -rf $(CLEAR_DIR)
	@mkdir -p $(CLEAR_DIR)
	@for run in 1.2:$(BUILD)/eco2/src/rtl 1.1:$(BUILD)/eco/src/rtl 1.0:rtl; do \
	  release=$${run%%:*}; dir=$${run#*:}; \
	  if [ $$release = 1.2 ]; then define="$(UNIT_ECO2_DEFINE)"; else define=; fi; \
	  for late in $(CLEAR_LATE); do \
	    log=$(CLEAR_DIR)/release_$${release}_late_$${late}.log; \
	    echo "[clear-time] release $$release from $$dir, $$late% of crossings late"; \
	    $(SIM) wds_clear_time_tb $(call CLEAR_FILES,$$dir) $$define +release=$$release +late=$$late \
	      $(CLEAR_ARGS) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    grep -q -E '^(.*: )?[0-9]+ passed, 0 failed$$' $$log || { tail -n 30 $$log; exit 1; }; \
	    sed -n '/^clear time/,/^$$/p' $$log >> $(CLEAR_DIR)/clear_time.txt; \
	  done; \
	done
	@cat $(CLEAR_DIR)/clear_time.txt

# release 1.2 against release 1.1, figure by figure
	@for late in $(CLEAR_LATE); do \
	  new=$(CLEAR_DIR)/release_1.2_late_$$late.log; old=$(CLEAR_DIR)/release_1.1_late_$$late.log; \
	  rows=$$($(call clear_rows,$$old) | wc -l); \
	  if [ $$rows -eq 0 ] || [ $$rows -ne $$($(call clear_rows,$$new) | wc -l) ]; then \
	    echo "[clear-time] FAIL: tables of releases 1.2 and 1.1 do not match row for row"; exit 1; \
	  fi; \
	  if ! paste <($(call clear_rows,$$new)) <($(call clear_rows,$$old)) | awk \
	       '{ if (NF != 32 || $$1 != $$17 || $$3 != $$19) bad = 1; \
	          for (i = 5; i <= 16; i++) if ($$i + 0 > $$(i + 16) + 0) bad = 1 } END { exit bad }'; then \
	    echo "[clear-time] FAIL: release 1.2 is slower than release 1.1, $$late% of crossings late"; exit 1; \
	  fi; \
	  if cmp -s <($(call clear_rows,$$new)) <($(call clear_rows,$$old)); then \
	    echo "[clear-time] release 1.2 equals release 1.1, $$late% of crossings late"; \
	  else \
	    echo "[clear-time] release 1.2 is no slower than release 1.1, $$late% of crossings late"; \
	  fi; \
	done
