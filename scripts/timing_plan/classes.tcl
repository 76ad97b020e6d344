# ==========================================================================
# classes.tcl : flat endpoint slack sorted into path classes
# ==========================================================================

source [file join [file dirname [info script]] .. flat_timing load_flat.tcl]

set mode    [input_value FLAT_MODE {func shift}]
set top_sdc [input_file FLAT_SDC]
set pc_sdc  [input_file FLAT_PC_SDC]
if {![info exists ::env(CLASSES_OUT)] || $::env(CLASSES_OUT) eq ""} {
  input_error "CLASSES_OUT is not set"
}
set table_file $::env(CLASSES_OUT)
set data_file  [file rootname $table_file].tsv
file mkdir [file dirname $table_file]
file delete -force $table_file $data_file

set applied [read_flat_constraints $top_sdc $pc_sdc]
set unannotated [unannotated_drivers]

# ==========================================================================
# Classes
# ==========================================================================

# Every class is listed even without a path, so that a class that has
# none shows as such and not as a zero.
set class_order {
  "host data into FIFO entries"
  "host into entry clock gates"
  "host into FIFO write side"
  "partition u_sched (grant loop)"
  "partition u_host_fifo core side"
  "partition u_host_fifo write side"
  "partition u_ingress"
  "partition u_egress"
  "partition u_rst_sync"
  "partition host-clock crossings"
  "partition, other"
  "commands and reservations"
  "TSV outputs"
  "SRAM write data"
  "SRAM address"
  "SRAM control"
  "SRAM read through bank mux"
  "ring and configuration crossings"
  "ring ports"
  "scan ports"
  "reset inputs"
  "host ready outputs"
  "other ports"
  "top internal"
}

proc is_port {name} {
  return [expr {[string first / $name] < 0}]
}

proc partition_of {name} {
  if {[regexp {^(u_pc[0-9]+)/([^./]+)} $name -> partition unit]} {
    return [list $partition $unit]
  }
  return {}
}

proc is_ring_clock {clock} {
  return [string match *ring* $clock]
}

proc path_class {start end start_clock end_clock} {
  set start_port [is_port $start]
  set end_port   [is_port $end]

  # host write ports
  if {$start_port && [regexp {^hw[0-9]+_} $start]} {
    if {[regexp {^u_pc[0-9]+/u_host_fifo\.g_entry\[[0-9]+\]\.u_icg} $end]} {
      return "host into entry clock gates"
    }
    if {[regexp {^u_pc[0-9]+/u_host_fifo\.g_entry\[[0-9]+\]\.} $end]} {
      return "host data into FIFO entries"
    }
    return "host into FIFO write side"
  }
  if {$end_port && [regexp {^hw[0-9]+_rdy} $end]} {
    return "host ready outputs"
  }

  # other ports
  if {($start_port && [regexp {^(cmd|rsv)} $start]) || ($end_port && [regexp {^cmd} $end])} {
    return "commands and reservations"
  }
  if {$end_port && [string match tsv* $end]} {
    return "TSV outputs"
  }
  if {($start_port && [string match ring_i* $start]) ||
      ($end_port && [string match ring_o* $end])} {
    return "ring ports"
  }
  if {($start_port && [string match scan_in* $start]) ||
      ($end_port && [string match scan_out* $end])} {
    return "scan ports"
  }
  if {$start_port && [string match rst_* $start]} {
    return "reset inputs"
  }
  if {$start_port || $end_port} {
    return "other ports"
  }

  # SRAM pins and the read data
  if {[regexp {^u_buf[0-9]+\.u_sram[0-9]+\.u_ram/([a-z_]+)} $end -> pin]} {
    switch -- $pin {
      wd_in   { return "SRAM write data" }
      addr_in { return "SRAM address" }
      default { return "SRAM control" }
    }
  }
  if {[regexp {^u_buf[0-9]+\.u_sram[0-9]+\.u_ram/} $start] ||
      [regexp {^u_pc[0-9]+/u_egress\.capture_} $end]} {
    return "SRAM read through bank mux"
  }

  # ring and configuration crossings
  if {$start_clock ne $end_clock &&
      ([is_ring_clock $start_clock] || [is_ring_clock $end_clock])} {
    return "ring and configuration crossings"
  }

  # inside one partition copy
  set start_unit [partition_of $start]
  set end_unit   [partition_of $end]
  if {[llength $start_unit] == 0 || [llength $end_unit] == 0 ||
      [lindex $start_unit 0] ne [lindex $end_unit 0]} {
    return "top internal"
  }
  if {$start_clock ne $end_clock} {
    return "partition host-clock crossings"
  }
  set unit [lindex $end_unit 1]
  switch -- $unit {
    u_sched     { return "partition u_sched (grant loop)" }
    u_ingress   { return "partition u_ingress" }
    u_egress    { return "partition u_egress" }
    u_rst_sync  { return "partition u_rst_sync" }
    u_host_fifo {
      if {[string match *wr* $end_clock]} {
        return "partition u_host_fifo write side"
      }
      return "partition u_host_fifo core side"
    }
  }
  return "partition, other"
}

# ==========================================================================
# Endpoints
# ==========================================================================

proc clock_name {end property} {
  if {[catch {get_name [get_property $end $property]} name] || $name eq ""} {
    return unclocked
  }
  return $name
}

# Worst path of every endpoint as {slack start end start_clock end_clock},
# keyed by endpoint. An endpoint that has paths in several groups keeps its
# worst one only.
proc endpoint_worst {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 \
    -endpoint_path_count 1]
  set worst [dict create]
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set end_name [get_full_name [get_property $end endpoint]]
    if {[dict exists $worst $end_name] && [lindex [dict get $worst $end_name] 0] <= $slack} {
      continue
    }
    dict set worst $end_name [list $slack \
      [get_full_name [get_property $end startpoint]] $end_name \
      [clock_name $end startpoint_clock] [clock_name $end endpoint_clock]]
  }
  return $worst
}

set near_margin 50.0

# One row per class: {count failing near slack start end start_clock end_clock}
proc class_rows {side worst} {
  set rows [dict create]
  dict for {end_name path} $worst {
    lassign $path slack start end start_clock end_clock
    set class [path_class $start $end $start_clock $end_clock]
    lappend ::endpoint_lines [join [list $side $class [format %.1f $slack] $start $end \
      $start_clock $end_clock] \t]
    if {![dict exists $rows $class]} {
      dict set rows $class [list 0 0 0 $slack $start $end $start_clock $end_clock]
    }
    lassign [dict get $rows $class] count failing near worst_slack
    incr count
    if {$slack < 0} {
      incr failing
    } elseif {$slack < $::near_margin} {
      incr near
    }
    set row [lreplace [dict get $rows $class] 0 2 $count $failing $near]
    if {$slack < $worst_slack} {
      set row [lreplace $row 3 7 $slack $start $end $start_clock $end_clock]
    }
    dict set rows $class $row
  }
  return $rows
}

# setup in func, hold at FF only, both checks in shift
set checks max
if {$mode eq "shift" || $corner eq "FF"} {
  lappend checks min
}

set tables [dict create]
set endpoint_lines {}
foreach side $checks {
  set worst [endpoint_worst $side]
  puts "endpoints timed, [expr {$side eq "max" ? "setup" : "hold"}]: [dict size $worst]"
  dict set tables $side [class_rows $side $worst]
  dict set totals $side [dict size $worst]
}

# worst path of each class in full
set paths_file [file rootname $table_file].paths.txt
set endpoints_file [file rootname $table_file].endpoints.tsv
file delete -force $paths_file $endpoints_file
foreach side $checks {
  dict for {class row} [dict get $tables $side] {
    lassign $row count failing near slack start end
    set channel [open $paths_file a]
    puts $channel "\n[string repeat = 74]\n$class, $side, [format %.1f $slack] ps\n[string repeat = 74]"
    close $channel
    set start_object [get_pins -quiet $start]
    if {[llength $start_object] == 0} {
      set start_object [get_ports $start]
    } else {
      set start_object [get_cells -of_objects $start_object]
    }
    set end_object [get_pins -quiet $end]
    if {[llength $end_object] == 0} {
      set end_object [get_ports $end]
    }
    report_checks -path_delay $side -from $start_object -to $end_object \
      -fields {slew cap fanout} -digits 1 >> $paths_file
  }
}
set channel [open $endpoints_file w]
puts $channel [join $endpoint_lines \n]
close $channel

# ==========================================================================
# Tables
# ==========================================================================

set table_lines {}
lappend table_lines "Path classes of wds_top timed flat, mode $mode, corner $corner (slack in ps)"
lappend table_lines "netlists    $top_netlist $pc_netlist"
lappend table_lines "parasitics  $top_spef, $pc_spef for [join $partition_names {, }]"
lappend table_lines "constraints $top_sdc, crossings of $pc_sdc"
lappend table_lines "drivers of loaded nets without parasitics: [llength $unannotated]"
lappend table_lines "near: endpoints passing by less than [format %.0f $near_margin] ps"

set data_lines {}
lappend data_lines [join {mode corner check class endpoints failing near worst start end start_clock end_clock} \t]

set row_format "%-34s %9s %9s %8s %6s  %s"
foreach side $checks {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  lappend table_lines ""
  lappend table_lines [string repeat = 118]
  lappend table_lines "[string totitle $check], [dict get $totals $side] endpoints"
  lappend table_lines [string repeat = 118]
  lappend table_lines [format $row_format class worst endpoints failing near "worst path"]
  lappend table_lines [string repeat - 118]
  set rows [dict get $tables $side]
  foreach class [concat $class_order [lsort [dict keys $rows]]] {
    if {[info exists listed($side,$class)]} {
      continue
    }
    set listed($side,$class) 1
    if {![dict exists $rows $class]} {
      lappend table_lines [format $row_format $class "no path" - - - ""]
      lappend data_lines [join [list $mode $corner $check $class 0 - - none - - - -] \t]
      continue
    }
    lassign [dict get $rows $class] count failing near slack start end start_clock end_clock
    lappend table_lines [format $row_format $class [format %.1f $slack] $count $failing $near \
      "$start ($start_clock)"]
    lappend table_lines [format $row_format "" "" "" "" "" "-> $end ($end_clock)"]
    lappend data_lines [join [list $mode $corner $check $class $count $failing $near \
      [format %.1f $slack] $start $end $start_clock $end_clock] \t]
  }
}

# The data file is written last, so that its presence marks a whole run.
set channel [open $table_file w]
puts $channel [join $table_lines \n]
close $channel
set channel [open $data_file w]
puts $channel [join $data_lines \n]
close $channel
puts [join $table_lines \n]
exit 0
