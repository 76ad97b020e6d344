# ==========================================================================
# Makefile : synthesis and layout of the partition and the top
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Runs repeat exactly only at a fixed thread count.
THREADS ?= 8

# The release that sign-off and hand-off take: 1.1 is release 1.0's layout
# with the clear ECO of eco/ on the partition, 1.2 is release 1.1's with
# the core reset ECO on top of it, and 1.3 is release 1.2's with the run
# flag synchronizer ECO.
RELEASE ?= 1.4

BUILD   := build
PC      := wds_pc
TOP     := wds_top
PC_DIR  := $(BUILD)/$(PC)
TOP_DIR := $(BUILD)/$(TOP)

PC_SDC  ?= constraints/wds_pc.sdc
TOP_SDC ?= constraints/wds_top.sdc

PC_RTL  := $(addprefix rtl/,wds_pkg.sv wds_icg.sv wds_and_keep.sv wds_sync2.sv \
             wds_rst_sync.sv wds_host_fifo.sv wds_ingress.sv wds_sched.sv \
             wds_secded_enc.sv wds_repair_shift.sv wds_egress.sv wds_pc.sv)
TOP_RTL := rtl/wds_pkg.sv $(filter-out rtl/wds_pkg.sv,$(sort $(wildcard rtl/*.sv)))

STAGES  := 2_floorplan 3_pins 4_pdn 5_scan_swap 6_global_place 7_scan_stitch \
           8_global_place_scan 9_detail_place 10_cts 11_route 12_finish

# stages after placement time SS and FF in one session
CORNERS_10_cts    := SS FF
CORNERS_11_route  := SS FF
CORNERS_12_finish := SS FF

include tools/tools.mk

.PHONY: all synth-pc place-pc route-pc finish-pc views views-pc views-top equiv-pc \
        synth-top place-top route-top finish-top layout ci-flow images layout-images clean-pc \
        clean-top FORCE

all: layout

include scripts/checks.mk
include tests/unit/unit.mk
include model/murphi/model.mk
include scripts/timing.mk
include scripts/handoff/handoff.mk
include tests/formal/fifo_mutant/formal.mk
include tests/formal/sched_loaded/formal.mk
include tests/formal/sram_gate/formal.mk
include tests/formal/wdata_gate/formal.mk
include tb/late_sync.mk
include tb/guard.mk
include tests/mutants/mutants.mk

# the project's own tests: unit benches and the four-state check after reset
.PHONY: test
test: unit unit-eco xcheck

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------
# A stamp holds the sums of the files that it covers and is rewritten only
# when they change, so a stage reruns on new content, never on new dates.
define write_sums
	@mkdir -p $(dir $@)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# sums of a stage's own outputs
$(BUILD)/%.sum: $(BUILD)/%
	$(call write_sums,$<)

# scripts of each stage, beyond flow/common.tcl and flow/kit.tcl
SCRIPTS_2_floorplan         = flow/2_floorplan.tcl flow/$(1)/floorplan.tcl
SCRIPTS_3_pins              = flow/3_pins.tcl flow/$(1)/pins.tcl
SCRIPTS_4_pdn               = flow/4_pdn.tcl flow/$(1)/pdn.tcl
SCRIPTS_5_scan_swap         = flow/5_scan_swap.tcl flow/scan.tcl
SCRIPTS_6_global_place      = flow/6_global_place.tcl
SCRIPTS_7_scan_stitch       = flow/7_scan_stitch.tcl flow/scan.tcl
SCRIPTS_8_global_place_scan = flow/8_global_place_scan.tcl
SCRIPTS_9_detail_place      = flow/9_detail_place.tcl flow/spares.tcl flow/scan.tcl
SCRIPTS_10_cts              = flow/10_cts.tcl flow/$(1)/cts.tcl $(wildcard flow/$(1)/schedule.tcl) \
                              $(PNR_OPTIONS)
SCRIPTS_11_route            = flow/11_route.tcl flow/slvt_recover.tcl $(PNR_OPTIONS)
SCRIPTS_12_finish           = flow/12_finish.tcl flow/spares.tcl $(wildcard flow/$(1)/schedule.tcl)

# --------------------------------------------------------------------------
# Layout stages of one level
# --------------------------------------------------------------------------
# each stage with the one before it, as STAGE:BEFORE
STAGE_PAIRS := $(join $(addsuffix :,$(STAGES)),$(wordlist 1,$(words $(STAGES)),1_synth $(STAGES)))

stage_input = $(if $(filter 1_synth,$(2)),$(1)/1_synth.v,$(1)/$(2).odb)

# $(call level_rules,LEVEL,DIR,SDC,EXTRA_SUMS)
define level_rules
$(2)/sums/sdc.sum: FORCE
	$$(call write_sums,$(3))

$(2)/sums/%.script.sum: FORCE
	$$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(1)/settings.tcl \
	  $$(call SCRIPTS_$$*,$(1)))

$(foreach pair,$(STAGE_PAIRS),$(call stage_rule,$(1),$(2),$(3),$(4),$(subst :, ,$(pair))))
endef

# $(call stage_rule,LEVEL,DIR,SDC,EXTRA_SUMS,STAGE BEFORE)
define stage_rule
$(2)/$(word 1,$(5)).odb: $(call stage_input,$(2),$(word 2,$(5))).sum $(2)/sums/sdc.sum \
    $(2)/sums/$(word 1,$(5)).script.sum $(4)
	$$(call run_pnr,$(1),$(2),$(word 1,$(5)),$(call stage_input,$(2),$(word 2,$(5))),$(3),,$(CORNERS_$(word 1,$(5))))

endef

# scripts outside the stages
$(BUILD)/sums/check_netlist.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/check_netlist.tcl)

$(BUILD)/sums/image.sum: FORCE
	$(call write_sums,flow/kit.tcl flow/image.tcl)

$(BUILD)/sums/equiv.sum: FORCE
	$(call write_sums,tools/equiv.yaml.in)

# netlist of a stage for the equivalence check, without taps and scan outputs
SDC_wds_pc  = $(PC_SDC)
SDC_wds_top = $(TOP_SDC)

$(BUILD)/%.check.v: $(BUILD)/%.odb.sum $(BUILD)/sums/check_netlist.sum
	$(call run_pnr,$(notdir $(*D)),$(BUILD)/$(*D),check_$(*F),$(BUILD)/$*.odb,$(SDC_$(notdir $(*D))),check_netlist)

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------
$(PC_DIR)/sums/rtl.sum: FORCE
	$(call write_sums,$(PC_RTL))

$(PC_DIR)/sums/synth.sum: FORCE
	$(call write_sums,tools/synth.tcl flow/kit.tcl)

$(PC_DIR)/1_synth.v: $(PC_DIR)/sums/rtl.sum $(PC_DIR)/sums/sdc.sum $(PC_DIR)/sums/synth.sum
	rm -rf $(PC_DIR)/stages
	$(call run_synth,$(PC),$(PC_DIR),$(PC_SDC),$(PC_RTL),,no)

$(eval $(call level_rules,$(PC),$(PC_DIR),$(PC_SDC),))

# abstract, timing views and parasitics of the finished partition, each
# view from a session of its own
PC_VIEWS := $(PC_DIR)/views

$(PC_VIEWS)/$(PC).views.sdc: $(PC_DIR)/sums/sdc.sum
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $(PC_SDC) > $@

$(PC_DIR)/sums/views.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(PC)/settings.tcl flow/views.tcl)

$(PC_VIEWS)/$(PC).lef: $(PC_DIR)/12_finish.odb.sum $(PC_DIR)/sums/views.script.sum \
                      $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(PC_DIR),views_lef,$(PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views)

$(PC_VIEWS)/$(PC)_%.lib: $(PC_DIR)/12_finish.odb.sum $(PC_DIR)/sums/views.script.sum \
                        $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(PC_DIR),views_$*,$(PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views,$(shell echo $* | tr a-z A-Z))

synth-pc:  $(PC_DIR)/1_synth.v
place-pc:  $(PC_DIR)/9_detail_place.odb
route-pc:  $(PC_DIR)/11_route.odb
finish-pc: $(PC_DIR)/final.gds
views-pc:  $(PC_VIEWS)/$(PC).lef $(PC_VIEWS)/$(PC)_ss.lib $(PC_VIEWS)/$(PC)_tt.lib \
           $(PC_VIEWS)/$(PC)_ff.lib
views:     views-pc

# equivalence of a stage's netlist against the RTL, kept as a pass stamp
PC_CLOCKS := ck_core ck_wr

$(PC_DIR)/equiv_%/passed: $(PC_DIR)/%.check.v.sum $(PC_DIR)/sums/rtl.sum \
                           $(BUILD)/sums/equiv.sum
	$(call run_equiv,$(PC),$(PC_DIR)/equiv_$*,$(PC_RTL),$(PC_DIR)/$*.check.v,$(PC_CLOCKS))
	touch $@

equiv-pc: $(PC_DIR)/equiv_9_detail_place/passed

# partition through global placement, then its netlist against the RTL
ci-flow: $(PC_DIR)/equiv_8_global_place_scan/passed

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
$(TOP_DIR)/sums/rtl.sum: FORCE
	$(call write_sums,$(TOP_RTL))

$(TOP_DIR)/sums/synth.sum: FORCE
	$(call write_sums,tools/synth.tcl flow/kit.tcl)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/sums/rtl.sum $(TOP_DIR)/sums/sdc.sum $(TOP_DIR)/sums/synth.sum
	rm -rf $(TOP_DIR)/stages
	$(call run_synth,$(TOP),$(TOP_DIR),$(TOP_SDC),$(TOP_RTL),$(PC),yes)

PC_VIEW_SUMS := $(PC_VIEWS)/$(PC).lef.sum $(PC_VIEWS)/$(PC)_ss.lib.sum \
                $(PC_VIEWS)/$(PC)_tt.lib.sum $(PC_VIEWS)/$(PC)_ff.lib.sum

$(eval $(call level_rules,$(TOP),$(TOP_DIR),$(TOP_SDC),$(PC_VIEW_SUMS)))

synth-top:  $(TOP_DIR)/1_synth.v
place-top:  $(TOP_DIR)/9_detail_place.odb
route-top:  $(TOP_DIR)/11_route.odb
finish-top: $(TOP_DIR)/final.gds

# hand-off views of the finished top, as for the partition
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_VIEWS)/$(TOP).views.sdc: $(TOP_DIR)/sums/sdc.sum
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $(TOP_SDC) > $@

$(TOP_DIR)/sums/views.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(TOP)/settings.tcl flow/views.tcl)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_DIR)/12_finish.odb.sum $(TOP_DIR)/sums/views.script.sum \
                        $(TOP_VIEWS)/$(TOP).views.sdc
	$(call run_pnr,$(TOP),$(TOP_DIR),views_lef,$(TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views)

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_DIR)/12_finish.odb.sum $(TOP_DIR)/sums/views.script.sum \
                          $(TOP_VIEWS)/$(TOP).views.sdc
	$(call run_pnr,$(TOP),$(TOP_DIR),views_$*,$(TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views,$(shell echo $* | tr a-z A-Z))

views-top: $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP)_ss.lib $(TOP_VIEWS)/$(TOP)_tt.lib \
           $(TOP_VIEWS)/$(TOP)_ff.lib

layout: finish-pc views finish-top views-top

# constraints of each mode, written out on the finished layout
MODE_SDC_wds_pc_func   := $(PC_SDC)
MODE_SDC_wds_pc_shift  := constraints/wds_pc_shift.sdc
MODE_SDC_wds_top_func  := $(TOP_SDC)
MODE_SDC_wds_top_shift := constraints/wds_top_shift.sdc

$(BUILD)/sums/%_mode.sdc.sum: FORCE
	$(call write_sums,$(MODE_SDC_$*))

$(PC_VIEWS)/$(PC)_func.sdc $(PC_VIEWS)/$(PC)_shift.sdc: $(PC_VIEWS)/$(PC)_%.sdc: \
    $(PC_DIR)/12_finish.odb.sum $(PC_DIR)/sums/views.script.sum $(BUILD)/sums/$(PC)_%_mode.sdc.sum
	$(call run_pnr,$(PC),$(PC_DIR),views_sdc_$*,$(PC_DIR)/final.odb,$(MODE_SDC_$(PC)_$*),views)

$(TOP_VIEWS)/$(TOP)_func.sdc $(TOP_VIEWS)/$(TOP)_shift.sdc: $(TOP_VIEWS)/$(TOP)_%.sdc: \
    $(TOP_DIR)/12_finish.odb.sum $(TOP_DIR)/sums/views.script.sum $(BUILD)/sums/$(TOP)_%_mode.sdc.sum
	$(call run_pnr,$(TOP),$(TOP_DIR),views_sdc_$*,$(TOP_DIR)/final.odb,$(MODE_SDC_$(TOP)_$*),views)

# --------------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------------
# Each level's GDS, abstract, timing views at SS, TT and FF, netlist,
# parasitics at each corner and constraints of each mode, with the skew
# schedule, copied into one folder with a list of sizes and sums. The top's
# abstract and Liberty views are first read as the chip reads them. The
# files are those of the release that RELEASE names.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift

HANDOFF_FROM    := $(if $(filter 1.0,$(RELEASE)),$(BUILD),$(if $(filter 1.1,$(RELEASE)),$(BUILD)/eco,$(if \
                     $(filter 1.2,$(RELEASE)),$(BUILD)/eco2,$(if $(filter 1.3,$(RELEASE)),$(BUILD)/eco3,$(if \
                     $(filter 2.0 2.1,$(RELEASE)),$(BUILD)/g10,$(if $(filter 2.2,$(RELEASE)),$(BUILD)/g22,$(if \
                     $(filter 2.3,$(RELEASE)),$(BUILD)/g23,$(if $(filter 2.4,$(RELEASE)),$(BUILD)/g24,$(BUILD)/eco4))))))))
HANDOFF_SCHEDULE := $(if $(filter 2.0 2.1,$(RELEASE)),doc/skew_schedule_10g.rst,$(if \
                      $(filter 2.2,$(RELEASE)),doc/skew_schedule_10g_22.rst,$(if \
                      $(filter 2.3,$(RELEASE)),doc/skew_schedule_10g_23.rst,$(if \
                      $(filter 2.4,$(RELEASE)),doc/skew_schedule_10g_24.rst,doc/skew_schedule.rst))))

handoff_files = $(HANDOFF_FROM)/$(1)/final.gds $(HANDOFF_FROM)/$(1)/views/$(1).lef \
  $(HANDOFF_FROM)/$(1)/views/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/$(1)/views/$(1)_$(corner).lib \
    $(HANDOFF_FROM)/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FROM)/$(1)/views/$(1)_$(mode).sdc)

.PHONY: handoff
handoff: $(call handoff_files,$(PC)) $(call handoff_files,$(TOP)) $(HANDOFF_SCHEDULE)
	$(MAKE) --no-print-directory -j$(HANDOFF_READ_JOBS) handoff-read HANDOFF_READ_FROM=$(HANDOFF_FROM)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/$(PC) $(HANDOFF_DIR)/$(TOP)
	cp $(call handoff_files,$(PC)) $(HANDOFF_DIR)/$(PC)/
	cp $(call handoff_files,$(TOP)) $(HANDOFF_DIR)/$(TOP)/
	mv $(HANDOFF_DIR)/$(PC)/final.gds $(HANDOFF_DIR)/$(PC)/$(PC).gds
	mv $(HANDOFF_DIR)/$(TOP)/final.gds $(HANDOFF_DIR)/$(TOP)/$(TOP).gds
	cp $(HANDOFF_SCHEDULE) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && find . -type f ! -name manifest.txt | sort | \
	  while read -r file; do \
	    printf '%-28s %12s  %s\n' "$${file#./}" "$$(stat -c %s "$$file")" "$$(md5sum < "$$file" | cut -d' ' -f1)"; \
	  done > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# --------------------------------------------------------------------------
# Sign-off of both levels
# --------------------------------------------------------------------------
# From a clean checkout: both levels to GDS with the partition's views, the
# sign-off command on each level whole (the partition first, since the
# top's check of levels reads the partition's run), then the project's own
# checks on the same databases: flat timing, the skew schedule, the layout
# budgets, scan shift and the four-state check after reset. Each step runs
# whatever an earlier one gave; the verdicts stand in
# build/signoff/summary.txt, and the target fails if any step did.
SIGNOFF_CMD     ?= signoff
SIGNOFF_CORES   ?= $(THREADS)
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_FLAGS   ?=
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

# $(call signoff_step,NAME,COMMAND): the sign-off command's own verdict where
# it gives one, since an open item exits 0, else the exit status
define newline


endef

define signoff_step
	@echo "[sign-off] $(1)"
	@status=0; $(2) > $(BUILD)/signoff/$(1).log 2>&1 || status=$$?; \
	verdict=$$( { grep -E '^SIGNOFF [A-Z]+' $(BUILD)/signoff/$(1).log || true; } | tail -n 1 | cut -c1-160); \
	if [ -z "$$verdict" ]; then \
	  if [ $$status -eq 0 ]; then verdict=PASS; else verdict="FAIL (exit $$status)"; fi; \
	fi; \
	printf '%-16s %s\n' "$(1)" "$$verdict" | tee -a $(SIGNOFF_SUMMARY)
endef

# Releases 1.1 to 1.4 sign off their ECO'd partition and the top around
# it, and run the own checks on them. RELEASE=1.0 signs off the release 1.0
# layout of both levels as it was released.
ifeq ($(RELEASE),1.0)
SIGNOFF_LAYOUT  := layout
SIGNOFF_PC      := $(PC)
SIGNOFF_TOP     := $(TOP)
SIGNOFF_INPUTS  :=
else ifeq ($(RELEASE),1.1)
SIGNOFF_LAYOUT  := layout eco-pc eco-views-pc eco-top eco-views-top
SIGNOFF_PC      := $(PC)_eco
SIGNOFF_TOP     := $(TOP)_eco
SIGNOFF_ECO     := $(BUILD)/eco
else ifeq ($(RELEASE),1.2)
SIGNOFF_LAYOUT  := layout eco-pc eco-views-pc eco-top eco-views-top eco2
SIGNOFF_PC      := $(PC)_eco2
SIGNOFF_TOP     := $(TOP)_eco2
SIGNOFF_ECO     := $(BUILD)/eco2
else ifeq ($(RELEASE),1.3)
SIGNOFF_LAYOUT  := layout eco-pc eco-views-pc eco-top eco-views-top eco2 eco3
SIGNOFF_PC      := $(PC)_eco3
SIGNOFF_TOP     := $(TOP)_eco3
SIGNOFF_ECO     := $(BUILD)/eco3
else ifeq ($(RELEASE),1.4)
SIGNOFF_LAYOUT  := eco
SIGNOFF_PC      := $(PC)_eco4
SIGNOFF_TOP     := $(TOP)_eco4
SIGNOFF_ECO     := $(BUILD)/eco4
SIGNOFF_SRC     := $(BUILD)/eco3/src
else ifneq ($(filter 2.0 2.1,$(RELEASE)),)
SIGNOFF_LAYOUT  := g10
SIGNOFF_PC      := $(PC)_10g
SIGNOFF_TOP     := $(TOP)_10g
SIGNOFF_SRC     := $(BUILD)/g10/src
SIGNOFF_SCHEDULE := doc/skew_schedule_10g.rst
else ifeq ($(RELEASE),2.2)
SIGNOFF_LAYOUT  := g10
SIGNOFF_PC      := $(PC)_10g_22
SIGNOFF_TOP     := $(TOP)_10g_22
SIGNOFF_SRC     := $(BUILD)/g10/src
SIGNOFF_SCHEDULE := doc/skew_schedule_10g_22.rst
else ifeq ($(RELEASE),2.3)
SIGNOFF_LAYOUT  := g10
SIGNOFF_PC      := $(PC)_10g_23
SIGNOFF_TOP     := $(TOP)_10g_23
SIGNOFF_SRC     := $(BUILD)/g23/src
SIGNOFF_SCHEDULE := doc/skew_schedule_10g_23.rst
else ifeq ($(RELEASE),2.4)
SIGNOFF_LAYOUT  := g10
SIGNOFF_PC      := $(PC)_10g_23
SIGNOFF_TOP     := $(TOP)_10g_24
SIGNOFF_SRC     := $(BUILD)/g24/src
SIGNOFF_SCHEDULE := doc/skew_schedule_10g_24.rst
# the SRAMs' clock edges and write data, the power on the full basis and
# the hand-off views, each on the run's own files
SIGNOFF_MORE    := trace-sram-edges-fails trace-sram-data trace-sram-bus-fails trace-sram-timed-fails \
                   trace-power-full handoff
else
$(error RELEASE is $(RELEASE), not 1.0, 1.1, 1.2, 1.3, 1.4, 2.0, 2.1, 2.2, 2.3 or 2.4)
endif
SIGNOFF_SRC     ?= $(SIGNOFF_ECO)/src

# The 10 Gb/s grade is a layout of its own at both levels, timed with its
# own constraints and skew schedule. Release 2.1 signs off the layout of
# release 2.0 with the changed testbench, releases 2.2 and 2.3 new
# layouts of both levels, each from its own folder, and release 2.4 a new
# top on release 2.3's partition.
ifneq ($(filter 2.0 2.1 2.2 2.3 2.4,$(RELEASE)),)
SIGNOFF_INPUTS  = PC_NETLIST=$(G10_BUILD)/$(PC)/final.v pc_spef=$(G10_BUILD)/$(PC)/final.spef \
  TOP_NETLIST=$(G10_BUILD)/$(TOP)/final.v top_spef=$(G10_BUILD)/$(TOP)/final.spef \
  TOP_SDC_func=constraints/wds_top_10g.sdc TOP_SDC_shift=constraints/wds_top_10g_shift.sdc \
  PC_SDC_func=$(G10_PC_SDC) PC_SDC_shift=$(G10_PC_SHIFT_SDC) \
  SCHEDULE_TARGETS=scripts/skew_schedule/targets_10g.toml SCHEDULE_DOC=$(SIGNOFF_SCHEDULE) \
  BUDGET_INPUTS="BUDGET_PC_DEF=$(G10_BUILD)/$(PC)/final.def BUDGET_TOP_DEF=$(G10_BUILD)/$(TOP)/final.def \
    BUDGET_PC_START_DEF=$(G10_BUILD)/$(PC)/2_floorplan.def BUDGET_PC_LEF=$(G10_BUILD)/$(PC)/views/$(PC).lef \
    BUDGET_LIMITS=scripts/budgets/limits.tcl" \
  SCANSHIFT_NETLISTS="$(PC)=$(G10_BUILD)/$(PC)/final.v $(TOP)=$(G10_BUILD)/$(TOP)/final.v" \
  XCHECK_RTL=$(SIGNOFF_SRC)/rtl
else ifneq ($(RELEASE),1.0)
SIGNOFF_INPUTS  = PC_NETLIST=$(SIGNOFF_ECO)/$(PC)/final.v pc_spef=$(SIGNOFF_ECO)/$(PC)/final.spef \
  BUDGET_INPUTS="$(subst $(TOP_DIR)/final.def,$(SIGNOFF_ECO)/$(TOP)/final.def,$(subst \
    $(PC_DIR)/final.def,$(SIGNOFF_ECO)/$(PC)/final.def,$(subst $(PC_VIEWS)/,$(SIGNOFF_ECO)/$(PC)/views/,$(BUDGET_INPUTS))))" \
  SCANSHIFT_NETLISTS=$(PC)=$(SIGNOFF_ECO)/$(PC)/final.v XCHECK_RTL=$(SIGNOFF_SRC)/rtl
endif

# The release 1.3 ECO adds three plain flops that no chain reaches.
ifeq ($(RELEASE),1.3)
SIGNOFF_INPUTS += SCANSHIFT_UNCHAINED='$(PC)=u_host_fifo.u_run_sync.meta$$$$_DFF_P_ \
  $(PC)=u_host_fifo.u_run_sync.q$$$$_DFF_P_ $(PC)=u_host_fifo.cleared$$$$_DFFE_PP_'
endif

.PHONY: signoff
signoff: $(SIGNOFF_LAYOUT)
	@mkdir -p $(BUILD)/signoff
	@: > $(SIGNOFF_SUMMARY)
	@echo "release $(RELEASE)" | tee -a $(SIGNOFF_SUMMARY)
	$(call signoff_step,$(SIGNOFF_PC),$(SIGNOFF_CMD) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) signoff/$(SIGNOFF_PC).toml)
	$(call signoff_step,$(SIGNOFF_TOP),$(SIGNOFF_CMD) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) signoff/$(SIGNOFF_TOP).toml)
	$(call signoff_step,flat-timing,$(MAKE) --no-print-directory -j4 flat-timing $(SIGNOFF_INPUTS))
	$(call signoff_step,skew-schedule,$(MAKE) --no-print-directory -j2 skew-schedule $(SIGNOFF_INPUTS))
	$(call signoff_step,budgets,$(MAKE) --no-print-directory budgets $(SIGNOFF_INPUTS))
	$(call signoff_step,scanshift,$(MAKE) --no-print-directory scanshift $(SIGNOFF_INPUTS))
	$(call signoff_step,xcheck,$(MAKE) --no-print-directory xcheck $(SIGNOFF_INPUTS))
	$(foreach step,$(SIGNOFF_MORE),$(call signoff_step,$(step),$(MAKE) --no-print-directory $(step) THREADS=$(THREADS))$(newline))
	@if grep -v -E '^release |^\S+ +(SIGNOFF )?PASS' $(SIGNOFF_SUMMARY) | grep -q .; then \
	  echo "sign-off: not passed, see $(SIGNOFF_SUMMARY)"; exit 1; fi
	@echo "sign-off: every step passed"

# --------------------------------------------------------------------------
# GDS of a finished level
# --------------------------------------------------------------------------
# The kit's cells, and at the top the partition, replace their abstracts.
# The SRAM has no layout in the kit and stays an empty cell.
KIT_VIEWS := $(shell echo 'source flow/kit.tcl; \
  puts "$$kit_tech_lef $$kit_cell_lefs $$sram_lef|$$kit_cell_gds|$$kit_layer_map"' | tclsh)

# $(call stream_gds,LEVEL,DIR,EXTRA_FILES)
define stream_gds
	$(call logged,$(2),stream,klayout -zz -r flow/stream.py -rd top=$(1) \
	  -rd def_file=$(2)/final.def -rd out=$(2)/final.gds -rd views="$(KIT_VIEWS)" \
	  -rd extra="$(3)" -rd empty=fakeram7_*)
endef

$(BUILD)/sums/stream.sum: FORCE
	$(call write_sums,flow/stream.py)

$(PC_DIR)/final.gds: $(PC_DIR)/12_finish.odb.sum $(BUILD)/sums/stream.sum
	$(call stream_gds,$(PC),$(PC_DIR),)

$(TOP_DIR)/final.gds: $(TOP_DIR)/12_finish.odb.sum $(BUILD)/sums/stream.sum \
                      $(PC_DIR)/final.gds.sum $(PC_VIEWS)/$(PC).lef.sum
	$(call stream_gds,$(TOP),$(TOP_DIR),$(PC_VIEWS)/$(PC).lef $(PC_DIR)/final.gds)

# --------------------------------------------------------------------------
# Pictures of the routed levels
# --------------------------------------------------------------------------
doc/img/%_layout.png: $(BUILD)/%/12_finish.odb.sum $(BUILD)/sums/image.sum
	@mkdir -p $(@D)
	env LEVEL=$* DEF_FILE=$(BUILD)/$*/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/image_layout.log 2>&1

layout-images: doc/img/$(PC)_layout.png doc/img/$(TOP)_layout.png

# --------------------------------------------------------------------------
# Pictures of the placed levels
# --------------------------------------------------------------------------
doc/img/%_place.png: $(BUILD)/%/9_detail_place.odb.sum $(BUILD)/sums/image.sum
	@mkdir -p $(@D)
	env LEVEL=$* DEF_FILE=$(BUILD)/$*/9_detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1

images: doc/img/$(PC)_place.png doc/img/$(TOP)_place.png

clean-pc:
	rm -rf $(PC_DIR)

clean-top:
	rm -rf $(TOP_DIR)

# releases 1.1 to 1.4: the patched sources and the ECOs on the routed partition
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk

# the 10 Gb/s grade
include grade10g/grade10g.mk
include scripts/trace/trace.mk
