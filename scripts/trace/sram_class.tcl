# ==========================================================================
# sram_class.tcl : SRAM enable paths and clock leaves, flat
# ==========================================================================

package require json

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
set table $out_dir/sram_class_$corner.txt
if {$mode ne "func"} {
  set table $out_dir/sram_class_${mode}_$corner.txt
}
file delete -force $table

read_flat_constraints $top_sdc $pc_sdc

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------
# Figures of the worst check at a pin, in ps, with the capture clock's
# arrival at each pin of its path. A path that the search does not find
# gives an empty dict.
# The JSON report prints four significant digits whatever -digits says, so
# the slack and the arrival are read from the path itself.
proc check_at {side pin} {
  set ends [find_timing_paths -path_delay $side -to $pin]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set arrival [get_property [lindex [get_property $end points] end] arrival]

  with_output_to_variable text \
    [list report_checks -path_delay $side -to $pin -format json -fields {slew}]
  set checks [dict get [json::json2dict $text] checks]
  set check [lindex $checks 0]
  set figures [dict create startpoint [dict get $check startpoint] \
    clock [dict get $check source_clock]]
  foreach key {margin crpr} {
    set value 0.0
    if {[dict exists $check $key]} {
      set value [expr {[dict get $check $key] * 1e12}]
    }
    dict set figures $key $value
  }
  dict set figures slack $slack
  dict set figures data_arrival_time $arrival
  dict set figures required_time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
  dict set figures data_slew [expr {[dict get [lindex [dict get $check source_path] end] slew] * 1e12}]
  set capture {}
  foreach point [dict get $check target_clock_path] {
    dict set capture [dict get $point pin] [expr {[dict get $point arrival] * 1e12}]
  }
  dict set figures capture $capture
  return $figures
}

proc ps {value} {
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    return -
  }
  format %.1f $value
}

# --------------------------------------------------------------------------
# Inputs of the summary
# --------------------------------------------------------------------------
set channel [open $table w]
puts $channel "corner\t$corner"
if {[info exists ::env(FLAT_MODE)]} {
  puts $channel "mode\t$mode"
}
puts $channel "netlists\t$top_netlist $pc_netlist"
puts $channel "constraints\t$top_sdc $pc_sdc"
puts $channel "kit_lib_dir\t$kit_lib_dir"
puts $channel "kit_rc_file\t$kit_rc_file"
puts $channel "sram_lib\t$sram_lib"

# --------------------------------------------------------------------------
# Each SRAM
# --------------------------------------------------------------------------
foreach sram $sram_names {
  set row [dict create sram $sram]

  # enable, setup and hold
  foreach side {max min} {
    set check [check_at $side [get_pins $sram/ce_in]]
    if {$check eq ""} {
      puts "ERROR no $side path to $sram/ce_in"
      close $channel
      exit 1
    }
    dict set row ce_${side}_start [dict get $check startpoint]
    dict set row ce_${side}_clock [dict get $check clock]
    foreach key {data_arrival_time required_time slack margin crpr data_slew} {
      dict set row ce_${side}_$key [ps [dict get $check $key]]
    }
    dict set row ce_${side}_capture [dict get $check capture]
  }

  # write enable and address for comparison
  set others [concat [get_pins $sram/we_in] [get_pins $sram/addr_in*]]
  lassign [worst_path max -to $others] slack start end
  dict set row other_max_slack $slack
  dict set row other_max_start $start
  dict set row other_max_end   $end

  # clock leaf
  set clock_pin [get_pins $sram/clk]
  set leaf_out [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set leaf [get_cells -of_objects $leaf_out]
  set leaf_name [get_full_name $leaf]
  set leaf_in [get_pins $leaf_name/A]
  dict set row leaf $leaf_name
  dict set row leaf_cell [get_property $leaf ref_name]
  set edge [lindex [get_timing_edges -from $leaf_in -to $leaf_out] 0]
  foreach transition {rise fall} {
    dict set row leaf_delay_$transition [ps [get_property $edge delay_max_$transition]]
  }
  foreach {key pin} [list leaf_in $leaf_in leaf_out $leaf_out clk $clock_pin] {
    foreach property {slew_max_rise arrival_max_rise arrival_min_rise} {
      dict set row ${key}_$property [ps [get_property $pin $property]]
    }
  }

  # capture clock of the setup check at the leaf and at the SRAM
  set capture [dict get $row ce_max_capture]
  foreach {key pin} [list leaf_in $leaf_name/A leaf_out $leaf_name/Y clk $sram/clk] {
    set value -
    if {[dict exists $capture $pin]} {
      set value [ps [dict get $capture $pin]]
    }
    dict set row capture_$key $value
  }
  dict unset row ce_max_capture
  dict unset row ce_min_capture

  puts $channel [join [lmap {key value} $row {string cat $key = $value}] \t]
}

# --------------------------------------------------------------------------
# Clock gates of the SRAM clocks
# --------------------------------------------------------------------------
# The endpoint line of the full report tells a check of a Liberty clock
# gating cell ("clock gating-check end-point") from a register check. An
# enable that is unconstrained gives no path and an empty kind, which the
# summary fails.
proc gating_check {side pin} {
  set figures [dict create kind none slack - start - clock - margin -]
  set ends [find_timing_paths -path_delay $side -to $pin]
  if {[llength $ends] == 0} {
    return $figures
  }
  set end [lindex $ends 0]
  dict set figures slack [ps [get_property $end slack]]
  dict set figures start [get_full_name [get_property $end startpoint]]
  with_output_to_variable text [list report_checks -path_delay $side -to $pin -digits 3]
  if {[regexp {Endpoint: \S+\s+\((rising|falling) clock gating-check end-point clocked by (\S+)\)} \
        $text -> edge clock]} {
    dict set figures kind gating
    dict set figures clock $clock
  } elseif {[regexp {Endpoint: \S+\s+\(([^)]*)\)} $text -> description]} {
    dict set figures kind [string map {" " _} $description]
  }
  if {[regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library (setup|hold) time} $text -> margin]} {
    dict set figures margin [format %.1f [expr {$side eq "max" ? -$margin : $margin}]]
  }
  return $figures
}

set gates [get_cells -quiet {u_buf*.u_sram_cg*.u_icg}]
foreach gate [lsort -dictionary [lmap gate $gates {get_full_name $gate}]] {
  set row [dict create gate $gate cell [get_property [get_cells $gate] ref_name]]
  foreach pin_name {CLK ENA SE GCLK} {
    set net [get_nets -quiet -of_objects [get_pins $gate/$pin_name]]
    dict set row net_$pin_name [expr {[llength $net] ? [get_full_name $net] : "-"}]
  }
  set tie [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/SE]] \
    -filter "direction == output"]
  dict set row se_driver [expr {[llength $tie] ? [get_property [get_cells -of_objects $tie] ref_name] : "-"}]

  # gated leaf and its SRAM
  set leaf_pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $gate/GCLK]] \
    -filter "direction == input"]
  dict set row leaf [join [lmap pin $leaf_pins {get_full_name [get_cells -of_objects $pin]}] ,]
  set sram -
  set clock_pin {}
  if {[llength $leaf_pins] == 1} {
    set leaf [get_cells -of_objects $leaf_pins]
    dict set row leaf_cell [get_property $leaf ref_name]
    set leaf_out [get_pins -of_objects $leaf -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $leaf_out] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
        set sram [get_full_name [get_cells -of_objects $pin]]
        set clock_pin $pin
      }
    }
  }
  dict set row sram $sram
  dict set row net_ce_in -
  if {$sram ne "-"} {
    dict set row net_ce_in [get_full_name [get_nets -of_objects [get_pins $sram/ce_in]]]
  }

  # enable checks
  foreach side {max min} {
    dict for {key value} [gating_check $side [get_pins $gate/ENA]] {
      dict set row ena_${side}_$key $value
    }
  }

  # gate delay and clock arrivals, rising edge
  set delay {}
  foreach edge [get_timing_edges -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK]] {
    lappend delay [get_property $edge delay_max_rise]
  }
  dict set row gate_delay_rise [expr {[llength $delay] ? [ps [tcl::mathfunc::max {*}$delay]] : "-"}]
  foreach {key pin} [list clk_pin [get_pins $gate/CLK] gclk [get_pins $gate/GCLK] sram_clk $clock_pin] {
    foreach property {arrival_max_rise arrival_min_rise} {
      dict set row ${key}_$property [expr {[llength $pin] ? [ps [get_property $pin $property]] : "-"}]
    }
  }

  puts $channel [join [lmap {key value} $row {string cat $key = $value}] \t]
}
close $channel
if {[llength $gates] == 0} {
  puts "sram_class: [llength $sram_names] SRAMs at $corner, see $table"
} else {
  puts "sram_class: [llength $sram_names] SRAMs and [llength $gates] clock gates at $mode $corner, see $table"
}
