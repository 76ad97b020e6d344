# ==========================================================================
# trace.mk : hold buffers and power of the 10 Gb/s grade by class
# ==========================================================================

TRACE_DIR := $(BUILD)/trace/$(RELEASE)

.PHONY: trace trace-hold trace-host trace-power trace-boundary trace-sram-class

trace: trace-hold trace-host trace-power trace-boundary

# hold buffers of each finished level, by the worst early path through each
trace-hold: $(G10_PC_DIR)/12_finish.odb.sum $(G10_TOP_DIR)/12_finish.odb.sum
	@mkdir -p $(TRACE_DIR)
	$(call run_pnr,$(G10_PC),$(G10_PC_DIR),hold_trace,$(G10_PC_DIR)/final.odb,$(G10_PC_SDC),hold_trace,SS FF)
	$(call run_pnr,$(G10_TOP),$(G10_TOP_DIR),hold_trace,$(G10_TOP_DIR)/final.odb,$(G10_TOP_SDC),hold_trace,SS FF)
	cp $(G10_PC_DIR)/reports/hold_trace.rpt $(TRACE_DIR)/hold_trace_$(PC).rpt
	cp $(G10_TOP_DIR)/reports/hold_trace.rpt $(TRACE_DIR)/hold_trace_$(TOP).rpt

# the host inputs' hold in flat timing, term by term, at each corner
TRACE_HOST_INPUTS = FLAT_TOP_NETLIST=$(G10_TOP_DIR)/final.v FLAT_PC_NETLIST=$(G10_PC_DIR)/final.v \
  FLAT_TOP_SPEF=$(G10_TOP_DIR)/final.spef FLAT_PC_SPEF=$(G10_PC_DIR)/final.spef \
  FLAT_SDC=$(G10_TOP_SDC) FLAT_PC_SDC=$(G10_PC_SDC) FLAT_OUT=$(TRACE_DIR)

trace-host: $(TRACE_DIR)/host_hold_SS.txt $(TRACE_DIR)/host_hold_FF.txt

$(TRACE_DIR)/host_hold_%.txt: $(G10_PC_DIR)/12_finish.odb.sum $(G10_TOP_DIR)/12_finish.odb.sum
	@mkdir -p $(@D)
	env $(TRACE_HOST_INPUTS) FLAT_CORNER=$* $(STA) scripts/flat_timing/host_hold.tcl \
	  > $(TRACE_DIR)/host_hold_$*.log 2>&1 || { tail -n 20 $(TRACE_DIR)/host_hold_$*.log; exit 1; }

# power by component from the sign-off runs of the release
trace-power:
	@mkdir -p $(TRACE_DIR)
	python3 scripts/trace/power_split.py $(BUILD)/signoff/$(SIGNOFF_PC) $(BUILD)/signoff/$(SIGNOFF_TOP) \
	  --title "release $(RELEASE), sign-off runs $(SIGNOFF_PC) and $(SIGNOFF_TOP)" > $(TRACE_DIR)/power.txt
	@cat $(TRACE_DIR)/power.txt

# switching of the top's nets that the partitions' outputs drive, which
# the power of neither level counts, with the sign-off run's own activity
# and parasitics
trace-boundary:
	@mkdir -p $(TRACE_DIR)
	env BOUNDARY_DEF=$(G10_TOP_DIR)/final.def BOUNDARY_PC_LEF=$(G10_PC_DIR)/views/$(PC).lef \
	  BOUNDARY_PC_LIB=$(G10_PC_DIR)/views/$(PC)_tt.lib \
	  BOUNDARY_SPEF=$(BUILD)/signoff/$(SIGNOFF_TOP)/parasitics/TT.spef \
	  BOUNDARY_ACTIVITY=$(BUILD)/signoff/$(SIGNOFF_TOP)/activity/activity.tcl \
	  $(ODB_SHELL) scripts/trace/boundary_power.tcl > $(TRACE_DIR)/boundary.log 2>&1 || \
	  { tail -n 20 $(TRACE_DIR)/boundary.log; exit 1; }
	@sed -n '/^partition output/,$$p' $(TRACE_DIR)/boundary.log | tee $(TRACE_DIR)/boundary.txt

# --------------------------------------------------------------------------
# SRAM clock edges
# --------------------------------------------------------------------------
# The SRAMs' clock-pin power in a top-level sign-off run, against the clock
# edges that a rerun of the bench's workload on the run's RTL counts at each
# SRAM's clock pin, times the view's energy per edge.
SRAM_EDGES_RUN   ?= $(BUILD)/signoff/$(SIGNOFF_TOP)
SRAM_EDGES_LIB   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SRAM_EDGES_COUNT ?= 16
SRAM_EDGES_LIMIT ?= 600
SRAM_EDGES_DIR   := $(BUILD)/sram_edges/$(notdir $(SRAM_EDGES_RUN))
SRAM_EDGES_BAD   := $(SRAM_EDGES_DIR)/bad

.PHONY: trace-sram-edges trace-sram-edges-fails

trace-sram-edges trace-sram-edges-fails: SIM_THREADS := 1

trace-sram-edges:
	@rm -rf $(SRAM_EDGES_DIR) && mkdir -p $(SRAM_EDGES_DIR)
	python3 scripts/trace/sram_edges.py prepare $(SRAM_EDGES_RUN) --out $(SRAM_EDGES_DIR)
	timeout $(SRAM_EDGES_LIMIT) $(SIM) $$(cat $(SRAM_EDGES_DIR)/top) -f $(SRAM_EDGES_DIR)/bench.f \
	  $$(cat $(SRAM_EDGES_DIR)/plusargs) > $(SRAM_EDGES_DIR)/workload.log 2>&1 || \
	  { tail -n 20 $(SRAM_EDGES_DIR)/workload.log; exit 1; }
	status=0; python3 scripts/trace/sram_edges.py check $(SRAM_EDGES_RUN) --liberty $(SRAM_EDGES_LIB) \
	  --edges $(SRAM_EDGES_DIR)/workload.log --expect $(SRAM_EDGES_COUNT) > $(SRAM_EDGES_DIR)/table.txt \
	  || status=$$?; cat $(SRAM_EDGES_DIR)/table.txt; exit $$status

# Each corrupted copy must fail the check: the view's clock energy scaled
# by 1.2, one SRAM's clock density in the activity scaled by 1.2, and one
# SRAM's internal power scaled by 1.2. The copies link the run's other files.
SRAM_EDGES_VICTIM := u_buf2.u_sram1.u_ram

trace-sram-edges-fails: trace-sram-edges
	@rm -rf $(SRAM_EDGES_BAD) && mkdir -p $(SRAM_EDGES_BAD)
	@for case in energy density internal; do \
	  mkdir -p $(SRAM_EDGES_BAD)/$$case/power $(SRAM_EDGES_BAD)/$$case/activity; \
	  ln -s $$(readlink -f $(SRAM_EDGES_RUN))/report.json $(SRAM_EDGES_BAD)/$$case/report.json; \
	  ln -s $$(readlink -f $(SRAM_EDGES_RUN))/power/instances.tsv $(SRAM_EDGES_BAD)/$$case/power/instances.tsv; \
	  ln -s $$(readlink -f $(SRAM_EDGES_RUN))/activity/activity.tcl $(SRAM_EDGES_BAD)/$$case/activity/activity.tcl; \
	done
	@awk '/^ *(pin|bus) *\(/ { clock = ($$0 ~ /pin *\(clk\)/) } \
	  clock && /values/ { line = $$0; out = ""; \
	    while (match(line, /[0-9]+\.[0-9]+/)) { \
	      out = out substr(line, 1, RSTART - 1) sprintf("%.4f", substr(line, RSTART, RLENGTH) * 1.2); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = out line } { print }' $(SRAM_EDGES_LIB) > $(SRAM_EDGES_BAD)/energy/view.lib
	@rm $(SRAM_EDGES_BAD)/density/activity/activity.tcl
	@awk -v pin='::so::activity($(SRAM_EDGES_VICTIM).clk)' 'index($$0, pin) { split($$0, part, "{"); \
	  split(part[2], value, " "); $$0 = part[1] "{" sprintf("%g", value[1] * 1.2) " " value[2] } { print }' \
	  $(SRAM_EDGES_RUN)/activity/activity.tcl > $(SRAM_EDGES_BAD)/density/activity/activity.tcl
	@rm $(SRAM_EDGES_BAD)/internal/power/instances.tsv
	@awk -F '\t' -v OFS='\t' '$$1 == "$(SRAM_EDGES_VICTIM)" { $$3 *= 1.2 } { print }' \
	  $(SRAM_EDGES_RUN)/power/instances.tsv > $(SRAM_EDGES_BAD)/internal/power/instances.tsv
	@cmp -s $(SRAM_EDGES_LIB) $(SRAM_EDGES_BAD)/energy/view.lib && { echo "FAIL: the view copy is unchanged"; exit 1; } || true
	@cmp -s $(SRAM_EDGES_RUN)/activity/activity.tcl $(SRAM_EDGES_BAD)/density/activity/activity.tcl && \
	  { echo "FAIL: the activity copy is unchanged"; exit 1; } || true
	@cmp -s $(SRAM_EDGES_RUN)/power/instances.tsv $(SRAM_EDGES_BAD)/internal/power/instances.tsv && \
	  { echo "FAIL: the power copy is unchanged"; exit 1; } || true
	@for case in energy density internal; do \
	  lib=$(SRAM_EDGES_LIB); if [ $$case = energy ]; then lib=$(SRAM_EDGES_BAD)/energy/view.lib; fi; \
	  status=0; python3 scripts/trace/sram_edges.py check $(SRAM_EDGES_BAD)/$$case --liberty $$lib \
	    --edges $(SRAM_EDGES_DIR)/workload.log --expect $(SRAM_EDGES_COUNT) > $(SRAM_EDGES_BAD)/$$case.txt || status=$$?; \
	  first=$$(grep -m 1 '^FAIL' $(SRAM_EDGES_BAD)/$$case.txt || true); \
	  echo "[trace-sram-edges-fails] $$case: exit $$status, $$first"; \
	  if [ $$status -ne 1 ]; then echo "FAIL: the $$case copy did not fail the comparison"; exit 1; fi; \
	done
	@echo "PASS: every corrupted copy fails the check"

# enable and clock leaf of each SRAM in flat timing, with the budget of a
# clock gate in front of each leaf. The sessions read the layout's final
# files and take no prerequisite, because the rules of the layout's sums
# would rebuild it.
# Release 2.3 gates each SRAM's clock, so its enable checks are timed in
# shift mode as well, and every one of the 16 gates must be found.
TRACE_SRAM_JOBS  := $(if $(filter 1,$(THREADS)),1,$(if $(filter 2 3,$(THREADS)),2,4))
TRACE_SRAM_GATES := $(if $(filter 2.3,$(RELEASE)),16,0)
TRACE_SRAM_SHIFT := $(if $(filter 0,$(TRACE_SRAM_GATES)),,$(TRACE_DIR)/sram_class_shift_SS.txt \
  $(TRACE_DIR)/sram_class_shift_FF.txt)

trace-sram-class:
	@mkdir -p $(TRACE_DIR)
	$(MAKE) --no-print-directory -j$(TRACE_SRAM_JOBS) $(TRACE_DIR)/sram_class_SS.txt \
	  $(TRACE_DIR)/sram_class_FF.txt $(TRACE_SRAM_SHIFT)
	python3 scripts/trace/sram_class.py $(TRACE_DIR)/sram_class_SS.txt $(TRACE_DIR)/sram_class_FF.txt \
	  $(if $(TRACE_SRAM_SHIFT),--shift $(TRACE_SRAM_SHIFT) --gates $(TRACE_SRAM_GATES)) \
	  --title "release $(RELEASE), SRAM enable class and clock leaves, flat" --out $(TRACE_DIR)/sram_class.txt

$(TRACE_DIR)/sram_class_SS.txt $(TRACE_DIR)/sram_class_FF.txt: $(TRACE_DIR)/sram_class_%.txt: FORCE
	@mkdir -p $(@D)
	env $(TRACE_HOST_INPUTS) FLAT_CORNER=$* $(STA) scripts/trace/sram_class.tcl \
	  > $(TRACE_DIR)/sram_class_$*.log 2>&1 || { tail -n 20 $(TRACE_DIR)/sram_class_$*.log; exit 1; }

$(TRACE_DIR)/sram_class_shift_%.txt: FORCE
	@mkdir -p $(@D)
	env $(TRACE_HOST_INPUTS) FLAT_SDC=constraints/wds_top_10g_shift.sdc FLAT_PC_SDC=$(G10_PC_SHIFT_SDC) \
	  FLAT_MODE=shift FLAT_CORNER=$* $(STA) scripts/trace/sram_class.tcl \
	  > $(TRACE_DIR)/sram_class_shift_$*.log 2>&1 || { tail -n 20 $(TRACE_DIR)/sram_class_shift_$*.log; exit 1; }
