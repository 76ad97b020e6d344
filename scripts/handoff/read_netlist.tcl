# ==========================================================================
# read_netlist.tcl : netlist and parasitics of one level at a corner
# ==========================================================================

source [file join [file dirname [info script]] load_level.tcl]

set spef [input_file HANDOFF_SPEF]
set report_file $out_dir/paths_netlist_$corner.txt
file delete -force $report_file

# ==========================================================================
# Parasitics
# ==========================================================================

set faults [warnings_of "SPEF $spef" [list read_spef $spef]]

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/parasitics_$corner.txt w]
puts -nonewline $channel $text
close $channel
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  input_error "report_parasitic_annotation gave no counts:\n$text"
}

# A driver whose net has no load has no wire, and the extraction writes no
# net for it (the unused CON output of a full adder). Every other driver
# must be annotated whole.
set dangling 0
set open_nets {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match " *" $line]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {$net eq ""} {
    lappend open_nets "$section driver $name has no net"
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$section eq "unannotated" && $loads == 0} {
    incr dangling
  } else {
    lappend open_nets "net [get_full_name $net] ($section, driver $name, $loads loads)"
  }
}
lappend faults {*}$open_nets

set net_count [llength [get_nets *]]
puts [format "parasitics %s: %s, %d nets, %d drivers unannotated of which %d drive no load, %d partially annotated" \
  $corner [file tail $spef] $net_count $unannotated $dangling $partial]
fail_on $faults "parasitics $corner"

# ==========================================================================
# Timing
# ==========================================================================

# The paths are timed with the hand-off's functional constraints, which
# fail on any warning as in read_constraints.tcl.
set sdc [input_file HANDOFF_SDC]
fail_on [warnings_of "constraints $sdc" [list read_sdc $sdc]] "constraints $corner"

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 1 -format end -digits 1
  report_checks -path_delay max -fields {slew cap} -digits 1
  report_checks -path_delay min -fields {slew cap} -digits 1
}
set channel [open $report_file w]
puts $channel $text
close $channel

puts [format "timing %s: worst setup %.1f ps, worst hold %.1f ps, %d and %d failing endpoints (%s)" \
  $corner $setup $hold [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  [file tail $report_file]]
puts "PASS netlist $corner: $level linked, every loaded net annotated"
exit 0
