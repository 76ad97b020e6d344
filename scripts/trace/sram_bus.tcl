# ==========================================================================
# sram_bus.tcl : arrivals at the SRAM write-data gates, flat at TT
# ==========================================================================

source [file join [file dirname [info script]] .. flat_timing load_flat.tcl]

if {$corner ne "TT"} {
  input_error "FLAT_CORNER is $corner, not TT"
}
set top_sdc [input_file FLAT_SDC]
set pc_sdc  [input_file FLAT_PC_SDC]
if {![info exists ::env(SRAM_BUS_ARRIVALS)] || $::env(SRAM_BUS_ARRIVALS) eq ""} {
  input_error "SRAM_BUS_ARRIVALS is not set"
}
set table $::env(SRAM_BUS_ARRIVALS)
file mkdir [file dirname $table]
file delete -force $table

read_flat_constraints $top_sdc $pc_sdc

# The workload runs at nominal TT, so the constraints' on-chip variation
# derates are removed in this session. The propagated clocks stay.
unset_timing_derate

# --------------------------------------------------------------------------
# Netlist walks
# --------------------------------------------------------------------------
proc driver_of {pin} {
  foreach candidate [get_fanin -to $pin -flat -pin_levels 1] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  return ""
}

proc is_buffer {pin} {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  expr {[llength $lib_cell] && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])}
}

# Output pin that drives a pin through buffers and inverters, the number
# of inverters passed, the partition port whose net the walk passes, if
# any, and the inverters passed up to that port. The layout splits the
# enables' trees with inverter pairs.
proc root_of {pin} {
  set port ""
  set port_parity 0
  set inverters 0
  while {1} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[regexp {^u_pc[0-9]+/(mw_en|mw_sid\[[01]\]|mw_data\[[0-9]+\])$} [get_full_name $other]]} {
        if {$port eq ""} {
          set port_parity [expr {$inverters % 2}]
        }
        set port [get_full_name $other]
      }
    }
    set driver [driver_of $pin]
    if {$driver eq "" || ![is_buffer $driver]} {
      return [list $driver [expr {$inverters % 2}] $port $port_parity]
    }
    set cell [get_cells -of_objects $driver]
    incr inverters [get_property [get_lib_cells -of_objects $cell] is_inverter]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      return [list $driver [expr {$inverters % 2}] $port $port_parity]
    }
  }
}

proc arrivals {pin} {
  set values {}
  foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
      return "- - - -"
    }
    lappend values [format %.1f $value]
  }
  return [join $values " "]
}

# least and most delay in ps over the cell's input-to-output arcs, for
# the min and then the max analysis, from the annotated delay calculation
proc cell_delay {cell} {
  set figures {}
  foreach index {0 1} {
    set least ""
    set most ""
    foreach edge [join [get_timing_edges -of_objects $cell]] {
      foreach arc [$edge timing_arcs] {
        if {[$arc role] ne "combinational"} {
          continue
        }
        set value [lindex [$edge arc_delays $arc] $index]
        if {$value eq ""} {
          continue
        }
        set value [expr {$value * 1e12}]
        if {$least eq "" || $value < $least} {
          set least $value
        }
        if {$most eq "" || $value > $most} {
          set most $value
        }
      }
    }
    if {$least eq ""} {
      return "- - - -"
    }
    lappend figures [format %.1f $least] [format %.1f $most]
  }
  return [join $figures " "]
}

proc edge_name {edge} {
  expr {$edge in {"^" rise r} ? "rise" : "fall"}
}

proc other_edge {edge} {
  expr {$edge eq "rise" ? "fall" : "rise"}
}

proc arrival_of {pin side edge} {
  set value [get_property $pin arrival_${side}_$edge]
  expr {[string is double -strict $value] ? $value : ""}
}

# First and last path to a cell's output, for each side and output
# edge: over every input, the side's arrival there and the side's delay
# of the arc
proc output_windows {output} {
  set windows [dict create]
  foreach input [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"] {
    foreach timing_edge [join [get_timing_edges -from $input -to $output]] {
      foreach arc [$timing_edge timing_arcs] {
        if {[$arc role] ne "combinational"} {
          continue
        }
        foreach side {min max} index {0 1} {
          set at [arrival_of $input $side [edge_name [$arc from_edge]]]
          set delay [lindex [$timing_edge arc_delays $arc] $index]
          if {$at eq "" || $delay eq ""} {
            continue
          }
          set time [expr {$at + $delay * 1e12}]
          set key "$side [edge_name [$arc to_edge]]"
          if {[dict exists $windows $key]} {
            lassign [dict get $windows $key] least most
            set time [list [expr {min($least, $time)}] [expr {max($most, $time)}]]
          } else {
            set time [list $time $time]
          }
          dict set windows $key $time
        }
      }
    }
  }
  return $windows
}

# Decode inputs behind a cell: each mw_en or mw_sid port that reaches
# one of the cell's inputs, that input, the inverters between port and
# input (x where the port passes another logic cell of the decode), and
# the arrivals of the signal's own edges at the input. Each arrival is
# {side own_edge pin_edge ps}, with the side min or max. Through another
# decode cell each path keeps its own side: the min arrival at that
# cell's input, the min delay of its arc and the min delay of the wire
# and buffers on to this input, and the same for max.
proc decode_entries {cell cells_name} {
  upvar 1 $cells_name cells
  dict set cells [get_full_name $cell] [get_property $cell ref_name]
  set entries {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    lassign [root_of $input] driver parity port port_parity
    if {[regexp {^(u_pc[0-9]+)/(mw_en|mw_sid\[[01]\])$} $port -> partition signal]} {
      set points {}
      foreach side {min max} {
        foreach own {rise fall} {
          set edge [expr {$port_parity ? [other_edge $own] : $own}]
          lappend points [list $side $own $edge [arrival_of $input $side $edge]]
        }
      }
      lappend entries [list $signal $input $port_parity $partition $points]
    } elseif {$driver ne "" && ![string match u_pc* [get_full_name $driver]]} {
      foreach entry [decode_entries [get_cells -of_objects $driver] cells] {
        lassign $entry signal inner inner_parity partition inner_points
        set points {}
        foreach point $inner_points {
          lassign $point side own edge time
          if {$time eq ""} {
            lappend points [list $side $own $edge ""]
            continue
          }
          foreach timing_edge [join [get_timing_edges -from $inner -to $driver]] {
            foreach arc [$timing_edge timing_arcs] {
              if {[$arc role] ne "combinational" || [edge_name [$arc from_edge]] ne $edge} {
                continue
              }
              set out_edge [edge_name [$arc to_edge]]
              set delay [lindex [$timing_edge arc_delays $arc] [expr {$side eq "max"}]]
              set in_edge [expr {$parity ? [other_edge $out_edge] : $out_edge}]
              set at_driver [arrival_of $driver $side $out_edge]
              set at_input [arrival_of $input $side $in_edge]
              if {$delay eq "" || $at_driver eq "" || $at_input eq ""} {
                lappend points [list $side $own $in_edge ""]
                continue
              }
              lappend points [list $side $own $in_edge [expr {$time + $delay * 1e12 + $at_input - $at_driver}]]
            }
          }
        }
        lappend entries [list $signal $input x $partition $points]
      }
    } else {
      lappend entries [list - $input x - {}]
    }
  }
  return $entries
}

# --------------------------------------------------------------------------
# Decode of each SRAM
# --------------------------------------------------------------------------
# The write enable of an SRAM is the net on its we_in pin, and its decode
# is the logic between that net and the partition's mw_en and mw_sid
# ports. The signals' own edges are given at the last cell of the decode,
# and the first and last path through the decode in the polarity of
# write[s], for the min and the max analysis apart.
set lines {}
set misses {}
set enable_root [dict create]
set decode_out [dict create]
set decode_partition [dict create]
foreach name $sram_names {
  if {![regexp {^(u_buf[0-9]+)\.} $name -> copy]} {
    lappend misses "$name is in no wds_sid_buf copy"
    continue
  }
  lassign [root_of [get_pins $name/we_in]] root parity
  if {$root eq ""} {
    lappend misses "$name/we_in has no driver"
    continue
  }
  dict set enable_root $name [list [get_full_name $root] $parity]

  set cell [get_cells -of_objects $root]
  set cells [dict create]
  set entries [decode_entries $cell cells]
  lassign [arrivals $root] min_rise max_rise min_fall max_fall
  if {$min_rise eq "-" || [lindex [cell_delay $cell] 0] eq "-"} {
    lappend misses "$name: no arrival or delay at the decode cell [get_full_name $cell]"
    continue
  }
  set paths [output_windows $root]
  if {[dict size $paths] != 4} {
    lappend misses "$name: no path through the decode cell [get_full_name $cell]"
    continue
  }
  set out [dict create]
  set window {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set root_edge [expr {$parity ? [other_edge $edge] : $edge}]
      dict set out "$side $edge" [dict get $paths "$side $root_edge"]
      lappend window {*}[lmap value [dict get $paths "$side $root_edge"] {format %.1f $value}]
    }
  }
  dict set decode_out $name $out
  set types [lmap {instance type} $cells {string cat $instance : $type}]
  lappend lines [format "DECODE %s %s %s %s %s %s" $name [get_full_name $cell] \
    [get_property $cell ref_name] [cell_delay $cell] [join $window " "] [join $types ,]]

  foreach signal {mw_en mw_sid[0] mw_sid[1]} {
    set times [dict create]
    set pins {}
    set complete 1
    foreach entry $entries {
      lassign $entry entry_signal input entry_parity partition points
      if {$entry_signal ne $signal} {
        continue
      }
      dict set decode_partition $name $partition 1
      foreach point $points {
        lassign $point side own edge time
        if {$time eq ""} {
          set complete 0
          continue
        }
        dict lappend times "$side $own" $time
      }
      lappend pins "[get_full_name $input]/$entry_parity"
    }
    if {![llength $pins]} {
      lappend misses "$name: no decode input of $signal"
      continue
    }
    if {!$complete || [dict size $times] != 4} {
      lappend misses "$name: no arrival of $signal at its decode inputs [join [lsort -unique $pins] ,]"
      continue
    }
    set window {}
    foreach key {{min rise} {min fall} {max rise} {max fall}} {
      set values [dict get $times $key]
      lappend window [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]
    }
    lappend lines [format "SIGNAL %s %s %s %s" $name $signal [join $window " "] [join [lsort -unique $pins] ,]]
  }

  foreach entry $entries {
    if {[lindex $entry 0] eq "-"} {
      lappend misses "$name: decode input [get_full_name [lindex $entry 1]] comes from no mw_en or mw_sid"
    }
  }
}

# --------------------------------------------------------------------------
# Gates of the write data
# --------------------------------------------------------------------------
set gates 0
set copy_partition [dict create]
foreach name $sram_names {
  if {![dict exists $decode_out $name]} {
    continue
  }
  regexp {^(u_buf[0-9]+)\.} $name -> copy
  foreach pin [get_pins $name/wd_in*] {
    set bit [lindex [split [get_full_name $pin] /] end]
    set driver [driver_of $pin]
    set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
    set inputs [expr {$cell eq "" ? {} : [get_pins -of_objects $cell -filter "direction == input"]}]
    if {$cell eq "" || ![string match AND2x* [get_property $cell ref_name]] || [llength $inputs] != 2} {
      lappend misses "$name/$bit has no 2-input AND driver"
      continue
    }
    set enable {}
    set data {}
    foreach input $inputs {
      lassign [root_of $input] root parity
      if {[list [get_full_name $root] $parity] eq [dict get $enable_root $name]} {
        lappend enable $input
      } else {
        lappend data $input
      }
    }
    if {[llength $enable] != 1} {
      lappend misses "$name/$bit: [llength $enable] inputs of [get_full_name $cell] share the we_in enable"
      continue
    }
    lassign [root_of $data] root parity source source_parity
    if {![regexp {^(u_pc[0-9]+)/mw_data\[([0-9]+)\]$} $source -> partition index] ||
        "wd_in\[$index\]" ne $bit || $source_parity} {
      lappend misses "$name/$bit: the data input of [get_full_name $cell] comes from '$source' $source_parity"
      continue
    }
    if {![dict exists $copy_partition $copy]} {
      dict set copy_partition $copy $partition
    } elseif {[dict get $copy_partition $copy] ne $partition} {
      lappend misses "$name/$bit: data from $partition, other gates of $copy from [dict get $copy_partition $copy]"
      continue
    }
    lassign [dict get $enable_root $name] root_name parity
    set window {}
    foreach side {min max} {
      foreach edge {rise fall} {
        set root_edge [expr {$parity ? [other_edge $edge] : $edge}]
        set at_enable [arrival_of $enable $side $edge]
        set at_root [arrival_of [get_pins $root_name] $side $root_edge]
        if {$at_enable eq "" || $at_root eq ""} {
          lappend window - -
          continue
        }
        foreach value [dict get $decode_out $name "$side $edge"] {
          lappend window [format %.1f [expr {$value + $at_enable - $at_root}]]
        }
      }
    }
    set figures [concat [arrivals $data] $window [cell_delay $cell]]
    if {[lsearch $figures -] >= 0} {
      lappend misses "$name/$bit: no arrival or delay at [get_full_name $cell]"
      continue
    }
    lappend lines [format "GATE %s %s %s %s %s %s %s" $name $bit [get_full_name $cell] \
      [get_property $cell ref_name] [lindex [split [get_full_name $data] /] end] \
      [lindex [split [get_full_name $enable] /] end] [join $figures " "]]
    incr gates
  }
}

dict for {name partitions} $decode_partition {
  regexp {^(u_buf[0-9]+)\.} $name -> copy
  set expected [expr {[dict exists $copy_partition $copy] ? [dict get $copy_partition $copy] : "-"}]
  if {[dict keys $partitions] ne [list $expected]} {
    lappend misses "$name: decode from [dict keys $partitions], write data from $expected"
  }
}

# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------
set channel [open $table w]
puts $channel "# arrivals in ps at TT without derates, flat: min rise, max rise, min fall, max fall"
puts $channel "# netlists $top_netlist $pc_netlist"
puts $channel "# parasitics $top_spef $pc_spef, [llength [unannotated_drivers]] loaded drivers without"
puts $channel "# delays in ps: least and most over the cell's arcs, min analysis, then max"
puts $channel "# DECODE sram cell type delays, first and last path to the output as write\[s\]:"
puts $channel "#   min rise, min fall, max rise, max fall, then cells"
puts $channel "# SIGNAL sram signal first and last path at the decode cell, in the signal's own edges:"
puts $channel "#   min rise, min fall, max rise, max fall, then pins/inverters (x through another cell)"
puts $channel "# GATE sram bit gate cell data_pin enable_pin data arrivals, enable paths as DECODE, delays"
puts $channel [join $lines \n]
foreach miss $misses {
  puts $channel "MISSING $miss"
}
puts $channel "END srams [llength $sram_names] gates $gates misses [llength $misses]"
close $channel

puts "SRAMs [llength $sram_names], gates $gates, misses [llength $misses]"
foreach miss [lrange $misses 0 19] {
  puts "MISSING $miss"
}
exit [expr {[llength $misses] > 0}]
