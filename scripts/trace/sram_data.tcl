# ==========================================================================
# sram_data.tcl : SRAM write data and enable paths, flat
# ==========================================================================

source [file join [file dirname [info script]] .. flat_timing load_flat.tcl]

set top_sdc [input_file FLAT_SDC]
set pc_sdc  [input_file FLAT_PC_SDC]
if {![info exists ::env(FLAT_OUT)]} {
  input_error "FLAT_OUT is not set"
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set mode func
if {[info exists ::env(FLAT_MODE)]} {
  set mode [input_value FLAT_MODE {func shift}]
}
set gated 0
if {[info exists ::env(FLAT_GATES)] && $::env(FLAT_GATES) ne "0"} {
  set gated $::env(FLAT_GATES)
}
set table $out_dir/sram_data_$corner.txt
if {$mode ne "func"} {
  set table $out_dir/sram_data_${mode}_$corner.txt
}
file delete -force $table

read_flat_constraints $top_sdc $pc_sdc

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------
proc ps {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return -
  }
  format %.1f $value
}

proc fail {text} {
  puts "ERROR $text"
  exit 1
}

# Slack of the worst path to each endpoint of a selection, by pin name
proc endpoint_slacks {side args} {
  set slacks {}
  set ends [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Pin, wire and total capacitance of a net, from the timer's own report
array set net_loads {}
proc net_load {net} {
  set name [get_full_name $net]
  if {[info exists ::net_loads($name)]} {
    return $::net_loads($name)
  }
  with_output_to_variable text [list report_net -digits 3 $name]

  # A net whose load differs by corner or edge shows a range, of which the
  # upper end is kept.
  set load {}
  foreach {key label} {pin Pin wire Wire total Total} {
    if {![regexp "\n *$label capacitance: (\[0-9.eE+\]+)(-(\[0-9.eE+\]+))?\n" $text -> value - upper]} {
      fail "report_net $name: no $label capacitance line"
    }
    dict set load $key [expr {$upper eq "" ? $value : max($value, $upper)}]
  }
  set ::net_loads($name) $load
  return $load
}

proc driver_of {net} {
  get_pins -quiet -of_objects $net -filter "direction == output"
}

proc worst_slew {pin side} {
  ps [expr {max([get_property $pin slew_${side}_rise], [get_property $pin slew_${side}_fall])}]
}

# Arc delays of a cell from one input to its output, as annotated
proc arc_delays {from to} {
  set delays {}
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach key {delay_max_rise delay_max_fall delay_min_rise delay_min_fall} {
      dict lappend delays $key [get_property $edge $key]
    }
  }
  if {[llength $delays] == 0} {
    fail "no timing arc from [get_full_name $from] to [get_full_name $to]"
  }
  set range {}
  foreach key {delay_max_rise delay_max_fall} {
    dict set range $key [ps [tcl::mathfunc::max {*}[dict get $delays $key]]]
  }
  foreach key {delay_min_rise delay_min_fall} {
    dict set range $key [ps [tcl::mathfunc::min {*}[dict get $delays $key]]]
  }
  return $range
}

# Which input of a write data gate carries the data and which the enable,
# from the registers in each input's fan-in
proc gate_inputs {gate bit} {
  set data {}
  set enable {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] {get_full_name $start}]
    set is_data [expr {[lsearch -glob $starts "*.mw_data\\\[$bit\\\]*"] >= 0}]
    set is_enable [expr {[lsearch -glob $starts "*.mw_en*"] >= 0}]
    if {$is_data && !$is_enable} {
      lappend data $pin
    } elseif {$is_enable && !$is_data} {
      lappend enable $pin
    }
  }
  if {[llength $data] != 1 || [llength $enable] != 1} {
    fail "[get_full_name $gate]: inputs not told apart as data and enable"
  }
  return [list [lindex $data 0] [lindex $enable 0]]
}

# --------------------------------------------------------------------------
# Inputs of the summary
# --------------------------------------------------------------------------
set channel [open $table w]
puts $channel "corner\t$corner"
puts $channel "mode\t$mode"
puts $channel "gates\t$gated"
puts $channel "netlists\t$top_netlist $pc_netlist"
puts $channel "constraints\t$top_sdc $pc_sdc"
puts $channel "kit_lib_dir\t$kit_lib_dir"
puts $channel "kit_rc_file\t$kit_rc_file"
puts $channel "sram_lib\t$sram_lib"

# --------------------------------------------------------------------------
# Each SRAM
# --------------------------------------------------------------------------
set found_gates 0
foreach sram $sram_names {
  set row [dict create sram $sram]
  set data_pins [get_pins $sram/wd_in*]
  if {[llength $data_pins] != 256} {
    fail "$sram has [llength $data_pins] wd_in pins"
  }
  set enable_pin [get_pins $sram/we_in]

  # worst data bit and write enable, setup and hold
  foreach side {max min} {
    lassign [worst_path $side -to $data_pins] slack start end
    dict set row wd_${side}_slack $slack
    dict set row wd_${side}_start $start
    dict set row wd_${side}_end $end
    lassign [worst_path $side -to $enable_pin] slack start end
    dict set row we_${side}_slack $slack
    dict set row we_${side}_start $start
  }
  dict set row we_slew_max [worst_slew $enable_pin max]
  dict set row we_slew_min [worst_slew $enable_pin min]
  set we_net [get_nets -of_objects $enable_pin]
  set we_driver [driver_of $we_net]
  dict set row we_driver [get_full_name $we_driver]
  set we_cell [get_cells -of_objects $we_driver]
  dict set row we_driver_cell [get_property $we_cell ref_name]
  dict set row we_driver_in_slew_max [tcl::mathfunc::max {*}[lmap input \
    [get_pins -of_objects $we_cell -filter "direction == input"] {worst_slew $input max}]]
  dict set row we_total_cap [dict get [net_load $we_net] total]

  # each bit's slack, driver and load
  set max_slacks [endpoint_slacks max -to $data_pins]
  set min_slacks [endpoint_slacks min -to $data_pins]
  set bit_rows {}
  set gate_data {}
  set gate_enable {}
  foreach pin $data_pins {
    set name [get_full_name $pin]
    regexp {\[([0-9]+)\]$} $name -> bit
    set bit_row [dict create bit $name]
    foreach {key slacks} [list max $max_slacks min $min_slacks] {
      dict set bit_row $key [expr {[dict exists $slacks $name] ? [ps [dict get $slacks $name]] : "-"}]
    }
    dict set bit_row slew_max [worst_slew $pin max]
    dict set bit_row slew_min [worst_slew $pin min]
    set net [get_nets -of_objects $pin]
    set driver [driver_of $net]
    if {[llength $driver] != 1} {
      fail "$name: net [get_full_name $net] has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_property $cell ref_name]
    dict set bit_row driver [get_full_name $cell]
    dict set bit_row driver_cell $cell_name
    set driver_inputs [get_pins -of_objects $cell -filter "direction == input"]
    dict set bit_row driver_in_slew_max [tcl::mathfunc::max {*}[lmap input $driver_inputs {worst_slew $input max}]]
    dict set bit_row driver_in_slew_min [tcl::mathfunc::max {*}[lmap input $driver_inputs {worst_slew $input min}]]
    dict for {key value} [net_load $net] {
      dict set bit_row ${key}_cap $value
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    dict set bit_row srams [llength [lsearch -all -glob [lmap load $loads {get_full_name $load}] */wd_in*]]
    dict set bit_row loads [llength $loads]

    # write data gate in front of the pin
    if {$gated} {
      if {![string match AND2* $cell_name]} {
        fail "$name: driven by $cell_name [get_full_name $cell], not an AND2 gate"
      }
      incr found_gates
      lassign [gate_inputs $cell $bit] data_in enable_in
      dict set bit_row data_pin [get_property $data_in lib_pin_name]
      dict set bit_row enable_pin [get_property $enable_in lib_pin_name]
      foreach {key input} [list data $data_in enable $enable_in] {
        dict for {delay value} [arc_delays $input $driver] {
          dict set bit_row ${key}_$delay $value
        }
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall \
                            slew_max_rise slew_max_fall} {
          dict set bit_row ${key}_$property [ps [get_property $input $property]]
        }
        set input_net [get_nets -of_objects $input]
        set input_driver [driver_of $input_net]
        dict set bit_row ${key}_driver [get_property [get_cells -of_objects $input_driver] ref_name]
        dict set bit_row ${key}_cap [dict get [net_load $input_net] total]
      }
      lappend gate_data $data_in
      lappend gate_enable $enable_in
    }
    lappend bit_rows $bit_row
  }

  # through each input of the gates
  if {$gated} {
    foreach side {max min} {
      foreach {key inputs} [list data $gate_data enable $gate_enable] {
        lassign [worst_path $side -through $inputs -to $data_pins] slack start end
        dict set row ${key}_${side}_slack $slack
        dict set row ${key}_${side}_start $start
        dict set row ${key}_${side}_end $end
      }
    }
  }

  puts $channel [join [lmap {key value} $row {string cat $key = $value}] \t]
  foreach bit_row $bit_rows {
    puts $channel [join [lmap {key value} $bit_row {string cat $key = $value}] \t]
  }
}
close $channel

if {$gated && $found_gates != $gated} {
  fail "found $found_gates write data gates, expected $gated"
}
puts "sram_data: [llength $sram_names] SRAMs, $found_gates write data gates at $mode $corner, see $table"
