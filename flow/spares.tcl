# ==========================================================================
# spares.tcl : spare gate groups for metal-only ECOs
# ==========================================================================

# A level plans its spares with spare_groups, spare_cells and
# spare_tie_cell; a level without them gets none, and both procs return at
# once. Group g holds spare_g<g>_tie (the tie cell), the gates
# spare_g<g>_<cell> with every input on the net spare_g<g>_tied and their
# outputs open. The net is not named as the tie is, because a netlist
# reader refuses a net and an instance of one name.

proc spare_gate_name {group master_name} {
  set base [string tolower [regsub {_ASAP7_75t_[A-Z]+$} $master_name ""]]
  return spare_g${group}_$base
}

# --------------------------------------------------------------------------
# Group sites
# --------------------------------------------------------------------------
# Boxes of the level's blocks, widened by the block halo where the level has
# one.
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo 0
  if {[info exists ::block_halo]} {
    set halo [expr {round([lindex $::block_halo 0] * $dbu)}]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# Candidate sites lie on a grid of 2.16 um squares, each weighed by the
# cells placed in it. A square counts if it holds any and the group,
# centred on it, clears every keep-out.
proc spare_candidates {reach_x reach_y} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set pitch [expr {round(2.16 * [$block getDbUnitsPerMicron])}]
  set keepouts [spare_keepouts]

  set occupied [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::kit_tap_cell || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict incr occupied [expr {($x - [$core xMin]) / $pitch}],[expr {($y - [$core yMin]) / $pitch}]
  }

  set candidates {}
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
  set rows    [expr {([$core yMax] - [$core yMin]) / $pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![dict exists $occupied $column,$row]} {
        continue
      }
      set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
      set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
      if {$x - $reach_x < [$core xMin] || $x + $reach_x > [$core xMax] ||
          $y - $reach_y < [$core yMin] || $y + $reach_y > [$core yMax]} {
        continue
      }
      set clear 1
      foreach box $keepouts {
        lassign $box left bottom right top
        if {$x - $reach_x < $right && $x + $reach_x > $left &&
            $y - $reach_y < $top && $y + $reach_y > $bottom} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend candidates [list $x $y [dict get $occupied $column,$row]]
      }
    }
  }
  return $candidates
}

proc spare_nearest {x y points} {
  set best 0
  set least Inf
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {($px - $x) * double($px - $x) + ($py - $y) * double($py - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $index
    }
    incr index
  }
  return $best
}

# A coarse grid over the top's core put most groups in the empty strip
# south of the partitions and missed half of the SRAM channels, so the
# groups are spread over the logic instead. They start farthest apart
# from the centre of the logic, and each then moves to the weighted middle
# of the squares nearest to it, so that every group serves about an equal
# share of the cells.
proc spare_group_sites {count reach_x reach_y} {
  set candidates [spare_candidates $reach_x $reach_y]
  if {[llength $candidates] < $count} {
    error "[llength $candidates] sites clear of the blocks hold logic, fewer than $count spare groups"
  }

  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  foreach point $candidates {
    lassign $point x y weight
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
    incr cells $weight
  }
  set centre [spare_nearest [expr {$sum_x / $cells}] [expr {$sum_y / $cells}] $candidates]
  set sites [list [lindex $candidates $centre]]
  set gaps {}
  foreach point $candidates {
    lappend gaps Inf
  }
  while {[llength $sites] < $count} {
    lassign [lindex $sites end] sx sy
    set farthest 0
    set index 0
    foreach point $candidates gap $gaps {
      lassign $point x y
      set gap [expr {min($gap, ($x - $sx) * double($x - $sx) + ($y - $sy) * double($y - $sy))}]
      lset gaps $index $gap
      if {$gap > [lindex $gaps $farthest]} {
        set farthest $index
      }
      incr index
    }
    lappend sites [lindex $candidates $farthest]
  }

  for {set round 0} {$round < 10} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $candidates {
      lassign $point x y weight
      set nearest [spare_nearest $x $y $sites]
      lassign [lindex $sums $nearest] sum_x sum_y members
      lset sums $nearest [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] \
        [expr {$members + $weight}]]
    }
    set moved {}
    foreach site $sites total $sums {
      lassign $total sum_x sum_y members
      if {$members == 0} {
        lappend moved $site
      } else {
        set middle [spare_nearest [expr {$sum_x / $members}] [expr {$sum_y / $members}] $candidates]
        lappend moved [lindex $candidates $middle]
      }
    }
    if {$moved eq $sites} {
      break
    }
    set sites $moved
  }

  # groups numbered from south to north
  return [lsort -integer -index 1 [lsort -integer -index 0 $sites]]
}

# --------------------------------------------------------------------------
# Insertion
# --------------------------------------------------------------------------
# The row under a point, or the nearest one
proc spare_row_at {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

proc spare_place {inst row x} {
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + int(round(($x - $origin_x) / double($site_width))) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex [$row getOrigin] 1]
  $inst setPlacementStatus PLACED
}

# Groups are set down unlegalized on two rows at their sites, and the
# stage's detailed placement then legalizes them with the rest.
proc insert_spare_gates {} {
  if {![info exists ::spare_groups]} {
    return
  }
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set tie_master [$db findMaster $::spare_tie_cell]
  if {$tie_master eq "NULL"} {
    error "spare tie cell $::spare_tie_cell is not in the library"
  }
  set masters {}
  set names {}
  foreach cell $::spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cell $cell is not in the library"
    }
    if {[$master isSequential]} {
      error "spare cell $cell is a register, which no spare may be"
    }
    set name [spare_gate_name 0 $cell]
    if {$name in $names} {
      error "spare cell $cell is listed twice"
    }
    lappend names $name
    lappend masters $master
  }

  # two rows, each half the group wide
  set group_width [$tie_master getWidth]
  foreach master $masters {
    incr group_width [$master getWidth]
  }
  set row_height [$tie_master getHeight]
  set reach_x [expr {$group_width / 4 + round(0.54 * $dbu)}]
  set reach_y [expr {$row_height + round(0.54 * $dbu)}]
  set sites [spare_group_sites $::spare_groups $reach_x $reach_y]

  set group 0
  foreach site $sites {
    lassign $site x y
    set lower [spare_row_at [expr {$y - $row_height / 2}]]
    set upper [spare_row_at [expr {$y + $row_height / 2}]]

    set tie [odb::dbInst_create $block $tie_master spare_g${group}_tie]
    set net [odb::dbNet_create $block spare_g${group}_tied]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set gates {}
    foreach master $masters {
      set gate [odb::dbInst_create $block $master [spare_gate_name $group [$master getName]]]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend gates $gate
    }

    # balance the two rows, widest cells first
    set fill [dict create $lower 0 $upper 0]
    set rows [dict create $lower {} $upper {}]
    foreach inst [lsort -command spare_wider [concat [list $tie] $gates]] {
      set row [expr {[dict get $fill $lower] <= [dict get $fill $upper] ? $lower : $upper}]
      dict lappend rows $row $inst
      dict incr fill $row [[$inst getMaster] getWidth]
    }
    dict for {row insts} $rows {
      set left [expr {$x - [dict get $fill $row] / 2}]
      foreach inst $insts {
        spare_place $inst $row $left
        incr left [[$inst getMaster] getWidth]
      }
    }

    # Repairs, buffer removal and resizing leave them alone.
    foreach inst [concat [list $tie] $gates] {
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    incr group
  }
  global_connect
  puts "spares: $group groups of [llength $masters] gates and a $::spare_tie_cell"
}

# Once legal, the spares stay where they are, so the finish stage's report
# is the place list for a metal-only ECO.
proc lock_spare_gates {} {
  if {![info exists ::spare_groups]} {
    return
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc spare_wider {first second} {
  expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}
}

# --------------------------------------------------------------------------
# Report and check
# --------------------------------------------------------------------------
# Every planned spare must stand with its own cell, placed and kept, with
# every input on its group's tie and its output open. The tie net must
# reach nothing else. The report lists the mix and the groups, and the
# stage stops on any fault.
proc check_spare_gates {stage} {
  if {![info exists ::spare_groups]} {
    return
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set faults {}
  set mix [dict create]
  set groups {}
  set planned {}

  for {set group 0} {$group < $::spare_groups} {incr group} {
    set net [$block findNet spare_g${group}_tied]
    if {$net eq "NULL"} {
      lappend faults "net spare_g${group}_tied is missing"
    }
    set expected [list spare_g${group}_tie $::spare_tie_cell]
    foreach cell $::spare_cells {
      lappend expected [spare_gate_name $group $cell] $cell
    }

    set left ""
    foreach {name cell} $expected {
      lappend planned $name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend faults "$name is removed"
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {$master_name ne $cell} {
        lappend faults "$name is resized to $master_name"
      }
      if {![$inst isDoNotTouch]} {
        lappend faults "$name lost its dont-touch"
      }
      if {[$inst getPlacementStatus] ne "LOCKED"} {
        lappend faults "$name is not locked in place"
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set pin_net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || $pin_net ne $net)} {
          lappend faults "$name/$pin is off its tie"
        } elseif {[$iterm isOutputSignal] && $name ne "spare_g${group}_tie" && $pin_net ne "NULL"} {
          lappend faults "$name/$pin is connected to [$pin_net getName]"
        }
      }
      dict incr mix $master_name

      set box [$inst getBBox]
      if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      } else {
        set left   [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right, [$box xMax])}]
        set top    [expr {max($top, [$box yMax])}]
      }
    }
    if {$left ne ""} {
      lappend groups [list $group $left $bottom $right $top]
    }

    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![string match spare_g${group}_* $name]} {
          lappend faults "net spare_g${group}_tied reaches $name/[[$iterm getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend faults "net spare_g${group}_tied reaches a port"
      }
    }
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && $name ni $planned} {
      lappend faults "$name is no planned spare"
    }
  }

  # report
  set report $::build_dir/reports/$stage.spares.rpt
  set channel [open $report w]
  set gates [expr {$::spare_groups * [llength $::spare_cells]}]
  puts $channel "planned      $gates spare gates in $::spare_groups groups, each with a $::spare_tie_cell"
  puts $channel "faults       [llength $faults]"
  puts $channel ""
  puts $channel [format "%-24s %6s" cell found]
  dict for {cell count} $mix {
    puts $channel [format "%-24s %6d" $cell $count]
  }
  puts $channel ""
  puts $channel [format "%-6s %9s %9s %9s %9s" group left bottom right top]
  foreach item $groups {
    lassign $item group left bottom right top
    puts $channel [format "%-6s %9.3f %9.3f %9.3f %9.3f" g$group \
      [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
  }
  if {[llength $faults] > 0} {
    puts $channel ""
    puts $channel [join $faults \n]
  }
  close $channel

  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "[llength $faults] spare gate faults, see $report"
  }
  puts "spares: $gates gates in $::spare_groups groups intact"
}
