# ==========================================================================
# check_floorplan.tcl : placed level against floorplan and scan targets
# ==========================================================================

# ==========================================================================
# Targets
# ==========================================================================

set start_utilization   54.0    ;# partition, percent of the core
set utilization_margin  2.0     ;# percent points either way
set chain_length_max    1100
set partition_channel   12.0    ;# widest plain channel between partitions, um
set sram_channel        18.0    ;# centre channel of an SRAM block, um
set partition_gap       6.0     ;# partition to SRAM block, um
set block_tolerance     0.6     ;# one step of the block grid, um
set clock_pin_offset    5.0     ;# partition clock pin from the edge's middle, um
set corner_reach        20.0    ;# core clock pins from the northeast corner, um

# layer tops, chains by clock and pins by side for each level
set plan(wds_pc) {
  signal_top  M6
  supply_top  M6
  chains      {ck_wr {0 1} ck_core {2 3 4}}
  blocks      {}
  sides {
    south      {hw_* ck_wr rst_wr_n}
    north      {tsv_* mw_* mr_* ck_core rst_core_n}
    east_west  {slot_* cmd_* rsv* cfg_* sts_* scan_*}
  }
}
set plan(wds_top) {
  signal_top  M7
  supply_top  M9
  chains      {ck_core {20 21} ck_ring {22}}
  blocks      {u_pc0 0 u_pc1 5 u_pc2 10 u_pc3 15}
  sides {
    south      {hw* ck_wr* rst_wr*}
    north      {tsv*}
    west       {cmd* rsv* ring_* ck_ring rst_ring_n scan_*}
    northeast  {ck_core rst_core_n}
  }
}
set block_chain_count 5

# ==========================================================================
# Results
# ==========================================================================

set passed 0
set failed 0

proc verdict {name ok text} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $text"
  } else {
    incr ::failed
    puts "FAIL $name: $text"
  }
}

proc unreadable {text} {
  puts "ERROR $text"
  puts "check_floorplan: the inputs could not be read"
  exit 2
}

# ==========================================================================
# Inputs
# ==========================================================================
# LEVEL names the level. DEF, START_DEF and SETTINGS stand in for the
# flow's detailed placement, floorplan and settings where given. Keep-outs
# are judged on a legal placement only. The exit status is 1 on a miss and
# 2 when an input can't be read.

if {![info exists ::env(LEVEL)] || ![info exists plan($::env(LEVEL))]} {
  unreadable "LEVEL must be one of [array names plan]"
}
set level     $::env(LEVEL)
set build_dir build/$level
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) $build_dir
}
array set targets $plan($level)

proc input_path {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file readable $path]} {
    unreadable "$variable: no file $path"
  }
  return $path
}

set placed_def [input_path DEF       $build_dir/9_detail_place.def]
set start_def  [input_path START_DEF $build_dir/2_floorplan.def]
set settings   [input_path SETTINGS  flow/$level/settings.tcl]

if {[catch {
  source flow/kit.tcl
  source $settings
} message]} {
  unreadable "settings: $message"
}

set lefs [concat [list $kit_tech_lef] $kit_cell_lefs $macro_lefs]
source [file join [file dirname [file normalize [info script]]] common/odb_layout.tcl]
require_lefs $lefs

set block [load_layout $placed_def]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 99
  }
  return $number
}

# ==========================================================================
# Routing layers
# ==========================================================================

set top_number [layer_number $targets(signal_top)]
verdict layers/signal [expr {[layer_number [lindex [split $signal_layers -] end]] == $top_number}] \
  "signal layers $signal_layers, top $targets(signal_top)"
verdict layers/clock [expr {[layer_number [lindex [split $clock_layers -] end]] <= $top_number}] \
  "clock layers $clock_layers, top $targets(signal_top)"

set supply_number [layer_number $targets(supply_top)]
set high_pins {}
foreach bterm [$block getBTerms] {
  set top [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_number : $top_number}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $top} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_pins [lsort -unique $high_pins]
verdict layers/pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins above $targets(signal_top), or supply pins above $targets(supply_top) [lrange $high_pins 0 4]"

set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [layer_number [$layer getName]] > $supply_number} {
        lappend high_supply [$net getName]/[$layer getName]
      }
    }
  }
}
verdict layers/supply [expr {[llength $high_supply] == 0}] \
  "supply wires above $targets(supply_top): [lsort -unique $high_supply]"

# ==========================================================================
# Pins by interface
# ==========================================================================

proc pin_edges {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list \
    west  [expr {$x - [$::die xMin]}] east  [expr {[$::die xMax] - $x}] \
    south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  return [list $nearest [um $x] [um $y]]
}

proc planned_side {name} {
  foreach {side patterns} $::targets(sides) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

proc side_allows {side edge x y} {
  switch $side {
    east_west {return [expr {$edge in {east west}}]}
    northeast {
      set reach [expr {hypot([um [$::die xMax]] - $x, [um [$::die yMax]] - $y)}]
      return [expr {$edge in {north east} && $reach <= $::corner_reach}]
    }
    default {return [expr {$edge eq $side}]}
  }
}

set misplaced {}
set unplanned {}
set unplaced  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  set side [planned_side $name]
  if {$side eq ""} {
    lappend unplanned $name
    continue
  }
  lassign [pin_edges $bterm] edge x y
  if {![side_allows $side $edge $x $y]} {
    lappend misplaced "$name on the $edge edge"
  }
  dict lappend pin_spots $name $x
}
verdict pins/placed    [expr {[llength $unplaced] == 0}]  "[llength $unplaced] pins without a place [lrange $unplaced 0 4]"
verdict pins/planned   [expr {[llength $unplanned] == 0}] "[llength $unplanned] pins of no interface [lrange $unplanned 0 4]"
verdict pins/sides     [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

proc spread {patterns} {
  set xs {}
  dict for {name x} $::pin_spots {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend xs $x
        break
      }
    }
  }
  return $xs
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {$level eq "wds_pc"} {
  # clock and SID buffer buses under the centre channel of the SRAM block
  set middle [um [expr {([$die xMin] + [$die xMax]) / 2.0}]]
  set clock_x [spread ck_core]
  verdict pins/clock_middle \
    [expr {[llength $clock_x] == 1 && abs($clock_x - $middle) <= $clock_pin_offset}] \
    "ck_core at x = $clock_x um, edge middle $middle um"
  set bus_x [spread {mw_* mr_*}]
  if {[llength $bus_x]} {
    set bus_mean [mean $bus_x]
    verdict pins/bus_centred [expr {abs($bus_mean - $middle) <= $clock_pin_offset}] \
      [format "SID buffer buses centred at %.1f um, edge middle %.1f um" $bus_mean $middle]
  } else {
    verdict pins/bus_centred 0 "no SID buffer bus pins"
  }
} else {
  # each partition's host port under it, its TSV groups over its slot
  set partitions {}
  foreach {name first} $targets(blocks) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      verdict blocks/$name 0 "no instance $name"
      continue
    }
    lappend partitions [list $name [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
  set partitions [lsort -real -index 1 $partitions]
  set count [llength $partitions]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $partitions $index] name west east
    set pc [string range $name end end]
    set slot_west [expr {$index == 0 ? [um [$die xMin]] : ([lindex $partitions $index-1 2] + $west) / 2.0}]
    set slot_east [expr {$index == $count - 1 ? [um [$die xMax]] : ($east + [lindex $partitions $index+1 1]) / 2.0}]
    set host  [spread "hw${pc}_* ck_wr$pc rst_wr${pc}_n"]
    set outside [llength [lmap x $host {if {$x >= $west && $x <= $east} continue; set x}]]
    verdict pins/host$pc [expr {[llength $host] > 0 && $outside == 0}] \
      "$outside of [llength $host] host pins of PC $pc outside $name ($west to $east um)"
    set tsv [spread "tsv${pc}_*"]
    set outside [llength [lmap x $tsv {if {$x >= $slot_west && $x <= $slot_east} continue; set x}]]
    verdict pins/tsv$pc [expr {[llength $tsv] > 0 && $outside == 0}] \
      [format "%d of %d TSV pins of PC %d outside its slot (%.1f to %.1f um)" $outside [llength $tsv] $pc $slot_west $slot_east]
  }
}

# ==========================================================================
# Utilization at the start
# ==========================================================================

if {$level eq "wds_pc"} {
  set start_block [load_layout $start_def]
  set cell_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$start_block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  verdict utilization [expr {abs($utilization - $start_utilization) <= $utilization_margin}] \
    [format "%.1f %% of %.0f um2 at the floorplan (%.0f +- %.0f)" \
      $utilization $core_area $start_utilization $utilization_margin]
}

# ==========================================================================
# Blocks, keep-outs and channels
# ==========================================================================

if {$level eq "wds_top"} {
  set halo_x [lindex $block_halo 0]
  set halo_y [lindex $block_halo 1]
  verdict halo/setting [expr {$halo_x > 0 && $halo_y > 0}] "block halo $block_halo um"

  # no cell inside a block or its halo
  set boxes {}
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] \
      [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
      [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
    if {[[$inst getMaster] getName] eq $sram_cell} {
      lappend srams $inst
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $boxes {
      lassign $keep_out name left bottom right top
      if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
        lappend intruders "[$inst getName] in $name"
        break
      }
    }
  }
  verdict halo/cells [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a block or its halo [lrange $intruders 0 2]"

  # plain channels between partitions
  set wide {}
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set gap [expr {[lindex $partitions $index 1] - [lindex $partitions $index-1 2]}]
    if {$gap > $partition_channel} {
      lappend wide [format "%s %.1f um" [lindex $partitions $index 0] $gap]
    }
  }
  verdict channels/partitions [expr {[llength $partitions] == 4 && [llength $wide] == 0}] \
    "[llength $partitions] partitions, channels over $partition_channel um: $wide"

  # SRAM blocks: two columns over each partition, pins facing the centre channel
  foreach entry $partitions {
    lassign $entry name west east
    set inst [$block findInst $name]
    set above {}
    foreach sram $srams {
      set box [$sram getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
      if {$x >= $west - $sram_channel && $x <= $east + $sram_channel} {
        lappend above $sram
      }
    }
    set columns [lsort -unique -real [lmap sram $above {um [[$sram getBBox] xMin]}]]
    if {[llength $above] != 4 || [llength $columns] != 2} {
      verdict srams/$name 0 "[llength $above] SRAMs in [llength $columns] columns over $name"
      continue
    }
    set faults {}
    set west_edge {}
    set east_edge {}
    set lowest {}
    foreach sram $above {
      set box [$sram getBBox]
      set column [expr {[um [$box xMin]] == [lindex $columns 0] ? "west" : "east"}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set pins_x {}
      foreach iterm [$sram getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          set pin [$iterm getBBox]
          lappend pins_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        }
      }
      set pin_side [expr {[mean $pins_x] < $centre ? "west" : "east"}]
      if {[$sram getOrient] ni {R0 MY}} {
        lappend faults "[$sram getName] turned [$sram getOrient]"
      }
      if {$pin_side eq $column} {
        lappend faults "[$sram getName] ($column column) has its pins on the $pin_side edge"
      }
      if {$column eq "west"} {
        lappend west_edge [um [$box xMax]]
      } else {
        lappend east_edge [um [$box xMin]]
      }
      lappend lowest [um [$box yMin]]
    }
    set channel [expr {[tcl::mathfunc::min {*}$east_edge] - [tcl::mathfunc::max {*}$west_edge]}]
    if {abs($channel - $sram_channel) > $block_tolerance} {
      lappend faults [format "centre channel %.2f um" $channel]
    }
    set gap [expr {[tcl::mathfunc::min {*}$lowest] - [um [[$inst getBBox] yMax]]}]
    if {abs($gap - $partition_gap) > $block_tolerance} {
      lappend faults [format "gap to %s %.2f um" $name $gap]
    }
    verdict srams/$name [expr {[llength $faults] == 0}] \
      [expr {[llength $faults] ? [join $faults {; }] : "west column mirrored, pins on the channel"}]
  }
}

# ==========================================================================
# Scan chains
# ==========================================================================

verdict settings/chain_length [expr {$scan_max_length <= $chain_length_max}] \
  "scan_max_length $scan_max_length, at most $chain_length_max"
proc tidy {pairs} {
  set tidied {}
  foreach {key values} $pairs {
    lappend tidied $key [lmap value $values {set value}]
  }
  return $tidied
}
verdict settings/chains [expr {[tidy $scan_chains] eq [tidy $targets(chains)]}] \
  "scan_chains {[tidy $scan_chains]}, planned {[tidy $targets(chains)]}"

proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The clock port behind a net, through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne ""} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return ""
}

proc flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  clock_port [$iterm getNet]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# First stage of a synchronizer: its data comes straight from a flop of
# another clock.
proc first_stage {inst} {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [expr {[flop_clock $source] ne [flop_clock $inst]}]
    }
    if {![is_buffer $source]} {
      return 0
    }
    set net [[single_input $source] getNet]
  }
  return 0
}

# Next stop from a net along a chain: an SI pin, the named port, or a
# block's pin, searched through buffers and inverters.
proc next_stop {net port block_pin} {
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[[$inst getMaster] isBlock] && "[$inst getName]/$pin" eq $block_pin} {
        return [list block $inst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  return [$bterm getNet]
}

# Flops of chain k from scan_in[k] to scan_out[k], or an error text.
proc trace_chain {chain} {
  set net [port_net "scan_in\[$chain\]"]
  if {$net eq "" || $net eq "NULL"} {
    return [list {} "scan_in\[$chain\] is missing or unconnected"]
  }
  set flops {}
  while {[llength $flops] <= 100000} {
    set stop [next_stop $net "scan_out\[$chain\]" ""]
    if {[llength $stop] == 0} {
      return [list $flops "breaks after [llength $flops] flops"]
    }
    lassign $stop kind thing
    if {$kind eq "port"} {
      return [list $flops ""]
    }
    lappend flops $thing
    set out [$thing findITerm QN]
    if {$out eq "NULL"} {
      set out [$thing findITerm Q]
    }
    set net [$out getNet]
  }
  return [list $flops "does not end"]
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict set scan_flops $inst 1
  }
}

set chained {}
foreach {clock chains} $targets(chains) {
  foreach chain $chains {
    lassign [trace_chain $chain] flops fault
    set clocks [lsort -unique [lmap flop $flops {flop_clock $flop}]]
    set faults {}
    if {$fault ne ""} {
      lappend faults $fault
    }
    if {[llength $flops] == 0 || [llength $flops] > $chain_length_max} {
      lappend faults "[llength $flops] flops"
    }
    if {$clocks ne [list $clock]} {
      lappend faults "clocks {$clocks}, planned $clock"
    }
    if {[llength $flops] && [first_stage [lindex $flops end]]} {
      lappend faults "ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    foreach flop $flops {
      dict incr chained $flop
    }
    verdict chain/$chain [expr {[llength $faults] == 0}] \
      "[llength $flops] flops, planned on $clock[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
  }
}

set loose [llength [lmap flop [dict keys $scan_flops] {if {[dict exists $chained $flop]} continue; set flop}]]
set twice [llength [lmap {flop count} $chained {if {$count == 1} continue; set flop}]]
verdict chain/coverage [expr {[dict size $scan_flops] > 0 && $loose == 0 && $twice == 0}] \
  "[dict size $scan_flops] scan flops, $loose on no chain, $twice on two"

# chains of the partitions pass straight through the top
foreach {name first} $targets(blocks) {
  set faults {}
  for {set index 0} {$index < $block_chain_count} {incr index} {
    set chain [expr {$first + $index}]
    set net [port_net "scan_in\[$chain\]"]
    set stop [expr {$net eq "" ? {} : [next_stop $net "" "$name/scan_in\[$index\]"]}]
    if {[lindex $stop 0] ne "block"} {
      lappend faults "scan_in\[$chain\] misses $name/scan_in\[$index\]"
    }
    set inst [$block findInst $name]
    set out  [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$index\]"]}]
    set stop [expr {$out eq "NULL" ? {} : [next_stop [$out getNet] "scan_out\[$chain\]" ""]}]
    if {[lindex $stop 0] ne "port"} {
      lappend faults "$name/scan_out\[$index\] misses scan_out\[$chain\]"
    }
  }
  verdict chain/$name [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults {; }] : "chains $first to [expr {$first + $block_chain_count - 1}] pass through"}]
}

# ==========================================================================
# Verdict
# ==========================================================================

puts "check_floorplan $level: $passed passed, $failed failed"
exit [expr {$failed > 0}]
