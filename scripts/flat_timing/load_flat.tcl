# ==========================================================================
# load_flat.tcl : top and partition copies linked flat with parasitics
# ==========================================================================

# Exit status 2 stands for an input that is missing or can't be read, so
# that a make rule can tell it from a timing miss (status 1).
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

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
set corner      [input_value FLAT_CORNER {SS FF TT}]
set top_netlist [input_file FLAT_TOP_NETLIST]
set pc_netlist  [input_file FLAT_PC_NETLIST]
set top_spef    [input_file FLAT_TOP_SPEF]
set pc_spef     [input_file FLAT_PC_SPEF]

source flow/kit.tcl
set libraries [concat [kit_liberty $corner] [list $sram_lib]]
foreach library $libraries {
  if {![file readable $library]} {
    input_error "no Liberty $library"
  }
}

# --------------------------------------------------------------------------
# Cells and netlists
# --------------------------------------------------------------------------
# The partition's own Liberty view is never read: its module in the
# partition netlist must stand in for every copy.
foreach library $libraries {
  read_liberty $library
}

if {[catch {
  read_verilog $pc_netlist
  read_verilog $top_netlist
  link_design wds_top
} message]} {
  input_error "netlists: $message"
}

set partitions [get_cells -quiet -filter "ref_name == wds_pc" *]
if {[llength $partitions] == 0} {
  input_error "no copy of wds_pc in $top_netlist"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    input_error "[get_full_name $partition] is bound to a cell, not to the partition netlist"
  }
}
set partition_names [lsort [lmap partition $partitions {get_full_name $partition}]]
puts "partition copies: $partition_names"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
if {[catch {
  read_spef $top_spef
  foreach name $partition_names {
    read_spef -path $name $pc_spef
  }
} message]} {
  input_error "parasitics: $message"
}

# Drivers without parasitics, apart from outputs that drive nothing (the
# unused carry outputs of full adders)
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {![string match " *" $line] || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0} {
      lappend loaded $name
    }
  }
  return $loaded
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The layouts are routed, so the clocks are propagated and the port budgets
# count from the registers' mean arrival, here over every copy's registers.
#
# The top's constraints leave the crossings between a host clock and the
# core clock to the partition, whose own constraints bound them. Each copy
# takes those clock-to-clock exceptions with its clocks renamed: a
# partition clock becomes the top clock of its name plus the copy's number
# (ck_wr in u_pc2 is ck_wr2), or else the top clock of the same name.
proc clock_exceptions {file} {
  set channel [open $file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $line] &&
        [regexp {\-from \[get_clocks [^]]+\]} $line] &&
        [regexp {\-to \[get_clocks [^]]+\]} $line]} {
      lappend found $line
    }
  }
  return $found
}

proc copy_clock {name copy} {
  foreach candidate [list $name$copy $name] {
    if {[llength [get_clocks -quiet $candidate]] == 1} {
      return $candidate
    }
  }
  input_error "partition clock $name has no clock at the top for copy $copy"
}

proc read_flat_constraints {top_sdc pc_sdc} {
  set ::clock_tree_built 1
  if {[catch {read_sdc $top_sdc} message]} {
    input_error "constraints $top_sdc: $message"
  }

  set crossings [clock_exceptions $pc_sdc]
  if {[llength $crossings] == 0} {
    input_error "$pc_sdc bounds no crossing between its clocks"
  }
  set applied {}
  foreach partition $::partition_names {
    if {![regexp {([0-9]+)$} $partition -> copy]} {
      input_error "partition copy $partition carries no number"
    }
    foreach command $crossings {
      set renamed $command
      foreach {whole name} [regexp -all -inline {\[get_clocks ([^]\s]+)\]} $command] {
        set renamed [string map [list $whole "\[get_clocks [copy_clock $name $copy]\]"] $renamed]
      }
      if {$renamed ni $applied} {
        if {[catch {uplevel #0 $renamed} message]} {
          input_error "crossing of $partition: $renamed: $message"
        }
        lappend applied $renamed
      }
    }
  }
  return $applied
}

# --------------------------------------------------------------------------
# Queries
# --------------------------------------------------------------------------
# Slack, startpoint and endpoint of the worst path of a selection, or
# {none - -} when nothing matches. They are read at once, because the next
# search frees the path ends of this one.
proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack {*}$args]
  set worst {none - -}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
      set worst [list [format %.1f $slack] \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set srams [get_cells -quiet -filter "ref_name == $sram_cell" *]
if {[llength $srams] == 0} {
  input_error "no $sram_cell in $top_netlist"
}
set sram_names [lsort -dictionary [lmap sram $srams {get_full_name $sram}]]
