# ==========================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ==========================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL   := poppy

# $(SIM) TOP FILE... compiles and runs TOP in four states, with the cell
# models' timing blocks off, and exits non-zero on an error or a failed
# assertion. SIM_THREADS sets the threads of one run.
SIM_THREADS ?= 4
SIM = $(SIM_TOOL) sim --seed 1 -nospecify --threads $(SIM_THREADS) --top

# $(SIM_TIMED) TOP FILE... runs as $(SIM) does with the cell models' timing
# paths on and their timing checks off. $(call sim_sdf,SCOPE,FILE) annotates
# SCOPE with the late values of FILE, $(call sim_macros,MODULE...) times the
# modules at their pins from the SDF alone, and $(SIM_SDF_SUMMARY) LOG gives
# the annotation counts of a run as "ANNOTATION name value" lines.
SIM_TIMED       = $(SIM_TOOL) sim --seed 1 -notimingchecks --threads $(SIM_THREADS) --top
sim_sdf         = -sdf max:$(1)=$(2)
sim_macros      = -sdf_macro $(subst $(space),$(comma),$(strip $(1)))
SIM_SDF_SUMMARY = python3 tools/sim_sdf_summary.py

# $(call sim_rerun_build,DIR,TOP,FILE_LIST) compiles TOP into DIR with the
# options of the sign-off's activity run, and $(call sim_rerun,DIR) PLUSARG...
# runs it on one thread with that run's seed. A rerun of the sign-off's
# workload takes Verilator itself, because the simulator, in its verilate
# mode as well, draws other values for $urandom from the same seed, and the
# bench's data then differ from the run's. The C++ is compiled at -O0, which
# gives the same counts in a third of the build time.
RERUN_TOOL    := verilator
RERUN_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
RERUN_SEED    := +verilator+seed+1
sim_rerun_build = $(RERUN_TOOL) $(RERUN_OPTIONS) -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir $(1) --top-module $(2) -o rerun -f $(3)
sim_rerun       = $(1)/rerun $(RERUN_SEED)

# --------------------------------------------------------------------------
# Logging and stage times
# --------------------------------------------------------------------------
# $(call logged,DIR,STEP,COMMAND) runs COMMAND into DIR/logs/STEP.log, shows
# the end of the log when it fails and adds the run time to DIR/logs/times.txt.
define logged
	@mkdir -p $(1)/logs
	@echo "[$(2)] $(1)"
	@start=$$(date +%s); \
	if ! $(3) > $(1)/logs/$(2).log 2>&1; then \
	  tail -n 40 $(1)/logs/$(2).log; echo "[$(2)] failed, see $(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/times.txt
endef

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# $(call run_synth,TOP,DIR,SDC,RTL,BLACKBOXES,MACROS)
define run_synth
	$(call logged,$(2),1_synth,env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) \
	  SYNTH_RTL="$(4)" SYNTH_BLACKBOX="$(5)" SYNTH_MACROS=$(6) THREADS=$(THREADS) \
	  $(SYNTH_TOOL) --run-record $(2)/logs/1_synth.run.json tools/synth.tcl)
endef

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
# Options of the layout tool beyond OpenROAD's commands, which the stages
# after placement source.
PNR_OPTIONS := tools/pnr_options.tcl

# $(call run_pnr,LEVEL,DIR,STAGE,INPUT,SDC[,SCRIPT[,CORNERS]])
define run_pnr
	$(call logged,$(2),$(3),env LEVEL=$(1) STAGE=$(3) BUILD_DIR=$(2) STAGE_IN=$(4) SDC_FILE=$(5) \
	  THREADS=$(THREADS) CORNER="$(or $(7),SS)" PNR_OPTIONS=$(PNR_OPTIONS) \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit flow/$(or $(6),$(3)).tcl)
endef

# --------------------------------------------------------------------------
# Equivalence of a layout netlist against the RTL
# --------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs in in/. Scan is held off and
# the scan outputs are taken off both sides.
#
# $(call run_equiv,TOP,DIR,RTL,NETLIST,CLOCK_NAMES)
comma := ,
space := $(subst ,, )
EQUIV_LIBS := $(shell echo 'source flow/kit.tcl; puts [kit_liberty SS]' | tclsh)

define run_equiv
	@rm -rf $(2) && mkdir -p $(2)/in/lib $(2)/logs
	@for lib in $(EQUIV_LIBS); do zcat -f $$lib > $(2)/in/lib/$$(basename $$lib .gz); done
	cp -r $(dir $(4))stages $(2)/in/stages
	cp $(4) $(2)/in/net.v
	$(call logged,$(2),reference,$(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(2)/in/lib/$(notdir $(lib:.gz=))) \
	  --remove-port scan_out -o $(2)/in/ref.v $(3))
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(5)))|g' \
	  -e "s|@LIBS@|$$(cd $(2) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)|" \
	  tools/equiv.yaml.in > $(2)/job.yaml
	$(call logged,$(2),eqcheck,( cd $$(readlink -f $(2)) && $(EQUIV_TOOL) --config job.yaml ))
	@tail -n 5 $(2)/logs/eqcheck.log
endef

# $(call equiv_status,DIR) gives, in a recipe's shell, the checker's exit
# status from its report in DIR, 0 for equivalent and 1 for a difference,
# or none where it left no report.
equiv_status = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' \
  $(1)/report.json 2>/dev/null || echo none)

# --------------------------------------------------------------------------
# Equivalence of one unit's RTL against another's
# --------------------------------------------------------------------------
# The checker reads only a gate netlist as its candidate, so the candidate
# RTL is synthesized alone, with nothing but its clocks constrained, and
# proved against the golden RTL as a layout netlist is. scan_en is held at
# 0 where the unit has it. The checker's exit status is kept in DIR/status,
# 0 only for equivalent.
#
# $(call run_equiv_rtl,TOP,DIR,GOLDEN_RTL,CANDIDATE_RTL,CLOCK_NAMES)
define run_equiv_rtl
	@rm -rf $(2) && mkdir -p $(2)/in/lib $(2)/logs
	@for clock in $(5); do echo "create_clock -name $$clock -period 1000 [get_ports $$clock]"; done \
	  > $(2)/clocks.sdc
	$(call run_synth,$(1),$(2)/synth,$(2)/clocks.sdc,$(4),,no)
	@for lib in $(EQUIV_LIBS); do zcat -f $$lib > $(2)/in/lib/$$(basename $$lib .gz); done
	cp -r $(2)/synth/stages $(2)/in/stages
	cp $(2)/synth/1_synth.v $(2)/in/net.v
	$(call logged,$(2),reference,$(SYNTH_TOOL) ref --top $(1) --threads $(THREADS) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(2)/in/lib/$(notdir $(lib:.gz=))) -o $(2)/in/ref.v $(3))
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|g' \
	  -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(5)))|g' \
	  -e "s|@CONSTANTS@|$$(grep -q -E '^ *input +scan_en *[,;]' $(2)/in/net.v && echo 'scan_en: 0')|" \
	  -e "s|@LIBS@|$$(cd $(2) && ls in/lib/* | sed "s/.*/'&'/" | paste -sd, -)|" \
	  tools/equiv_rtl.yaml.in > $(2)/job.yaml
	@echo "[eqcheck] $(2)"
	@status=0; ( cd $$(readlink -f $(2)) && $(EQUIV_TOOL) --config job.yaml ) > $(2)/logs/eqcheck.log 2>&1 || status=$$?; \
	echo $$status > $(2)/status; tail -n 3 $(2)/logs/eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "[eqcheck] $(1): exit $$status, see $(2)/logs/eqcheck.log"; exit 1; fi
endef
