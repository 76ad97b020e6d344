# ==========================================================================
# grade10g.mk : sources and layout of the 10 Gb/s grade
# ==========================================================================

# Release 2.2 lays the grade out anew, in a folder and with levels of its
# own. The sources are the grade's in every release.
# Release 2.3 gates each SRAM's clock, a change of the grade's sources
# that is a patch of its own, and lays both levels out anew in a folder
# that holds its sources too.
# Release 2.4 gates each SRAM's write data with its write enable, a
# second patch of the top's sources. The partition keeps release 2.3's
# level and is built again in the release's folder from unchanged
# sources, and the top is laid out anew.
G10_SRC_BUILD := $(BUILD)/g10
G10_PATCHES := $(ECO3_PATCHES) grade10g/wds_host_fifo_word_err.patch
G10_PC_SDC  := constraints/wds_pc_10g.sdc
G10_PC_SHIFT_SDC := constraints/wds_pc_10g_shift.sdc
ifeq ($(RELEASE),2.2)
G10_BUILD   := $(BUILD)/g22
G10_PC      := wds_pc_10g_22
G10_TOP     := wds_top_10g_22
G10_BASE    := wds_pc_10g wds_top_10g
else ifeq ($(RELEASE),2.3)
G10_SRC_BUILD := $(BUILD)/g23
G10_PATCHES += grade10g/wds_sid_buf_sram_gate.patch
G10_BUILD   := $(BUILD)/g23
G10_PC      := wds_pc_10g_23
G10_TOP     := wds_top_10g_23
G10_BASE    := wds_pc_10g wds_top_10g wds_pc_10g_22 wds_top_10g_22
else ifeq ($(RELEASE),2.4)
G10_SRC_BUILD := $(BUILD)/g24
G10_PATCHES += grade10g/wds_sid_buf_sram_gate.patch grade10g/wds_sid_buf_wdata_gate.patch
G10_BUILD   := $(BUILD)/g24
G10_PC      := wds_pc_10g_23
G10_TOP     := wds_top_10g_24
G10_BASE    := wds_pc_10g wds_top_10g wds_pc_10g_22 wds_top_10g_22 wds_top_10g_23
else
G10_BUILD   := $(BUILD)/g10
G10_PC      := wds_pc_10g
G10_TOP     := wds_top_10g
G10_BASE    :=
endif
G10_SRC     := $(G10_SRC_BUILD)/src

G10_PC_DIR  := $(G10_BUILD)/$(PC)
G10_TOP_DIR := $(G10_BUILD)/$(TOP)
G10_TOP_SDC := constraints/wds_top_10g.sdc

G10_PC_RTL  := $(PC_RTL:%=$(G10_SRC)/%)
G10_TOP_RTL := $(TOP_RTL:%=$(G10_SRC)/%)

.PHONY: g10-rtl g10-synth-pc g10-place-pc g10-route-pc g10-pc g10-views-pc \
        g10-synth-top g10-place-top g10-route-top g10-top g10-views-top g10 \
        g10-images g10-layout-images g10-equiv-pc g10-equiv-pc-fails

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------
# Release 1.4's function is rtl/ with the patches of releases 1.1 to 1.3,
# and the grade's own patches follow in order.
g10-rtl: $(G10_SRC_BUILD)/sums/src.sum

$(G10_SRC_BUILD)/sums/patch.sum: FORCE
	$(call write_sums,$(sort $(wildcard rtl/*.sv)) $(G10_PATCHES))

$(G10_SRC_BUILD)/sums/src.sum: $(G10_SRC_BUILD)/sums/patch.sum
	rm -rf $(G10_SRC_BUILD)/src.new
	mkdir -p $(G10_SRC_BUILD)/src.new
	cp -r rtl $(G10_SRC_BUILD)/src.new/
	for patch in $(G10_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(G10_SRC_BUILD)/src.new < $$patch; \
	done
	rm -rf $(G10_SRC)
	mv $(G10_SRC_BUILD)/src.new $(G10_SRC)
	$(call write_sums,$(G10_SRC)/rtl/*.sv)

$(G10_PC_RTL) $(G10_TOP_RTL): $(G10_SRC_BUILD)/sums/src.sum

# The grade's levels source the base level's floorplan, pins, grid and
# trees, so those scripts count among their inputs.
$(G10_BUILD)/sums/base_pc.sum: FORCE
	$(call write_sums,flow/$(PC)/settings.tcl flow/$(PC)/floorplan.tcl flow/$(PC)/pins.tcl \
	  flow/$(PC)/pdn.tcl flow/$(PC)/cts.tcl flow/spares.tcl \
	  $(foreach level,$(filter wds_pc%,$(G10_BASE)),$(wildcard flow/$(level)/*.tcl)))

$(G10_BUILD)/sums/base_top.sum: FORCE
	$(call write_sums,flow/$(TOP)/settings.tcl flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins.tcl \
	  flow/$(TOP)/pdn.tcl flow/$(TOP)/cts.tcl flow/$(TOP)/schedule.tcl flow/spares.tcl \
	  $(foreach level,$(filter wds_top%,$(G10_BASE)),$(wildcard flow/$(level)/*.tcl)))

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------
G10_MODE_SDC_pc_func   := $(G10_PC_SDC)
G10_MODE_SDC_pc_shift  := $(G10_PC_SHIFT_SDC)
G10_MODE_SDC_top_func  := $(G10_TOP_SDC)
G10_MODE_SDC_top_shift := constraints/wds_top_10g_shift.sdc

$(G10_BUILD)/sums/%_mode.sdc.sum: FORCE
	$(call write_sums,$(G10_MODE_SDC_$*))

G10_PC_VIEWS := $(G10_PC_DIR)/views

ifeq ($(RELEASE),2.4)
# Release 2.4 keeps release 2.3's partition. Its folder is built by that
# release and linked here, so that the top and the checks find it where
# they find any release's.
.PHONY: g10-pc-23
g10-pc-23:
	$(MAKE) --no-print-directory RELEASE=2.3 g10-pc g10-views-pc
	@mkdir -p $(G10_BUILD)
	@ln -sfn ../g23/$(PC) $(G10_PC_DIR)

$(G10_PC_VIEWS)/$(PC).lef $(G10_PC_VIEWS)/$(PC)_ss.lib $(G10_PC_VIEWS)/$(PC)_tt.lib \
$(G10_PC_VIEWS)/$(PC)_ff.lib $(G10_PC_DIR)/final.gds: | g10-pc-23

g10-pc g10-views-pc: g10-pc-23
else
$(G10_PC_DIR)/sums/synth.sum: FORCE
	$(call write_sums,tools/synth.tcl flow/kit.tcl)

$(G10_PC_DIR)/1_synth.v: $(G10_SRC_BUILD)/sums/src.sum $(G10_PC_DIR)/sums/sdc.sum $(G10_PC_DIR)/sums/synth.sum
	rm -rf $(G10_PC_DIR)/stages
	$(call run_synth,$(PC),$(G10_PC_DIR),$(G10_PC_SDC),$(G10_PC_RTL),,no)

$(eval $(call level_rules,$(G10_PC),$(G10_PC_DIR),$(G10_PC_SDC),$(G10_BUILD)/sums/base_pc.sum))

$(G10_PC_VIEWS)/$(PC).views.sdc: $(G10_PC_DIR)/sums/sdc.sum
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $(G10_PC_SDC) > $@

$(G10_PC_DIR)/sums/views.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(G10_PC)/settings.tcl flow/views.tcl)

$(G10_PC_VIEWS)/$(PC).lef: $(G10_PC_DIR)/12_finish.odb.sum $(G10_PC_DIR)/sums/views.script.sum \
                          $(G10_BUILD)/sums/base_pc.sum $(G10_PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(G10_PC),$(G10_PC_DIR),views_lef,$(G10_PC_DIR)/final.odb,$(G10_PC_VIEWS)/$(PC).views.sdc,views)

$(G10_PC_VIEWS)/$(PC)_%.lib: $(G10_PC_DIR)/12_finish.odb.sum $(G10_PC_DIR)/sums/views.script.sum \
                            $(G10_BUILD)/sums/base_pc.sum $(G10_PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(G10_PC),$(G10_PC_DIR),views_$*,$(G10_PC_DIR)/final.odb,$(G10_PC_VIEWS)/$(PC).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(G10_PC_VIEWS)/$(PC)_func.sdc $(G10_PC_VIEWS)/$(PC)_shift.sdc: $(G10_PC_VIEWS)/$(PC)_%.sdc: \
    $(G10_PC_DIR)/12_finish.odb.sum $(G10_PC_DIR)/sums/views.script.sum $(G10_BUILD)/sums/pc_%_mode.sdc.sum
	$(call run_pnr,$(G10_PC),$(G10_PC_DIR),views_sdc_$*,$(G10_PC_DIR)/final.odb,$(G10_MODE_SDC_pc_$*),views)

$(G10_PC_DIR)/final.gds: $(G10_PC_DIR)/12_finish.odb.sum $(BUILD)/sums/stream.sum
	$(call stream_gds,$(PC),$(G10_PC_DIR),)

g10-synth-pc: $(G10_PC_DIR)/1_synth.v
g10-place-pc: $(G10_PC_DIR)/9_detail_place.odb
g10-route-pc: $(G10_PC_DIR)/11_route.odb
g10-pc:       $(G10_PC_DIR)/final.gds
g10-views-pc: $(G10_PC_VIEWS)/$(PC).lef $(G10_PC_VIEWS)/$(PC)_ss.lib $(G10_PC_VIEWS)/$(PC)_tt.lib \
              $(G10_PC_VIEWS)/$(PC)_ff.lib $(G10_PC_VIEWS)/$(PC)_func.sdc $(G10_PC_VIEWS)/$(PC)_shift.sdc
endif

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
$(G10_TOP_DIR)/sums/synth.sum: FORCE
	$(call write_sums,tools/synth.tcl flow/kit.tcl)

$(G10_TOP_DIR)/1_synth.v: $(G10_SRC_BUILD)/sums/src.sum $(G10_TOP_DIR)/sums/sdc.sum $(G10_TOP_DIR)/sums/synth.sum
	rm -rf $(G10_TOP_DIR)/stages
	$(call run_synth,$(TOP),$(G10_TOP_DIR),$(G10_TOP_SDC),$(G10_TOP_RTL),$(PC),yes)

G10_PC_VIEW_SUMS := $(G10_PC_VIEWS)/$(PC).lef.sum $(G10_PC_VIEWS)/$(PC)_ss.lib.sum \
                    $(G10_PC_VIEWS)/$(PC)_tt.lib.sum $(G10_PC_VIEWS)/$(PC)_ff.lib.sum

$(eval $(call level_rules,$(G10_TOP),$(G10_TOP_DIR),$(G10_TOP_SDC),$(G10_BUILD)/sums/base_top.sum $(G10_PC_VIEW_SUMS)))

G10_TOP_VIEWS := $(G10_TOP_DIR)/views

$(G10_TOP_VIEWS)/$(TOP).views.sdc: $(G10_TOP_DIR)/sums/sdc.sum
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ { skip = 1 } \
	     skip { if ($$0 !~ /\\$$/) skip = 0; next } { print }' $(G10_TOP_SDC) > $@

$(G10_TOP_DIR)/sums/views.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(G10_TOP)/settings.tcl flow/views.tcl)

$(G10_TOP_VIEWS)/$(TOP).lef: $(G10_TOP_DIR)/12_finish.odb.sum $(G10_TOP_DIR)/sums/views.script.sum \
                            $(G10_BUILD)/sums/base_top.sum $(G10_TOP_VIEWS)/$(TOP).views.sdc
	$(call run_pnr,$(G10_TOP),$(G10_TOP_DIR),views_lef,$(G10_TOP_DIR)/final.odb,$(G10_TOP_VIEWS)/$(TOP).views.sdc,views)

$(G10_TOP_VIEWS)/$(TOP)_%.lib: $(G10_TOP_DIR)/12_finish.odb.sum $(G10_TOP_DIR)/sums/views.script.sum \
                              $(G10_BUILD)/sums/base_top.sum $(G10_TOP_VIEWS)/$(TOP).views.sdc
	$(call run_pnr,$(G10_TOP),$(G10_TOP_DIR),views_$*,$(G10_TOP_DIR)/final.odb,$(G10_TOP_VIEWS)/$(TOP).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(G10_TOP_VIEWS)/$(TOP)_func.sdc $(G10_TOP_VIEWS)/$(TOP)_shift.sdc: $(G10_TOP_VIEWS)/$(TOP)_%.sdc: \
    $(G10_TOP_DIR)/12_finish.odb.sum $(G10_TOP_DIR)/sums/views.script.sum $(G10_BUILD)/sums/top_%_mode.sdc.sum
	$(call run_pnr,$(G10_TOP),$(G10_TOP_DIR),views_sdc_$*,$(G10_TOP_DIR)/final.odb,$(G10_MODE_SDC_top_$*),views)

$(G10_TOP_DIR)/final.gds: $(G10_TOP_DIR)/12_finish.odb.sum $(BUILD)/sums/stream.sum \
                          $(G10_PC_DIR)/final.gds.sum $(G10_PC_VIEWS)/$(PC).lef.sum
	$(call stream_gds,$(TOP),$(G10_TOP_DIR),$(G10_PC_VIEWS)/$(PC).lef $(G10_PC_DIR)/final.gds)

g10-synth-top: $(G10_TOP_DIR)/1_synth.v
g10-place-top: $(G10_TOP_DIR)/9_detail_place.odb
g10-route-top: $(G10_TOP_DIR)/11_route.odb
g10-top:       $(G10_TOP_DIR)/final.gds
g10-views-top: $(G10_TOP_VIEWS)/$(TOP).lef $(G10_TOP_VIEWS)/$(TOP)_ss.lib $(G10_TOP_VIEWS)/$(TOP)_tt.lib \
               $(G10_TOP_VIEWS)/$(TOP)_ff.lib $(G10_TOP_VIEWS)/$(TOP)_func.sdc \
               $(G10_TOP_VIEWS)/$(TOP)_shift.sdc

g10: g10-pc g10-views-pc g10-top g10-views-top

# --------------------------------------------------------------------------
# Spare gates
# --------------------------------------------------------------------------
# The check of the spares must stop a stage on a placed partition whose
# spares were removed, resized or connected.
.PHONY: g10-spares-fails
g10-spares-fails: $(G10_PC_DIR)/9_detail_place.odb.sum
	@rm -rf $(G10_BUILD)/cases/removed_spare
	@status=0; $(MAKE) --no-print-directory -s g10-spares-case > /dev/null 2>&1 || status=$$?; \
	log=$(G10_BUILD)/cases/removed_spare/logs/removed_spare.log; \
	if [ $$status -eq 0 ] || ! grep -q 'spare gate faults' $$log; then \
	  echo "case removed_spare was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case removed_spare: exit $$status, $$(grep -m 1 'spare gate faults' $$log)"

.PHONY: g10-spares-case
g10-spares-case:
	$(call run_pnr,$(G10_PC),$(G10_BUILD)/cases/removed_spare,removed_spare,$(G10_PC_DIR)/9_detail_place.odb,$(G10_PC_SDC),../tests/cases/spares/removed_spare)

# --------------------------------------------------------------------------
# Equivalence of the placed partition
# --------------------------------------------------------------------------
# The Makefile's pattern rule for check netlists takes the 9 Gb/s
# constraints for any folder named wds_pc, so the grade has a rule of its
# own with its constraints and settings.
G10_PC_CHECK := $(G10_PC_DIR)/9_detail_place.check.v

$(G10_PC_DIR)/sums/check_netlist.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(G10_PC)/settings.tcl flow/check_netlist.tcl)

$(G10_PC_CHECK): $(G10_PC_DIR)/9_detail_place.odb.sum $(G10_PC_DIR)/sums/check_netlist.script.sum \
                 $(G10_PC_DIR)/sums/sdc.sum $(G10_BUILD)/sums/base_pc.sum
	$(call run_pnr,$(G10_PC),$(G10_PC_DIR),check_9_detail_place,$(G10_PC_DIR)/9_detail_place.odb,$(G10_PC_SDC),check_netlist)

$(G10_PC_DIR)/equiv_9_detail_place/passed: $(G10_PC_CHECK).sum $(G10_SRC_BUILD)/sums/src.sum \
                                           $(BUILD)/sums/equiv.sum
	$(call run_equiv,$(PC),$(G10_PC_DIR)/equiv_9_detail_place,$(G10_PC_RTL),$(G10_PC_CHECK),$(PC_CLOCKS))
	touch $@

g10-equiv-pc: $(G10_PC_DIR)/equiv_9_detail_place/passed

# The check must find a copy of the netlist with one AND2 made an OR2. Only
# the checker's verdict of a difference (exit 1 in its report) passes, so a
# crash, a missing file or an undecided proof fails the case.
G10_EQUIV_CASE := $(G10_BUILD)/cases/equiv_or_gate
G10_EQUIV_NET  := $(G10_EQUIV_CASE)/net/$(notdir $(G10_PC_CHECK))

g10-equiv-pc-fails: $(G10_PC_CHECK).sum $(G10_SRC_BUILD)/sums/src.sum $(BUILD)/sums/equiv.sum
	@rm -rf $(G10_EQUIV_CASE) && mkdir -p $(G10_EQUIV_CASE)/net
	cp -r $(G10_PC_DIR)/stages $(G10_EQUIV_CASE)/net/stages
	python3 scripts/swap_gate.py $(G10_PC_CHECK) $(G10_EQUIV_NET)
	@changed=$$(diff $(G10_PC_CHECK) $(G10_EQUIV_NET) | grep -c '^>' || true); \
	if [ "$$changed" -ne 1 ]; then echo "swap_gate.py changed $$changed lines, 1 expected"; exit 1; fi
	@status=0; $(MAKE) --no-print-directory -s g10-equiv-pc-case > $(G10_EQUIV_CASE)/case.log 2>&1 || status=$$?; \
	checker=$(call equiv_status,$(G10_EQUIV_CASE)/equiv); \
	tail -n 3 $(G10_EQUIV_CASE)/case.log; \
	echo "case equiv_or_gate: make exit $$status, checker exit $$checker"; \
	if [ $$status -eq 0 ] || [ "$$checker" != 1 ]; then \
	  echo "case equiv_or_gate was not found different (checker exit 1 expected)"; exit 1; \
	fi

.PHONY: g10-equiv-pc-case
g10-equiv-pc-case:
	$(call run_equiv,$(PC),$(G10_EQUIV_CASE)/equiv,$(G10_PC_RTL),$(G10_EQUIV_NET),$(PC_CLOCKS))

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------
doc/img/$(G10_PC)_place.png doc/img/$(G10_PC)_layout.png: LEVEL_DIR := $(G10_PC_DIR)
doc/img/$(G10_TOP)_place.png doc/img/$(G10_TOP)_layout.png: LEVEL_DIR := $(G10_TOP_DIR)

doc/img/$(G10_PC)_place.png doc/img/$(G10_TOP)_place.png: doc/img/%_place.png: FORCE
	@mkdir -p $(@D)
	env LEVEL=$* DEF_FILE=$(LEVEL_DIR)/9_detail_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(LEVEL_DIR)/logs/image.log 2>&1

doc/img/$(G10_PC)_layout.png doc/img/$(G10_TOP)_layout.png: doc/img/%_layout.png: FORCE
	@mkdir -p $(@D)
	env LEVEL=$* DEF_FILE=$(LEVEL_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(LEVEL_DIR)/logs/image_layout.log 2>&1

g10-images:        doc/img/$(G10_PC)_place.png doc/img/$(G10_TOP)_place.png
g10-layout-images: doc/img/$(G10_PC)_layout.png doc/img/$(G10_TOP)_layout.png

# --------------------------------------------------------------------------
# Timing plan and function checks of the grade
# --------------------------------------------------------------------------
include scripts/timing_plan/plan.mk
include grade10g/function.mk
include grade10g/layout.mk
