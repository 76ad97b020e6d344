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
  return [net_cone [dict get [lindex $cell 1] D] $register]
}

proc net_cone {root register} {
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
# New registers
# --------------------------------------------------------------------------
# A register that the patched netlist adds is created under its own name,
# with the master that synthesis gave it, beside the existing cell that the
# settings name. Its clock pin goes onto the leaf net of the nearest clock
# buffer of its clock, so the tree keeps its buffers and gains one sink.
if {![info exists eco_new_registers]} {
  set eco_new_registers {}
}
set new_insts {}
set new_registers {}
set clock_nets {}
set count 0

proc nearest_leaf_net {clock x y} {
  set best ""
  foreach net [$::block getNets] {
    if {![string match clknet_leaf_*_$clock [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf net of clock $clock in the start database"
  }
  return $best
}

dict for {register beside} $eco_new_registers {
  if {![dict exists $netlist $register]} {
    error "new register $register is not in the patched netlist"
  }
  if {[$block findInst $register] ne "NULL"} {
    error "new register $register is already in the start database"
  }
  set anchor [$block findInst $beside]
  if {$anchor eq "NULL"} {
    error "cell $beside, beside which $register goes, is not in the database"
  }
  lassign [dict get $netlist $register] master pins
  if {![is_register $master]} {
    error "new register $register is a $master, not a register"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $register]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    if {$pin eq "CLK"} {
      set leaf [nearest_leaf_net $net $x $y]
      [$inst findITerm $pin] connect $leaf
      lappend clock_nets $leaf
      puts $changes [format "clocked  %-12s from %s" $register [$leaf getName]]
    } elseif {[is_output $master $pin]} {
      [$inst findITerm $pin] connect [odb::dbNet_create $block ${eco_prefix}_net_[incr count]]
    }
  }
  lappend new_insts $inst
  lappend new_registers $register
  puts $changes [format "added    %-12s %-24s beside %s" $register $master $beside]
}

# --------------------------------------------------------------------------
# Copy of the new logic
# --------------------------------------------------------------------------
# A gate that feeds several changed registers is copied once. Nets and
# copies are kept by their names in the patched netlist.
set touched_nets $clock_nets
set old_nets {}
set nets [dict create]
set copies [dict create]

# Where the settings allow it, a gate whose inputs are all mapped already
# reuses a database gate of the same function on the same input nets, one
# of the same master first.
if {![info exists eco_reuse_gates]} {
  set eco_reuse_gates 0
}

proc gate_function {master} {
  return [regsub {x(p)?[0-9]+(p[0-9]+)?_ASAP7_75t_[A-Z]+$} $master {}]
}

proc reusable_gate {master pins} {
  set inputs {}
  foreach {pin net} $pins {
    if {![is_output $master $pin]} {
      if {![dict exists $::nets $net]} {
        return ""
      }
      lappend inputs $pin [dict get $::nets $net]
    }
  }
  if {[llength $inputs] == 0} {
    return ""
  }
  set candidates {}
  foreach iterm [[lindex $inputs 1] getITerms] {
    set inst [$iterm getInst]
    set other [[$inst getMaster] getName]
    if {[gate_function $other] ne [gate_function $master] || [is_register $other] ||
        [$inst isDoNotTouch] || [dict exists $::reused $inst] || $inst in $::new_insts} {
      continue
    }
    set same 1
    foreach {pin db_net} $inputs {
      set other_iterm [$inst findITerm $pin]
      if {$other_iterm eq "NULL" || [$other_iterm getNet] ne $db_net} {
        set same 0
      }
    }
    if {$same} {
      lappend candidates [list [expr {$other ne $master}] [$inst getName] $inst]
    }
  }
  if {[llength $candidates] == 0} {
    return ""
  }
  return [lindex [lsort -index 0 -integer [lsort -index 1 $candidates]] 0 2]
}

# Each gate after the gates that drive its inputs, so that reuse can see them
proc copy_gate {gate register} {
  if {[dict exists $::copies $gate]} {
    return
  }
  lassign [dict get $::netlist $gate] master pins
  foreach {pin net} $pins {
    if {![is_output $master $pin] && ![dict exists $::nets $net]} {
      copy_gate [lindex [dict get $::drivers $net] 0] $register
    }
  }
  set inst [expr {$::eco_reuse_gates ? [reusable_gate $master $pins] : ""}]
  if {$inst ne ""} {
    foreach {pin net} $pins {
      if {[is_output $master $pin]} {
        dict set ::nets $net [[$inst findITerm $pin] getNet]
      }
    }
    dict set ::copies $gate $inst
    dict set ::reused $inst 1
    puts $::changes [format "reused   %-12s %-24s for %s" [$inst getName] [[$inst getMaster] getName] $register]
    return
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${::eco_prefix}_[incr ::count]]
  foreach {pin net} $pins {
    if {![dict exists $::nets $net]} {
      dict set ::nets $net [odb::dbNet_create $::block ${::eco_prefix}_net_[incr ::count]]
    }
    [$inst findITerm $pin] connect [dict get $::nets $net]
  }
  dict set ::copies $gate $inst
  lappend ::new_insts $inst
  puts $::changes [format "added    %-12s %-24s for %s" [$inst getName] $master $register]
}
set reused [dict create]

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
  set added [llength $new_insts]
  if {$eco_reuse_gates} {
    foreach gate $gates {
      copy_gate $gate $register
    }
  } else {
    foreach gate $gates {
      foreach {pin net} [lindex [dict get $netlist $gate] 1] {
        if {![dict exists $nets $net]} {
          dict set nets $net [odb::dbNet_create $block ${eco_prefix}_net_[incr count]]
        }
      }
    }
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
      puts $changes [format "added    %-12s %-24s for %s" [$inst getName] $master $register]
    }
  }
  set added [expr {[llength $new_insts] - $added}]

  # the register takes the copy's output
  set d_pin [$target findITerm D]
  if {[$d_pin getNet] ne "NULL"} {
    lappend old_nets [$d_pin getNet]
    $d_pin disconnect
  }
  $d_pin connect [dict get $nets $root]
  puts $changes "register $register: [llength $gates] gates, $added of them new, [dict size $leaves] leaves"
}

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------
# A changed gate output that is no register's D, such as a FIFO's head
# flag, is named by an input pin of a cell kept in both netlists. Its cone
# is copied as a register's is, and every load of the old net moves to the
# copy.
if {![info exists eco_nets]} {
  set eco_nets {}
}
foreach anchor $eco_nets {
  set name [file dirname $anchor]
  set pin  [file tail $anchor]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $netlist $name]} {
    error "changed net at $anchor: $name is not in both the database and the patched netlist"
  }
  set old_net [[$inst findITerm $pin] getNet]
  if {[llength [$old_net getBTerms]] > 0} {
    error "changed net at $anchor drives a port"
  }
  lassign [net_cone [dict get [lindex [dict get $netlist $name] 1] $pin] $anchor] root gates leaves
  dict for {net leaf} $leaves {
    if {![dict exists $nets $net]} {
      set db_net [leaf_net $leaf]
      dict set nets $net $db_net
      lappend touched_nets $db_net
    }
  }
  set added [llength $new_insts]
  foreach gate $gates {
    copy_gate $gate $anchor
  }
  set added [expr {[llength $new_insts] - $added}]
  set new_net [dict get $nets $root]
  set moved 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $new_insts} {
      # A kept cell refuses a new connection, so its flag is lifted around
      # the move and set again.
      set load [$iterm getInst]
      set load_pin [[$iterm getMTerm] getName]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      [$load findITerm $load_pin] connect $new_net
      $load setDoNotTouch $kept
      incr moved
    }
  }
  lappend old_nets $old_net
  puts $changes "net $anchor: [llength $gates] gates, $added of them new, [dict size $leaves] leaves, $moved loads moved"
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

# A net can come back as the input of a second dead gate after it was
# destroyed, so destroyed nets are remembered and passed by.
set removed 0
set destroyed {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net in $destroyed} {
    continue
  }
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
  lappend destroyed $net
  odb::dbNet_destroy $net
  incr removed
  lappend queue {*}$inputs
}
puts "13_eco: [llength $new_insts] cells added, $removed removed"

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# A plain flop that an earlier ECO added becomes its scan twin under its
# own name and place, takes the scan enable net of the nearest scan flop,
# and joins a chain of its own clock at the link where it adds the least
# wire. A link runs from a scan input, a flop's output or a hold buffer to
# the scan input pin of the next flop. The new flop always goes ahead of an
# existing flop, so the port buffers at the chain's ends stay as they are
# and a synchronizer's first stage never becomes last before a scan output.
if {![info exists eco_scan_flops]} {
  set eco_scan_flops {}
}
set scan_links {}

proc point_of {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$object getInst] getLocation]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc link_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  error "chain net [$net getName] has no driver"
}

proc link_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Flops of a chain, from the net at its end back to its scan input, through
# port and hold buffers
proc chain_flops {net} {
  set flops {}
  while {1} {
    set driver [link_driver $net]
    if {[string match *dbBTerm* $driver]} {
      return $flops
    }
    set inst [$driver getInst]
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain cell [$inst getName] is no scan flop or buffer"
    }
  }
}

if {[llength $eco_scan_flops] > 0} {
  source flow/scan.tcl

  # chain loads of each clock: the scan input pins of its flops
  set chain_loads [dict create]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
      dict lappend chain_loads [clock_port [$inst findITerm CLK]] [$inst findITerm SI]
    }
  }
}

foreach name $eco_scan_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan flop $name is not in the start database"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    error "flop $name is a $master, not a plain flop with a scan twin"
  }
  set twin [[ord::get_db] findMaster "[dict get $kit_scan_map $base]$suffix"]
  set place [$inst getLocation]
  set orient [$inst getOrient]
  set pin_nets [dict create]
  foreach pin {CLK D QN} {
    dict set pin_nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  foreach pin {CLK D QN} {
    [$inst findITerm $pin] connect [dict get $pin_nets $pin]
  }
  puts $changes [format "swapped  %-12s %s to %s" $name $master [$twin getName]]

  # scan enable of the nearest scan flop
  set nearest ""
  foreach other $scan_flops {
    set gap [distance $place [$other getLocation]]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $other
      set nearest_gap $gap
    }
  }
  set se_net [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $se_net
  lappend touched_nets $se_net
  puts $changes [format "enabled  %-12s from %s, as %s" $name [$se_net getName] [$nearest getName]]

  # cheapest link of its clock's chains
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_loads $clock]} {
    error "no scan chain on clock $clock for $name"
  }
  set best ""
  foreach load [dict get $chain_loads $clock] {
    set net [$load getNet]
    set driver [link_driver $net]
    set load_point [point_of $load]
    set driver_point [point_of $driver]
    set cost [expr {[distance $driver_point $place] + [distance $place $load_point]
                    - [distance $driver_point $load_point]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $load
      set best_cost $cost
      set best_driver $driver
    }
  }
  set link_net [$best getNet]
  set out_net [dict get $pin_nets QN]
  $best disconnect
  $best connect $out_net
  [$inst findITerm SI] connect $link_net
  lappend touched_nets $link_net $out_net

  # the flop itself is a later link's load
  dict lappend chain_loads $clock [$inst findITerm SI]
  lappend new_insts $inst
  lappend new_registers $name
  lappend scan_links $name [link_name $best]
  puts $changes [format "stitched %-12s on %s between %s and %s, %.2f um more wire" $name $clock \
    [link_name $best_driver] [link_name $best] [expr {$best_cost / double([$block getDbUnitsPerMicron])}]]

  # every chain of the clock within the limit, and the new flop on one of them
  set found 0
  foreach index [dict get $scan_chains $clock] {
    set flops [chain_flops [[$block findBTerm "scan_out\[$index\]"] getNet]]
    set length [llength $flops]
    if {$length > $scan_max_length} {
      error "chain $index on $clock holds $length flops, over $scan_max_length"
    }
    set position [lsearch -exact $flops $inst]
    if {$position >= 0} {
      set found 1
      puts $changes [format "chain    %-12s chain %d, flop %d of %d" $name $index [expr {$length - $position}] $length]
    }
  }
  if {!$found} {
    error "$name is on no chain of $clock after stitching"
  }
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------
# Each new cell starts at the mean of its pins' neighbours, and the
# legalizer moves only the new cells: every other one is locked for it and
# gets its own status back afterwards.
remove_fillers

foreach inst $new_insts {
  if {[$inst getName] in $new_registers} {
    continue
  }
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
  if {$points == 0} {
    error "new cell [$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$sum_x / $points}] [expr {$sum_y / $points}]
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Hold on the new chain links
# --------------------------------------------------------------------------
# The stitched links are short shift paths. A scan input or output whose
# hold at either corner falls below the level's margin gets a hold buffer
# just ahead of it, as the layout's own repair gives other links. The
# estimate is from placement, and the routed wire only adds delay.
proc endpoint_object {name} {
  if {[string match */* $name]} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

proc least_hold {endpoint} {
  set least ""
  foreach scene [sta::scenes] {
    foreach path [find_timing_paths -to $endpoint -path_delay min -corner [$scene name]] {
      set slack [get_property $path slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  if {$least eq ""} {
    error "chain link [get_full_name $endpoint] has no timed hold path"
  }
  return $least
}

set link_endpoints {}
foreach {flop load} $scan_links {
  lappend link_endpoints $flop/SI $load
}
if {[llength $link_endpoints] > 0} {
  estimate_parasitics -placement
}
set buffers 0
foreach name $link_endpoints {
  for {set round 0} {1} {incr round} {
    set slack [least_hold [endpoint_object $name]]
    if {$slack >= $hold_margin} {
      break
    }
    if {$round == 4} {
      error "$name stays at [format %.1f $slack] ps of hold after 4 hold buffers, below $hold_margin ps"
    }
    # The router appends a number to the names given, so the buffer is
    # found as the load's new driver.
    incr buffers
    insert_buffer -load_pins [get_pins $name] -buffer_cell [get_lib_cells $hold_pad_cell] \
      -buffer_name ${eco_prefix}_hold_$buffers -net_name ${eco_prefix}_hold_net_$buffers
    set load_inst [$block findInst [file dirname $name]]
    set inst [[link_driver [[$load_inst findITerm [file tail $name]] getNet]] getInst]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
    estimate_parasitics -placement
    puts $changes [format "added    %-12s %-24s before %s, %.1f ps of hold" [$inst getName] \
      $hold_pad_cell $name $slack]
  }
  puts $changes [format "hold     %-40s %.1f ps, placement estimate" $name [least_hold [endpoint_object $name]]]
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

# paths into the changed registers and the new chain links
set eco_report $build_dir/reports/13_eco.registers.rpt
file delete $eco_report
set eco_endpoints {}
foreach register [concat $eco_registers $eco_scan_flops] {
  lappend eco_endpoints $register/D
}
lappend eco_endpoints {*}$link_endpoints
foreach name $eco_endpoints {
  foreach side {max min} {
    report_checks -path_delay $side -to [endpoint_object $name] -format full_clock_expanded \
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
    foreach name $eco_endpoints {
      # a new chain link keeps the level's hold margin, as the layout's own
      # repair gave the other links
      set floor $eco_min_slack
      if {$side eq "min" && $name in $link_endpoints} {
        set floor [expr {max($eco_min_slack, $hold_margin)}]
      }
      foreach path [find_timing_paths -to [endpoint_object $name] -path_delay $side -corner $corner] {
        set slack [get_property $path slack]
        if {$slack < $floor} {
          lappend misses "$name $corner $side [format %.1f $slack] ps"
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
