# ==========================================================================
# eco4.mk : release 1.4 scan ECO on release 1.3's layout
# ==========================================================================

# Release 1.4 keeps release 1.3's RTL and netlist, and puts release 1.3's
# three plain flops on the scan chains.
ECO4_BUILD  := $(BUILD)/eco4
ECO4_PC_DIR := $(ECO4_BUILD)/$(PC)

# --------------------------------------------------------------------------
# Scan ECO on release 1.3's routed partition
# --------------------------------------------------------------------------
$(ECO4_PC_DIR)/sums/13_eco.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(PC)/settings.tcl flow/13_eco.tcl \
	  flow/scan.tcl flow/$(PC)/eco4.tcl)

$(ECO4_PC_DIR)/13_eco.odb: private export ECO_NETLIST := $(ECO3_PC_DIR)/1_synth.v
$(ECO4_PC_DIR)/13_eco.odb: private export ECO_SETTINGS := flow/$(PC)/eco4.tcl
$(ECO4_PC_DIR)/13_eco.odb: $(ECO3_PC_DIR)/13_eco.odb.sum $(ECO3_PC_DIR)/1_synth.v.sum \
    $(PC_DIR)/sums/sdc.sum $(ECO4_PC_DIR)/sums/13_eco.script.sum
	$(call run_pnr,$(PC),$(ECO4_PC_DIR),13_eco,$(ECO3_PC_DIR)/final.odb,$(PC_SDC),,SS FF)

$(ECO4_PC_DIR)/final.gds: $(ECO4_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/stream.sum
	$(call stream_gds,$(PC),$(ECO4_PC_DIR),)

# views of the partition, each from a session of its own
ECO4_PC_VIEWS := $(ECO4_PC_DIR)/views

$(ECO4_PC_VIEWS)/$(PC).lef: $(ECO4_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                           $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO4_PC_DIR),views_lef,$(ECO4_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views)

$(ECO4_PC_VIEWS)/$(PC)_%.lib: $(ECO4_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                             $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO4_PC_DIR),views_$*,$(ECO4_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO4_PC_VIEWS)/$(PC)_func.sdc $(ECO4_PC_VIEWS)/$(PC)_shift.sdc: $(ECO4_PC_VIEWS)/$(PC)_%.sdc: \
    $(ECO4_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum $(BUILD)/sums/$(PC)_%_mode.sdc.sum
	$(call run_pnr,$(PC),$(ECO4_PC_DIR),views_sdc_$*,$(ECO4_PC_DIR)/final.odb,$(MODE_SDC_$(PC)_$*),views)

.PHONY: eco4-pc eco4-views-pc
eco4-pc: $(ECO4_PC_DIR)/final.gds
eco4-views-pc: $(ECO4_PC_VIEWS)/$(PC).lef $(ECO4_PC_VIEWS)/$(PC)_ss.lib $(ECO4_PC_VIEWS)/$(PC)_tt.lib \
               $(ECO4_PC_VIEWS)/$(PC)_ff.lib $(ECO4_PC_VIEWS)/$(PC)_func.sdc $(ECO4_PC_VIEWS)/$(PC)_shift.sdc

# --------------------------------------------------------------------------
# Top with the partition of release 1.4
# --------------------------------------------------------------------------
# The top's own layout does not change. Its database is read again from
# release 1.3's DEF around the partition's abstract, and the DEF written
# from it must equal release 1.3's byte for byte.
ECO4_TOP_DIR   := $(ECO4_BUILD)/$(TOP)
ECO4_TOP_VIEWS := $(ECO4_TOP_DIR)/views

$(ECO4_TOP_DIR)/sums/13_eco_top.script.sum: FORCE
	$(call write_sums,flow/kit.tcl flow/$(TOP)/settings.tcl flow/13_eco_top.tcl)

ECO4_TOP_SAME_DEF ?= $(ECO4_TOP_DIR)/final.def

$(ECO4_TOP_DIR)/13_eco_top.odb: $(ECO3_TOP_DIR)/13_eco_top.odb.sum $(ECO4_PC_VIEWS)/$(PC).lef.sum \
    $(ECO4_TOP_DIR)/sums/13_eco_top.script.sum
	$(call run_pnr,$(TOP),$(ECO4_TOP_DIR),13_eco_top,$(ECO3_TOP_DIR)/final.def,$(TOP_SDC))
	$(MAKE) --no-print-directory eco4-top-same

.PHONY: eco4-top-same
eco4-top-same:
	@if cmp -s $(ECO4_TOP_SAME_DEF) $(ECO3_TOP_DIR)/final.def; then \
	  echo "eco4-top-same: $(ECO4_TOP_SAME_DEF) equals $(ECO3_TOP_DIR)/final.def"; \
	else \
	  echo "eco4-top-same: $(ECO4_TOP_SAME_DEF) differs from $(ECO3_TOP_DIR)/final.def"; \
	  cmp $(ECO4_TOP_SAME_DEF) $(ECO3_TOP_DIR)/final.def || true; exit 1; \
	fi

$(ECO4_TOP_DIR)/final.gds: $(ECO4_TOP_DIR)/13_eco_top.odb.sum $(BUILD)/sums/stream.sum \
                           $(ECO4_PC_DIR)/final.gds.sum $(ECO4_PC_VIEWS)/$(PC).lef.sum
	$(call stream_gds,$(TOP),$(ECO4_TOP_DIR),$(ECO4_PC_VIEWS)/$(PC).lef $(ECO4_PC_DIR)/final.gds)

ECO4_PC_VIEW_SUMS := $(ECO4_PC_VIEWS)/$(PC).lef.sum $(ECO4_PC_VIEWS)/$(PC)_ss.lib.sum \
                     $(ECO4_PC_VIEWS)/$(PC)_tt.lib.sum $(ECO4_PC_VIEWS)/$(PC)_ff.lib.sum

$(ECO4_TOP_VIEWS)/$(TOP).lef: $(ECO4_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                             $(TOP_VIEWS)/$(TOP).views.sdc $(ECO4_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO4_TOP_DIR),views_lef,$(ECO4_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views)

$(ECO4_TOP_VIEWS)/$(TOP)_%.lib: $(ECO4_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                               $(TOP_VIEWS)/$(TOP).views.sdc $(ECO4_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO4_TOP_DIR),views_$*,$(ECO4_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO4_TOP_VIEWS)/$(TOP)_func.sdc $(ECO4_TOP_VIEWS)/$(TOP)_shift.sdc: $(ECO4_TOP_VIEWS)/$(TOP)_%.sdc: \
    $(ECO4_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum $(BUILD)/sums/$(TOP)_%_mode.sdc.sum \
    $(ECO4_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO4_TOP_DIR),views_sdc_$*,$(ECO4_TOP_DIR)/final.odb,$(MODE_SDC_$(TOP)_$*),views)

.PHONY: eco4 eco4-top eco4-views-top
eco4-top: $(ECO4_TOP_DIR)/final.gds
eco4-views-top: $(ECO4_TOP_VIEWS)/$(TOP).lef $(ECO4_TOP_VIEWS)/$(TOP)_ss.lib $(ECO4_TOP_VIEWS)/$(TOP)_tt.lib \
                $(ECO4_TOP_VIEWS)/$(TOP)_ff.lib $(ECO4_TOP_VIEWS)/$(TOP)_func.sdc \
                $(ECO4_TOP_VIEWS)/$(TOP)_shift.sdc

# release 1.4 alone, and make eco with releases 1.0 to 1.4 in turn
eco4: eco4-pc eco4-views-pc eco4-top eco4-views-top
eco: eco4

# --------------------------------------------------------------------------
# Bad cases of the scan ECO
# --------------------------------------------------------------------------
# Each case is a name, a start database, settings and the message that must
# stop the stage before any change: the settings of release 1.4 on release
# 1.2's partition, which lacks the cells of release 1.3, and on release
# 1.4's own, whose flops are scan flops already, and a hold margin that no
# four hold buffers reach.
ECO4_CASES := start_release_1_2:$(ECO2_PC_DIR)/final.odb:flow/$(PC)/eco4.tcl:holds.no.cell.matching.eco3_ \
              start_applied:$(ECO4_PC_DIR)/final.odb:flow/$(PC)/eco4.tcl:not.a.plain.flop.with.a.scan.twin \
              hold_unreachable:$(ECO3_PC_DIR)/final.odb:tests/cases/eco/eco4_hold_unreachable.tcl:after.4.hold.buffers

.PHONY: eco4-fails eco4-case eco4-top-same-fails eco4-scan-fails eco4-hold-pad
eco4-fails: $(ECO4_PC_DIR)/13_eco.odb.sum $(ECO2_PC_DIR)/13_eco.odb.sum
	@for case in $(ECO4_CASES); do \
	  IFS=: read -r name start settings message <<< "$$case"; dir=$(ECO4_BUILD)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  status=0; $(MAKE) --no-print-directory -s eco4-case ECO4_CASE_DIR=$$dir \
	    ECO4_CASE_START=$$start ECO4_CASE_SETTINGS=$$settings > $$dir/make.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q -E "$$message" $$dir/logs/13_eco.log; then \
	    echo "case $$name was not detected (exit $$status)"; exit 1; \
	  fi; \
	  echo "case $$name: exit $$status, $$(grep -m 1 -E "$$message" $$dir/logs/13_eco.log)"; \
	done

ECO4_CASE_SETTINGS ?= flow/$(PC)/eco4.tcl
eco4-case: private export ECO_NETLIST := $(ECO3_PC_DIR)/1_synth.v
eco4-case: private export ECO_SETTINGS = $(ECO4_CASE_SETTINGS)
eco4-case:
	$(call run_pnr,$(PC),$(ECO4_CASE_DIR),13_eco,$(ECO4_CASE_START),$(PC_SDC),,SS FF)

eco4-top-same-fails: $(ECO_BUILD)/cases/top_moved.def
	@mkdir -p $(ECO4_BUILD)/cases
	@status=0; $(MAKE) --no-print-directory eco4-top-same ECO4_TOP_SAME_DEF=$< \
	  > $(ECO4_BUILD)/cases/top_moved.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q differs $(ECO4_BUILD)/cases/top_moved.log; then \
	  echo "case top_moved was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case top_moved: exit $$status, $$(grep -m 1 differs $(ECO4_BUILD)/cases/top_moved.log)"

# The scan ECO with cleared left off, as a partition with one of the three
# flops on no chain, must fail the scan shift check.
ECO4_SCAN_CASE := $(ECO4_BUILD)/cases/cleared_off

eco4-scan-fails: $(ECO3_PC_DIR)/13_eco.odb.sum
	@rm -rf $(ECO4_SCAN_CASE)
	@mkdir -p $(ECO4_SCAN_CASE)
	@$(MAKE) --no-print-directory -s eco4-case ECO4_CASE_DIR=$(ECO4_SCAN_CASE) \
	  ECO4_CASE_START=$(ECO3_PC_DIR)/final.odb ECO4_CASE_SETTINGS=tests/cases/eco/eco4_cleared_off.tcl \
	  > $(ECO4_SCAN_CASE)/make.log 2>&1
	@status=0; $(MAKE) --no-print-directory scanshift SCANSHIFT_DIR=$(ECO4_SCAN_CASE)/scanshift \
	  SCANSHIFT_NETLISTS=$(PC)=$(ECO4_SCAN_CASE)/final.v > $(ECO4_SCAN_CASE)/scanshift.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'plain flops outside reset synchronizers .*cleared' $(ECO4_SCAN_CASE)/scanshift.log; then \
	  echo "case cleared_off was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case cleared_off: exit $$status, $$(grep -m 1 '^FAIL' $(ECO4_SCAN_CASE)/scanshift.log | cut -c1-160)"

# A hold margin of 15 ps must give the link into g_entry[3].word[209] a
# hold buffer, and the stage must still meet timing.
ECO4_PAD_CASE := $(ECO4_BUILD)/cases/hold_pad

eco4-hold-pad: $(ECO3_PC_DIR)/13_eco.odb.sum
	@rm -rf $(ECO4_PAD_CASE)
	@mkdir -p $(ECO4_PAD_CASE)
	@$(MAKE) --no-print-directory -s eco4-case ECO4_CASE_DIR=$(ECO4_PAD_CASE) \
	  ECO4_CASE_START=$(ECO3_PC_DIR)/final.odb ECO4_CASE_SETTINGS=tests/cases/eco/eco4_hold_pad.tcl \
	  > $(ECO4_PAD_CASE)/make.log 2>&1 || { echo "case hold_pad: the stage stopped"; exit 1; }
	@grep -q 'before u_host_fifo.g_entry\\\[3\\\].word\\\[209\\\]' $(ECO4_PAD_CASE)/reports/13_eco.changes.rpt || \
	  { echo "case hold_pad: no hold buffer before g_entry[3].word[209]/SI"; exit 1; }
	@echo "case hold_pad: $$(grep -m 1 '^added .*_hold_' $(ECO4_PAD_CASE)/reports/13_eco.changes.rpt)"

eco-fails: eco4-fails eco4-scan-fails eco4-hold-pad
eco-top-same-fails: eco4-top-same-fails

# --------------------------------------------------------------------------
# Picture of the release 1.4 partition
# --------------------------------------------------------------------------
doc/img/$(PC)_eco4_layout.png: $(ECO4_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/image.sum
	@mkdir -p $(@D)
	env LEVEL=$(PC) DEF_FILE=$(ECO4_PC_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(ECO4_PC_DIR)/logs/image_layout.log 2>&1

.PHONY: eco4-images
eco4-images: doc/img/$(PC)_eco4_layout.png
