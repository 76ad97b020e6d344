# ==========================================================================
# measure.tcl : flat clock arrivals, SRAM offsets and their slack
# ==========================================================================

source scripts/flat_timing/load_flat.tcl

set top_sdc [input_file SCHEDULE_SDC]
set pc_sdc  [input_file SCHEDULE_PC_SDC]
if {![info exists ::env(SCHEDULE_OUT)]} {
  input_error "SCHEDULE_OUT is not set"
}
set table $::env(SCHEDULE_OUT)
file mkdir [file dirname $table]
file delete -force $table

read_flat_constraints $top_sdc $pc_sdc

# ==========================================================================
# Arrivals
# ==========================================================================
# A clock pin's arrival is the rising edge's latency midway between its
# early and late value, so the OCV derates cancel.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Edge-triggered registers of a clock, without the SRAMs and the clock
# gates, whose outputs are clocks themselves
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::sram_cell} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

proc register_clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return {}
}

# Registers grouped by the level or unit that holds them: the partition
# copy for a pin below one, else the top unit before the first dot
proc owners {pins} {
  set counts {}
  foreach pin $pins {
    set path [split [get_full_name $pin] /]
    if {[llength $path] > 2} {
      set owner [lindex $path 0]
    } else {
      set owner [lindex [split [lindex $path 0] .] 0]
    }
    dict incr counts $owner
  }
  join [lmap {owner count} $counts {string cat $owner : $count}] ,
}

# header: the corner, the commit and each input with the time it was written
if {[catch {exec git rev-parse --short HEAD} commit]} {
  set commit unknown
} elseif {![catch {exec git status --porcelain --untracked-files=no} changes] && $changes ne ""} {
  # name the changed files, so that a record written by the same run
  # (runs/signoff.csv) is told apart from a change to the design
  set changed [lmap line [split [string trimright $changes] \n] {string range $line 3 end}]
  append commit " with local changes to [join $changed {, }]"
}
# The table is renamed into place once complete, so that a session that
# stops halfway leaves none.
set channel [open $table.part w]
puts $channel "# corner\t$corner"
puts $channel "# commit\t$commit"
foreach {kind path} [list netlist $top_netlist netlist $pc_netlist parasitics $top_spef \
    parasitics $pc_spef constraints $top_sdc constraints $pc_sdc] {
  set written [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
  puts $channel "# input\t$kind\t$path\t$written"
}

# ==========================================================================
# Scheduled offsets
# ==========================================================================
# The registers of an SRAM are those that launch into its inputs and those
# that capture from its read data, wherever they sit in the hierarchy.
puts $channel [join {kind sram clock registers mean offset launch capture \
  in_setup in_hold out_setup out_hold in_from out_to} \t]
foreach name $sram_names {
  set inputs  [get_pins -quiet $name/* -filter "direction == input"]
  set inputs  [lsearch -all -inline -not -exact $inputs [get_pins $name/clk]]
  set outputs [get_pins -quiet $name/* -filter "direction == output"]

  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend launch $pin
    }
  }
  set capture {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin ne "" && $clock_pin ni $capture} {
      lappend capture $clock_pin
    }
  }
  set registers [lsort -unique [concat $launch $capture]]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    input_error "$name: [llength $launch] launching and [llength $capture] capturing registers"
  }

  set clock_time [arrival [get_pins $name/clk] ck_core]
  set register_time [mean [lmap pin $registers {arrival $pin ck_core}]]

  lassign [worst_path max -to $inputs] in_setup in_from
  lassign [worst_path min -to $inputs] in_hold
  lassign [worst_path max -through $outputs] out_setup - out_to
  lassign [worst_path min -through $outputs] out_hold

  puts $channel [join [list sram $name [format %.1f $clock_time] [llength $registers] \
    [format %.1f $register_time] [format %.1f [expr {$register_time - $clock_time}]] \
    [owners $launch] [owners $capture] \
    $in_setup $in_hold $out_setup $out_hold $in_from $out_to] \t]
  puts [format "%-24s offset %6.1f ps over %d registers" $name \
    [expr {$register_time - $clock_time}] [llength $registers]]
}

# ==========================================================================
# Clock trees
# ==========================================================================
# Insertion is the latest sink, SRAMs included. Skew is the spread of the
# registers alone, since the SRAMs are scheduled apart from them.
set sram_clock_pins [lmap name $sram_names {get_pins $name/clk}]
puts $channel [join {kind clock sinks srams least mean most skew insertion} \t]
foreach clock [lsort -dictionary [lmap clock [all_clocks] {get_name $clock}]] {
  if {![string match ck_core $clock] && ![string match ck_wr* $clock]
      && ![string match ck_ring $clock]} {
    continue
  }
  set times [lmap pin [register_clock_pins $clock] {arrival $pin $clock}]
  if {[llength $times] == 0} {
    input_error "$clock reaches no register"
  }
  set sram_times {}
  if {$clock eq "ck_core"} {
    set sram_times [lmap pin $sram_clock_pins {arrival $pin $clock}]
  }
  set least [tcl::mathfunc::min {*}$times]
  set most  [tcl::mathfunc::max {*}$times]
  set insertion [tcl::mathfunc::max {*}$times {*}$sram_times]
  puts $channel [join [list clock $clock [llength $times] [llength $sram_times] \
    [format %.1f $least] [format %.1f [mean $times]] [format %.1f $most] \
    [format %.1f [expr {$most - $least}]] [format %.1f $insertion]] \t]
  puts [format "%-8s %5d registers, insertion %.1f ps, skew %.1f ps" $clock \
    [llength $times] $insertion [expr {$most - $least}]]
}

# ==========================================================================
# Clock gates
# ==========================================================================
# Where a clock gate drives an SRAM's leaf buffer, the gate's CLK and GCLK
# arrivals split the SRAM's clock latency into tap, gate and leaf. A
# layout without such gates writes no gate rows.
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return {}
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return {}
  }
  return [get_cells -of_objects $drivers]
}

proc input_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
  foreach pin $pins {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
      return $pin
    }
  }
  return [lindex $pins 0]
}

set gate_rows {}
foreach name $sram_names {
  set leaf [driver [get_pins $name/clk]]
  if {$leaf eq ""} {
    continue
  }
  set gate [driver [input_pin $leaf]]
  if {$gate eq "" || ![get_property $gate is_clock_gate]} {
    continue
  }
  set gate_in  [input_pin $gate]
  set gate_out [get_pins -of_objects $gate -filter "direction == output"]
  set tap [driver $gate_in]
  lappend gate_rows [list gate [get_full_name $gate] $name [get_property $gate ref_name] \
    [expr {$tap eq "" ? "-" : [get_full_name $tap]}] \
    [format %.1f [arrival $gate_in ck_core]] [format %.1f [arrival $gate_out ck_core]] \
    [get_full_name $leaf] [get_property $leaf ref_name] \
    [format %.1f [arrival [get_pins $name/clk] ck_core]]]
}
if {[llength $gate_rows] > 0} {
  puts $channel [join {kind gate sram gate_cell tap gate_clk gate_gclk leaf leaf_cell sram_clk} \t]
  foreach row $gate_rows {
    puts $channel [join $row \t]
    lassign $row - gate name - - clk gclk
    puts [format "%-24s gate %s, CLK %.1f ps, delay %.1f ps" $name $gate $clk [expr {$gclk - $clk}]]
  }
}

close $channel
file rename -force $table.part $table
exit 0
