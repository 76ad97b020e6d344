# ==========================================================================
# pins.tcl : wds_pc pins by edge and data flow
# ==========================================================================

lassign [ord::get_die_area] die_left die_bottom die_right die_top
set centre   [expr {($die_left + $die_right) / 2.0}]
set bus_west [expr {$centre - $bus_span / 2.0}]
set bus_east [expr {$centre + $bus_span / 2.0}]

# clocks enter at the middle of the north and south edges
place_pin -pin_name ck_core -layer M5 -location [list $centre $die_top] \
  -force_to_die_boundary
place_pin -pin_name ck_wr -layer M5 -location [list $centre $die_bottom] \
  -force_to_die_boundary

# north: SRAM write and read buses under the channel, TSV groups beside
set_io_pin_constraint -pin_names [get_ports {mw_* mr_* rst_core_n}] \
  -region top:$bus_west-$bus_east
set_io_pin_constraint -pin_names [get_ports tsv_g0*] \
  -region top:[expr {$die_left + 1.0}]-$bus_west
set_io_pin_constraint -pin_names [get_ports tsv_g1*] \
  -region top:$bus_east-[expr {$die_right - 1.0}]

# south: host bus
set_io_pin_constraint -pin_names [get_ports {hw_* rst_wr_n}] -region bottom:*

# west: slot schedule, commands and scan; east: configuration and status
set_io_pin_constraint -pin_names [get_ports {slot_* cmd_* rsv* scan_*}] \
  -region left:*
set_io_pin_constraint -pin_names [get_ports {cfg_* sts_*}] -region right:*

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layers \
  -corner_avoidance 1.0
