# ==========================================================================
# cts.tcl : wds_top_10g_23 trunk, gated SRAM taps and register trees
# ==========================================================================

# The trunk, taps and balance of wds_top, with a clock gate in front of
# each SRAM's leaf buffer.

source flow/$level/schedule.tcl

# --------------------------------------------------------------------------
# Sinks of each slot
# --------------------------------------------------------------------------
set core_loads [get_pins -of_objects [get_nets ck_core] -filter "direction == input"]
foreach slot {0 1 2 3} {
  set partition_pin($slot) [get_pins u_pc$slot/ck_core]
  set sram_pins($slot) [get_pins u_buf$slot.u_sram*.u_ram/clk]
  set register_pins($slot) {}
  lassign [pin_location $partition_pin($slot)] channel_x($slot)
}
foreach pin $core_loads {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock] || [string match u_buf*.u_sram_cg*.u_icg [$inst getName]]} {
    continue
  }
  lassign [pin_location $pin] x
  set slot [expr {max(0, min(3, int(floor(($x - $west_strip) / $slot_width))))}]
  lappend register_pins($slot) $pin
}

# --------------------------------------------------------------------------
# Node of each slot, drop and head
# --------------------------------------------------------------------------
# The SRAM taps leave the drop beside the SRAMs, ahead of the node that
# feeds the partition pin and the registers, so that the partition's own
# tree makes most of the offset. Each SRAM clock pin, 25 fF, has a buffer
# of its own beside it: over the 50 um from the drop its wire would add a
# delay that does not scale with the corner.
# Each SRAM's clock gate stands beside its leaf buffer, on the side away
# from the pin, and drives only that buffer. The gates are kept as the
# RTL gives them, and the tree's buffers go in front of them only while
# the hold is lifted.
set sram_gates {}
unset_dont_touch [get_cells u_buf*.u_sram_cg*.u_icg]
foreach slot {0 1 2 3} {
  set x $channel_x($slot)
  set register_x 0.0
  set register_y 0.0
  foreach pin $register_pins($slot) {
    lassign [pin_location $pin] pin_x pin_y
    set register_x [expr {$register_x + $pin_x}]
    set register_y [expr {$register_y + $pin_y}]
  }
  set count [llength $register_pins($slot)]
  set register_at [list [expr {$register_x / $count}] [expr {$register_y / $count}]]

  set pin_root($slot) [clock_buffer ck_core_pc$slot $pin_buffer \
    $partition_pin($slot) [list $x $node_y]]
  set sram_leaves {}
  foreach pin $sram_pins($slot) {
    lassign [pin_location $pin] pin_x pin_y
    set leaf_x [expr {$pin_x + ($pin_x < $x ? 1.5 : -1.5)}]
    set leaf [clock_buffer ck_core_sram${slot}_leaf $trunk_buffer $pin \
      [list $leaf_x [expr {$pin_y - 0.5}]]]
    set gate [get_full_name [get_cells -of_objects [get_pins -of_objects \
      [get_nets -of_objects [get_pins $leaf/A]] -filter "direction == output"]]]
    set gate_inst [$block findInst $gate]
    if {$gate_inst eq "NULL" || ![string match ICG* [[$gate_inst getMaster] getName]]} {
      error "no clock gate drives the leaf of [get_full_name $pin]"
    }
    set gate_x [expr {$leaf_x + ($pin_x < $x ? $sram_gate_gap : -$sram_gate_gap)}]
    $gate_inst setLocation [expr {round($gate_x * $dbu)}] [expr {round(($pin_y - 0.5) * $dbu)}]
    $gate_inst setPlacementStatus PLACED
    lappend sram_gates $gate
    lappend sram_leaves $gate/CLK
  }
  set sram_root($slot) [clock_buffer ck_core_sram$slot $trunk_buffer \
    [get_pins $sram_leaves] [list $x $sram_root_y]]
  set register_root($slot) [clock_buffer ck_core_regs$slot $trunk_buffer \
    $register_pins($slot) $register_at]
  set node($slot) [clock_buffer ck_core_node$slot $trunk_buffer \
    [get_pins [list $pin_root($slot)/A $register_root($slot)/A]] [list $x $node_y]]
  set drop($slot) [clock_buffer ck_core_drop$slot $trunk_buffer \
    [get_pins [list $node($slot)/A $sram_root($slot)/A]] [list $x $drop_y]]
  set head($slot) [clock_buffer ck_core_head$slot $trunk_buffer \
    [get_pins $drop($slot)/A] [list $x $trunk_y]]
}

# --------------------------------------------------------------------------
# Trunk: two splits in the middle of the north row
# --------------------------------------------------------------------------
set west [clock_buffer ck_core_west $trunk_buffer \
  [get_pins [list $head(0)/A $head(1)/A]] \
  [list [expr {($channel_x(0) + $channel_x(1)) / 2.0}] $trunk_y]]
set east [clock_buffer ck_core_east $trunk_buffer \
  [get_pins [list $head(2)/A $head(3)/A]] \
  [list [expr {($channel_x(2) + $channel_x(3)) / 2.0}] $trunk_y]]
set centre [clock_buffer ck_core_centre $trunk_buffer \
  [get_pins [list $west/A $east/A]] \
  [list [expr {($channel_x(1) + $channel_x(2)) / 2.0}] $trunk_y]]
set feed $centre
set index 0
foreach x [lreverse $trunk_x] {
  set feed [clock_buffer ck_core_trunk$index $trunk_buffer [get_pins $feed/A] [list $x $trunk_y]]
  incr index
}

# --------------------------------------------------------------------------
# Host clocks: one buffer at each south port
# --------------------------------------------------------------------------
foreach slot {0 1 2 3} {
  lassign [pin_location [get_pins u_pc$slot/ck_wr]] x
  clock_buffer ck_wr${slot}_port $trunk_buffer [get_pins u_pc$slot/ck_wr] [list $x 2.0]
}

detailed_placement

# --------------------------------------------------------------------------
# Register trees of the slots and the ring clock
# --------------------------------------------------------------------------
set register_nets {}
foreach slot {0 1 2 3} {
  lappend register_nets [get_full_name [get_nets -of_objects [get_pins $register_root($slot)/Y]]]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -clk_nets [concat $register_nets ck_ring] \
  {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Balance at SS
# --------------------------------------------------------------------------
# Only delay is added, one buffer of the trees' own cells at a time, so
# that the offsets scale with the corner. A branch within half a buffer
# of its aim stays, and each aim is set once, so that a buffer that
# overshoots does not move it.
proc delay_before {root} {
  set input [get_pins $root/A]
  clock_buffer ${root}_delay $::delay_buffer $input [pin_location $input]
}

# First the registers of every slot meet the partitions' registers, whose
# arrival is the pin's plus the view's insertion, all at the latest.
proc slot_arrivals {slot} {
  list [partition_arrival $::partition_pin($slot) SS] [mean_arrival $::register_pins($slot) SS]
}

# The gate and the leaf fix how early an SRAM clock can be, so the
# registers also aim at least the SRAM offset, and half a delay step more,
# behind the slot's SRAMs with their fastest leaves.
proc sram_arrival {slot} {
  mean_arrival $::sram_pins($slot) SS
}

set sram_advance $sram_aim_ss
set target 0.0
foreach slot {0 1 2 3} {
  set target [tcl::mathfunc::max $target {*}[slot_arrivals $slot] \
    [expr {[sram_arrival $slot] + $sram_advance + $delay_step / 2.0}]]
}
puts [format "balance: registers aim at %.1f ps at SS" $target]
for {set round 0} {$round < 8} {incr round} {
  set inserted 0
  foreach slot {0 1 2 3} {
    set arrivals [slot_arrivals $slot]
    puts [format "balance %d slot %d: partition %.1f registers %.1f" $round $slot {*}$arrivals]
    foreach late $arrivals root [list $pin_root($slot) $register_root($slot)] {
      if {$target - $late > $delay_step / 2.0} {
        delay_before $root
        incr inserted
      }
    }
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Then the SRAM taps of each slot take the scheduled offset against the
# registers that launch into them and capture from them. A delay buffer
# moves the offset by about 25 ps, so the four leaves of the slot step
# down the tree's own sizes in between, a few ps at a time.
foreach slot {0 1 2 3} {
  set leaf_size($slot) 0
  set settled($slot) 0
  foreach pin $sram_pins($slot) {
    set sram_name [get_full_name [get_cells -of_objects $pin]]
    set sram_launch($sram_name) [sram_registers $sram_name]
  }
}

proc slot_sram_offset {slot} {
  set sum 0.0
  foreach pin $::sram_pins($slot) {
    set sram_name [get_full_name [get_cells -of_objects $pin]]
    set sum [expr {$sum + [lindex [sram_offset $sram_name $::sram_launch($sram_name) SS] 2]}]
  }
  expr {$sum / [llength $::sram_pins($slot)]}
}

proc size_sram_leaves {slot size} {
  set ::leaf_size($slot) $size
  foreach pin $::sram_pins($slot) {
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
      -filter "direction == output"]]
    replace_cell $leaf [lindex $::sram_leaf_sizes $size]
  }
}

for {set round 0} {$round < 16} {incr round} {
  set changed 0
  foreach slot {0 1 2 3} {
    if {$settled($slot)} {
      continue
    }
    set miss [expr {[slot_sram_offset $slot] - $sram_advance}]
    puts [format "balance %d slot %d: SRAM offset %.1f, leaves %s" $round $slot \
      [expr {$sram_advance + $miss}] [lindex $sram_leaf_sizes $leaf_size($slot)]]
    if {abs($miss) <= $sram_step} {
      set settled($slot) 1
    } elseif {$miss > 0 && $leaf_size($slot) < [llength $sram_leaf_sizes] - 1} {
      size_sram_leaves $slot [expr {$leaf_size($slot) + 1}]
    } elseif {$miss > 0} {
      delay_before $sram_root($slot)
      size_sram_leaves $slot 0
    } elseif {$leaf_size($slot) > 0} {
      size_sram_leaves $slot [expr {$leaf_size($slot) - 1}]
      set settled($slot) 1
    } else {
      error [format "slot %d: SRAM offset %.1f ps falls short of %.1f ps" \
        $slot [expr {$sram_advance + $miss}] $sram_advance]
    }
    incr changed
  }
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The trunk, drops and taps stay as built.
set_dont_touch [get_cells {ck_core_* ck_wr*_port*}]
set_dont_touch [get_cells $sram_gates]

report_sram_offsets 10_cts_tree
