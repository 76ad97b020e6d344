# ==========================================================================
# boundary_power.tcl : switching of the top's nets that partitions drive
# ==========================================================================
# A partition's timing view has no power, so the switching of the top's
# nets that its output pins drive is counted at neither level. This sums
# it with the sign-off run's own activity, on the top's layout and
# parasitics, and prints each output group's nets, largest load and power.

source flow/kit.tcl
foreach variable {BOUNDARY_DEF BOUNDARY_SPEF BOUNDARY_PC_LEF BOUNDARY_PC_LIB BOUNDARY_ACTIVITY} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "ERROR $variable names no readable file"
    exit 2
  }
}
foreach lib [concat [kit_liberty TT] [list $sram_lib $::env(BOUNDARY_PC_LIB)]] {
  read_liberty $lib
}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs [list $sram_lef $::env(BOUNDARY_PC_LEF)]] {
  read_lef $lef
}
read_def $::env(BOUNDARY_DEF)
read_spef $::env(BOUNDARY_SPEF)
set_cmd_units -capacitance pF

# The run's activity file holds one toggle rate and duty for each net, by
# its flat name, on lines of the form: set "::so::activity(NAME)" {RATE DUTY}
set rates [dict create]
set channel [open $::env(BOUNDARY_ACTIVITY)]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\(([^)]*)\)" \{([0-9.e+-]+) ([0-9.e+-]+)\}} $line -> name rate duty]} {
    dict set rates [string map {\\ {}} $name] $rate
  }
}
close $channel
if {[dict size $rates] == 0} {
  puts "ERROR $::env(BOUNDARY_ACTIVITY) holds no activity"
  exit 2
}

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
  set key [string map {/ .} $name]
  if {![dict exists $rates $key]} {
    puts "ERROR no activity for $name"
    exit 2
  }
  set rate [dict get $rates $key]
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
