# ==========================================================================
# boundary_power.tcl : switching of the top's nets that partitions drive
# ==========================================================================
# Sourced after the libraries, layout, parasitics and activity of a power
# run are read. A partition's timing view has no power, so the switching
# of the top's nets that its output pins drive is counted at neither level.
# Prints each output group's nets, largest load and switching power.

set supply 0.7
set groups [dict create]
foreach pin [get_pins -quiet -filter "direction == output" u_pc*/*] {
  set name [get_full_name $pin]
  if {![regexp {^(u_pc[0-9]+)/([A-Za-z_]+[A-Za-z])} $name -> copy port]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  with_output_to_variable text "report_net -digits 6 [list [get_full_name $net]]"
  # a range of loads reads as least-most, and the most counts
  if {![regexp {Total capacitance: ([0-9.e+]+)(?:-([0-9.e+]+))?} $text -> least load]} {
    error "no total capacitance for [get_full_name $net]"
  }
  if {$load eq ""} {
    set load $least
  }
  set activity [get_property $pin activity]
  set rate [lindex $activity 0]
  if {![string is double -strict $rate]} {
    error "no activity for $name: '$activity'"
  }
  set power [expr {0.5 * $load * 1e-12 * $supply * $supply * $rate}]
  dict update groups $port entry {
    if {![info exists entry]} {
      set entry {0 0.0 0.0}
    }
    lassign $entry count most sum
    set entry [list [incr count] [expr {max($most, $load)}] [expr {$sum + $power}]]
  }
}

puts [format "%-16s %6s %14s %12s" "partition output" nets "largest, fF" "power, mW"]
set total 0.0
foreach port [lsort [dict keys $groups]] {
  lassign [dict get $groups $port] count most sum
  puts [format "%-16s %6d %14.1f %12.3f" $port $count [expr {$most * 1000}] [expr {$sum * 1000}]]
  set total [expr {$total + $sum}]
}
puts [format "%-16s %6s %14s %12.3f" total "" "" [expr {$total * 1000}]]
