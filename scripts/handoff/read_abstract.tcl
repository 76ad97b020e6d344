# ==========================================================================
# read_abstract.tcl : a level's abstract LEF over the kit's technology
# ==========================================================================

proc input_error {text} {
  puts "ERROR $text"
  puts "read_abstract.tcl: the inputs could not be read"
  exit 2
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
foreach variable {HANDOFF_CELL HANDOFF_LEF HANDOFF_OUT FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    input_error "$variable is not set"
  }
}
set cell     $::env(HANDOFF_CELL)
set abstract $::env(HANDOFF_LEF)
set out_dir  $::env(HANDOFF_OUT)

source flow/kit.tcl
foreach path [list $kit_tech_lef $abstract] {
  if {![file readable $path] || [file size $path] == 0} {
    input_error "no file $path"
  }
}
file mkdir $out_dir
set pin_file $out_dir/lef_pins.txt
file delete -force $pin_file

# ==========================================================================
# Read
# ==========================================================================

foreach path [list $kit_tech_lef $abstract] {
  if {[catch {read_lef $path} message]} {
    input_error "LEF $path: $message"
  }
}

set db [ord::get_db]
set master [$db findMaster $cell]
if {$master eq "NULL"} {
  input_error "LEF $abstract: no macro $cell"
}
set units [[$db getTech] getDbUnitsPerMicron]

# ==========================================================================
# Size and pins
# ==========================================================================

set width  [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
puts [format "abstract: %s, class %s, %.3f x %.3f um, %.1f um2" \
  $cell [$master getType] $width $height [expr {$width * $height}]]

set faults {}
set signal_pins {}
set supply_pins {}
foreach edge {north south east west inside} {
  set on_edge($edge) 0
}
foreach terminal [$master getMTerms] {
  set name [$terminal getName]
  if {[$terminal getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    continue
  }
  set direction [string tolower [$terminal getIoType]]
  if {$direction ni {input output}} {
    lappend faults "pin $name is $direction"
  }
  lappend signal_pins "$direction $name"

  # edge of the pin's first shape
  set shapes {}
  foreach pin [$terminal getMPins] {
    lappend shapes {*}[$pin getGeometry]
  }
  if {[llength $shapes] == 0} {
    lappend faults "pin $name has no shape"
    continue
  }
  set box [lindex $shapes 0]
  set edge inside
  if {[$box yMax] == [$master getHeight]} {
    set edge north
  } elseif {[$box yMin] == 0} {
    set edge south
  } elseif {[$box xMax] == [$master getWidth]} {
    set edge east
  } elseif {[$box xMin] == 0} {
    set edge west
  }
  incr on_edge($edge)
}
set obstructions [llength [$master getObstructions]]

puts "pins: [llength $signal_pins] signal, [llength $supply_pins] supply ([join [lsort $supply_pins] {, }])"
puts "pins by edge: [join [lmap edge {north south east west inside} {string cat $edge " " $on_edge($edge)}] {, }]"
puts "obstructions: $obstructions shapes"

set channel [open $pin_file w]
puts $channel [join [lsort -dictionary -index 1 $signal_pins] \n]
close $channel

if {[llength $signal_pins] == 0} {
  lappend faults "no signal pin"
}
if {[llength $supply_pins] == 0} {
  lappend faults "no supply pin"
}
if {$obstructions == 0} {
  lappend faults "no obstruction"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "FAIL abstract: $fault"
  }
  exit 1
}
puts "PASS abstract: $pin_file"
exit 0
