# ==========================================================================
# trace.mk : hold buffers and power of the 10 Gb/s grade by class
# ==========================================================================

TRACE_DIR := $(BUILD)/trace/$(RELEASE)

.PHONY: trace trace-hold trace-host trace-power trace-boundary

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
