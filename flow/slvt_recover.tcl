# ==========================================================================
# slvt_recover.tcl : SLVT cells back to LVT where setup slack allows
# ==========================================================================

# Each SLVT cell goes to its LVT twin, most slack first, and is put back
# if the worst setup slack of any corner falls under the setup margin.
# The twins share the footprint, so the placement stays legal.
proc recover_slvt {margin} {
  set guard [expr {min($margin, [sta::worst_slack -max])}]
  set ranked {}
  foreach inst [get_cells -quiet -filter "ref_name =~ *_SL" *] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      foreach path [find_timing_paths -through $pin -path_delay max] {
        set slack [expr {min($slack, [get_property $path slack])}]
      }
    }
    lappend ranked [list $inst $cell $slack]
  }

  set swapped 0
  foreach entry [lsort -real -decreasing -index 2 $ranked] {
    lassign $entry inst cell slack
    if {$slack < $guard} {
      break
    }
    set twin [get_lib_cells -quiet */[regsub {_SL$} $cell _L]]
    if {[llength $twin] == 0} {
      continue
    }
    replace_cell $inst [lindex $twin 0]
    if {[sta::worst_slack -max] < $guard} {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    } else {
      incr swapped
    }
  }
  puts "recover_slvt: [llength $ranked] SLVT cells, $swapped to LVT,\
    worst slack [format %.1f [sta::worst_slack -max]] ps"
}
