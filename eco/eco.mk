# ==========================================================================
# eco.mk : release 1.1 sources, patched from the frozen RTL
# ==========================================================================

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/wds_host_fifo_clear.patch

# the patched copy of rtl/, with the same file names
ECO_PC_RTL  := $(PC_RTL:%=$(ECO_SRC)/%)
ECO_TOP_RTL := $(TOP_RTL:%=$(ECO_SRC)/%)

.PHONY: eco-rtl

eco-rtl: $(ECO_BUILD)/sums/src.sum

$(ECO_BUILD)/sums/patch.sum: FORCE
	$(call write_sums,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCHES))

# The copy is made whole in a scratch folder and moved into place, so that a
# patch that no longer applies leaves no half-patched sources behind.
$(ECO_BUILD)/sums/src.sum: $(ECO_BUILD)/sums/patch.sum
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	cp -r rtl $(ECO_BUILD)/src.new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_BUILD)/src.new < $$patch; \
	done
	rm -rf $(ECO_SRC)
	mv $(ECO_BUILD)/src.new $(ECO_SRC)
	$(call write_sums,$(ECO_SRC)/rtl/*.sv)

$(ECO_PC_RTL) $(ECO_TOP_RTL): $(ECO_BUILD)/sums/src.sum

# --------------------------------------------------------------------------
# Partition netlist of release 1.1
# --------------------------------------------------------------------------
ECO_PC_DIR := $(ECO_BUILD)/$(PC)

$(ECO_PC_DIR)/1_synth.v: $(ECO_BUILD)/sums/src.sum $(PC_DIR)/sums/sdc.sum $(PC_DIR)/sums/synth.sum
	rm -rf $(ECO_PC_DIR)/stages
	$(call run_synth,$(PC),$(ECO_PC_DIR),$(PC_SDC),$(ECO_PC_RTL),,no)

.PHONY: eco-synth
eco-synth: $(ECO_PC_DIR)/1_synth.v

# --------------------------------------------------------------------------
# ECO on the routed partition
# --------------------------------------------------------------------------
# The patched netlist's cones of the changed registers go into the routed
# database of release 1.0, which stays as it is in build/wds_pc.
$(ECO_PC_DIR)/sums/13_eco.script.sum: FORCE
	$(call write_sums,flow/common.tcl flow/kit.tcl flow/$(PC)/settings.tcl flow/13_eco.tcl \
	  flow/$(PC)/eco.tcl)

$(ECO_PC_DIR)/13_eco.odb: export ECO_NETLIST := $(ECO_PC_DIR)/1_synth.v
$(ECO_PC_DIR)/13_eco.odb: $(PC_DIR)/12_finish.odb.sum $(ECO_PC_DIR)/1_synth.v.sum \
    $(PC_DIR)/sums/sdc.sum $(ECO_PC_DIR)/sums/13_eco.script.sum
	$(call run_pnr,$(PC),$(ECO_PC_DIR),13_eco,$(PC_DIR)/12_finish.odb,$(PC_SDC),,SS FF)

$(ECO_PC_DIR)/final.gds: $(ECO_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/stream.sum
	$(call stream_gds,$(PC),$(ECO_PC_DIR),)

# views of the partition after the ECO, each from a session of its own
ECO_PC_VIEWS := $(ECO_PC_DIR)/views

$(ECO_PC_VIEWS)/$(PC).lef: $(ECO_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                          $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO_PC_DIR),views_lef,$(ECO_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views)

$(ECO_PC_VIEWS)/$(PC)_%.lib: $(ECO_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum \
                            $(PC_VIEWS)/$(PC).views.sdc
	$(call run_pnr,$(PC),$(ECO_PC_DIR),views_$*,$(ECO_PC_DIR)/final.odb,$(PC_VIEWS)/$(PC).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO_PC_VIEWS)/$(PC)_func.sdc $(ECO_PC_VIEWS)/$(PC)_shift.sdc: $(ECO_PC_VIEWS)/$(PC)_%.sdc: \
    $(ECO_PC_DIR)/13_eco.odb.sum $(PC_DIR)/sums/views.script.sum $(BUILD)/sums/$(PC)_%_mode.sdc.sum
	$(call run_pnr,$(PC),$(ECO_PC_DIR),views_sdc_$*,$(ECO_PC_DIR)/final.odb,$(MODE_SDC_$(PC)_$*),views)

.PHONY: eco-pc eco-views-pc
eco-pc: $(ECO_PC_DIR)/final.gds
eco-views-pc: $(ECO_PC_VIEWS)/$(PC).lef $(ECO_PC_VIEWS)/$(PC)_ss.lib $(ECO_PC_VIEWS)/$(PC)_tt.lib \
              $(ECO_PC_VIEWS)/$(PC)_ff.lib

# --------------------------------------------------------------------------
# Top with the ECO'd partition
# --------------------------------------------------------------------------
# The top's own cells, placement and routing are those of release 1.0. Its
# database is read again from its final DEF around the partition's new
# abstract, and its GDS and views are made again with the partition's new
# layout and timing views.
ECO_TOP_DIR   := $(ECO_BUILD)/$(TOP)
ECO_TOP_VIEWS := $(ECO_TOP_DIR)/views

$(ECO_TOP_DIR)/sums/13_eco_top.script.sum: FORCE
	$(call write_sums,flow/kit.tcl flow/$(TOP)/settings.tcl flow/13_eco_top.tcl)

# The sign-off's frozen check refuses a final layout equal to its start,
# so the top's DEF, written again from the rebuilt database, is held to
# release 1.0's byte for byte here.
ECO_TOP_SAME_DEF ?= $(ECO_TOP_DIR)/final.def

$(ECO_TOP_DIR)/13_eco_top.odb: $(TOP_DIR)/12_finish.odb.sum $(ECO_PC_VIEWS)/$(PC).lef.sum \
    $(ECO_TOP_DIR)/sums/13_eco_top.script.sum
	$(call run_pnr,$(TOP),$(ECO_TOP_DIR),13_eco_top,$(TOP_DIR)/final.def,$(TOP_SDC))
	$(MAKE) --no-print-directory eco-top-same

.PHONY: eco-top-same
eco-top-same:
	@if cmp -s $(ECO_TOP_SAME_DEF) $(TOP_DIR)/final.def; then \
	  echo "eco-top-same: $(ECO_TOP_SAME_DEF) equals $(TOP_DIR)/final.def"; \
	else \
	  echo "eco-top-same: $(ECO_TOP_SAME_DEF) differs from $(TOP_DIR)/final.def"; \
	  cmp $(ECO_TOP_SAME_DEF) $(TOP_DIR)/final.def || true; exit 1; \
	fi

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/13_eco_top.odb.sum $(BUILD)/sums/stream.sum \
                          $(ECO_PC_DIR)/final.gds.sum $(ECO_PC_VIEWS)/$(PC).lef.sum
	$(call stream_gds,$(TOP),$(ECO_TOP_DIR),$(ECO_PC_VIEWS)/$(PC).lef $(ECO_PC_DIR)/final.gds)

ECO_PC_VIEW_SUMS := $(ECO_PC_VIEWS)/$(PC).lef.sum $(ECO_PC_VIEWS)/$(PC)_ss.lib.sum \
                    $(ECO_PC_VIEWS)/$(PC)_tt.lib.sum $(ECO_PC_VIEWS)/$(PC)_ff.lib.sum

$(ECO_TOP_VIEWS)/$(TOP).lef: $(ECO_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                            $(TOP_VIEWS)/$(TOP).views.sdc $(ECO_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO_TOP_DIR),views_lef,$(ECO_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views)

$(ECO_TOP_VIEWS)/$(TOP)_%.lib: $(ECO_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum \
                              $(TOP_VIEWS)/$(TOP).views.sdc $(ECO_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO_TOP_DIR),views_$*,$(ECO_TOP_DIR)/final.odb,$(TOP_VIEWS)/$(TOP).views.sdc,views,$(shell echo $* | tr a-z A-Z))

$(ECO_TOP_VIEWS)/$(TOP)_func.sdc $(ECO_TOP_VIEWS)/$(TOP)_shift.sdc: $(ECO_TOP_VIEWS)/$(TOP)_%.sdc: \
    $(ECO_TOP_DIR)/13_eco_top.odb.sum $(TOP_DIR)/sums/views.script.sum $(BUILD)/sums/$(TOP)_%_mode.sdc.sum \
    $(ECO_PC_VIEW_SUMS)
	$(call run_pnr,$(TOP),$(ECO_TOP_DIR),views_sdc_$*,$(ECO_TOP_DIR)/final.odb,$(MODE_SDC_$(TOP)_$*),views)

.PHONY: eco eco-top eco-views-top
eco-top: $(ECO_TOP_DIR)/final.gds
eco-views-top: $(ECO_TOP_VIEWS)/$(TOP).lef $(ECO_TOP_VIEWS)/$(TOP)_ss.lib $(ECO_TOP_VIEWS)/$(TOP)_tt.lib \
               $(ECO_TOP_VIEWS)/$(TOP)_ff.lib

# release 1.1: release 1.0's layout of both levels, then the ECO
eco: layout eco-pc eco-views-pc eco-top eco-views-top

# --------------------------------------------------------------------------
# Bad inputs of the ECO stage
# --------------------------------------------------------------------------
# Each case runs the stage in a scratch folder with settings of its own and
# must stop with its message.
ECO_CASES := unknown_register:not.in.the.database slack_floor:timing.misses.after.the.ECO

.PHONY: eco-fails
eco-fails: $(ECO_PC_DIR)/1_synth.v
	@for case in $(ECO_CASES); do \
	  name=$${case%%:*}; message=$${case#*:}; dir=$(ECO_BUILD)/cases/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  status=0; ECO_SETTINGS=tests/cases/eco/$$name.tcl ECO_NETLIST=$(ECO_PC_DIR)/1_synth.v \
	    $(MAKE) --no-print-directory -s eco-case ECO_CASE_DIR=$$dir > $$dir/make.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q -E "$$message" $$dir/logs/13_eco.log; then \
	    echo "case $$name was not detected (exit $$status)"; exit 1; \
	  fi; \
	  echo "case $$name: exit $$status, $$(grep -m 1 -E "$$message" $$dir/logs/13_eco.log)"; \
	done

# the top's DEF with one component moved by a site must differ
$(ECO_BUILD)/cases/top_moved.def: $(TOP_DIR)/final.def
	@mkdir -p $(@D)
	awk '!done && / u_pc1 wds_pc / { $$7 = $$7 + 54; done = 1 } { print }' $< > $@

.PHONY: eco-top-same-fails
eco-top-same-fails: $(ECO_BUILD)/cases/top_moved.def
	@status=0; $(MAKE) --no-print-directory eco-top-same ECO_TOP_SAME_DEF=$< \
	  > $(ECO_BUILD)/cases/top_moved.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q differs $(ECO_BUILD)/cases/top_moved.log; then \
	  echo "case top_moved was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case top_moved: exit $$status, $$(grep -m 1 differs $(ECO_BUILD)/cases/top_moved.log)"

.PHONY: eco-case
eco-case:
	$(call run_pnr,$(PC),$(ECO_CASE_DIR),13_eco,$(PC_DIR)/12_finish.odb,$(PC_SDC),,SS FF)

# --------------------------------------------------------------------------
# Picture of the ECO'd partition
# --------------------------------------------------------------------------
doc/img/$(PC)_eco_layout.png: $(ECO_PC_DIR)/13_eco.odb.sum $(BUILD)/sums/image.sum
	@mkdir -p $(@D)
	env LEVEL=$(PC) DEF_FILE=$(ECO_PC_DIR)/final.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/image.tcl > $(ECO_PC_DIR)/logs/image_layout.log 2>&1

.PHONY: eco-images
eco-images: doc/img/$(PC)_eco_layout.png
