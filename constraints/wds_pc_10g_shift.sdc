# ==========================================================================
# wds_pc_10g_shift.sdc : partition constraints of the 10 Gb/s grade, shift mode
# ==========================================================================
# Times in ps, loads in fF.

# ==========================================================================
# Clocks
# ==========================================================================

# One scan clock on each clock port, as the trees are in functional mode,
# so that crossings stay crossings while the chains shift.
create_clock -name ck_scan -period 10000 [get_ports ck_core]
set_clock_uncertainty -setup 27 [get_clocks ck_scan]
set_clock_uncertainty -hold  8  [get_clocks ck_scan]

create_clock -name ck_scan_wr -period 10000 [get_ports ck_wr]
set_clock_uncertainty -setup 27 [get_clocks ck_scan_wr]
set_clock_uncertainty -hold  8  [get_clocks ck_scan_wr]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Mode
# ==========================================================================

# Shift mode holds scan_en high: every scan flop takes its scan input and
# every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ==========================================================================
# On-chip variation
# ==========================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {hw_rdy mw_* mr_en mr_sid* cmd_rdy sts_* scan_out*}]
set_load 10 [get_ports {tsv_g0* tsv_g1*}]

# ==========================================================================
# Port budgets
# ==========================================================================

# The tester drives and strobes every port 4.0 ns from its scan clock's
# edge, the scan ports as well as the functional ones.
source /opt/signoff/sdc.tcl
set core_clock  [at_mean_arrival ck_scan]
set write_clock [at_mean_arrival ck_scan_wr]

# --------------------------------------------------------------------------
# Scan ports: chains 0 and 1 on ck_scan_wr, 2 to 4 on ck_scan
# --------------------------------------------------------------------------

set_input_delay  {*}$write_clock -max 4000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$write_clock -min 0    [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$core_clock  -max 4000 [get_ports {scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$core_clock  -min 0    [get_ports {scan_in[2] scan_in[3] scan_in[4]}]

set_output_delay {*}$write_clock -max 4000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$write_clock -min 0    [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_clock  -max 4000 [get_ports {scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock  -min 0    [get_ports {scan_out[2] scan_out[3] scan_out[4]}]

# --------------------------------------------------------------------------
# Host write port (ck_scan_wr)
# --------------------------------------------------------------------------

set host_inputs [get_ports {hw_vld hw_sid* hw_data* hw_par*}]
set_input_delay  {*}$write_clock -max 4000 $host_inputs
set_input_delay  {*}$write_clock -min 0    $host_inputs

set_output_delay {*}$write_clock -max 4000 [get_ports hw_rdy]
set_output_delay {*}$write_clock -min 0    [get_ports hw_rdy]

# --------------------------------------------------------------------------
# TSV groups and the top's side (ck_scan)
# --------------------------------------------------------------------------

set core_inputs [get_ports {mr_data* mr_poison slot_* cmd_vld cmd_op cmd_sid* rsv* cfg_* rst_core_n}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {tsv_g0* tsv_g1* mw_* mr_en mr_sid* cmd_rdy sts_*}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ==========================================================================
# Crossings between ck_scan_wr and ck_scan
# ==========================================================================

# The scan flop's functional input keeps its arcs while scan_en is high,
# so the functional crossings are still paths here. The scan clocks are
# unrelated like the functional ones; -allow_paths keeps those paths.
set_clock_groups -asynchronous -allow_paths -group [get_clocks ck_scan_wr] -group [get_clocks ck_scan]

# The same bound as in functional mode, which the same wires already meet.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_scan_wr] -to [get_clocks ck_scan]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_scan]    -to [get_clocks ck_scan_wr]

# No chain crosses between the clocks, so no hold relation exists there.
set_false_path -hold -from [get_clocks ck_scan_wr] -to [get_clocks ck_scan]
set_false_path -hold -from [get_clocks ck_scan]    -to [get_clocks ck_scan_wr]

# ==========================================================================
# Asynchronous reset
# ==========================================================================

# rst_wr_n is asynchronous to the scan clocks as well; the write-side
# reset synchronizer takes it.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_wr_n]
set_false_path -hold -from [get_ports rst_wr_n]
