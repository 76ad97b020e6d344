# ==========================================================================
# wds_top_10g.sdc : top-level constraints of the 10 Gb/s grade, functional mode
# ==========================================================================
# Times in ps, loads in fF.

# ==========================================================================
# Clocks
# ==========================================================================

# core clock, northeast corner
create_clock -name ck_core -period 800 [get_ports ck_core]
set_clock_uncertainty -setup 27 [get_clocks ck_core]
set_clock_uncertainty -hold  8  [get_clocks ck_core]

# host write clocks, south edge, one for each partition
foreach pc {0 1 2 3} {
  create_clock -name ck_wr$pc -period 800 [get_ports ck_wr$pc]
  set_clock_uncertainty -setup 27 [get_clocks ck_wr$pc]
  set_clock_uncertainty -hold  8  [get_clocks ck_wr$pc]
}

# register ring clock, west edge
create_clock -name ck_ring -period 5000 [get_ports ck_ring]
set_clock_uncertainty -setup 150 [get_clocks ck_ring]
set_clock_uncertainty -hold  8   [get_clocks ck_ring]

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

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival ck_core]
set ring_clock [at_mean_arrival ck_ring]
foreach pc {0 1 2 3} {
  set write_clock($pc) [at_mean_arrival ck_wr$pc]
}

# --------------------------------------------------------------------------
# Host write ports, south edge (ck_wr0 to ck_wr3)
# --------------------------------------------------------------------------

foreach pc {0 1 2 3} {
  set host_inputs [get_ports "hw${pc}_vld hw${pc}_sid* hw${pc}_data* hw${pc}_par*"]
  set_input_delay  {*}$write_clock($pc) -max 355 $host_inputs
  set_input_delay  {*}$write_clock($pc) -min 0   $host_inputs
  set_output_delay {*}$write_clock($pc) -max 355 [get_ports hw${pc}_rdy]
  set_output_delay {*}$write_clock($pc) -min 0   [get_ports hw${pc}_rdy]
}

# --------------------------------------------------------------------------
# TSV write groups, north edge (ck_core)
# --------------------------------------------------------------------------

set_output_delay {*}$core_clock -max 400 [get_ports {tsv*}]
set_output_delay {*}$core_clock -min 0   [get_ports {tsv*}]

# --------------------------------------------------------------------------
# Commands and reservations, west edge (ck_core)
# --------------------------------------------------------------------------

set command_inputs [get_ports {cmd*_vld cmd*_op cmd*_sid* rsv*}]
set_input_delay  {*}$core_clock -max 490 $command_inputs
set_input_delay  {*}$core_clock -min 0   $command_inputs

set_output_delay {*}$core_clock -max 490 [get_ports cmd_rdy]
set_output_delay {*}$core_clock -min 0   [get_ports cmd_rdy]

# --------------------------------------------------------------------------
# Register ring, west edge (ck_ring)
# --------------------------------------------------------------------------

set_input_delay  {*}$ring_clock -max 2000 [get_ports ring_i*]
set_input_delay  {*}$ring_clock -min 0    [get_ports ring_i*]
set_output_delay {*}$ring_clock -max 2000 [get_ports ring_o*]
set_output_delay {*}$ring_clock -min 0    [get_ports ring_o*]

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

# partition p: chains 5p and 5p+1 on its host clock, 5p+2 to 5p+4 on ck_core
scan_chain_budget $write_clock(0) 100 {0 1}
scan_chain_budget $core_clock     100 {2 3 4}
scan_chain_budget $write_clock(1) 100 {5 6}
scan_chain_budget $core_clock     100 {7 8 9}
scan_chain_budget $write_clock(2) 100 {10 11}
scan_chain_budget $core_clock     100 {12 13 14}
scan_chain_budget $write_clock(3) 100 {15 16}
scan_chain_budget $core_clock     100 {17 18 19}

# top: two chains on ck_core, one on ck_ring
scan_chain_budget $core_clock     100 {20 21}
scan_chain_budget $ring_clock     100 {22}

# ==========================================================================
# Crossings between ck_ring and ck_core
# ==========================================================================

# Every functional clock comes from its own source. -allow_paths keeps
# the crossing paths in the timer, so that the bounds below still hold
# them. The host clocks cross to ck_core only inside the partitions,
# which time those crossings themselves.
set_clock_groups -asynchronous -allow_paths \
  -group [get_clocks ck_core] \
  -group [get_clocks ck_wr0] -group [get_clocks ck_wr1] \
  -group [get_clocks ck_wr2] -group [get_clocks ck_wr3] \
  -group [get_clocks ck_ring]

# Configuration request and image into ck_core. The image is held while
# the request is up, and one ck_core period keeps it settled before the
# synchronized request takes it.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_ring] -to [get_clocks ck_core]

# Acknowledge, loaded flag and status image into ck_ring. One ck_core
# period is tighter than the ring clock needs, and is the longest bound
# that the specification allows.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_ring]

# Two-flop synchronizers take every crossing, so there is no hold
# relation between the two clocks.
set_false_path -hold -from [get_clocks ck_ring] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_ring]

# ==========================================================================
# Asynchronous resets
# ==========================================================================

# Each reset asserts its domain's reset synchronizer at once and is
# released through it (the host resets inside the partitions). The bound
# keeps the raw reset nets within a cycle, and their removal has no hold
# relation to any clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_wr*_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_wr*_n rst_ring_n}]
