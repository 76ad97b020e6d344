# ==========================================================================
# handoff.mk : hand-off views of the top, read as a chip would
# ==========================================================================

HANDOFF_READ_DIR     := build/handoff_read
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_VIEWS   ?= build/wds_top/views
HANDOFF_LEF     ?= $(HANDOFF_VIEWS)/wds_top.lef
HANDOFF_LIB_SS  ?= $(HANDOFF_VIEWS)/wds_top_ss.lib
HANDOFF_LIB_FF  ?= $(HANDOFF_VIEWS)/wds_top_ff.lib
HANDOFF_SDC     ?= constraints/wds_top.sdc
HANDOFF_GROUPS  := $(HANDOFF_SCRIPTS)/port_groups.txt
HANDOFF_STUB    := $(HANDOFF_READ_DIR)/wds_chip_stub.v
HANDOFF_PORTS   := $(HANDOFF_READ_DIR)/stub_ports.txt

# A session takes seconds, so ten minutes means that it hangs.
HANDOFF_STA ?= timeout 600 sta -no_splash -exit -threads 1
HANDOFF_ODB ?= timeout 600 openroad -no_splash -exit -threads 1
FLOW_HOME   ?= /opt/orfs/flow

.PHONY: handoff-read handoff-stub handoff-abstract handoff-timing-SS handoff-timing-FF \
        handoff-read-fails

# $(call handoff_timing,CORNER,LIBERTY,STUB,OUT)
handoff_timing = env HANDOFF_CORNER=$(1) HANDOFF_LIB=$(2) HANDOFF_STUB=$(3) \
  HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_GROUPS=$(HANDOFF_GROUPS) HANDOFF_OUT=$(4) \
  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_views.tcl

# $(call handoff_arcs,LIBERTY_SS,LIBERTY_FF,SLACKS,OUT)
handoff_arcs = python3 $(HANDOFF_SCRIPTS)/view_arcs.py \
  --view SS $(1) $(3)/slacks_SS.csv --view FF $(2) $(3)/slacks_FF.csv \
  --groups $(HANDOFF_GROUPS) --stub-ports $(HANDOFF_PORTS) \
  --lef-pins $(HANDOFF_READ_DIR)/lef_pins.txt --out $(4)

# --------------------------------------------------------------------------
# Wrapper
# --------------------------------------------------------------------------
handoff-stub:
	@mkdir -p $(HANDOFF_READ_DIR)
	python3 $(HANDOFF_SCRIPTS)/make_stub.py rtl/wds_top.sv --out $(HANDOFF_STUB) \
	  --ports $(HANDOFF_PORTS)

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
handoff-abstract:
	@mkdir -p $(HANDOFF_READ_DIR)
	@echo "[handoff] abstract $(HANDOFF_LEF)"
	@status=0; env FLOW_HOME=$(FLOW_HOME) HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_OUT=$(HANDOFF_READ_DIR) \
	  $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/read_abstract.tcl > $(HANDOFF_READ_DIR)/abstract.log 2>&1 || status=$$?; \
	grep -E '^(abstract|pins|obstructions|PASS|FAIL|ERROR)' $(HANDOFF_READ_DIR)/abstract.log || true; \
	if [ $$status -ne 0 ]; then tail -n 10 $(HANDOFF_READ_DIR)/abstract.log; exit 1; fi

# --------------------------------------------------------------------------
# Liberty views, one session a corner
# --------------------------------------------------------------------------
# Any error or warning of the timer fails the session, since the views
# must read and time cleanly.
handoff-timing-SS handoff-timing-FF: handoff-timing-%: handoff-stub
	@echo "[handoff] timing $* $(HANDOFF_LIB_$*)"
	@status=0; $(call handoff_timing,$*,$(HANDOFF_LIB_$*),$(HANDOFF_STUB),$(HANDOFF_READ_DIR)) \
	  > $(HANDOFF_READ_DIR)/timing_$*.log 2>&1 || status=$$?; \
	grep -E '^(link|clocks|ports|PASS|FAIL|ERROR|Error|Warning)' $(HANDOFF_READ_DIR)/timing_$*.log || true; \
	if [ $$status -ne 0 ]; then tail -n 10 $(HANDOFF_READ_DIR)/timing_$*.log; exit 1; fi; \
	if grep -q -E '^(Error|Warning)' $(HANDOFF_READ_DIR)/timing_$*.log; then \
	  echo "[handoff] timing $* left errors or warnings"; exit 1; \
	fi

# --------------------------------------------------------------------------
# Arcs and tables
# --------------------------------------------------------------------------
handoff-read: handoff-abstract handoff-timing-SS handoff-timing-FF
	@status=0; $(call handoff_arcs,$(HANDOFF_LIB_SS),$(HANDOFF_LIB_FF),$(HANDOFF_READ_DIR),$(HANDOFF_READ_DIR)) \
	  > $(HANDOFF_READ_DIR)/summary.txt 2>&1 || status=$$?; \
	cat $(HANDOFF_READ_DIR)/summary.txt; exit $$status

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# Each case is made under /tmp at run time and must end with its exit
# status and print the fault that it holds. The cases on timing need the
# wrapper and the LEF pin list of make handoff-read.
HANDOFF_CASES := /tmp/wds_handoff_cases

# $(call handoff_case,NAME,COMMAND,STATUS,LINE)
define handoff_case
	@status=0; $(2) > $(HANDOFF_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ] || ! grep -q -E '$(4)' $(HANDOFF_CASES)/$(1).log; then \
	  tail -n 20 $(HANDOFF_CASES)/$(1).log; \
	  echo "case $(1) was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case $(1): exit $$status, $$(grep -m 1 -E '$(4)' $(HANDOFF_CASES)/$(1).log)"
endef

HANDOFF_CUT_LIB   := $(HANDOFF_CASES)/wds_top_ss_no_hold.lib
HANDOFF_BAD_LIB   := $(HANDOFF_CASES)/wds_top_ss_bad_line.lib
HANDOFF_OPEN_STUB := $(HANDOFF_CASES)/wds_chip_stub_open.v
HANDOFF_BAD_LEF   := $(HANDOFF_CASES)/wds_top_cut.lef

handoff-read-fails: handoff-stub
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@python3 $(HANDOFF_SCRIPTS)/cut_timing.py $(HANDOFF_LIB_SS) $(HANDOFF_CUT_LIB) \
	  --pin hw0_vld --type hold_rising
	@sed '/^    pin("hw0_vld") {/a\      direction input;' $(HANDOFF_LIB_SS) > $(HANDOFF_BAD_LIB)
	@sed 's/\.hw0_vld(hw0_vld)/.hw0_valid(hw0_vld)/' $(HANDOFF_STUB) > $(HANDOFF_OPEN_STUB)
	@head -n 2000 $(HANDOFF_LEF) > $(HANDOFF_BAD_LEF)
	@mkdir -p $(HANDOFF_CASES)/moved
	@sed -E 's/^(host0_in,hw0_vld,input,ck_wr0,889,,)([0-9.]+),/\1400.0,/' $(HANDOFF_READ_DIR)/slacks_SS.csv \
	  > $(HANDOFF_CASES)/moved/slacks_SS.csv
	@cp $(HANDOFF_READ_DIR)/slacks_FF.csv $(HANDOFF_CASES)/moved/slacks_FF.csv
	@grep -q '^host0_in,hw0_vld,input,ck_wr0,889,,400.0,' $(HANDOFF_CASES)/moved/slacks_SS.csv
	@grep -q 'hw0_valid' $(HANDOFF_OPEN_STUB) && grep -q '^      direction input;' $(HANDOFF_BAD_LIB)
	$(call handoff_case,timing_no_hold,$(call handoff_timing,SS,$(HANDOFF_CUT_LIB),$(HANDOFF_STUB),$(HANDOFF_CASES)/no_hold),1,^FAIL timing SS: no check on host0_in hw0_vld)
	$(call handoff_case,arcs_no_hold,$(call handoff_arcs,$(HANDOFF_CUT_LIB),$(HANDOFF_LIB_FF),$(HANDOFF_READ_DIR),$(HANDOFF_CASES)/arcs_no_hold),1,^FAIL hw0_vld: no hold arc against ck_wr0)
	$(call handoff_case,arcs_timer_moved,$(call handoff_arcs,$(HANDOFF_LIB_SS),$(HANDOFF_LIB_FF),$(HANDOFF_CASES)/moved,$(HANDOFF_CASES)/arcs_timer_moved),1,^FAIL hw0_vld: timer gives setup 489.00 ps)
	$(call handoff_case,arcs_bad_line,$(call handoff_arcs,$(HANDOFF_BAD_LIB),$(HANDOFF_LIB_FF),$(HANDOFF_READ_DIR),$(HANDOFF_CASES)/arcs_bad_line),2,^ERROR .*unparsed line: direction input;)
	$(call handoff_case,timing_bad_line,$(call handoff_timing,SS,$(HANDOFF_BAD_LIB),$(HANDOFF_STUB),$(HANDOFF_CASES)/bad_line),2,^ERROR Liberty)
	$(call handoff_case,timing_open_pin,$(call handoff_timing,SS,$(HANDOFF_LIB_SS),$(HANDOFF_OPEN_STUB),$(HANDOFF_CASES)/open_pin),1,^FAIL link SS: pin u_wds_top/hw0_vld is unconnected)
	$(call handoff_case,timing_missing_lib,$(call handoff_timing,SS,$(HANDOFF_CASES)/absent.lib,$(HANDOFF_STUB),$(HANDOFF_CASES)/absent),2,^ERROR HANDOFF_LIB: no file)
	$(call handoff_case,abstract_cut,env FLOW_HOME=$(FLOW_HOME) HANDOFF_LEF=$(HANDOFF_BAD_LEF) HANDOFF_OUT=$(HANDOFF_CASES)/abstract $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/read_abstract.tcl,2,^ERROR LEF)
