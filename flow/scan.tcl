# ==========================================================================
# scan.tcl : scan flop swap and stitching by location
# ==========================================================================

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------
# Each plain flop is replaced by its scan twin under the same name. The
# reset synchronizers are built from flops with an asynchronous reset,
# which have no twin, so they stay plain.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable_net [port_net scan_en]
  set swapped [dict create]

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    set twin [[ord::get_db] findMaster "[dict get $::kit_scan_map $base]$suffix"]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    dict incr swapped $master_name
  }

  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQ} [[$inst getMaster] getName]]} {
      error "flop [$inst getName] has no scan twin"
    }
  }
  dict for {master count} $swapped {
    puts [format "scan swap: %6d x %s" $count $master]
  }
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------
# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "clock pin [[$iterm getInst] getName]/CLK reaches no clock port"
}

# Orders flops in horizontal bands, one per chain. A chain runs east
# through the upper half of its band and back west through the lower half,
# so that both of its ends lie by the scan ports on the west edge. Each
# pass snakes up and down through columns about 2 um wide.
proc column_walk {flops eastward} {
  set column [expr {2.16 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {int($x / $column)}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $inst [expr {$eastward ? $index : -$index}] $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc scan_chain_order {flops count} {
  set by_y [lsort -real -index 2 [lsort -real -index 1 $flops]]
  set per_chain [expr {int(ceil([llength $by_y] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $by_y [expr {$index * $per_chain}] \
                           [expr {($index + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [lrange $band 0 [expr {$half - 1}]]
    set upper [lrange $band $half end]
    lappend chains [concat [column_walk $upper 1] [column_walk $lower 0]]
  }
  return $chains
}

# --------------------------------------------------------------------------
# Chains by clock gate
# --------------------------------------------------------------------------
# A link between registers under different clock gates shares no clock
# path below the gates' parent, so derates and uncertainty fall on both
# gated branches and the link takes hold buffers. A level with
# scan_gate_groups keeps each gate's registers together: the groups follow
# one another from south to north, and the chains are cut from that order,
# so that only the few links where one group meets the next cross a gate.
# A clock with no gate keeps the order by location.

# The clock gate of a register, or its clock port where no gate is between.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || [regexp {^ICG} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Orders a group in horizontal bands, each walked east or west in turn,
# with the band count that keeps the path shortest for registers spread
# evenly over the group's box.
proc band_walk {flops eastward} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set bands [expr {max(1, int(round(sqrt([llength $flops] * $height / (3.0 * $width)))))}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set ordered {}
  set direction $eastward
  for {set band 0} {$band < $bands} {incr band} {
    set members {}
    foreach flop $flops {
      set index [expr {min($bands - 1, int(([lindex $flop 2] - $bottom) * $bands / $height))}]
      if {$index == $band} {
        lappend members $flop
      }
    }
    set sorted [lsort -real -index 1 $members]
    if {!$direction} {
      set sorted [lreverse $sorted]
    }
    foreach flop $sorted {
      lappend ordered [lindex $flop 0]
    }
    set direction [expr {!$direction}]
  }
  return $ordered
}

proc scan_chain_order_by_gate {flops count} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate_of [lindex $flop 0]] $flop
  }
  if {[dict size $groups] == 1} {
    return [scan_chain_order $flops $count]
  }
  set keyed {}
  dict for {gate members} $groups {
    set ys [lmap flop $members {lindex $flop 2}]
    lappend keyed [list $gate [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set order {}
  set eastward 1
  foreach item [lsort -real -index 1 $keyed] {
    set order [concat $order [band_walk [dict get $groups [lindex $item 0]] $eastward]]
    set eastward [expr {!$eastward}]
  }
  # Each chain ends at its west end, by the scan ports, so that the scan
  # output's path stays short. The scan input's path is the long one, and
  # it meets the registers' late clock.
  set positions [dict create]
  foreach flop $flops {
    dict set positions [lindex $flop 0] [lindex $flop 1]
  }
  set per_chain [expr {int(ceil([llength $order] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    if {[dict get $positions [lindex $chain end]] > [dict get $positions [lindex $chain 0]]} {
      set chain [lreverse $chain]
    }
    lappend chains $chain
  }
  return $chains
}

# Links of a chain whose two registers sit under different clock gates
proc gate_crossings {chain} {
  set crossings 0
  set previous ""
  foreach inst $chain {
    set gate [clock_gate_of $inst]
    if {$previous ne "" && $gate ne $previous} {
      incr crossings
    }
    set previous $gate
  }
  return $crossings
}

# A chain must not end on a synchronizer's first stage, so the last flop
# that is none is moved to the end.
proc chain_tail_off_synchronizer {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $::sync_first_stage [[lindex $chain $index] getName]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan chain holds synchronizer first stages only"
}

# The RTL ties each scan output low; the tie goes and the net drives it.
proc drive_scan_out {port_index net} {
  set out_port [[ord::get_db_block] findBTerm "scan_out\[$port_index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    remove_tie_net $old_net
  }
}

proc remove_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  # A buffer that synthesis put between a shared tie and the port goes
  # too, or its net would keep the port's name beside the port's new net.
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $driver
    } elseif {[regexp {^BUF} $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$input ne "NULL"} {
        remove_tie_net $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc connect_chain {chain port_index} {
  set previous [port_net "scan_in\[$port_index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_scan_out $port_index $previous
}

# A hardened block's chains run between the level's own scan ports, as
# {instance first_port_index}; the RTL ties the block's scan inputs low.
proc connect_block_chains {report_lines} {
  upvar $report_lines lines
  set block [ord::get_db_block]
  foreach {name first} $::block_chains {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "block $name is missing"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $pin -> direction bit]} {
        continue
      }
      set port_index [expr {$first + $bit}]
      if {$direction eq "in"} {
        set tie_net [$iterm getNet]
        $iterm disconnect
        $iterm connect [port_net "scan_in\[$port_index\]"]
        if {$tie_net ne "NULL"} {
          remove_tie_net $tie_net
        }
      } else {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "${name}_scan_out_$bit"]
          $iterm connect $net
        }
        drive_scan_out $port_index $net
        lappend lines [format "%-5d %-8s %6s  %s" $port_index block - "$name chain $bit"]
      }
    }
  }
}

proc stitch_scan_chains {report {by_gate 0}} {
  set block [ord::get_db_block]

  # scan flops by clock domain
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    dict lappend domains [clock_port [$inst findITerm CLK]] [list $inst $x $y]
  }

  set lines {}
  foreach {clock port_indexes} $::scan_chains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on clock $clock"
    }
    if {$by_gate} {
      set chains [scan_chain_order_by_gate [dict get $domains $clock] [llength $port_indexes]]
    } else {
      set chains [scan_chain_order [dict get $domains $clock] [llength $port_indexes]]
    }
    foreach chain $chains port_index $port_indexes {
      if {[llength $chain] > $::scan_max_length} {
        error "chain $port_index on $clock holds [llength $chain] flops"
      }
      set chain [chain_tail_off_synchronizer $chain]
      connect_chain $chain $port_index
      set line [format "%-5d %-8s %6d  %s .. %s" $port_index $clock \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      if {$by_gate} {
        append line "  ([gate_crossings $chain] gate crossings)"
      }
      lappend lines $line
    }
    dict unset domains $clock
  }
  if {[dict size $domains] > 0} {
    error "scan flops on clocks without chains: [dict keys $domains]"
  }
  connect_block_chains lines

  set channel [open $report w]
  puts $channel [format "%-5s %-8s %6s  %s" chain clock flops "first .. last"]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# --------------------------------------------------------------------------
# Stitching again by clock gate
# --------------------------------------------------------------------------
# The chains that placement saw are stitched by location. Once the cells
# are legal, a level with scan_gate_groups stitches them again by clock
# gate, so that the longer scan links never pull on placement. Buffers
# left without a load on the old links go.
proc remove_unloaded_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] ||
          [regexp {^spare_} [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc restitch_scan_chains_by_gate {report} {
  if {![info exists ::scan_gate_groups] || !$::scan_gate_groups} {
    return
  }
  stitch_scan_chains $report 1
  puts "restitch: [remove_unloaded_buffers] buffers left without a load removed"
}
