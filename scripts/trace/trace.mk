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
SRAM_EDGES_OBJ   := $(BUILD)/rerun/sram_edges/$(notdir $(SRAM_EDGES_RUN))

.PHONY: trace-sram-edges trace-sram-edges-fails

trace-sram-edges trace-sram-edges-fails: SIM_THREADS := 1

trace-sram-edges:
	@rm -rf $(SRAM_EDGES_DIR) && mkdir -p $(SRAM_EDGES_DIR)
	python3 scripts/trace/sram_edges.py prepare $(SRAM_EDGES_RUN) --out $(SRAM_EDGES_DIR)
	@rm -rf $(SRAM_EDGES_OBJ) && mkdir -p $(SRAM_EDGES_OBJ)
	$(call sim_rerun_build,$(SRAM_EDGES_OBJ),$$(cat $(SRAM_EDGES_DIR)/top),$(SRAM_EDGES_DIR)/bench.f) \
	  > $(SRAM_EDGES_DIR)/build.log 2>&1 || { tail -n 20 $(SRAM_EDGES_DIR)/build.log; exit 1; }
	timeout $(SRAM_EDGES_LIMIT) $(call sim_rerun,$(SRAM_EDGES_OBJ)) \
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

# --------------------------------------------------------------------------
# SRAM bus inputs
# --------------------------------------------------------------------------
# The view charges each transition of an SRAM's wd_in and addr_in pins,
# and the sign-off command charges it to no pin. A rerun of the bench's
# workload on the run's RTL samples the write port of each wds_sid_buf
# copy once a cycle. From release 2.4 a gate drives each wd_in bit, and
# its pulses are bounded by the layout's nominal TT arrivals, with the
# inertial rejection of the gates and of the write decode. The min and
# max arrivals are timed apart and never against each other, because the
# partition's view holds its derates, and a gate's pulse counts if
# either side gives it.
SRAM_BUS_RUN       ?= $(BUILD)/signoff/$(SIGNOFF_TOP)
SRAM_BUS_PARTITION ?= $(BUILD)/signoff/$(SIGNOFF_PC)/report.json
SRAM_BUS_LIMIT     ?= 102.8
SRAM_BUS_DIR       := $(BUILD)/sram_bus/$(RELEASE)/$(notdir $(SRAM_BUS_RUN))
SRAM_BUS_BAD       := $(SRAM_BUS_DIR)/bad
SRAM_BUS_OBJ       := $(BUILD)/rerun/sram_bus/$(RELEASE)/$(notdir $(SRAM_BUS_RUN))
SRAM_BUS_ARRIVALS  := $(if $(filter 1.% 2.0 2.1 2.2 2.3,$(RELEASE)),,$(TRACE_DIR)/sram_bus_arrivals.txt)
SRAM_BUS_CHECK      = python3 scripts/trace/sram_bus.py
SRAM_BUS_INPUTS     = --liberty $(SRAM_EDGES_LIB) --events $(SRAM_BUS_DIR)/workload.log \
  $(if $(SRAM_BUS_ARRIVALS),--arrivals $(SRAM_BUS_ARRIVALS))
SRAM_BUS_POWER      = --boundary $(SRAM_BUS_DIR)/boundary.txt --limit $(SRAM_BUS_LIMIT) \
  --partition-report $(SRAM_BUS_PARTITION)

.PHONY: trace-sram-bus trace-sram-bus-fails trace-power-full trace-sram-bus-rerun

trace-sram-bus trace-sram-bus-fails trace-power-full trace-sram-bus-rerun: SIM_THREADS := 1

trace-sram-bus-rerun:
	@test "$(abspath $(SRAM_BUS_DIR))" != "$(abspath $(SRAM_BUS_RUN))" || \
	  { echo "FAIL: the run folder $(SRAM_BUS_RUN) is the output folder"; exit 1; }
	@rm -rf $(SRAM_BUS_DIR) && mkdir -p $(SRAM_BUS_DIR)
	$(SRAM_BUS_CHECK) prepare $(SRAM_BUS_RUN) --out $(SRAM_BUS_DIR)
	@rm -rf $(SRAM_BUS_OBJ) && mkdir -p $(SRAM_BUS_OBJ)
	$(call sim_rerun_build,$(SRAM_BUS_OBJ),$$(cat $(SRAM_BUS_DIR)/top),$(SRAM_BUS_DIR)/bench.f) \
	  > $(SRAM_BUS_DIR)/build.log 2>&1 || { tail -n 20 $(SRAM_BUS_DIR)/build.log; exit 1; }
	timeout $(SRAM_EDGES_LIMIT) $(call sim_rerun,$(SRAM_BUS_OBJ)) \
	  $$(cat $(SRAM_BUS_DIR)/plusargs) > $(SRAM_BUS_DIR)/workload.log 2>&1 || \
	  { tail -n 20 $(SRAM_BUS_DIR)/workload.log; exit 1; }

trace-sram-bus: trace-sram-bus-rerun $(SRAM_BUS_ARRIVALS)
	status=0; $(SRAM_BUS_CHECK) check $(SRAM_BUS_RUN) $(SRAM_BUS_INPUTS) > $(SRAM_BUS_DIR)/table.txt \
	  || status=$$?; cat $(SRAM_BUS_DIR)/table.txt; exit $$status

# Arrivals at each wd_in gate and at the write decode, from the layout's
# final files with no prerequisite, as for the SRAM class above
$(TRACE_DIR)/sram_bus_arrivals.txt: FORCE
	@mkdir -p $(@D)
	env $(TRACE_HOST_INPUTS) FLAT_CORNER=TT SRAM_BUS_ARRIVALS=$@ $(STA) scripts/trace/sram_bus.tcl \
	  > $(TRACE_DIR)/sram_bus_arrivals.log 2>&1 || { tail -n 20 $(TRACE_DIR)/sram_bus_arrivals.log; exit 1; }

# switching of the partition-driven nets with the run's own layout,
# parasitics and activity, as trace-boundary counts it
$(SRAM_BUS_DIR)/boundary.txt: FORCE
	@mkdir -p $(@D)
	env BOUNDARY_DEF=$(SRAM_BUS_RUN)/layout/final.def BOUNDARY_PC_LEF=$(G10_PC_DIR)/views/$(PC).lef \
	  BOUNDARY_PC_LIB=$(G10_PC_DIR)/views/$(PC)_tt.lib \
	  BOUNDARY_SPEF=$(SRAM_BUS_RUN)/parasitics/TT.spef \
	  BOUNDARY_ACTIVITY=$(SRAM_BUS_RUN)/activity/activity.tcl \
	  $(ODB_SHELL) scripts/trace/boundary_power.tcl > $(SRAM_BUS_DIR)/boundary.log 2>&1 || \
	  { tail -n 20 $(SRAM_BUS_DIR)/boundary.log; exit 1; }
	@sed -n '/^partition output/,$$p' $(SRAM_BUS_DIR)/boundary.log > $@

# Block power on the full basis: the command's block, the partition-driven
# nets and the SRAM bus inputs, against the specification's limit. A
# partial top run counts no partition, so the partition's own report is
# added, and the table names the basis it used.
# With gates, each SRAM takes the larger of the bound and the timing-
# annotated rerun, whose table trace-sram-timed must have written first.
trace-power-full: trace-sram-bus-rerun $(SRAM_BUS_ARRIVALS)
	$(MAKE) --no-print-directory $(SRAM_BUS_DIR)/boundary.txt
	status=0; $(SRAM_BUS_CHECK) power $(SRAM_BUS_RUN) $(SRAM_BUS_INPUTS) $(SRAM_BUS_POWER) \
	  $(if $(SRAM_BUS_ARRIVALS),--timed $(SRAM_TIMED_DIR)/table.txt) \
	  > $(SRAM_BUS_DIR)/power.txt || status=$$?; cat $(SRAM_BUS_DIR)/power.txt; exit $$status

# Each corrupted copy must fail on its own fault: the workload's log cut
# short, one probe line garbled, one SRAM row gone from the run's power,
# the top's power raised by the limit (in its report and in one SRAM's
# row, so that the basis still holds), and for a partial run the
# partition's report left out. With gates, one gate gone from the
# arrivals with its count must fail. Enables shifted 10 ns late must give
# every kind-1 candidate a pulse and no kind 2, shifted early the reverse,
# and the gates' and decode cells' least delays set to 0 must give the
# no-rejection counts, for kinds 1 and 2 those of the base check, whose
# own counts must differ from them. The decode's least delay also starts
# the pulse window at the gates, so kind 3 is compared within the case.
# With mw_sid[1] 10 ns late at the decode, the pulses that end on it are
# too wide to be rejected, so the counted pulses must rise, and so must
# their share of the possible ones. With only its min arrivals 30 ps late,
# the early side alone is skewed, and kind 3 must rise.
# The base check runs here as well, and its verdict is trace-sram-bus's.
SRAM_BUS_VICTIM := u_buf2.u_sram1.u_ram

trace-sram-bus-fails: trace-sram-bus-rerun $(SRAM_BUS_ARRIVALS)
	$(MAKE) --no-print-directory $(SRAM_BUS_DIR)/boundary.txt
	@$(SRAM_BUS_CHECK) check $(SRAM_BUS_RUN) $(SRAM_BUS_INPUTS) > $(SRAM_BUS_DIR)/table.txt || true
	@grep -q '^Pulses' $(SRAM_BUS_DIR)/table.txt || { cat $(SRAM_BUS_DIR)/table.txt; \
	  echo "FAIL: the base check gives no pulse counts"; exit 1; }
	@rm -rf $(SRAM_BUS_BAD) && mkdir -p $(SRAM_BUS_BAD)
	@for case in short garbled instances limit partition; do \
	  mkdir -p $(SRAM_BUS_BAD)/$$case/power $(SRAM_BUS_BAD)/$$case/activity; \
	  ln -s $$(readlink -f $(SRAM_BUS_RUN))/report.json $(SRAM_BUS_BAD)/$$case/report.json; \
	  ln -s $$(readlink -f $(SRAM_BUS_RUN))/power/instances.tsv $(SRAM_BUS_BAD)/$$case/power/instances.tsv; \
	  ln -s $$(readlink -f $(SRAM_BUS_RUN))/activity/activity.tcl $(SRAM_BUS_BAD)/$$case/activity/activity.tcl; \
	  cp $(SRAM_BUS_DIR)/workload.log $(SRAM_BUS_BAD)/$$case/workload.log; \
	done
	@head -n $$(( $$(wc -l < $(SRAM_BUS_DIR)/workload.log) / 2 )) $(SRAM_BUS_DIR)/workload.log \
	  > $(SRAM_BUS_BAD)/short/workload.log
	@awk '/^SRAM_BUS / && ++line == 1000 { sub(/ [0-9a-fx]+$$/, " q") } { print }' \
	  $(SRAM_BUS_DIR)/workload.log > $(SRAM_BUS_BAD)/garbled/workload.log
	@rm $(SRAM_BUS_BAD)/instances/power/instances.tsv
	@awk -F '\t' '$$1 != "$(SRAM_BUS_VICTIM)"' $(SRAM_BUS_RUN)/power/instances.tsv \
	  > $(SRAM_BUS_BAD)/instances/power/instances.tsv
	@rm $(SRAM_BUS_BAD)/limit/report.json $(SRAM_BUS_BAD)/limit/power/instances.tsv
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] += $(SRAM_BUS_LIMIT); json.dump(report, open(sys.argv[2], "w"))' \
	  $(SRAM_BUS_RUN)/report.json $(SRAM_BUS_BAD)/limit/report.json
	@awk -F '\t' -v OFS='\t' '$$1 == "$(SRAM_BUS_VICTIM)" { $$6 += $(SRAM_BUS_LIMIT) / 1000 } { print }' \
	  $(SRAM_BUS_RUN)/power/instances.tsv > $(SRAM_BUS_BAD)/limit/power/instances.tsv
	@if grep -q 'counts with the' $(SRAM_BUS_RUN)/report.json; then partial=; \
	  echo "the run counts its partitions, so no partition-report case"; else partial=partition; fi; \
	for case in short garbled instances limit $$partial; do \
	  case $$case in \
	    short) expected="no clean BENCH PASS" ;; garbled) expected="unparsed line" ;; \
	    instances) expected="instances.tsv has 15" ;; limit) expected="above the limit" ;; \
	    partition) expected="--partition-report is needed" ;; \
	  esac; \
	  report=--partition-report=$(SRAM_BUS_PARTITION); [ $$case = partition ] && report=; \
	  cmp -s $(SRAM_BUS_DIR)/workload.log $(SRAM_BUS_BAD)/$$case/workload.log && \
	  cmp -s $(SRAM_BUS_RUN)/power/instances.tsv $(SRAM_BUS_BAD)/$$case/power/instances.tsv && \
	  cmp -s $(SRAM_BUS_RUN)/report.json $(SRAM_BUS_BAD)/$$case/report.json && [ -n "$$report" ] && \
	  { echo "FAIL: the $$case copy is unchanged"; exit 1; }; \
	  status=0; $(SRAM_BUS_CHECK) power $(SRAM_BUS_BAD)/$$case --liberty $(SRAM_EDGES_LIB) \
	    --events $(SRAM_BUS_BAD)/$$case/workload.log $(if $(SRAM_BUS_ARRIVALS),--arrivals $(SRAM_BUS_ARRIVALS)) \
	    --boundary $(SRAM_BUS_DIR)/boundary.txt --limit $(SRAM_BUS_LIMIT) $$report \
	    > $(SRAM_BUS_BAD)/$$case.txt || status=$$?; \
	  found=$$(grep -m 1 -F -- "$$expected" $(SRAM_BUS_BAD)/$$case.txt | grep '^FAIL' || true); \
	  echo "[trace-sram-bus-fails] $$case: exit $$status, $$found"; \
	  [ $$status -ne 0 ] && [ -n "$$found" ] || { echo "FAIL: the $$case copy did not fail on '$$expected'"; exit 1; }; \
	done
	@if [ -z "$(SRAM_BUS_ARRIVALS)" ]; then echo "release $(RELEASE) has no gates, so no arrival case"; else \
	  awk '$$1 == "GATE" && $$2 == "$(SRAM_BUS_VICTIM)" && $$3 == "wd_in[17]" { next } \
	    $$1 == "END" { $$5 -= 1 } { print }' $(SRAM_BUS_ARRIVALS) > $(SRAM_BUS_BAD)/gate.txt; \
	  awk '$$1 == "GATE" { for (i = 12; i <= 19; i++) $$i += 10000 } { print }' $(SRAM_BUS_ARRIVALS) \
	    > $(SRAM_BUS_BAD)/late.txt; \
	  awk '$$1 == "GATE" { for (i = 12; i <= 19; i++) $$i -= 10000 } { print }' $(SRAM_BUS_ARRIVALS) \
	    > $(SRAM_BUS_BAD)/early.txt; \
	  awk '$$1 == "SIGNAL" && $$3 == "mw_sid[1]" { for (i = 4; i <= 11; i++) $$i += 10000 } { print }' \
	    $(SRAM_BUS_ARRIVALS) > $(SRAM_BUS_BAD)/decode.txt; \
	  awk '$$1 == "SIGNAL" && $$3 == "mw_sid[1]" { for (i = 4; i <= 7; i++) $$i += 30 } { print }' \
	    $(SRAM_BUS_ARRIVALS) > $(SRAM_BUS_BAD)/side.txt; \
	  awk '$$1 == "GATE" { $$20 = 0; $$22 = 0 } $$1 == "DECODE" { $$5 = 0; $$7 = 0 } { print }' $(SRAM_BUS_ARRIVALS) \
	    > $(SRAM_BUS_BAD)/rejection.txt; \
	  base=$$(grep -m 1 '^Pulses' $(SRAM_BUS_DIR)/table.txt | awk '{ print $$11 }'); \
	  unrejected=$$(grep -m 1 '^Unrejected' $(SRAM_BUS_DIR)/table.txt | awk '{ print $$3, $$7, $$11 }'); \
	  for case in gate late early decode side rejection; do \
	    status=0; $(SRAM_BUS_CHECK) check $(SRAM_BUS_RUN) --liberty $(SRAM_EDGES_LIB) \
	      --events $(SRAM_BUS_DIR)/workload.log --arrivals $(SRAM_BUS_BAD)/$$case.txt \
	      > $(SRAM_BUS_BAD)/$$case.out || status=$$?; \
	    first=$$(grep -m 1 '^FAIL' $(SRAM_BUS_BAD)/$$case.out || true); \
	    pulses=$$(grep -m 1 '^Pulses' $(SRAM_BUS_BAD)/$$case.out || true); \
	    echo "[trace-sram-bus-fails] $$case: exit $$status, $$(if [ $$case = gate ]; then echo "$$first"; \
	      else echo "$$pulses"; fi)"; \
	    case $$case in \
	      gate) [ $$status -ne 0 ] && case "$$first" in *"none for $(SRAM_BUS_VICTIM) wd_in[17]"*) ;; *) false ;; esac || \
	        { echo "FAIL: the gate copy did not fail on its missing gate"; exit 1; } ;; \
	      late) echo "$$pulses" | awk '{ exit !($$3 == $$5 && $$7 == 0 && $$3 > 0) }' || \
	        { echo "FAIL: late enables do not pulse at every kind-1 candidate alone"; exit 1; } ;; \
	      early) echo "$$pulses" | awk '{ exit !($$3 == 0 && $$7 == $$9 && $$7 > 0) }' || \
	        { echo "FAIL: early enables do not pulse at every kind-2 candidate alone"; exit 1; } ;; \
	      decode) every=$$(grep -m 1 '^Unrejected' $(SRAM_BUS_BAD)/$$case.out | awk '{ print $$11 }'); \
	        echo "$$pulses" | awk -v base="$$base" -v every="$$every" -v most="$${unrejected##* }" \
	          '{ exit !(every > 0 && $$11 > base && $$11 * most > base * every) }' || \
	        { echo "FAIL: mw_sid[1] last at the decode, $$every possible decode pulses and $$pulses, base $$base of $${unrejected##* }"; \
	          exit 1; } ;; \
	      side) echo "$$pulses" | awk -v base="$$base" '{ exit !($$11 > base) }' || \
	        { echo "FAIL: the early side of mw_sid[1] 30 ps late does not raise kind 3 above $$base, $$pulses"; \
	          exit 1; } ;; \
	      rejection) own=$$(grep -m 1 '^Unrejected' $(SRAM_BUS_BAD)/$$case.out | awk '{ print $$3, $$7, $$11 }'); \
	        counted=$$(echo "$$pulses" | awk '{ print $$3, $$7, $$11 }'); \
	        [ "$$counted" = "$$own" ] && [ "$${counted% *}" = "$${unrejected% *}" ] && \
	          [ "$$(grep -m 1 '^Pulses' $(SRAM_BUS_DIR)/table.txt | awk '{ print $$3, $$7, $$11 }')" != "$$unrejected" ] || \
	        { echo "FAIL: with no own delay the pulses $$counted are not the no-rejection counts $$own"; exit 1; } ;; \
	    esac; \
	  done; \
	fi
	@echo "PASS: every corrupted copy fails the check"

# --------------------------------------------------------------------------
# SRAM write data
# --------------------------------------------------------------------------
# Write data and enable of each SRAM in flat timing. Without write data
# gates the summary gives the budget of a gate at each data pin. Release
# 2.4 gates the data, so every wd_in pin must be driven by an AND2 gate,
# and the gates are timed through each input in both modes and at TT for
# the order of enable and data.
TRACE_DATA_GATES := $(if $(filter 2.4,$(RELEASE)),4096,0)
TRACE_DATA_MORE  := $(if $(filter 0,$(TRACE_DATA_GATES)),,$(TRACE_DIR)/sram_data_shift_SS.txt \
  $(TRACE_DIR)/sram_data_shift_FF.txt $(TRACE_DIR)/sram_data_TT.txt)

.PHONY: trace-sram-data

trace-sram-data:
	@mkdir -p $(TRACE_DIR)
	$(MAKE) --no-print-directory -j$(TRACE_SRAM_JOBS) $(TRACE_DIR)/sram_data_SS.txt \
	  $(TRACE_DIR)/sram_data_FF.txt $(TRACE_DATA_MORE)
	python3 scripts/trace/sram_data.py $(TRACE_DIR)/sram_data_SS.txt $(TRACE_DIR)/sram_data_FF.txt \
	  $(if $(TRACE_DATA_MORE),--shift $(TRACE_DIR)/sram_data_shift_SS.txt $(TRACE_DIR)/sram_data_shift_FF.txt \
	    --typical $(TRACE_DIR)/sram_data_TT.txt --gates $(TRACE_DATA_GATES)) \
	  --title "release $(RELEASE), SRAM write data class, flat" --out $(TRACE_DIR)/sram_data.txt

$(TRACE_DIR)/sram_data_SS.txt $(TRACE_DIR)/sram_data_FF.txt $(TRACE_DIR)/sram_data_TT.txt: \
  $(TRACE_DIR)/sram_data_%.txt: FORCE
	@mkdir -p $(@D)
	env $(TRACE_HOST_INPUTS) FLAT_GATES=$(TRACE_DATA_GATES) FLAT_CORNER=$* $(STA) scripts/trace/sram_data.tcl \
	  > $(TRACE_DIR)/sram_data_$*.log 2>&1 || { tail -n 20 $(TRACE_DIR)/sram_data_$*.log; exit 1; }

$(TRACE_DIR)/sram_data_shift_%.txt: FORCE
	@mkdir -p $(@D)
	env $(TRACE_HOST_INPUTS) FLAT_SDC=constraints/wds_top_10g_shift.sdc FLAT_PC_SDC=$(G10_PC_SHIFT_SDC) \
	  FLAT_MODE=shift FLAT_GATES=$(TRACE_DATA_GATES) FLAT_CORNER=$* $(STA) scripts/trace/sram_data.tcl \
	  > $(TRACE_DIR)/sram_data_shift_$*.log 2>&1 || { tail -n 20 $(TRACE_DIR)/sram_data_shift_$*.log; exit 1; }

# --------------------------------------------------------------------------
# SRAM bus pins, timed
# --------------------------------------------------------------------------
# A rerun of the bench's workload on the RTL, built and seeded as the
# sign-off's activity run, records once a cycle what each partition drives
# towards its SID buffer, and every change of ck_core and rst_core_n. The
# routed top then runs in the simulator at TT with its layout's
# SDF, each partition replaced by a module that replays the record behind
# the partition's clock-to-output delay, and every transition at the
# SRAMs' wd_in and addr_in pins is counted, pulses included.
SRAM_TIMED_RUN    ?= $(BUILD)/signoff/$(SIGNOFF_TOP)
SRAM_TIMED_LIMIT  ?= 1200
SRAM_TIMED_DIR    := $(BUILD)/sram_timed/$(notdir $(SRAM_TIMED_RUN))
SRAM_TIMED_BAD    := $(SRAM_TIMED_DIR)/bad
SRAM_TIMED_SDF    := $(SRAM_TIMED_DIR)/top_tt.sdf
SRAM_TIMED_OBJ    := $(BUILD)/rerun/sram_timed/$(notdir $(SRAM_TIMED_RUN))
SRAM_TIMED_SCOPE  := sram_timed_tb.dut
SRAM_TIMED_MACROS := wds_pc fakeram7_64x256
SRAM_TIMED_FILES   = $(SRAM_TIMED_DIR)/cells.v model/fakeram7_64x256.sv $(G10_TOP_DIR)/final.v \
  scripts/trace/replay_pc.sv scripts/trace/sram_timed_tb.sv
SRAM_TIMED_CHECK   = python3 scripts/trace/sram_timed.py
SRAM_TIMED_COUNTS  = $(SRAM_TIMED_CHECK) check $(SRAM_TIMED_RUN) --liberty $(SRAM_EDGES_LIB) \
  --events $(SRAM_TIMED_DIR)/logs/rerun.log --cycles $(SRAM_TIMED_DIR)/replay/cycles.json \
  --cells $(SRAM_TIMED_SDF).cells --macros $(subst $(space),$(comma),$(SRAM_TIMED_MACROS))

# $(call sram_timed_sim,SDF_OPTIONS) runs the replay on the routed top
sram_timed_sim = timeout $(SRAM_TIMED_LIMIT) $(SIM_TIMED) sram_timed_tb -f $(SRAM_TIMED_DIR)/timed.f \
  +replay=$(SRAM_TIMED_DIR)/replay $(1) $(call sim_macros,$(SRAM_TIMED_MACROS))

.PHONY: trace-sram-timed trace-sram-timed-fails

trace-sram-timed trace-sram-timed-fails: SIM_THREADS := 1

trace-sram-timed:
	@test "$(abspath $(SRAM_TIMED_DIR))" != "$(abspath $(SRAM_TIMED_RUN))" || \
	  { echo "FAIL: the run folder $(SRAM_TIMED_RUN) is the output folder"; exit 1; }
	@test -f $(SRAM_TIMED_RUN)/report.json || { echo "FAIL: no report.json in $(SRAM_TIMED_RUN)"; exit 1; }
	@rm -rf $(SRAM_TIMED_DIR) && mkdir -p $(SRAM_TIMED_DIR)
	$(call logged,$(SRAM_TIMED_DIR),sdf,env TIMED_NETLIST=$(G10_TOP_DIR)/final.v \
	  TIMED_SPEF=$(G10_TOP_DIR)/final.spef TIMED_SDC=$(G10_TOP_SDC) \
	  TIMED_PC_LIB=$(G10_PC_DIR)/views/$(PC)_tt.lib TIMED_SDF=$(SRAM_TIMED_SDF) \
	  $(STA) scripts/trace/sram_timed.tcl)
	$(SRAM_TIMED_CHECK) prepare $(SRAM_TIMED_RUN) --out $(SRAM_TIMED_DIR)/rerun
	@rm -rf $(SRAM_TIMED_OBJ) && mkdir -p $(SRAM_TIMED_OBJ)
	$(call logged,$(SRAM_TIMED_DIR),build,\
	  $(call sim_rerun_build,$(SRAM_TIMED_OBJ),$$(cat $(SRAM_TIMED_DIR)/rerun/top),$(SRAM_TIMED_DIR)/rerun/bench.f))
	$(call logged,$(SRAM_TIMED_DIR),rerun,timeout $(SRAM_EDGES_LIMIT) $(call sim_rerun,$(SRAM_TIMED_OBJ)) \
	  $$(cat $(SRAM_TIMED_DIR)/rerun/plusargs))
	$(SRAM_TIMED_CHECK) stimulus --events $(SRAM_TIMED_DIR)/logs/rerun.log --out $(SRAM_TIMED_DIR)/replay
	$(SRAM_TIMED_CHECK) models --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $(SRAM_TIMED_DIR)/cells.v
	@printf '%s\n' "--timescale 1ns/1ps" $(SRAM_TIMED_FILES) > $(SRAM_TIMED_DIR)/timed.f
	$(call logged,$(SRAM_TIMED_DIR),timed,$(call sram_timed_sim,$(call sim_sdf,$(SRAM_TIMED_SCOPE),$(SRAM_TIMED_SDF))))
	@$(SIM_SDF_SUMMARY) $(SRAM_TIMED_DIR)/logs/timed.log > $(SRAM_TIMED_DIR)/annotation.txt || \
	  { cat $(SRAM_TIMED_DIR)/annotation.txt; exit 1; }
	status=0; $(SRAM_TIMED_COUNTS) --timed $(SRAM_TIMED_DIR)/logs/timed.log --sdf $(SRAM_TIMED_SDF) \
	  --annotation $(SRAM_TIMED_DIR)/annotation.txt > $(SRAM_TIMED_DIR)/table.txt || status=$$?; \
	cat $(SRAM_TIMED_DIR)/table.txt; exit $$status

# Without the SDF the replay must give the zero-delay counts, and with the
# write-enable trees three times slower more pulses at wd_in and addr_in.
# One wd_in gate left out of the SDF, an SDF that is not there, one SRAM's
# counts gone from the log and one SRAM counted on 261 pins must each fail.
SRAM_TIMED_VICTIM := u_buf2.u_sram1.u_ram
SRAM_TIMED_SLOW   ?= 3

trace-sram-timed-fails: trace-sram-timed
	@rm -rf $(SRAM_TIMED_BAD) && mkdir -p $(SRAM_TIMED_BAD)
	$(SRAM_TIMED_CHECK) sdf-edit --sdf $(SRAM_TIMED_SDF) --out $(SRAM_TIMED_BAD)/slow.sdf \
	  --scale $(SRAM_TIMED_SDF).enable --factor $(SRAM_TIMED_SLOW)
	victim=$$(awk '$$2 == "$(SRAM_TIMED_VICTIM)/wd_in[17]" { print $$3 }' $(SRAM_TIMED_SDF).gates); \
	test -n "$$victim" || { echo "FAIL: no gate drives $(SRAM_TIMED_VICTIM)/wd_in[17]"; exit 1; }; \
	echo $$victim > $(SRAM_TIMED_BAD)/victim; \
	$(SRAM_TIMED_CHECK) sdf-edit --sdf $(SRAM_TIMED_SDF) --out $(SRAM_TIMED_BAD)/drop.sdf --drop $$victim
	$(call logged,$(SRAM_TIMED_BAD),nosdf,$(call sram_timed_sim,))
	$(call logged,$(SRAM_TIMED_BAD),slow,$(call sram_timed_sim,$(call sim_sdf,$(SRAM_TIMED_SCOPE),$(SRAM_TIMED_BAD)/slow.sdf)))
	$(call logged,$(SRAM_TIMED_BAD),drop,$(call sram_timed_sim,$(call sim_sdf,$(SRAM_TIMED_SCOPE),$(SRAM_TIMED_BAD)/drop.sdf)))
	@for case in slow drop; do \
	  $(SIM_SDF_SUMMARY) $(SRAM_TIMED_BAD)/logs/$$case.log > $(SRAM_TIMED_BAD)/$$case.annotation || true; \
	done
	@grep -v '^SRAM_TIMED .*$(SRAM_TIMED_VICTIM)\.' $(SRAM_TIMED_DIR)/logs/timed.log > $(SRAM_TIMED_BAD)/count.log
	@sed '/^SRAM_TIMED .*$(SRAM_TIMED_VICTIM)\./s/ 262 / 261 /' $(SRAM_TIMED_DIR)/logs/timed.log > $(SRAM_TIMED_BAD)/pins.log
	@cmp -s $(SRAM_TIMED_DIR)/logs/timed.log $(SRAM_TIMED_BAD)/count.log && { echo "FAIL: the count copy is unchanged"; exit 1; } || true
	@cmp -s $(SRAM_TIMED_DIR)/logs/timed.log $(SRAM_TIMED_BAD)/pins.log && { echo "FAIL: the pins copy is unchanged"; exit 1; } || true
	@status=0; $(SRAM_TIMED_COUNTS) --timed $(SRAM_TIMED_BAD)/logs/nosdf.log --expect-zero \
	  > $(SRAM_TIMED_BAD)/nosdf.txt || status=$$?; \
	echo "[trace-sram-timed-fails] nosdf: exit $$status, $$(grep -m 1 '^PASS\|^FAIL' $(SRAM_TIMED_BAD)/nosdf.txt)"; \
	[ $$status -eq 0 ] || { echo "FAIL: without the SDF the counts are not the zero-delay ones"; exit 1; }
	@status=0; $(SRAM_TIMED_COUNTS) --timed $(SRAM_TIMED_BAD)/logs/slow.log --sdf $(SRAM_TIMED_BAD)/slow.sdf \
	  --annotation $(SRAM_TIMED_BAD)/slow.annotation > $(SRAM_TIMED_BAD)/slow.txt || status=$$?; \
	base=$$(grep -m 1 '^Pulses' $(SRAM_TIMED_DIR)/table.txt); slow=$$(grep -m 1 '^Pulses' $(SRAM_TIMED_BAD)/slow.txt); \
	echo "[trace-sram-timed-fails] slow: exit $$status, $$slow"; \
	[ $$status -eq 0 ] && echo "$$base $$slow" | awk '{ exit !($$17 > $$2 && $$20 > $$5) }' || \
	  { echo "FAIL: slower enable trees give no more pulses than '$$base'"; exit 1; }
	@victim=$$(cat $(SRAM_TIMED_BAD)/victim); \
	for entry in "drop:no SDF entry, first $$victim" "count:15 SRAMs counted" "pins:261 pins counted"; do \
	  case=$${entry%%:*}; expected=$${entry#*:}; log=$(SRAM_TIMED_BAD)/$$case.log; sdf=$(SRAM_TIMED_SDF); \
	  annotation=$(SRAM_TIMED_DIR)/annotation.txt; \
	  if [ $$case = drop ]; then log=$(SRAM_TIMED_BAD)/logs/drop.log; sdf=$(SRAM_TIMED_BAD)/drop.sdf; \
	    annotation=$(SRAM_TIMED_BAD)/drop.annotation; fi; \
	  status=0; $(SRAM_TIMED_COUNTS) --timed $$log --sdf $$sdf --annotation $$annotation \
	    > $(SRAM_TIMED_BAD)/$$case.txt || status=$$?; \
	  found=$$(grep -F "$$expected" $(SRAM_TIMED_BAD)/$$case.txt | grep -m 1 '^FAIL' || true); \
	  echo "[trace-sram-timed-fails] $$case: exit $$status, $$found"; \
	  [ $$status -ne 0 ] && [ -n "$$found" ] || { echo "FAIL: the $$case copy did not fail on '$$expected'"; exit 1; }; \
	done
	@status=0; $(call sram_timed_sim,$(call sim_sdf,$(SRAM_TIMED_SCOPE),$(SRAM_TIMED_BAD)/absent.sdf)) \
	  > $(SRAM_TIMED_BAD)/absent.log 2>&1 || status=$$?; \
	echo "[trace-sram-timed-fails] absent: exit $$status, $$(grep -m 1 -i 'error' $(SRAM_TIMED_BAD)/absent.log)"; \
	[ $$status -ne 0 ] || { echo "FAIL: the run without its SDF file did not fail"; exit 1; }
	@echo "PASS: the replay gives the zero-delay counts without delays, more pulses with slow enables, \
	and every corrupted copy fails"
