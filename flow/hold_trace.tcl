# ==========================================================================
# hold_trace.tcl : hold buffers of a finished level by path class
# ==========================================================================

set ::clock_tree_built 1
source flow/common.tcl

foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build_dir/final.spef
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# holdN and PORT_holdN from hold repair and the host-input padding,
# PREFIX_hold_N and PREFIX_hold_N_M from the ECO stage
proc is_hold_buffer {name} {
  regexp {(^|_)hold_?[0-9]+(_[0-9]+)?$} $name
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}

# --------------------------------------------------------------------------
# Clock groups
# --------------------------------------------------------------------------
# A register's group is the clock gate that clocks it, or the clock port
# for a register on the free tree. Buffers and inverters are walked up.
proc clock_group {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return "-"
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "-"
}

proc clock_domain {group} {
  if {[regexp {^ck_} $group]} {
    return $group
  }
  set inst [$::block findInst $group]
  if {$inst eq "NULL"} {
    return $group
  }
  return [clock_domain [clock_group $inst]]
}

# Register clock arrivals at FF, from the constraints' own helper
set arrival [dict create]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set found [::clock_arrival::sinks [get_name $clock]]
  if {[dict exists $found FF]} {
    dict for {pin time} [dict get $found FF] {
      dict set arrival [string map {\\ {}} [get_full_name $pin]] $time
    }
  }
}

proc clock_arrival {inst_name} {
  set key [string map {\\ {}} "$inst_name/CLK"]
  if {[dict exists $::arrival $key]} {
    return [dict get $::arrival $key]
  }
  return ""
}

# --------------------------------------------------------------------------
# Scan links
# --------------------------------------------------------------------------
# Each scan input is walked up through hold buffers to the register or
# port that drives it.
proc link_source {iterm} {
  set net [$iterm getNet]
  set buffers 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $buffers]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list none - $buffers]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDFH|^DFF} $master]} {
      return [list register [$driver getName] $buffers]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list logic [$driver getName] $buffers]
    }
    if {[is_hold_buffer [$driver getName]]} {
      incr buffers
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list none - $buffers]
}

# Class of a link or path between two registers by their clock groups
proc group_class {launch_group capture_group} {
  if {$launch_group eq $capture_group} {
    if {[regexp {^ck_} $capture_group]} {
      return "one ungated clock tree"
    }
    return "one clock gate"
  }
  if {[clock_domain $launch_group] eq [clock_domain $capture_group]} {
    return "different clock gates of one clock"
  }
  return "different clocks"
}

set link_counts [dict create]
set link_skews  [dict create]
set link_pairs  [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [link_source [$inst findITerm SI]] kind source buffers
  set capture_group [clock_group $inst]
  if {$kind eq "register"} {
    set launch_group [clock_group [$block findInst $source]]
    set class [group_class $launch_group $capture_group]
    if {$class eq "different clock gates of one clock"} {
      dict incr link_pairs "$launch_group -> $capture_group"
    }
    set launch [clock_arrival $source]
    set capture [clock_arrival [$inst getName]]
    if {$launch ne "" && $capture ne ""} {
      dict lappend link_skews "$class [expr {$buffers > 0}]" [expr {$capture - $launch}]
    }
  } else {
    set class "from $kind"
  }
  dict incr link_counts "$class|[expr {$buffers > 0 ? "with hold buffers" : "without"}]"
}

# --------------------------------------------------------------------------
# Hold buffers by class
# --------------------------------------------------------------------------
# Each hold buffer is classed by the worst early path through it.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(u_[A-Za-z_]+[0-9]*)} $name -> unit]} {
    return $unit
  }
  return "own registers"
}

proc port_class {name} {
  switch -regexp -- $name {
    {^hw[0-9]*_}   { return "host inputs" }
    {^scan_in}     { return "scan input ports" }
    {^scan_en}     { return "scan enable" }
    {^rst_}        { return "reset inputs" }
    default        { return "inputs [regsub {[0-9]*(\[.*)?$} $name {}]" }
  }
}

set classes [dict create]
set hold_total 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![is_hold_buffer [$inst getName]]} {
    continue
  }
  set area [cell_area $inst]
  incr hold_total
  set hold_area [expr {$hold_area + $area}]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set path [lindex [find_timing_paths -through [get_pins $output] -path_delay min \
    -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    set class "no timed path"
  } else {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    set start_is_port [expr {[llength [get_ports -quiet [string map {\\ {}} $start_name]]] > 0}]
    if {$start_is_port} {
      set class [port_class $start_name]
    } elseif {[regexp {/SI$} $end_name]} {
      set launch [$block findInst [regsub {/[^/]+$} $start_name {}]]
      set capture [$block findInst [regsub {/[^/]+$} $end_name {}]]
      set class "scan links, [group_class [clock_group $launch] [clock_group $capture]]"
    } elseif {[llength [get_ports -quiet [string map {\\ {}} $end_name]]] > 0} {
      set class "functional, [unit_of $start_name] to output ports"
    } else {
      set class "functional, [unit_of $start_name] to [unit_of $end_name]"
    }
  }
  dict update classes $class entry {
    if {![info exists entry]} {
      set entry {0 0.0}
    }
    lassign $entry count sum
    set entry [list [incr count] [expr {$sum + $area}]]
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
set report $build_dir/reports/hold_trace.rpt
set channel [open $report w]
puts $channel [format "%-52s %7s %10s" "hold buffers by class" cells "area um2"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count sum
  puts $channel [format "%-52s %7d %10.2f" $class $count $sum]
}
puts $channel [format "%-52s %7d %10.2f" total $hold_total $hold_area]

puts $channel ""
puts $channel [format "%-60s %7s" "scan links by clock group" links]
foreach key [lsort [dict keys $link_counts]] {
  lassign [split $key |] class state
  puts $channel [format "%-60s %7d" "$class, $state" [dict get $link_counts $key]]
}

puts $channel ""
puts $channel [format "%-60s %7s %8s %8s %8s" "capture minus launch clock at FF, ps (mid arrivals)" links least mean most]
foreach key [lsort [dict keys $link_skews]] {
  set values [dict get $link_skews $key]
  set name [expr {[string index $key end] ? "[string range $key 0 end-2], with hold buffers" : "[string range $key 0 end-2], without"}]
  puts $channel [format "%-60s %7d %8.1f %8.1f %8.1f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

puts $channel ""
puts $channel [format "%-70s %7s" "links between clock gates, launch -> capture" links]
foreach pair [lsort [dict keys $link_pairs]] {
  puts $channel [format "%-70s %7d" $pair [dict get $link_pairs $pair]]
}
close $channel

set channel [open $report]
puts [read $channel]
close $channel
