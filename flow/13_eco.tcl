# ==========================================================================
# 13_eco.tcl : functional ECO on a routed level
# ==========================================================================

set ::clock_tree_built 1
source flow/common.tcl
source [expr {[info exists ::env(ECO_SETTINGS)] ? $::env(ECO_SETTINGS) : "flow/$level/eco.tcl"}]

set block [ord::get_db_block]
set eco_netlist $::env(ECO_NETLIST)

# --------------------------------------------------------------------------
# Start database
# --------------------------------------------------------------------------
# An ECO stacked on an earlier one names that ECO's cells, which its start
# must hold. New cells and nets take the settings' prefix (eco unless set),
# and a start that already holds it has had this ECO, so either fault stops
# the stage before any change.
if {![info exists eco_prefix]} {
  set eco_prefix eco
}
if {![info exists eco_start_cells]} {
  set eco_start_cells {}
}
foreach pattern $eco_start_cells {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set found 1
      break
    }
  }
  if {!$found} {
    error "start database $stage_in holds no cell matching $pattern"
  }
}
foreach inst [$block getInsts] {
  if {[string match ${eco_prefix}_* [$inst getName]]} {
    error "start database $stage_in already holds [$inst getName], a cell of this ECO"
  }
}
foreach net [$block getNets] {
  if {[string match ${eco_prefix}_* [$net getName]]} {
    error "start database $stage_in already holds [$net getName], a net of this ECO"
  }
}
set eco_report  $build_dir/reports/13_eco.changes.rpt
set changes [open $eco_report w]

# --------------------------------------------------------------------------
# Patched netlist
# --------------------------------------------------------------------------
# Each instance of the flat netlist as {master {pin net ...}}, by name.
proc read_gate_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set cells [dict create]
  set pattern {\n\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s+\(([^;]*)\);}
  foreach {all master name body} [regexp -all -inline $pattern $text] {
    if {$master in {module input output wire inout assign}} {
      continue
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
      lappend pins $pin $net
    }
    dict set cells [string trimleft $name \\] [list $master $pins]
  }
  return $cells
}

proc is_output {master pin} {
  set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "$master has no pin $pin"
  }
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
}

set netlist [read_gate_netlist $eco_netlist]
set drivers [dict create]
dict for {name cell} $netlist {
  lassign $cell master pins
  foreach {pin net} $pins {
    if {[is_output $master $pin]} {
      dict set drivers $net [list $name $pin]
    }
  }
}
puts "13_eco: [dict size $netlist] cells read from $eco_netlist"

# --------------------------------------------------------------------------
# Cones of the changed registers
# --------------------------------------------------------------------------
# Gates from a register's D pin back to registers and ports. A leaf is a
# register's output, found in the database by the register's name, or a
# port.
proc register_cone {register} {
  set cell [dict get $::netlist $register]
  set root [dict get [lindex $cell 1] D]
  set gates {}
  set leaves [dict create]
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![dict exists $::drivers $net]} {
      if {[$::block findBTerm $net] eq "NULL"} {
        error "cone of $register: net $net has no driver and is no port"
      }
      dict set leaves $net [list port $net]
      continue
    }
    lassign [dict get $::drivers $net] name pin
    set master [lindex [dict get $::netlist $name] 0]
    if {[is_register $master]} {
      dict set leaves $net [list register $name $pin]
      continue
    }
    lappend gates $name
    foreach {input input_net} [lindex [dict get $::netlist $name] 1] {
      if {![is_output $master $input]} {
        lappend queue $input_net
      }
    }
  }
  return [list $root $gates $leaves]
}

# The database net behind a leaf of the patched netlist
proc leaf_net {leaf} {
  if {[lindex $leaf 0] eq "port"} {
    set net [[$::block findBTerm [lindex $leaf 1]] getNet]
  } else {
    lassign $leaf kind name pin
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "register $name of the patched netlist is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    error "leaf $leaf has no net in the database"
  }
  return $net
}

# --------------------------------------------------------------------------
# Copy of the new logic
# --------------------------------------------------------------------------
# A gate that feeds several changed registers is copied once. Nets and
# copies are kept by their names in the patched netlist.
set new_insts {}
set touched_nets {}
set old_nets {}
set count 0
set nets [dict create]
set copies [dict create]

foreach register $eco_registers {
  set target [$block findInst $register]
  if {$target eq "NULL"} {
    error "changed register $register is not in the database"
  }
  lassign [register_cone $register] root gates leaves

  dict for {net leaf} $leaves {
    if {![dict exists $nets $net]} {
      set db_net [leaf_net $leaf]
      dict set nets $net $db_net
      lappend touched_nets $db_net
    }
  }
  foreach gate $gates {
    foreach {pin net} [lindex [dict get $netlist $gate] 1] {
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $block ${eco_prefix}_net_[incr count]]
      }
    }
  }

  set added 0
  foreach gate $gates {
    if {[dict exists $copies $gate]} {
      continue
    }
    lassign [dict get $netlist $gate] master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco_prefix}_[incr count]]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
    dict set copies $gate $inst
    lappend new_insts $inst
    incr added
    puts $changes [format "added    %-12s %-24s for %s" [$inst getName] $master $register]
  }

  # the register takes the copy's output
  set d_pin [$target findITerm D]
  lappend old_nets [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [dict get $nets $root]
  puts $changes "register $register: [llength $gates] gates, $added of them new, [dict size $leaves] leaves"
}

# --------------------------------------------------------------------------
# Dead logic
# --------------------------------------------------------------------------
# A net with no load goes, and so does its driver once none of the
# driver's outputs has a load. Registers, kept cells and the clock tree
# stay.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 0
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[has_load $net]} {
    lappend touched_nets $net
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_register [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
    error "dead net [$net getName] has a driver that cannot go"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [has_load [$iterm getNet]]} {
      error "[$driver getName] drives other loads"
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts $changes [format "removed  %-12s %s" [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  lappend queue {*}$inputs
}
puts "13_eco: [llength $new_insts] cells added, $removed removed"

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------
# Each new cell starts at the mean of its pins' neighbours, and the
# legalizer moves only the new cells: every other one is locked for it and
# gets its own status back afterwards.
remove_fillers

foreach inst $new_insts {
  set sum_x 0
  set sum_y 0
  set points 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr points
    }
  }
  $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
  $inst setPlacementStatus PLACED
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $new_insts} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose -report_file_name $build_dir/reports/13_eco.placement.rpt
global_connect
check_supply_pins

# --------------------------------------------------------------------------
# Incremental routing
# --------------------------------------------------------------------------
# Nets that gained or lost a pin lose their old wires and are routed again
# with the new cells' nets.
set rerouted [dict create]
foreach net $touched_nets {
  dict set rerouted [$net getName] $net
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}

global_route -start_incremental
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changes "rerouted $name"
}
global_route -end_incremental \
  -congestion_report_file $build_dir/reports/13_eco.congestion.rpt

lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/13_eco.drc.rpt -verbose 1

set violations 0
if {[file exists $build_dir/reports/13_eco.drc.rpt]} {
  set channel [open $build_dir/reports/13_eco.drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "13_eco: $violations router violations"
close $changes
if {$violations > 0} {
  save_stage 13_eco_failed
  error "$violations router violations, see $build_dir/reports/13_eco.drc.rpt"
}

# --------------------------------------------------------------------------
# Fill and checks
# --------------------------------------------------------------------------
filler_placement $kit_fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/13_eco.placement.rpt
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/13_eco.$net.rpt
}
check_antennas -report_file $build_dir/reports/13_eco.antenna.rpt

save_stage 13_eco
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] $build_dir/final.v

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/final.spef
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $build_dir/final.spef
}
check_constraints $build_dir/reports/13_eco.setup.rpt
report_clock_arrivals 13_eco

# The top's layout settings take a finished partition's clock means from
# the report of its finishing stage, so the ECO'd partition gives one too.
file copy -force $build_dir/reports/13_eco.clocks.rpt $build_dir/reports/12_finish.clocks.rpt
report_stage_timing 13_eco
report_corner_slack 13_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build_dir/reports/13_eco.electrical.rpt
report_design_area

# paths through the changed registers
set eco_report $build_dir/reports/13_eco.registers.rpt
file delete $eco_report
foreach register $eco_registers {
  foreach side {max min} {
    report_checks -path_delay $side -to [get_pins $register/D] -format full_clock_expanded \
      -fields {slew cap} -digits 1 >> $eco_report
  }
}

# The ECO repairs nothing that it did not break. Its own paths and the
# level as a whole must meet timing at each corner, or the stage stops with
# the misses for a repair of their own.
set misses {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach side {max min} {
    foreach register $eco_registers {
      foreach path [find_timing_paths -to [get_pins $register/D] -path_delay $side -corner $corner] {
        set slack [get_property $path slack]
        if {$slack < $eco_min_slack} {
          lappend misses "$register/D $corner $side [format %.1f $slack] ps"
        }
      }
    }
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    if {$worst < $eco_min_slack} {
      lappend misses "level $corner $side [format %.1f $worst] ps"
    }
  }
}
foreach miss $misses {
  puts "13_eco: timing miss $miss"
}
if {[llength $misses] > 0} {
  error "[llength $misses] timing misses after the ECO, below $eco_min_slack ps"
}
puts "13_eco: ECO paths and the level meet timing at every corner"
