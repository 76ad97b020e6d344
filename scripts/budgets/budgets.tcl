# ==========================================================================
# budgets.tcl : hold buffer, threshold, utilization and channel budgets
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

# Exit status 1 is a missed budget, 2 an input that can't be read.
proc unreadable {text} {
  puts "ERROR $text"
  puts "budgets: the inputs could not be read"
  exit 2
}

proc input_path {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    unreadable "$variable: no file [expr {[info exists ::env($variable)] ? $::env($variable) : {given}}]"
  }
  return $::env($variable)
}

# ==========================================================================
# Inputs
# ==========================================================================

set pc_def    [input_path BUDGET_PC_DEF]
set top_def   [input_path BUDGET_TOP_DEF]
set start_def [input_path BUDGET_PC_START_DEF]
set pc_lef    [input_path BUDGET_PC_LEF]
set settings  [input_path BUDGET_LIMITS]

if {[catch {
  source flow/kit.tcl
  source $settings
} message]} {
  unreadable "settings: $message"
}

set lefs [concat [list $kit_tech_lef] $kit_cell_lefs [list $sram_lef $pc_lef]]
source [file join [file dirname [file normalize [info script]]] ../common/odb_layout.tcl]
require_lefs $lefs

proc um {block value} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

# ==========================================================================
# Cells
# ==========================================================================
# Standard cells are the core cells that hold logic: fill, decap, taps,
# antenna diodes and blocks are left out.
proc is_standard_cell {master} {
  set type [$master getType]
  expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}
}

proc is_hold_buffer {name} {
  foreach pattern $::hold_names {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {cells area hold_cells hold_area slvt_cells} of a layout
proc cell_figures {block} {
  set cells 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} {
      continue
    }
    set cell_area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[is_hold_buffer [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *$::slvt_suffix [$master getName]]} {
      incr slvt_cells
    }
  }
  if {$cells == 0} {
    unreadable "[$block getName] holds no standard cell"
  }
  list $cells $area $hold_cells $hold_area $slvt_cells
}

set pc_block  [load_layout $pc_def]
set top_block [load_layout $top_def]

set figures(wds_pc)  [cell_figures $pc_block]
set figures(wds_top) [cell_figures $top_block]

# the whole block: the top's own cells and each placed copy of the partition
set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    incr copies
  }
}
set figures(block) {}
foreach pc_value $figures(wds_pc) top_value $figures(wds_top) {
  lappend figures(block) [expr {$top_value + $copies * $pc_value}]
}

# ==========================================================================
# Hold buffers and thresholds
# ==========================================================================

foreach level {wds_pc wds_top block} {
  lassign $figures($level) cells area hold_cells hold_area slvt_cells
  set hold_share [expr {100.0 * $hold_area / $area}]
  verdict hold_area/$level [expr {$hold_share < $hold_share_max}] \
    [format "%d hold buffers, %.1f of %.1f um2 of standard cells, %.2f %% (under %.1f %%)" \
      $hold_cells $hold_area $area $hold_share $hold_share_max]
  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  verdict slvt/$level [expr {$slvt_share <= $slvt_share_max}] \
    [format "%d SLVT of %d standard cells, %.2f %% (at most %.1f %%)" \
      $slvt_cells $cells $slvt_share $slvt_share_max]
}

# ==========================================================================
# Partition utilization
# ==========================================================================
# The starting utilization is the synthesized netlist's cell area over the
# final core, so that a core changed after the floorplan shows too.
set core [$pc_block getCoreArea]
set core_area [expr {[um $pc_block [$core dx]] * [um $pc_block [$core dy]]}]
set start_block [load_layout $start_def]
lassign [cell_figures $start_block] start_cells start_area
set start_share [expr {100.0 * $start_area / $core_area}]
verdict utilization/start [expr {abs($start_share - $start_utilization) <= $utilization_margin}] \
  [format "%.1f %% (%.1f um2 of cells at the floorplan in a core of %.1f um2, %.0f +- %.0f)" \
    $start_share $start_area $core_area $start_utilization $utilization_margin]
lassign $figures(wds_pc) cells area
puts [format "note utilization/final: %.1f %% (%.1f um2 of standard cells after repair and the tree)" \
  [expr {100.0 * $area / $core_area}] $area]

# ==========================================================================
# Channels between partitions
# ==========================================================================

set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [um $top_block [$box xMin]] [um $top_block [$box xMax]]]
  }
}
set partitions [lsort -real -index 1 $partitions]
verdict partitions [expr {[llength $partitions] == $partition_count}] \
  "[llength $partitions] copies of $partition_cell placed, $partition_count planned"

set widest 0.0
set gaps {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
  lassign [lindex $partitions $index-1] west_name west_left west_right
  lassign [lindex $partitions $index] east_name east_left
  set gap [expr {$east_left - $west_right}]
  lappend gaps [format "%s-%s %.2f um" $west_name $east_name $gap]
  set widest [expr {max($widest, $gap)}]
}
verdict channels [expr {[llength $gaps] > 0 && $widest <= $channel_max}] \
  [format "widest %.2f um (at most %.1f): %s" $widest $channel_max [join $gaps {, }]]

puts "budgets: $passed passed, $failed failed"
exit [expr {$failed > 0 ? 1 : 0}]
