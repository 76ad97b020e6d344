# ==========================================================================
# sram_timed.tcl : SDF of the routed top at TT, nominal
# ==========================================================================

proc input_file {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "ERROR $variable: no readable file"
    exit 2
  }
  return $::env($variable)
}

set netlist [input_file TIMED_NETLIST]
set spef    [input_file TIMED_SPEF]
set sdc     [input_file TIMED_SDC]
set pc_lib  [input_file TIMED_PC_LIB]
if {![info exists ::env(TIMED_SDF)]} {
  puts "ERROR TIMED_SDF is not set"
  exit 2
}
set sdf $::env(TIMED_SDF)

# --------------------------------------------------------------------------
# Libraries and netlist
# --------------------------------------------------------------------------
source flow/kit.tcl
foreach library [concat [kit_liberty TT] [list $sram_lib $pc_lib]] {
  read_liberty $library
}
read_verilog $netlist
link_design wds_top
read_spef $spef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The SDC's derates stand for variation, which a typical rerun leaves out,
# so they are taken off after it is read.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# Drivers without parasitics must drive nothing (the spare gates).
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set unannotated 0
foreach line [split $text \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {![string match " *" $line] || [llength $pin] == 0} {
    continue
  }
  incr unannotated
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded [get_full_name $pin]
  }
}
puts "SPEF_UNANNOTATED $unannotated drivers, [llength $loaded] with loads"
if {[llength $loaded]} {
  puts "ERROR drivers with loads and no parasitics: [lrange $loaded 0 9]"
  exit 1
}

# --------------------------------------------------------------------------
# SDF and the cells it must cover
# --------------------------------------------------------------------------
write_sdf -no_timestamp -no_version -digits 3 $sdf

# Every cell with an input must be annotated, so the cells go out beside
# the SDF with their input count. Tie cells have none and no SDF entry.
set lines {}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {[llength $lib_cell] == 0} {
    continue
  }
  set inputs [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]
  lappend lines "[get_full_name $cell] [get_name $lib_cell] $inputs"
}
set channel [open $sdf.cells w]
puts $channel [join $lines \n]
close $channel
puts "SDF_LEAF_CELLS [llength $lines]"

# --------------------------------------------------------------------------
# Write-enable trees
# --------------------------------------------------------------------------
# The cells between the partitions' pins and the enable input of each
# wd_in gate, for the check that slows them down. A gate input is the
# data input where buffers and inverters alone lead back to mw_data.
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc ref_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

proc data_root {pin} {
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [ref_of $driver]]} {
      return $driver
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
}

set enable_pins {}
set gates 0
set gate_lines {}
foreach sram [get_cells -filter "ref_name == $sram_cell" *] {
  foreach pin [get_pins [get_full_name $sram]/wd_in*] {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      continue
    }
    incr gates
    lappend gate_lines "[get_full_name $sram] [get_full_name $pin] [get_full_name [get_cells -of_objects $driver]]"
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set root [data_root $input]
      if {$root eq "" || ![string match */mw_data* [get_full_name $root]]} {
        lappend enable_pins $input
      }
    }
  }
}

set tree [dict create]
set queue $enable_pins
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set driver [driver_of $pin]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {[dict exists $tree $name] || [regexp {^(wds_pc|DFF|SDF|ICG|DHL|DLL)} [ref_of $driver]]} {
    continue
  }
  dict set tree $name 1
  lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
}
set channel [open $sdf.gates w]
puts $channel [join $gate_lines \n]
close $channel
set channel [open $sdf.enable w]
puts $channel [join [lsort [dict keys $tree]] \n]
close $channel
puts "SDF_ENABLE_TREE gates $gates enable_pins [llength $enable_pins] cells [dict size $tree]"
