# ==========================================================================
# read_constraints.tcl : one mode's constraints on the linked netlist
# ==========================================================================

source [file join [file dirname [info script]] load_level.tcl]

set mode [input_value HANDOFF_MODE {func shift}]
set sdc  [input_file HANDOFF_SDC]

# ==========================================================================
# Read
# ==========================================================================

# Every warning fails the mode. An object that is not found drops its
# constraint silently, which the timer would otherwise accept.
set warnings [warnings_of "constraints $sdc" [list read_sdc $sdc]]
set missing [lsearch -all -inline -regexp $warnings {not found}]

# --------------------------------------------------------------------------
# Commands of the file
# --------------------------------------------------------------------------
set channel [open $sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set commands [dict create]
foreach line [split $text \n] {
  if {[regexp {^\s*([a-z_]+)\s} $line -> command]} {
    dict incr commands $command
  }
}
set counted [lmap command {create_clock create_generated_clock set_input_delay set_output_delay
                           set_false_path set_max_delay set_multicycle_path set_case_analysis} {
  if {![dict exists $commands $command]} {
    continue
  }
  string cat $command " " [dict get $commands $command]
}]

set clocks [lmap clock [all_clocks] {
  string cat [get_full_name $clock] " " [format %g [get_property $clock period]]
}]
puts "constraints $mode: [file tail $sdc], [llength $warnings] warnings ([llength $missing] objects not found)"
puts "clocks $mode: [join $clocks {, }] ps"
puts "commands $mode: [join $counted {, }]"

if {[llength $clocks] == 0} {
  lappend warnings "no clock defined"
}
fail_on [lmap warning $warnings {string trim $warning}] "constraints $mode"
puts "PASS constraints $mode: read on the $level netlist"
exit 0
