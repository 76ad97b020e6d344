# ==========================================================================
# 10_cts.tcl : clock trees, then timing repair at SS and FF
# ==========================================================================

source flow/common.tcl
source $::env(PNR_OPTIONS)

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Every port that switches meets a buffer. Inputs under case analysis,
# such as scan_en, are skipped by buffer_ports and get theirs here.
proc buffer_bare_inputs {cell} {
  foreach port [get_ports -quiet [all_inputs]] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set bare 0
    foreach load $loads {
      if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] is_buffer]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]
      insert_buffer -net [get_name $net] -buffer_cell $cell \
        -buffer_name ${name}_port -net_name ${name}_buffered
    }
  }
}

# A block's output whose net here loads it beyond the load that its own
# constraints give gets a buffer at its pin, where the level names them.
proc buffer_block_outputs {} {
  if {![info exists ::block_output_loads]} {
    return
  }
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set count 0
  set buffers {}
  foreach {pattern budget} $::block_output_loads {
    foreach pin [get_pins -quiet -filter "direction == output" $pattern] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      with_output_to_variable text "report_net -digits 6 [list [get_full_name $net]]"
      if {![regexp {Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> least most]} {
        error "no load for [get_full_name $net]"
      }
      set load [expr {1000.0 * ($most eq "" ? $least : $most)}]
      if {$load <= $budget} {
        continue
      }
      regexp {^([^/]+)/(.+)$} [get_full_name $pin] -> inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      lassign [$iterm getAvgXY] found x y
      set units [$block getDbUnitsPerMicron]
      set name [regsub -all {[^A-Za-z0-9_]} "${inst_name}_$pin_name" _]
      set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $::block_output_buffer \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${name}_out -net_name ${name}_out]
      lappend buffers $buffer
      incr count
    }
  }
  # Setup repair would take the buffers out again where timing allows.
  set_dont_touch $buffers
  puts "buffer_block_outputs: $count block outputs buffered at their pins"
}

# A block's output whose only load is a port's buffer goes to that buffer
# over its whole net. Where a level names such outputs and their net loads
# them beyond their constraints, the buffer moves to the block's pin and
# drives the rest of the way to the port.
proc move_block_output_buffers {} {
  if {![info exists ::block_output_moves]} {
    return
  }
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set count 0
  foreach {pattern budget} $::block_output_moves {
    foreach pin [get_pins -quiet -filter "direction == output" $pattern] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      with_output_to_variable text "report_net -digits 6 [list [get_full_name $net]]"
      if {![regexp {Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> least most]} {
        error "no load for [get_full_name $net]"
      }
      set load [expr {1000.0 * ($most eq "" ? $least : $most)}]
      if {$load <= $budget} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set buffer [get_cells -quiet -of_objects $loads]
      if {[llength $loads] != 1 || ![get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
        error "[get_full_name $pin] drives more than a port buffer"
      }
      regexp {^([^/]+)/(.+)$} [get_full_name $pin] -> inst_name pin_name
      lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
      set moved [$block findInst [get_full_name $buffer]]
      $moved setLocation $x $y
      $moved setPlacementStatus PLACED
      incr count
    }
  }
  puts "move_block_output_buffers: $count port buffers moved to block pins"
}

buffer_ports -inputs  -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
buffer_bare_inputs $input_buffer
buffer_block_outputs
move_block_output_buffers
detailed_placement

estimate_parasitics -placement

# trees
source flow/$level/cts.tcl

# The port budgets count from the registers' mean clock arrival once the
# tree stands, so the constraints are read again.
set ::clock_tree_built 1
if {$corner_modes} {
  foreach name $corner {
    read_constraints $sdc_file [corner_mode $name]
  }
} else {
  read_constraints $sdc_file
}
retarget_block_ports
estimate_parasitics -placement
report_clock_arrivals 10_cts_tree

# Hold on inputs with many register loads is mended once behind the port
# buffer, in place of a hold buffer at every register. The logic on the
# same input, such as the parity trees, keeps its short path. New names
# carry no brackets, which the netlist writer would rename.
proc register_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend loads $pin
    }
  }
  return $loads
}

proc pad_input_hold {ports cell margin} {
  if {[llength $ports] == 0} {
    return
  }
  for {set round 0} {$round < 8} {incr round} {
    set padded 0
    foreach port [get_ports $ports] {
      set path [find_timing_paths -from $port -path_delay min]
      if {$path eq "" || [get_property $path slack] >= $margin} {
        continue
      }
      set net [get_nets -of_objects [get_property $path endpoint]]
      set loads [register_loads $net]
      if {[llength $loads] < 2} {
        continue
      }
      set name [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]
      insert_buffer -load_pins $loads -buffer_cell $cell \
        -buffer_name ${name}_hold -net_name ${name}_hold
      incr padded
    }
    estimate_parasitics -placement
    puts "pad_input_hold: round $round, $padded ports padded"
    if {$padded == 0} {
      break
    }
  }
}

# repair at both corners
hold_back_clocks $repair_held_clocks
repair_design_with_scan_enable

# Where setup repair splits a host input's fanout into buffer trees, the
# input pads would find too few register loads behind one net, and every
# register would take a hold buffer of its own. A level can pad first.
set pad_first [expr {[info exists hold_pad_first] && $hold_pad_first}]
if {$pad_first} {
  pad_input_hold $hold_pad_ports $hold_pad_cell $hold_margin
}
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves

if {!$pad_first} {
  pad_input_hold $hold_pad_ports $hold_pad_cell $hold_margin
}
repair_hold
restore_clocks $repair_held_clocks
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/10_cts.placement.rpt
global_connect
check_supply_pins

# timing
estimate_parasitics -placement
check_constraints $build_dir/reports/10_cts.setup.rpt
report_clock_arrivals 10_cts
report_stage_timing 10_cts
report_corner_slack 10_cts
report_design_area

save_stage 10_cts
