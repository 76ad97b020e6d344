# ==========================================================================
# floorplan.tcl : wds_top die, SRAM blocks and partitions
# ==========================================================================

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

proc on_block_grid {value} {
  expr {round($value / $::block_grid) * $::block_grid}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_master      [[ord::get_db] findMaster $sram_cell]
set sram_width       [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height      [expr {[$sram_master getHeight] / double($dbu)}]
set partition_master [[ord::get_db] findMaster wds_pc]
set partition_width  [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# SRAM blocks
# --------------------------------------------------------------------------
# SRAMs 0 and 1 form the west column, mirrored so that their pins face
# east, and SRAMs 2 and 3 the east column. The channel between holds the
# pointers, poison bits and bank multiplexer.
set sram_top_y    [on_block_grid [expr {$die_height - $port_row - $sram_height}]]
set sram_bottom_y [on_block_grid [expr {$sram_top_y - $sram_gap_y - $sram_height}]]
set block_width   [expr {2 * $sram_width + $sram_channel}]

for {set slot 0} {$slot < 4} {incr slot} {
  set slot_x [expr {$west_strip + $slot * $slot_width}]
  set west_x [on_block_grid [expr {$slot_x + ($slot_width - $block_width) / 2.0}]]
  set east_x [on_block_grid [expr {$west_x + $sram_width + $sram_channel}]]

  place_macro -macro_name u_buf$slot.u_sram0.u_ram -location [list $west_x $sram_top_y]    -orientation MY -exact
  place_macro -macro_name u_buf$slot.u_sram1.u_ram -location [list $west_x $sram_bottom_y] -orientation MY -exact
  place_macro -macro_name u_buf$slot.u_sram2.u_ram -location [list $east_x $sram_top_y]    -orientation R0 -exact
  place_macro -macro_name u_buf$slot.u_sram3.u_ram -location [list $east_x $sram_bottom_y] -orientation R0 -exact

  # partition under its SRAM block, centred in the slot
  set partition_x [on_block_grid [expr {$slot_x + ($slot_width - $partition_width) / 2.0}]]
  set partition_y [on_block_grid [expr {$sram_bottom_y - $partition_gap - $partition_height}]]
  place_macro -macro_name u_pc$slot -location [list $partition_x $partition_y] -orientation R0 -exact
}

# --------------------------------------------------------------------------
# Legal block placement
# --------------------------------------------------------------------------
# Every block lies in the core, on the block grid and clear of the others
# with their halos.
set core  [$block getCoreArea]
set grid  [expr {round($block_grid * $dbu)}]
set halo  [expr {round([lindex $block_halo 0] * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isFixed]} {
    error "block [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "block [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "block [$inst getName] is off the $block_grid um grid"
  }
  foreach {name other} $boxes {
    lassign $other left bottom right top
    if {[$box xMin] < $right + $halo && [$box xMax] + $halo > $left &&
        [$box yMin] < $top + $halo && [$box yMax] + $halo > $bottom} {
      error "blocks [$inst getName] and $name overlap"
    }
  }
  lappend boxes [$inst getName] $corners
}
puts "placed [expr {[llength $boxes] / 2}] blocks"
