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
# 1.0 fails it (Unit testbenches, section 1.1).
UNIT_ECO_FIFO = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(UNIT_FIFO))

.PHONY: unit-eco

unit-eco: UNIT_DIR := $(BUILD)/eco/unit
unit-eco: $(BUILD)/eco/sums/src.sum
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO_FIFO))
	$(call run_unit,wds_host_fifo_tb,$(UNIT_ECO_FIFO),+case=powerup,wds_host_fifo_tb_powerup)

# --------------------------------------------------------------------------
# Clear time of the host FIFO, release 1.1 and release 1.0
# --------------------------------------------------------------------------
# make clear-time runs the bench with crossings of 2 edges and with every
# changed synchronizer bit one edge late. CLEAR_ARGS passes plusargs, such as
# +timeout_cycles=N or +phases=N.
CLEAR_DIR   := $(BUILD)/eco/clear_time
CLEAR_LATE  ?= 0 100
CLEAR_ARGS  ?=
CLEAR_FILES  = $(addprefix $(1)/,wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv \
               wds_rst_sync.sv wds_host_fifo.sv) $(KIT_MODELS) tests/unit/wds_clear_time_tb.sv

.PHONY: clear-time

clear-time: $(BUILD)/eco/sums/src.sum
	@rm -rf $(CLEAR_DIR)
	@mkdir -p $(CLEAR_DIR)
	@for run in 1.1:$(BUILD)/eco/src/rtl 1.0:rtl; do \
	  release=$${run%%:*}; dir=$${run#*:}; \
	  for late in $(CLEAR_LATE); do \
	    log=$(CLEAR_DIR)/release_$${release}_late_$${late}.log; \
	    echo "[clear-time] release $$release from $$dir, $$late% of crossings late"; \
	    $(SIM) wds_clear_time_tb $(call CLEAR_FILES,$$dir) +release=$$release +late=$$late \
	      $(CLEAR_ARGS) > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	    grep -q -E '^(.*: )?[0-9]+ passed, 0 failed$$' $$log || { tail -n 30 $$log; exit 1; }; \
	    sed -n '/^clear time/,/^$$/p' $$log >> $(CLEAR_DIR)/clear_time.txt; \
	  done; \
	done
	@cat $(CLEAR_DIR)/clear_time.txt
