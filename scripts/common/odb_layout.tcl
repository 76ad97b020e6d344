# ==========================================================================
# odb_layout.tcl : LEFs and a DEF read into a database of their own
# ==========================================================================
# Shared by the project's own layout checks (scripts/check_floorplan.tcl,
# scripts/budgets/budgets.tcl). The caller defines 'unreadable', which
# reports a missing or empty input and ends the check with a failure.

# Every LEF must be readable before a layout is loaded.
proc require_lefs {lefs} {
  foreach lef $lefs {
    if {![file readable $lef]} {
      unreadable "no LEF $lef"
    }
  }
}

# Each layout goes into a database of its own, so that two levels of the
# same design never share a block.
proc load_layout {def} {
  set db [odb::dbDatabase_create]
  foreach lef $::lefs {
    odb::read_lef $db $lef
  }
  if {[catch {odb::read_def [$db getTech] $def} chip] || $chip eq "NULL"} {
    unreadable "DEF $def: $chip"
  }
  set block [$chip getBlock]
  if {[llength [$block getInsts]] == 0} {
    unreadable "DEF $def holds no instance"
  }
  return $block
}
