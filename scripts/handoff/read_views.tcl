# ==========================================================================
# read_views.tcl : a level's Liberty view timed under a wrapper
# ==========================================================================

# Exit status 2 stands for an input that is missing or can't be read, and
# 1 for a fault of the view (an unlinked pin, a port without a check).
proc input_error {text} {
  puts "ERROR $text"
  puts "read_views.tcl: the inputs could not be read"
  exit 2
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    input_error "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path] || [file size $path] == 0} {
    input_error "$variable: no file $path"
  }
  return $path
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
if {![info exists ::env(HANDOFF_CORNER)] || $::env(HANDOFF_CORNER) ni {SS TT FF}} {
  input_error "HANDOFF_CORNER must be SS, TT or FF"
}
foreach variable {HANDOFF_CELL HANDOFF_WRAPPER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    input_error "$variable is not set"
  }
}
set corner    $::env(HANDOFF_CORNER)
set cell      $::env(HANDOFF_CELL)
set wrapper   $::env(HANDOFF_WRAPPER)
set instance_name u_$cell
set liberty   [input_file HANDOFF_LIB]
set stub      [input_file HANDOFF_STUB]
set block_sdc [input_file HANDOFF_SDC]
set groups    [input_file HANDOFF_GROUPS]
if {![info exists ::env(HANDOFF_OUT)] || $::env(HANDOFF_OUT) eq ""} {
  input_error "HANDOFF_OUT is not set"
}
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir
set slack_file  $out_dir/slacks_$corner.csv
set report_file $out_dir/paths_$corner.txt
file delete -force $slack_file $report_file

# ==========================================================================
# Read and link
# ==========================================================================

if {[catch {read_liberty $liberty} message]} {
  input_error "Liberty $liberty: $message"
}
set cells [get_lib_cells -quiet */$cell]
if {[llength $cells] != 1} {
  input_error "Liberty $liberty: [llength $cells] cells $cell"
}

with_output_to_variable units {report_units}
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
  input_error "time unit of the session is not 1ps:\n$units"
}

if {[catch {
  read_verilog $stub
  link_design $wrapper
} message]} {
  input_error "wrapper $stub: $message"
}

# --------------------------------------------------------------------------
# Link check
# --------------------------------------------------------------------------
set faults {}

set instances [get_cells -quiet *]
if {[llength $instances] != 1} {
  lappend faults "wrapper holds [llength $instances] instances, not one"
}
set instance [get_cells -quiet $instance_name]
if {[llength $instance] == 0} {
  input_error "wrapper has no instance $instance_name"
}
set library_cell [get_property $instance liberty_cell]
if {$library_cell eq "NULL"} {
  lappend faults "$instance_name ([get_property $instance ref_name]) is bound to no Liberty cell"
}

# every wrapper port reaches the instance pin of its own name
set port_count 0
foreach port [get_ports *] {
  incr port_count
  set name [get_full_name $port]
  set pin [get_pins -quiet "$instance_name/$name"]
  if {[llength $pin] == 0} {
    lappend faults "port $name: no pin $instance_name/$name"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    lappend faults "pin $instance_name/$name is unconnected"
    continue
  }
  set reached [lmap other [get_ports -quiet -of_objects $net] {get_full_name $other}]
  if {$reached ne [list $name]} {
    lappend faults "pin $instance_name/$name reaches ports {$reached}"
  }
}

# every instance pin has its Liberty pin and a wrapper port
set pin_count 0
foreach pin [get_pins -quiet $instance_name/*] {
  incr pin_count
  set name [get_property $pin lib_pin_name]
  if {$name eq ""} {
    lappend faults "pin [get_full_name $pin] has no Liberty pin"
  } elseif {[llength [get_ports -quiet $name]] == 0} {
    lappend faults "Liberty pin $name has no wrapper port"
  }
}

set library_name [expr {$library_cell eq "NULL" ? "no Liberty cell" : [get_full_name $library_cell]}]
puts "link: $port_count wrapper port bits, $pin_count instance pins of $library_name"
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "FAIL link $corner: $fault"
  }
  puts "FAIL link $corner: [llength $faults] faults"
  exit 1
}

# ==========================================================================
# Constraints
# ==========================================================================

# The block's constraints are run in an interpreter of their own, in which
# only create_clock and set_load are recorded and every other command does
# nothing, so that the periods and loads come from the committed file.
proc block_settings {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel

  set reader [interp create]
  interp eval $reader {
    rename source {}
    proc unknown {args} {return {}}
    proc get_ports {args} {return [lindex $args end]}
    proc get_clocks {args} {return [lindex $args end]}
    proc create_clock {args} {lappend ::clocks $args}
    proc set_load {args} {lappend ::loads $args}
    set ::clocks {}
    set ::loads {}
  }
  if {[catch {interp eval $reader $text} message]} {
    input_error "constraints $sdc: $message"
  }
  set settings [list [interp eval $reader {set ::clocks}] [interp eval $reader {set ::loads}]]
  interp delete $reader
  return $settings
}

lassign [block_settings $block_sdc] clock_commands load_commands

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------
# Ideal clocks without uncertainty, so the figures are the view's own.
set clock_names {}
foreach command $clock_commands {
  set options [dict create -name "" -period ""]
  set ports [lindex $command end]
  foreach {key value} [lrange $command 0 end-1] {
    dict set options $key $value
  }
  set name [dict get $options -name]
  set period [dict get $options -period]
  if {$name eq "" || ![string is double -strict $period]} {
    input_error "constraints $block_sdc: create_clock $command"
  }
  create_clock -name $name -period $period [get_ports $ports]
  set clock_period($name) $period
  lappend clock_names $name
}
puts "clocks: [join [lmap name $clock_names {string cat $name " " $clock_period($name)}] {, }] ps"

# --------------------------------------------------------------------------
# Loads
# --------------------------------------------------------------------------
foreach command $load_commands {
  lassign $command value patterns
  if {[llength $command] != 2 || ![string is double -strict $value]} {
    input_error "constraints $block_sdc: set_load $command"
  }
  set loaded [get_ports $patterns]
  set_load $value $loaded
  foreach port $loaded {
    set port_load([get_full_name $port]) $value
  }
}

# --------------------------------------------------------------------------
# Port groups
# --------------------------------------------------------------------------
set channel [open $groups]
set group_lines [split [read $channel] \n]
close $channel

set group_names {}
foreach line $group_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set ports [lassign $line name direction clock]
  if {$direction ni {input output} || ![info exists clock_period($clock)] ||
      [llength $ports] == 0} {
    input_error "$groups: unparsed line: $line"
  }
  set members [get_ports -quiet $ports]
  if {[llength $members] == 0} {
    input_error "$groups: group $name matches no port"
  }
  foreach port $members {
    if {[get_property $port direction] ne $direction} {
      input_error "$groups: [get_full_name $port] of $name is not an $direction"
    }
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $members
  } else {
    set_output_delay 0 -clock $clock $members
  }
  dict set group_info $name [list $direction $clock $members]
  lappend group_names $name
}

# ==========================================================================
# Timing
# ==========================================================================

# The timer gives INF where a point has no check, which Tcl takes for a
# number.
proc finite {value} {
  expr {[string is double -strict $value] && ![string match -nocase *inf* $value]
        && ![string match -nocase *nan* $value]}
}

# An input is checked at the instance pin, an output at the wrapper port.
# With zero external delay the slack gives the requirement directly.
set channel [open $slack_file w]
puts $channel "group,port,direction,clock,period,load,slack_max,slack_min"
set unchecked {}
set checked 0
foreach name $group_names {
  lassign [dict get $group_info $name] direction clock members
  foreach port $members {
    set port_name [get_full_name $port]
    if {$direction eq "input"} {
      set point [get_pins "$instance_name/$port_name"]
      set load ""
    } else {
      set point $port
      set load [expr {[info exists port_load($port_name)] ? $port_load($port_name) : 0}]
    }
    set slack_max [get_property $point slack_max]
    set slack_min [get_property $point slack_min]
    if {![finite $slack_max] || ![finite $slack_min]} {
      lappend unchecked "$name $port_name (setup $slack_max, hold $slack_min)"
    }
    incr checked
    puts $channel [join [list $name $port_name $direction $clock $clock_period($clock) \
      $load $slack_max $slack_min] ,]
  }
}
close $channel

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1 -digits 2
  report_checks -path_delay min -group_path_count 1 -digits 2
}
set channel [open $report_file w]
puts $channel $text
close $channel

puts "ports timed: $checked in [llength $group_names] groups"
if {[llength $unchecked] > 0} {
  foreach line [lrange $unchecked 0 19] {
    puts "FAIL timing $corner: no check on $line"
  }
  puts "FAIL timing $corner: [llength $unchecked] ports without a check"
  exit 1
}
puts "PASS timing $corner: $slack_file"
exit 0
