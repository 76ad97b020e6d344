# ==========================================================================
# load_level.tcl : hand-off netlist of one level, linked
# ==========================================================================

# Exit status 2 stands for an input that is missing or can't be read, and
# 1 for a fault of the views (an unresolved cell, an unannotated net).
proc input_error {text} {
  puts "ERROR $text"
  puts "[file tail [info script]]: the inputs could not be read"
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

proc input_value {variable choices} {
  if {![info exists ::env($variable)] || $::env($variable) ni $choices} {
    input_error "$variable must be one of $choices"
  }
  return $::env($variable)
}

# Runs BODY with the timer's messages logged and returns the warnings that
# it printed. An error stops the session as an unreadable input.
proc warnings_of {label body} {
  set log $::out_dir/[pid].messages
  log_begin $log
  set status [catch {uplevel #0 $body} message]
  log_end
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  file delete $log
  if {$status} {
    input_error "$label: $message"
  }
  return [lsearch -all -inline -regexp $lines {^Warning}]
}

proc fail_on {faults label} {
  if {[llength $faults] == 0} {
    return
  }
  foreach fault [lrange $faults 0 19] {
    puts "FAIL $label: $fault"
  }
  puts "FAIL $label: [llength $faults] faults"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
set level   [input_value HANDOFF_LEVEL {wds_pc wds_top}]
set corner  [input_value HANDOFF_CORNER {SS TT FF}]
set netlist [input_file HANDOFF_NETLIST]
if {![info exists ::env(HANDOFF_OUT)] || $::env(HANDOFF_OUT) eq ""} {
  input_error "HANDOFF_OUT is not set"
}
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# Liberty views of the blocks that the level places (the partition at the top)
set block_views {}
if {[info exists ::env(HANDOFF_BLOCK_LIBS)]} {
  foreach path $::env(HANDOFF_BLOCK_LIBS) {
    if {![file readable $path] || [file size $path] == 0} {
      input_error "HANDOFF_BLOCK_LIBS: no file $path"
    }
    lappend block_views $path
  }
}

source flow/kit.tcl
foreach library [concat [kit_liberty $corner] [list $sram_lib]] {
  if {![file readable $library]} {
    input_error "no Liberty $library"
  }
}

# ==========================================================================
# Libraries and link
# ==========================================================================

# The kit's SIMPLE libraries warn of timing groups on output ports at every
# read, so Liberty warnings are not counted here. The views' own Liberty
# text is read under a wrapper by read_views.tcl, which fails on them.
foreach library [concat [kit_liberty $corner] [list $sram_lib]] {
  warnings_of "Liberty $library" [list read_liberty $library]
}

# cells of the block views, by the libraries that each read adds
set block_cells {}
foreach block $block_views {
  set known [lmap library [get_libs *] {get_name $library}]
  warnings_of "Liberty $block" [list read_liberty $block]
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      lappend block_cells {*}[lmap cell [get_lib_cells -quiet [get_name $library]/*] {get_name $cell}]
    }
  }
}
if {[llength $block_views] > 0 && [llength $block_cells] == 0} {
  input_error "no cell in the views $block_views"
}

set link_faults [warnings_of "netlist $netlist" [list read_verilog $netlist]]
lappend link_faults {*}[warnings_of "link of $level" [list link_design $level]]

set leaf_count 0
set kinds [dict create]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  incr leaf_count
  set reference [get_property $instance ref_name]
  if {[get_property $instance liberty_cell] eq "NULL"} {
    lappend link_faults "[get_full_name $instance] ($reference) is bound to no Liberty cell"
    continue
  }
  if {$reference eq $sram_cell || $reference in $block_cells} {
    dict incr kinds $reference
  } else {
    dict incr kinds "standard cells"
  }
}
set kind_text [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]
puts "link $corner: $level, $leaf_count instances ($kind_text), [llength [get_nets *]] nets"

# every block view must be placed, and bound as a cell
foreach cell $block_cells {
  if {![dict exists $kinds $cell]} {
    lappend link_faults "no instance of the view's cell $cell"
  }
}
fail_on $link_faults "link $corner"
