# ==========================================================================
# pins.tcl : wds_top pins by edge and data flow
# ==========================================================================

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# core clock and reset at the northeast corner
place_pin -pin_name ck_core -layer M7 -location [list [expr {$die_right - 3.0}] $die_top] \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports rst_core_n] \
  -region top:[expr {$die_right - 8.0}]-[expr {$die_right - 4.0}]

for {set pc 0} {$pc < 4} {incr pc} {
  set box [[$block findInst u_pc$pc] getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set slot_west [expr {$west_strip + $pc * $slot_width}]
  set slot_east [expr {$slot_west + $slot_width}]

  # south: the host port straight under its partition, clock in the middle
  place_pin -pin_name ck_wr$pc -layer M5 \
    -location [list [expr {($west + $east) / 2.0}] $die_bottom] -force_to_die_boundary
  set_io_pin_constraint -pin_names [get_ports "hw${pc}_* rst_wr${pc}_n"] \
    -region bottom:$west-$east

  # north: the TSV groups over the slot
  set_io_pin_constraint -pin_names [get_ports "tsv${pc}_*"] \
    -region top:[expr {$slot_west + 1.0}]-[expr {$slot_east - 1.0}]
}

# west: commands, reservations, register ring and scan
set_io_pin_constraint \
  -pin_names [get_ports {cmd* rsv* ring_* ck_ring rst_ring_n scan_*}] \
  -region left:*

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -corner_avoidance 1.0
