# ==========================================================================
# wds_pc_10g.sdc : partition constraints of the 10 Gb/s grade, functional mode
# ==========================================================================
# Times in ps, loads in fF.

# ==========================================================================
# Clocks
# ==========================================================================

# core clock
create_clock -name ck_core -period 800 [get_ports ck_core]
set_clock_uncertainty -setup 27 [get_clocks ck_core]
set_clock_uncertainty -hold  8  [get_clocks ck_core]

# host write clock
create_clock -name ck_wr -period 800 [get_ports ck_wr]
set_clock_uncertainty -setup 27 [get_clocks ck_wr]
set_clock_uncertainty -hold  8  [get_clocks ck_wr]

# The flow reads this file again once the tree is built, with
# clock_tree_built set to 1, and the port budgets then count from the
# registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode holds scan_en low, so that every scan flop takes its
# functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# The top's wire over the SRAM block up to its first repeater
set_load 10 [get_ports {tsv_g0* tsv_g1*}]

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_clock  [at_mean_arrival ck_core]
set write_clock [at_mean_arrival ck_wr]

# --------------------------------------------------------------------------
# Host write port, south edge (ck_wr)
# --------------------------------------------------------------------------

# The top's 355 ps, plus its hold and port buffers into the wire from the
# south pins to this edge. At 0.800 ns flat timing of the first layout
# read 75 ps for that part at SS, and the host data missed by 6 ps with the
# 35 ps that the 9 Gb/s grade allows.
set host_inputs [get_ports {hw_vld hw_sid* hw_data* hw_par*}]
set_input_delay  {*}$write_clock -max 430 $host_inputs
set_input_delay  {*}$write_clock -min 0   $host_inputs

# the top's 355 ps, plus its port buffer into 4 fF (40 ps) and the wire
set_output_delay {*}$write_clock -max 400 [get_ports hw_rdy]
set_output_delay {*}$write_clock -min 0   [get_ports hw_rdy]

# --------------------------------------------------------------------------
# TSV write groups, north edge (ck_core)
# --------------------------------------------------------------------------

# The top's 400 ps, plus its port buffer into 10 fF (55 ps) and about
# 100 um of M5 to M7 over the SRAM block with one repeater (25 ps)
set tsv_outputs [get_ports {tsv_g0* tsv_g1*}]
set_output_delay {*}$core_clock -max 480 $tsv_outputs
set_output_delay {*}$core_clock -min 0   $tsv_outputs

# --------------------------------------------------------------------------
# SID buffers, schedule, commands, configuration and status (ck_core)
# --------------------------------------------------------------------------

# The top owns whole cycles between the partitions and the SRAMs, and
# the partition keeps a quarter of the period (200 ps) for the flop and
# buffer at each pin. The top's 600 ps hold its SRAM access, bank mux and
# up to 300 um of wire from the west strip.
set top_inputs [get_ports {mr_data* mr_poison slot_* cmd_vld cmd_op cmd_sid* rsv* cfg_* rst_core_n}]
set_input_delay  {*}$core_clock -max 600 $top_inputs
set_input_delay  {*}$core_clock -min 0   $top_inputs

set top_outputs [get_ports {mw_* mr_en mr_sid* cmd_rdy sts_*}]
set_output_delay {*}$core_clock -max 600 $top_outputs
set_output_delay {*}$core_clock -min 0   $top_outputs

# --------------------------------------------------------------------------
# Scan ports: chains 0 and 1 on ck_wr, 2 to 4 on ck_core
# --------------------------------------------------------------------------

set_input_delay  {*}$write_clock -max 490 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$write_clock -min 0   [get_ports {scan_in[0] scan_in[1]}]
set_input_delay  {*}$core_clock  -max 490 [get_ports {scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay  {*}$core_clock  -min 0   [get_ports {scan_in[2] scan_in[3] scan_in[4]}]

set_output_delay {*}$write_clock -max 490 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$write_clock -min 0   [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core_clock  -max 490 [get_ports {scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_clock  -min 0   [get_ports {scan_out[2] scan_out[3] scan_out[4]}]

# ==========================================================================
# Crossings between ck_wr and ck_core
# ==========================================================================

# The two clocks come from unrelated sources. -allow_paths keeps their
# crossing paths in the timer, so that the bounds below still hold them.
set_clock_groups -asynchronous -allow_paths -group [get_clocks ck_wr] -group [get_clocks ck_core]

# Write pointer, clear request and FIFO entries into ck_core. One period
# keeps the pointer bits within one sampling edge of each other, and an
# entry settled before the pointer that marks it valid is seen.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_wr] -to [get_clocks ck_core]

# Read pointer and clear acknowledge into ck_wr, bounded alike so that
# the Johnson code stays unit-distance at the synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_wr]

# Two-flop synchronizers take every crossing, so there is no hold
# relation between the two clocks.
set_false_path -hold -from [get_clocks ck_wr]   -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_wr]

# ==========================================================================
# Asynchronous reset
# ==========================================================================

# rst_wr_n asserts the write-side reset synchronizer at once and is
# released through it. The bound keeps the raw reset net within a cycle,
# and its removal has no hold relation to ck_wr.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_wr_n]
set_false_path -hold -from [get_ports rst_wr_n]
