# ==========================================================================
# handoff.mk : hand-off views of both levels, read back
# ==========================================================================

HANDOFF_READ_FROM ?= build/handoff
HANDOFF_READ_DIR  ?= build/handoff_read
HANDOFF_READ_JOBS ?= 2
HANDOFF_SCRIPTS   := scripts/handoff

HANDOFF_LEVELS       := wds_pc wds_top
HANDOFF_READ_CORNERS := SS TT FF
HANDOFF_READ_MODES   := func shift

# A session takes seconds, so ten minutes means that it hangs.
HANDOFF_STA    ?= timeout 600 sta -no_splash -exit -threads 1
HANDOFF_ODB    ?= timeout 600 openroad -no_splash -exit -threads 1
HANDOFF_PYTHON ?= timeout 600 $(or $(PYTHON_EXE),python3)
FLOW_HOME      ?= /opt/orfs/flow

# --------------------------------------------------------------------------
# Files of a release
# --------------------------------------------------------------------------
# A hand-off folder (it holds manifest.txt) keeps each level's files side
# by side, with the GDS under the level's name. A release folder keeps
# final.gds beside views/.
handoff_copy  := $(wildcard $(HANDOFF_READ_FROM)/manifest.txt)
handoff_gds    = $(HANDOFF_READ_FROM)/$(1)/$(if $(handoff_copy),$(1).gds,final.gds)
handoff_view   = $(HANDOFF_READ_FROM)/$(1)/$(if $(handoff_copy),,views/)$(1)$(2)
handoff_lower  = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))
handoff_lib    = $(call handoff_view,$(1),_$(call handoff_lower,$(2)).lib)

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------
HANDOFF_RTL_wds_pc        := rtl/wds_pc.sv
HANDOFF_RTL_wds_top       := rtl/wds_top.sv
HANDOFF_WRAPPER_wds_pc    := wds_pc_stub
HANDOFF_WRAPPER_wds_top   := wds_chip_stub
HANDOFF_GROUPS_wds_pc     := $(HANDOFF_SCRIPTS)/port_groups_pc.txt
HANDOFF_GROUPS_wds_top    := $(HANDOFF_SCRIPTS)/port_groups.txt
HANDOFF_BLOCK_SDC_wds_pc  := constraints/wds_pc.sdc
HANDOFF_BLOCK_SDC_wds_top := constraints/wds_top.sdc

# blocks that a level places, read as their own views of the same release
HANDOFF_BLOCKS_wds_top    := wds_pc

# The SRAM has no layout in the kit and stays an empty cell in the GDS.
HANDOFF_EMPTY_CELLS := fakeram7_*
HANDOFF_KIT_LAYERS  := $(shell echo 'source flow/kit.tcl; puts [file rootname $$kit_layer_map].lyp' | \
                         env FLOW_HOME=$(FLOW_HOME) tclsh)

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
# $(call handoff_gds_read,LEVEL,GDS,LEF)
handoff_gds_read = $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/read_gds.py $(2) --lef $(3) --cell $(1) \
  --layers $(HANDOFF_KIT_LAYERS) --empty '$(HANDOFF_EMPTY_CELLS)' \
  $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(block) $(call handoff_view,$(block),.lef))

# $(call handoff_abstract,LEVEL,LEF,OUT)
handoff_abstract = env FLOW_HOME=$(FLOW_HOME) HANDOFF_CELL=$(1) HANDOFF_LEF=$(2) HANDOFF_OUT=$(3) \
  $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/read_abstract.tcl

# $(call handoff_timing,LEVEL,CORNER,LIBERTY,STUB,OUT)
handoff_timing = env HANDOFF_CELL=$(1) HANDOFF_WRAPPER=$(HANDOFF_WRAPPER_$(1)) HANDOFF_CORNER=$(2) \
  HANDOFF_LIB=$(3) HANDOFF_STUB=$(4) HANDOFF_SDC=$(HANDOFF_BLOCK_SDC_$(1)) \
  HANDOFF_GROUPS=$(HANDOFF_GROUPS_$(1)) HANDOFF_OUT=$(5) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_views.tcl

# $(call handoff_arcs,LEVEL,LIBERTY_SS,LIBERTY_TT,LIBERTY_FF,SLACKS,OUT)
handoff_arcs = python3 $(HANDOFF_SCRIPTS)/view_arcs.py --cell $(1) \
  --view SS $(2) $(5)/slacks_SS.csv --view TT $(3) $(5)/slacks_TT.csv --view FF $(4) $(5)/slacks_FF.csv \
  --groups $(HANDOFF_GROUPS_$(1)) --stub-ports $(HANDOFF_READ_DIR)/$(1)/stub_ports.txt \
  --lef-pins $(HANDOFF_READ_DIR)/$(1)/lef_pins.txt --out $(6)

# $(call handoff_level_env,LEVEL,CORNER,NETLIST,SDC,OUT)
handoff_level_env = env FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_NETLIST=$(3) \
  HANDOFF_BLOCK_LIBS="$(foreach block,$(HANDOFF_BLOCKS_$(1)),$(call handoff_lib,$(block),$(2)))" \
  HANDOFF_SDC=$(4) HANDOFF_OUT=$(5)

# $(call handoff_netlist,LEVEL,CORNER,NETLIST,SPEF,SDC,OUT)
handoff_netlist = $(call handoff_level_env,$(1),$(2),$(3),$(5),$(6)) HANDOFF_SPEF=$(4) \
  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_netlist.tcl

# Constraints are read on the netlist linked at SS.
# $(call handoff_constraints,LEVEL,MODE,NETLIST,SDC,OUT)
handoff_constraints = $(call handoff_level_env,$(1),SS,$(3),$(4),$(5)) HANDOFF_MODE=$(2) \
  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/read_constraints.tcl

# $(call handoff_run,LOG,LINES,COMMAND) runs COMMAND into LOG, shows the
# lines that match LINES and the verdict, and fails with the session.
define handoff_run
	@mkdir -p $(dir $(1))
	@echo "[handoff] $(notdir $(patsubst %/,%,$(dir $(1)))) $(basename $(notdir $(1)))"
	@status=0; $(3) > $(1) 2>&1 || status=$$?; \
	grep -E '^(($(2))|PASS|FAIL|ERROR)' $(1) || true; \
	if [ $$status -ne 0 ]; then tail -n 10 $(1); echo "[handoff] $(1): exit $$status"; exit 1; fi
endef

.PHONY: handoff-read handoff-read-fails

# level, corner or mode and output folder of a read, from its target name
# (handoff-netlist-wds_top-SS)
handoff_level   = $(word 3,$(subst -, ,$@))
handoff_at      = $(word 4,$(subst -, ,$@))
handoff_out     = $(HANDOFF_READ_DIR)/$(handoff_level)
handoff_wrapper = $(handoff_out)/$(HANDOFF_WRAPPER_$(handoff_level)).v

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
HANDOFF_GDS_TARGETS := $(addprefix handoff-gds-,$(HANDOFF_LEVELS))

$(HANDOFF_GDS_TARGETS):
	$(call handoff_run,$(handoff_out)/gds.log,gds|outline|block|empty|layers| +[0-9]+/,$(call handoff_gds_read,$(handoff_level),$(call handoff_gds,$(handoff_level)),$(call handoff_view,$(handoff_level),.lef)))

# --------------------------------------------------------------------------
# Abstract and wrapper
# --------------------------------------------------------------------------
HANDOFF_ABSTRACT_TARGETS := $(addprefix handoff-abstract-,$(HANDOFF_LEVELS))
HANDOFF_STUB_TARGETS     := $(addprefix handoff-stub-,$(HANDOFF_LEVELS))

$(HANDOFF_ABSTRACT_TARGETS):
	$(call handoff_run,$(handoff_out)/abstract.log,abstract|pins|obstructions,$(call handoff_abstract,$(handoff_level),$(call handoff_view,$(handoff_level),.lef),$(handoff_out)))

$(HANDOFF_STUB_TARGETS):
	@mkdir -p $(handoff_out)
	python3 $(HANDOFF_SCRIPTS)/make_stub.py $(HANDOFF_RTL_$(handoff_level)) --package rtl/wds_pkg.sv \
	  --module $(handoff_level) --stub $(HANDOFF_WRAPPER_$(handoff_level)) --instance u_$(handoff_level) \
	  --out $(handoff_wrapper) --ports $(handoff_out)/stub_ports.txt

# --------------------------------------------------------------------------
# Liberty views under the wrapper, one session a corner
# --------------------------------------------------------------------------
# Any error or warning of the timer fails the session, since the views
# must read and time cleanly.
HANDOFF_LIBERTY_TARGETS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix handoff-liberty-$(level)-,$(HANDOFF_READ_CORNERS)))

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(addprefix handoff-liberty-$(level)-,$(HANDOFF_READ_CORNERS)): handoff-stub-$(level)))

$(HANDOFF_LIBERTY_TARGETS):
	$(call handoff_run,$(handoff_out)/timing_$(handoff_at).log,link|clocks|ports|Error|Warning,$(call handoff_timing,$(handoff_level),$(handoff_at),$(call handoff_lib,$(handoff_level),$(handoff_at)),$(handoff_wrapper),$(handoff_out)))
	@if grep -q -E '^(Error|Warning)' $(handoff_out)/timing_$(handoff_at).log; then \
	  echo "[handoff] timing $(handoff_level) $(handoff_at) left errors or warnings"; exit 1; \
	fi

HANDOFF_ARCS_TARGETS := $(addprefix handoff-arcs-,$(HANDOFF_LEVELS))

$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-arcs-$(level): handoff-abstract-$(level) \
  $(addprefix handoff-liberty-$(level)-,$(HANDOFF_READ_CORNERS))))

$(HANDOFF_ARCS_TARGETS):
	$(call handoff_run,$(handoff_out)/arcs.log,SS|TT|FF|tables,$(call handoff_arcs,$(handoff_level),$(call handoff_lib,$(handoff_level),SS),$(call handoff_lib,$(handoff_level),TT),$(call handoff_lib,$(handoff_level),FF),$(handoff_out),$(handoff_out)))

# --------------------------------------------------------------------------
# Netlist with parasitics, one session a corner
# --------------------------------------------------------------------------
HANDOFF_NETLIST_TARGETS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix handoff-netlist-$(level)-,$(HANDOFF_READ_CORNERS)))

$(HANDOFF_NETLIST_TARGETS):
	$(call handoff_run,$(handoff_out)/netlist_$(handoff_at).log,link|parasitics|timing,$(call handoff_netlist,$(handoff_level),$(handoff_at),$(call handoff_view,$(handoff_level),.v),$(call handoff_view,$(handoff_level),_$(call handoff_lower,$(handoff_at)).spef),$(call handoff_view,$(handoff_level),_func.sdc),$(handoff_out)))

# --------------------------------------------------------------------------
# Constraints of each mode
# --------------------------------------------------------------------------
HANDOFF_SDC_TARGETS := $(foreach level,$(HANDOFF_LEVELS),\
  $(addprefix handoff-sdc-$(level)-,$(HANDOFF_READ_MODES)))

$(HANDOFF_SDC_TARGETS):
	$(call handoff_run,$(handoff_out)/sdc_$(handoff_at).log,link|constraints|clocks|commands,$(call handoff_constraints,$(handoff_level),$(handoff_at),$(call handoff_view,$(handoff_level),.v),$(call handoff_view,$(handoff_level),_$(handoff_at).sdc),$(handoff_out)))

# --------------------------------------------------------------------------
# Every view
# --------------------------------------------------------------------------
HANDOFF_READS := $(HANDOFF_GDS_TARGETS) $(HANDOFF_ARCS_TARGETS) $(HANDOFF_NETLIST_TARGETS) \
                 $(HANDOFF_SDC_TARGETS)

.PHONY: $(HANDOFF_READS) $(HANDOFF_ABSTRACT_TARGETS) $(HANDOFF_STUB_TARGETS) $(HANDOFF_LIBERTY_TARGETS)

handoff-read: $(HANDOFF_READS)
	@cd $(HANDOFF_READ_DIR) && { \
	  echo "read back from $(HANDOFF_READ_FROM)"; \
	  for level in $(HANDOFF_LEVELS); do \
	    echo; echo "$$level"; \
	    grep -h -E '^(outline|block|empty|layers|PASS)' $$level/gds.log; \
	    grep -h -E '^(abstract|PASS)' $$level/abstract.log; \
	    grep -h -E '^PASS' $$level/timing_{SS,TT,FF}.log $$level/arcs.log; \
	    grep -h -E '^(link|parasitics|timing|PASS)' $$level/netlist_{SS,TT,FF}.log; \
	    grep -h -E '^(constraints|clocks|PASS)' $$level/sdc_{func,shift}.log; \
	  done; } > summary.txt
	@cat $(HANDOFF_READ_DIR)/summary.txt
	@echo "[handoff] $$(grep -c '^PASS' $(HANDOFF_READ_DIR)/summary.txt) reads passed on $(HANDOFF_READ_FROM)"

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------
# Each case is a broken copy of a view under the scratch folder, and must
# end with its exit status and print the fault that it holds. The cases on
# the top's arcs need the wrapper, the LEF pins and the slacks of make
# handoff-read.
HANDOFF_CASES := $(HANDOFF_READ_DIR)/cases

# $(call handoff_case,NAME,COMMAND,STATUS,LINE)
define handoff_case
	@status=0; $(2) > $(HANDOFF_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne $(3) ] || ! grep -q -E '$(4)' $(HANDOFF_CASES)/$(1).log; then \
	  tail -n 20 $(HANDOFF_CASES)/$(1).log; \
	  echo "case $(1) was not detected (exit $$status)"; exit 1; \
	fi; \
	echo "case $(1): exit $$status, $$(grep -m 1 -E '$(4)' $(HANDOFF_CASES)/$(1).log)"
endef

HANDOFF_TOP_READ  := $(HANDOFF_READ_DIR)/wds_top
HANDOFF_TOP_STUB  := $(HANDOFF_TOP_READ)/wds_chip_stub.v
HANDOFF_TOP_SS    := $(call handoff_lib,wds_top,SS)
HANDOFF_TOP_TT    := $(call handoff_lib,wds_top,TT)
HANDOFF_TOP_FF    := $(call handoff_lib,wds_top,FF)
HANDOFF_PC_STUB   := $(HANDOFF_READ_DIR)/wds_pc/wds_pc_stub.v
HANDOFF_PC_LEF    := $(call handoff_view,wds_pc,.lef)
HANDOFF_PC_NET    := $(call handoff_view,wds_pc,.v)
HANDOFF_PC_SPEF   := $(call handoff_view,wds_pc,_ss.spef)
HANDOFF_PC_FUNC   := $(call handoff_view,wds_pc,_func.sdc)

HANDOFF_CUT_LIB    := $(HANDOFF_CASES)/wds_top_ss_no_hold.lib
HANDOFF_BAD_LIB    := $(HANDOFF_CASES)/wds_top_ss_bad_line.lib
HANDOFF_OPEN_STUB  := $(HANDOFF_CASES)/wds_chip_stub_open.v
HANDOFF_BAD_LEF    := $(HANDOFF_CASES)/wds_top_cut.lef
HANDOFF_CUT_PC_TT  := $(HANDOFF_CASES)/wds_pc_tt_no_hold.lib
HANDOFF_CUT_GDS    := $(HANDOFF_CASES)/wds_pc_cut.gds
HANDOFF_LAYER_GDS  := $(HANDOFF_CASES)/wds_pc_layer_63.gds
HANDOFF_WIDE_LEF   := $(HANDOFF_CASES)/wds_pc_wide.lef
HANDOFF_CELL_NET   := $(HANDOFF_CASES)/wds_pc_absent_cell.v
HANDOFF_OPEN_SPEF  := $(HANDOFF_CASES)/wds_pc_ss_open_net.spef
HANDOFF_PORT_SDC   := $(HANDOFF_CASES)/wds_pc_func_absent_port.sdc
HANDOFF_OPTION_SDC := $(HANDOFF_CASES)/wds_pc_func_bad_option.sdc

handoff-read-fails: handoff-stub-wds_top handoff-stub-wds_pc
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)

	@python3 $(HANDOFF_SCRIPTS)/cut_timing.py $(HANDOFF_TOP_SS) $(HANDOFF_CUT_LIB) \
	  --pin hw0_vld --type hold_rising
	@sed '/^    pin("hw0_vld") {/a\      direction input;' $(HANDOFF_TOP_SS) > $(HANDOFF_BAD_LIB)
	@sed 's/\.hw0_vld(hw0_vld)/.hw0_valid(hw0_vld)/' $(HANDOFF_TOP_STUB) > $(HANDOFF_OPEN_STUB)
	@head -n 2000 $(call handoff_view,wds_top,.lef) > $(HANDOFF_BAD_LEF)
	@mkdir -p $(HANDOFF_CASES)/moved
	@sed -E 's/^(host0_in,hw0_vld,input,ck_wr0,889,,)([0-9.]+),/\1400.0,/' $(HANDOFF_TOP_READ)/slacks_SS.csv \
	  > $(HANDOFF_CASES)/moved/slacks_SS.csv
	@cp $(HANDOFF_TOP_READ)/slacks_TT.csv $(HANDOFF_TOP_READ)/slacks_FF.csv $(HANDOFF_CASES)/moved/
	@grep -q '^host0_in,hw0_vld,input,ck_wr0,889,,400.0,' $(HANDOFF_CASES)/moved/slacks_SS.csv
	@grep -q 'hw0_valid' $(HANDOFF_OPEN_STUB) && grep -q '^      direction input;' $(HANDOFF_BAD_LIB)

	@python3 $(HANDOFF_SCRIPTS)/cut_timing.py $(call handoff_lib,wds_pc,TT) $(HANDOFF_CUT_PC_TT) \
	  --pin hw_vld --type hold_rising
	@head -c 1000000 $(call handoff_gds,wds_pc) > $(HANDOFF_CUT_GDS)
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/add_shape.py $(call handoff_gds,wds_pc) $(HANDOFF_LAYER_GDS) --layer 63
	@sed -E 's/^(  SIZE )([0-9.]+)( BY )/\182.32\3/' $(HANDOFF_PC_LEF) > $(HANDOFF_WIDE_LEF)
	@sed -E '0,/^ [A-Za-z0-9]+_ASAP7_75t_(L|R|SL) /s// absent_cell_ASAP7 /' $(HANDOFF_PC_NET) > $(HANDOFF_CELL_NET)
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(HANDOFF_PC_SPEF) > $(HANDOFF_OPEN_SPEF)
	@sed '0,/^set_load \(.*\)\[get_ports {/s//set_load \1[get_ports {absent_/' $(HANDOFF_PC_FUNC) > $(HANDOFF_PORT_SDC)
	@{ cat $(HANDOFF_PC_FUNC); echo 'set_load -total 4.0 [get_ports {cmd_rdy}]'; } > $(HANDOFF_OPTION_SDC)
	@grep -q 'SIZE 82.32 BY' $(HANDOFF_WIDE_LEF) && grep -q '^ absent_cell_ASAP7 ' $(HANDOFF_CELL_NET)
	@grep -q 'get_ports {absent_' $(HANDOFF_PORT_SDC)
	@test $$(grep -c '^\*D_NET' $(HANDOFF_OPEN_SPEF)) -eq $$(( $$(grep -c '^\*D_NET' $(HANDOFF_PC_SPEF)) - 1 ))

	$(call handoff_case,timing_no_hold,$(call handoff_timing,wds_top,SS,$(HANDOFF_CUT_LIB),$(HANDOFF_TOP_STUB),$(HANDOFF_CASES)/no_hold),1,^FAIL timing SS: no check on host0_in hw0_vld)
	$(call handoff_case,arcs_no_hold,$(call handoff_arcs,wds_top,$(HANDOFF_CUT_LIB),$(HANDOFF_TOP_TT),$(HANDOFF_TOP_FF),$(HANDOFF_TOP_READ),$(HANDOFF_CASES)/arcs_no_hold),1,^FAIL hw0_vld: no hold arc against ck_wr0)
	$(call handoff_case,arcs_timer_moved,$(call handoff_arcs,wds_top,$(HANDOFF_TOP_SS),$(HANDOFF_TOP_TT),$(HANDOFF_TOP_FF),$(HANDOFF_CASES)/moved,$(HANDOFF_CASES)/arcs_timer_moved),1,^FAIL hw0_vld: timer gives setup 489.00 ps)
	$(call handoff_case,arcs_bad_line,$(call handoff_arcs,wds_top,$(HANDOFF_BAD_LIB),$(HANDOFF_TOP_TT),$(HANDOFF_TOP_FF),$(HANDOFF_TOP_READ),$(HANDOFF_CASES)/arcs_bad_line),2,^ERROR .*unparsed line: direction input;)
	$(call handoff_case,timing_bad_line,$(call handoff_timing,wds_top,SS,$(HANDOFF_BAD_LIB),$(HANDOFF_TOP_STUB),$(HANDOFF_CASES)/bad_line),2,^ERROR Liberty)
	$(call handoff_case,timing_open_pin,$(call handoff_timing,wds_top,SS,$(HANDOFF_TOP_SS),$(HANDOFF_OPEN_STUB),$(HANDOFF_CASES)/open_pin),1,^FAIL link SS: pin u_wds_top/hw0_vld is unconnected)
	$(call handoff_case,timing_missing_lib,$(call handoff_timing,wds_top,SS,$(HANDOFF_CASES)/absent.lib,$(HANDOFF_TOP_STUB),$(HANDOFF_CASES)/absent),2,^ERROR HANDOFF_LIB: no file)
	$(call handoff_case,abstract_cut,$(call handoff_abstract,wds_top,$(HANDOFF_BAD_LEF),$(HANDOFF_CASES)/abstract),2,^ERROR LEF)
	$(call handoff_case,timing_pc_tt_no_hold,$(call handoff_timing,wds_pc,TT,$(HANDOFF_CUT_PC_TT),$(HANDOFF_PC_STUB),$(HANDOFF_CASES)/pc_no_hold),1,^FAIL timing TT: no check on host_in hw_vld)
	$(call handoff_case,gds_cut,$(call handoff_gds_read,wds_pc,$(HANDOFF_CUT_GDS),$(HANDOFF_PC_LEF)),2,^ERROR GDS .*wds_pc_cut.gds)
	$(call handoff_case,gds_foreign_layer,$(call handoff_gds_read,wds_pc,$(HANDOFF_LAYER_GDS),$(HANDOFF_PC_LEF)),1,^FAIL gds: layer 63/0 .1 shapes. is not a kit layer)
	$(call handoff_case,gds_outline,$(call handoff_gds_read,wds_pc,$(call handoff_gds,wds_pc),$(HANDOFF_WIDE_LEF)),1,^FAIL gds: cell wds_pc: box .* 0.240 um apart)
	$(call handoff_case,netlist_absent_cell,$(call handoff_netlist,wds_pc,SS,$(HANDOFF_CELL_NET),$(HANDOFF_PC_SPEF),$(HANDOFF_PC_FUNC),$(HANDOFF_CASES)/absent_cell),1,^FAIL link SS: .* .absent_cell_ASAP7. is bound to no Liberty cell)
	$(call handoff_case,netlist_open_net,$(call handoff_netlist,wds_pc,SS,$(HANDOFF_PC_NET),$(HANDOFF_OPEN_SPEF),$(HANDOFF_PC_FUNC),$(HANDOFF_CASES)/open_net),1,^FAIL parasitics SS: net .* .unannotated)
	$(call handoff_case,netlist_missing_spef,$(call handoff_netlist,wds_pc,SS,$(HANDOFF_PC_NET),$(HANDOFF_CASES)/absent.spef,$(HANDOFF_PC_FUNC),$(HANDOFF_CASES)/absent),2,^ERROR HANDOFF_SPEF: no file)
	$(call handoff_case,sdc_absent_port,$(call handoff_constraints,wds_pc,func,$(HANDOFF_PC_NET),$(HANDOFF_PORT_SDC),$(HANDOFF_CASES)/absent_port),1,^FAIL constraints func: Warning [0-9]+: .*port .absent_.* not found)
	$(call handoff_case,sdc_bad_option,$(call handoff_constraints,wds_pc,func,$(HANDOFF_PC_NET),$(HANDOFF_OPTION_SDC),$(HANDOFF_CASES)/bad_option),2,^ERROR constraints .*wds_pc_func_bad_option.sdc)
	$(call handoff_case,sdc_missing,$(call handoff_constraints,wds_pc,shift,$(HANDOFF_PC_NET),$(HANDOFF_CASES)/absent.sdc,$(HANDOFF_CASES)/absent),2,^ERROR HANDOFF_SDC: no file)
