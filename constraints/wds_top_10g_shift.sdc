# ==========================================================================
# wds_top_10g_shift.sdc : top-level constraints of the 10 Gb/s grade, shift mode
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

foreach pc {0 1 2 3} {
  create_clock -name ck_scan_wr$pc -period 10000 [get_ports ck_wr$pc]
  set_clock_uncertainty -setup 27 [get_clocks ck_scan_wr$pc]
  set_clock_uncertainty -hold  8  [get_clocks ck_scan_wr$pc]
}

create_clock -name ck_scan_ring -period 10000 [get_ports ck_ring]
set_clock_uncertainty -setup 27 [get_clocks ck_scan_ring]
set_clock_uncertainty -hold  8  [get_clocks ck_scan_ring]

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

# The SRAM has one typical view for every corner, so its delays and its
# setup and hold checks take 10% each way in place of a corner spread.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -late  1.10 [get_lib_cells */fakeram7_64x256]

# ==========================================================================
# Drivers and loads
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [get_ports {hw*_rdy cmd_rdy ring_o* scan_out*}]
set_load 10 [get_ports {tsv*}]

# ==========================================================================
# Port budgets
# ==========================================================================

# The tester drives and strobes every port 4.0 ns from its scan clock's
# edge, the scan ports as well as the functional ones.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival ck_scan]
set ring_clock [at_mean_arrival ck_scan_ring]
foreach pc {0 1 2 3} {
  set write_clock($pc) [at_mean_arrival ck_scan_wr$pc]
}

# --------------------------------------------------------------------------
# Scan chain ends, each on its chain's clock
# --------------------------------------------------------------------------

proc scan_chain_budget {clock budget chains} {
  foreach chain $chains {
    set_input_delay  {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$clock -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0       [get_ports "scan_out\[$chain\]"]
  }
}

# partition p: chains 5p and 5p+1 on its host clock, 5p+2 to 5p+4 on ck_scan
scan_chain_budget $write_clock(0) 4000 {0 1}
scan_chain_budget $core_clock     4000 {2 3 4}
scan_chain_budget $write_clock(1) 4000 {5 6}
scan_chain_budget $core_clock     4000 {7 8 9}
scan_chain_budget $write_clock(2) 4000 {10 11}
scan_chain_budget $core_clock     4000 {12 13 14}
scan_chain_budget $write_clock(3) 4000 {15 16}
scan_chain_budget $core_clock     4000 {17 18 19}

# top: two chains on ck_scan, one on ck_scan_ring
scan_chain_budget $core_clock     4000 {20 21}
scan_chain_budget $ring_clock     4000 {22}

# --------------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------------

foreach pc {0 1 2 3} {
  set host_inputs [get_ports "hw${pc}_vld hw${pc}_sid* hw${pc}_data* hw${pc}_par*"]
  set_input_delay  {*}$write_clock($pc) -max 4000 $host_inputs
  set_input_delay  {*}$write_clock($pc) -min 0    $host_inputs
  set_output_delay {*}$write_clock($pc) -max 4000 [get_ports hw${pc}_rdy]
  set_output_delay {*}$write_clock($pc) -min 0    [get_ports hw${pc}_rdy]
}

set core_inputs [get_ports {cmd*_vld cmd*_op cmd*_sid* rsv*}]
set_input_delay  {*}$core_clock -max 4000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs

set core_outputs [get_ports {tsv* cmd_rdy}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

set_input_delay  {*}$ring_clock -max 4000 [get_ports ring_i*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_i*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_o*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_o*]

# ==========================================================================
# Crossings between ck_scan_ring and ck_scan
# ==========================================================================

# The scan flop's functional input keeps its arcs while scan_en is high,
# so the functional crossings are still paths here. The scan clocks are
# unrelated like the functional ones; -allow_paths keeps those paths.
set_clock_groups -asynchronous -allow_paths \
  -group [get_clocks ck_scan] \
  -group [get_clocks ck_scan_wr0] -group [get_clocks ck_scan_wr1] \
  -group [get_clocks ck_scan_wr2] -group [get_clocks ck_scan_wr3] \
  -group [get_clocks ck_scan_ring]

# The same bound as in functional mode, which the same wires already meet.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_scan_ring] -to [get_clocks ck_scan]
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_scan]      -to [get_clocks ck_scan_ring]

# No chain crosses between the clocks, so no hold relation exists there.
set_false_path -hold -from [get_clocks ck_scan_ring] -to [get_clocks ck_scan]
set_false_path -hold -from [get_clocks ck_scan]      -to [get_clocks ck_scan_ring]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# The resets are asynchronous to the scan clocks as well; each domain's
# reset synchronizer takes its own.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_wr*_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_wr*_n rst_ring_n}]
