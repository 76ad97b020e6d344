# ==========================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ==========================================================================

source flow/kit.tcl

# level, sources and outputs, set by make
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set netlist  $out_dir/1_synth.v
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# libraries, the macro last
read_liberty [kit_liberty SS]
if {$::env(SYNTH_MACROS) eq "yes"} {
  read_liberty $sram_lib
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs

# Scan flops are swapped in by the layout flow, so none come from here.
set_dont_use [concat $kit_dont_use {SDF*_ASAP7_75t_*}]

# registers stay as written, each holding its own value, so that the
# sign-off's register check and the equivalence check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set read_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(SYNTH_RTL)
link_design $top

# instantiated clock gates and kept AND gates
set kept_cells [get_cells -quiet -hierarchical {*u_icg *u_and}]
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

# reports
report_results                  > $out_dir/reports/1_synth_results.rpt
report_cell_usage               > $out_dir/reports/1_synth_cells.rpt
report_design_area              > $out_dir/reports/1_synth_area.rpt
report_estimate -path_count 20  > $out_dir/reports/1_synth_paths.rpt

write_netlist $netlist
