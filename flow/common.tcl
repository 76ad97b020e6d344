# ==========================================================================
# common.tcl : loads a level's design, constraints and wire values
# ==========================================================================

source flow/kit.tcl

# stage inputs, set by make
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set stage_in  $::env(STAGE_IN)
set sdc_file  $::env(SDC_FILE)
set corner    $::env(CORNER)
source flow/$level/settings.tcl

# a speed grade's level builds the module of its base level
if {![info exists design]} {
  set design $level
}
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Views and design
# --------------------------------------------------------------------------
if {[file extension $stage_in] eq ".v"} {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# A session after placement times SS and FF together, each as a corner of
# its own. A level with corner_budgets gives each corner a constraint mode
# of its own (see retarget_block_ports), and each library is read once.
set corner_modes [expr {[llength $corner] > 1 && [info exists corner_budgets] && $corner_budgets}]
if {$corner_modes} {
  set corner_libraries [dict create]
  foreach name $corner {
    set files [concat [kit_liberty $name] [set macro_libs_[string tolower $name]]]
    dict set corner_libraries $name $files
    foreach lib $files {
      if {![info exists ::read_once($lib)]} {
        read_liberty $lib
        set ::read_once($lib) 1
      }
    }
  }
} elseif {[llength $corner] > 1} {
  define_corners {*}$corner
  foreach name $corner {
    foreach lib [concat [kit_liberty $name] [set macro_libs_[string tolower $name]]] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [concat [kit_liberty $corner] [set macro_libs_[string tolower $corner]]] {
    read_liberty $lib
  }
}

if {[file extension $stage_in] eq ".v"} {
  read_verilog $stage_in
  link_design $design
} else {
  read_db $stage_in
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# A query in the constraints that matches nothing stops the stage, so that a
# renamed port or register cannot silently drop its constraint.
proc strict_query {query args} {
  set found [$query {*}$args]
  if {[llength $args] == 0 || "-quiet" in $args || "-of_objects" in $args} {
    return $found
  }
  foreach pattern [lindex $args end] {
    if {[llength [$query -quiet {*}[lrange $args 0 end-1] $pattern]] == 0} {
      error "$query: '$pattern' matches nothing"
    }
  }
  return $found
}

proc read_constraints {file {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    interp alias {} ::$query {} strict_query ::loose_$query
  }
  set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
  set failed [catch {read_sdc {*}$options $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

proc corner_mode {name} {
  return func_$name
}

# With corner modes, each corner's scene is timed by its own copy of the
# constraints. Commands that change constraints run once in each.
proc in_each_mode {script} {
  if {!$::corner_modes} {
    uplevel 1 $script
    return
  }
  foreach name $::corner {
    set_mode [corner_mode $name]
    uplevel 1 $script
  }
}

if {$corner_modes} {
  foreach name $corner {
    read_constraints $sdc_file [corner_mode $name]
  }
  foreach name $corner {
    define_scene $name -mode [corner_mode $name] -liberty [dict get $corner_libraries $name]
  }
} else {
  read_constraints $sdc_file
}

# --------------------------------------------------------------------------
# Port budgets on a block's clock
# --------------------------------------------------------------------------
# A clock that reaches no register of this level, only a block's pin, has
# no mean arrival here, so the constraints time its ports from the ideal
# edge while the block's timing view adds the block's own insertion. The
# repairs time those ports from the block registers' mean arrival, as the
# specification counts the budget: the arrival at the block's clock pin,
# plus the block's own mean from its clock report. A session times both
# corners with one set of delays, so late budgets take the slow corner's
# mean and early ones the fast corner's: exact where each check binds
# (setup at SS, hold at FF), about 85 ps off at the other corner. Only the
# layout sessions do this; sign-off reads the constraints as they are.
proc block_clock_means {report} {
  if {![file readable $report]} {
    error "block clock report $report is missing"
  }
  set means {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+(SS|FF|TT)\s+\d+\s+\S+\s+(\S+)\s} $line -> clock corner mean]} {
      dict set means $clock $corner $mean
    }
  }
  close $channel
  return $means
}

proc retarget_block_ports {} {
  if {![llength $::block_port_budgets]} {
    return
  }
  if {$::corner_modes} {
    retarget_block_ports_by_mode
    return
  }
  set means [block_clock_means $::block_clock_report]
  foreach {clock pin block_clock budgets} $::block_port_budgets {
    if {![dict exists $means $block_clock SS] || ![dict exists $means $block_clock FF]} {
      error "$::block_clock_report gives no SS and FF mean for $block_clock"
    }
    set late  [dict get $means $block_clock SS]
    set early [dict get $means $block_clock FF]
    foreach {direction ports least most} $budgets {
      # An input arrives the mean later than the pin's clock; an output is
      # captured the mean later, which shortens its delay by as much.
      if {$direction eq "in"} {
        set command set_input_delay
        set sign 1
      } else {
        set command set_output_delay
        set sign -1
      }
      set ports [get_ports $ports]
      $command -clock $clock -reference_pin [get_pins $pin] \
        -max [expr {$most + $sign * $late}] $ports
      $command -clock $clock -reference_pin [get_pins $pin] \
        -min [expr {$least + $sign * $early}] $ports
    }
    puts "retarget_block_ports: $clock from $pin plus $block_clock's mean of\
      [format %.1f $late] ps (late) and [format %.1f $early] ps (early)"
  }
}

# With a mode for each corner, each mode takes its own corner's mean for
# both its early and its late budgets, which is exact at every corner.
proc retarget_block_ports_by_mode {} {
  set means [block_clock_means $::block_clock_report]
  foreach name $::corner {
    set_mode [corner_mode $name]
    foreach {clock pin block_clock budgets} $::block_port_budgets {
      if {![dict exists $means $block_clock $name]} {
        error "$::block_clock_report gives no $name mean for $block_clock"
      }
      set mean [dict get $means $block_clock $name]
      foreach {direction ports least most} $budgets {
        set command [expr {$direction eq "in" ? "set_input_delay" : "set_output_delay"}]
        set sign [expr {$direction eq "in" ? 1 : -1}]
        set ports [get_ports $ports]
        $command -clock $clock -reference_pin [get_pins $pin] \
          -max [expr {$most + $sign * $mean}] $ports
        $command -clock $clock -reference_pin [get_pins $pin] \
          -min [expr {$least + $sign * $mean}] $ports
      }
      puts "retarget_block_ports: mode [corner_mode $name], $clock from $pin plus\
        $block_clock's mean of [format %.1f $mean] ps"
    }
  }
}

retarget_block_ports

# The functional constraints hold scan_en at 0, which leaves its own
# buffer tree without slews, so repair_design works on it with the case
# analysis lifted; sign-off checks those slews in every mode.
proc repair_design_with_scan_enable {} {
  set enables [get_ports -quiet scan_en]
  in_each_mode {
    foreach port $enables {
      unset_case_analysis $port
    }
  }
  repair_design
  in_each_mode {
    foreach port $enables {
      set_case_analysis 0 $port
    }
  }
}

# Every endpoint must be timed, and every clock pin clocked. An endpoint
# that only a set_max_delay from an unclocked port bounds, such as a reset
# pin of a block's timing view, is listed by check_setup too; one with a
# timed path counts as constrained.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops \
    -generated_clocks > $report
  set channel [open $report]
  set text [read $channel]
  close $channel

  set gaps {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> kind]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string is space [string index $line 0]]} {
      continue
    }
    if {[string match "unconstrained endpoint*" $kind]} {
      set endpoint [get_pins -quiet $name]
      if {[llength $endpoint] == 0} {
        set endpoint [get_ports -quiet $name]
      }
      if {[llength $endpoint] > 0 &&
          [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
        continue
      }
    }
    lappend gaps "$kind: $name"
  }
  if {[llength $gaps] > 0} {
    puts [join $gaps \n]
    error "[llength $gaps] gaps in the timing set-up, see $report"
  }
}

# --------------------------------------------------------------------------
# Kept cells, wire values and barred cells
# --------------------------------------------------------------------------
# The RTL's own clock gates and qualifying AND gates stay as instantiated,
# since a rebuilt qualifier could let a foreign input glitch through.
set kept_cells [get_cells -quiet {*u_icg *u_and}]
if {[llength $kept_cells] > 0} {
  set_dont_touch $kept_cells
}

source $kit_rc_file

# Clock nets are routed on M5 and above, whose resistance is far below the
# kit's clock estimate.
set_wire_rc -clock -layer M5

set_dont_use $kit_dont_use

# --------------------------------------------------------------------------
# Saving
# --------------------------------------------------------------------------
proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# Every supply pin of every instance must sit on a supply net.
proc check_supply_pins {} {
  set open_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "[llength $open_pins] supply pins are open, such as [lrange $open_pins 0 4]"
  }
}

# Timing summary of a stage: worst endpoints, the worst paths in full and
# the level's own path groups.
proc report_stage_timing {name} {
  set report $::build_dir/reports/$name.timing.rpt
  report_worst_slack -max -digits 1 > $report
  report_tns -max -digits 1 >> $report
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -sort_by_slack -format end -digits 1 >> $report
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  foreach {title selection} $::path_reports {
    set channel [open $report a]
    puts $channel "\n==== $title"
    close $channel
    eval report_checks -path_delay max $selection -group_path_count 1 \
      -fields {{slew cap fanout}} -digits 1 >> [list $report]
  }
  puts "$name: worst slack [format %.1f [sta::worst_slack -max]] ps,\
    total [format %.1f [sta::total_negative_slack -max]] ps"
}

# Register clock arrivals of each clock at each corner: least, mean and
# most, from the same sinks that the port budgets count from.
proc report_clock_arrivals {name} {
  set report $::build_dir/reports/$name.clocks.rpt
  set channel [open $report w]
  puts $channel [format "%-10s %-6s %6s %8s %8s %8s %8s" \
    clock corner sinks least mean most skew]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      continue
    }
    set clock_name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $clock_name] {
      set times [dict values $pins]
      set least [tcl::mathfunc::min {*}$times]
      set most  [tcl::mathfunc::max {*}$times]
      set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set line [format "%-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $corner \
        [llength $times] $least $mean $most [expr {$most - $least}]]
      puts $channel $line
      puts "$name: $line"
    }
  }
  close $channel
}

# Worst setup and hold paths at each corner
proc report_corner_slack {name} {
  set report $::build_dir/reports/$name.corners.rpt
  file delete $report
  foreach scene [sta::scenes] {
    foreach side {max min} {
      set channel [open $report a]
      puts $channel "\n==== [$scene name] [expr {$side eq "max" ? "setup" : "hold"}]"
      close $channel
      report_checks -path_delay $side -corner [$scene name] -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -format end -digits 1 >> $report
    }
  }
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
  puts "$name: worst hold [format %.1f [sta::worst_slack -min]] ps over all corners"
}

# Paths of the named clocks leave the repairs, which cannot mend them at
# this level (see the level's settings), and come back for the reports.
proc hold_back_clocks {clocks} {
  in_each_mode {
    foreach clock $clocks {
      set_false_path -from [get_clocks $clock]
      set_false_path -to   [get_clocks $clock]
    }
  }
}

# Hold repair, with the level's delay cells freed for it alone where the
# level names them. Setup repair never takes them.
proc repair_hold {} {
  set cells [expr {[info exists ::hold_cells] ? $::hold_cells : {}}]
  if {[llength $cells] > 0} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[llength $cells] > 0} {
    set_dont_use $cells
  }
}

proc restore_clocks {clocks} {
  in_each_mode {
    foreach clock $clocks {
      unset_path_exceptions -from [get_clocks $clock]
      unset_path_exceptions -to   [get_clocks $clock]
    }
  }
}
