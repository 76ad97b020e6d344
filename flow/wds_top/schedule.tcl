# ==========================================================================
# schedule.tcl : wds_top clock arrivals and scheduled SRAM offsets
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} {
  expr {$value / double($::dbu)}
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  list [micron $x] [micron $y]
}

# Inserts a clock buffer before the given pins and returns its name.
proc clock_buffer {name cell pins location} {
  set inst [insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
    -buffer_name $name -net_name ${name}_clk]
  return [get_full_name $inst]
}

# Early and late arrival of the rising clock at a pin, and their mean
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# --------------------------------------------------------------------------
# Partition insertion from its timing view
# --------------------------------------------------------------------------
# The mean of the view's early and late clock tree paths of ck_core, at
# the slew that the top gives the pin.
proc quoted_list {text start key} {
  set at [string first $key $text $start]
  set open [string first \" $text $at]
  set close [string first \" $text $open+1]
  list $at [split [string range $text $open+1 $close-1] ,]
}

proc view_table {pin_text text kind} {
  set at [string first "timing_type : $kind" $pin_text]
  set rise [string first cell_rise( $pin_text $at]
  set template [string range $pin_text $rise+10 [string first ) $pin_text $rise]-1]
  lassign [quoted_list $pin_text $rise values(] found values
  lassign [quoted_list $text [string first "lu_table_template($template)" $text] index_1(] \
    found index
  list $index $values
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index $i+1] || $i == $last - 1} {
      break
    }
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc view_insertion {corner slew} {
  set channel [open $::partition_views/wds_pc_[string tolower $corner].lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("ck_core")} $text]
  set pin_text [string range $text $start [string first {pin(} $text $start+10]]
  set early [interpolate [view_table $pin_text $text min_clock_tree_path] $slew]
  set late  [interpolate [view_table $pin_text $text max_clock_tree_path] $slew]
  expr {($early + $late) / 2.0}
}

proc partition_arrival {pin corner} {
  set slew [get_property $pin [expr {$corner eq "SS" ? "slew_max_rise" : "slew_min_rise"}]]
  expr {[pin_arrival $pin $corner] + [view_insertion $corner $slew]}
}

# --------------------------------------------------------------------------
# Scheduled offsets
# --------------------------------------------------------------------------
# Registers that launch into an SRAM and capture from it, each as its
# clock arrival: a top register by its clock pin, a partition pin by the
# partition's registers behind it. Beside each offset stand the worst
# setup and hold slack into the SRAM and of its read paths.
proc register_arrival {pin corner} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [partition_arrival [get_pins [$inst getName]/ck_core] $corner]
  }
  pin_arrival [get_pins [$inst getName]/CLK] $corner
}

proc sram_registers {sram_name} {
  set inputs  [get_pins $sram_name/* -filter "direction == input"]
  set outputs [get_pins $sram_name/* -filter "direction == output"]
  set registers {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] \
                      [get_fanout -from $outputs -endpoints_only]] {
    if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_full_name $pin] eq "$sram_name/clk"} {
      continue
    }
    lappend registers $pin
  }
  return $registers
}

# Mean arrival of an SRAM's registers and the offset of its clock pin
proc sram_offset {sram_name registers corner} {
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [register_arrival $pin $corner]}]
  }
  set mean  [expr {$sum / [llength $registers]}]
  set clock [pin_arrival [get_pins $sram_name/clk] $corner]
  list $mean $clock [expr {$mean - $clock}]
}

proc report_sram_offsets {name} {
  set report $::build_dir/reports/$name.sram_offsets.rpt
  set channel [open $report w]
  puts $channel [format "%-24s %-6s %6s %9s %9s %8s %8s %-7s %8s %8s %8s %8s" \
    SRAM corner regs registers clock offset intent verdict \
    in_setup in_hold out_setup out_hold]
  foreach sram [get_cells u_buf*.u_sram*.u_ram] {
    set sram_name [get_full_name $sram]
    set inputs  [get_pins $sram_name/* -filter "direction == input"]
    set outputs [get_pins $sram_name/* -filter "direction == output"]
    set registers [sram_registers $sram_name]
    foreach corner {SS FF} {
      lassign [sram_offset $sram_name $registers $corner] mean clock offset
      set intent [dict get $::sram_offset $corner]
      set verdict [expr {abs($offset - $intent) <= $::sram_tolerance && $offset <= 120.0 ? "met" : "MISSED"}]
      set slacks {}
      foreach {side through} [list max $inputs min $inputs max $outputs min $outputs] {
        set option [expr {$through eq $inputs ? "-to" : "-through"}]
        set path [find_timing_paths $option $through -path_delay $side -corner $corner]
        lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
      }
      set line [format "%-24s %-6s %6d %9.1f %9.1f %8.1f %8.1f %-7s %8s %8s %8s %8s" \
        $sram_name $corner [llength $registers] $mean $clock $offset $intent $verdict {*}$slacks]
      puts $channel $line
      puts "$name: $line"
    }
  }
  close $channel
}
