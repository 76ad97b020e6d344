# ==========================================================================
# host_hold.tcl : hold of the host inputs in flat timing, term by term
# ==========================================================================

package require json

source [file join [file dirname [info script]] load_flat.tcl]

set top_sdc [input_file FLAT_SDC]
set pc_sdc  [input_file FLAT_PC_SDC]
if {![info exists ::env(FLAT_OUT)]} {
  input_error "FLAT_OUT is not set"
}
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set report $out_dir/host_hold_$corner.txt
file delete -force $report

read_flat_constraints $top_sdc $pc_sdc

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

# --------------------------------------------------------------------------
# Worst early path of each host input
# --------------------------------------------------------------------------
# The terms of a path: the capture clock's insertion at the register, the
# data's arrival split into the top's cells, the top's hold buffers, the
# partition's cells and the partition's hold buffers, and the check.
proc path_terms {port} {
  with_output_to_variable text "report_checks -path_delay min -from $port -format json -digits 3"
  set data [json::json2dict $text]
  set checks [dict get $data checks]
  if {[llength $checks] == 0} {
    return {}
  }
  set check [lindex $checks 0]
  set terms [dict create top_cells 0.0 top_hold 0.0 pc_cells 0.0 pc_hold 0.0 wire 0.0 \
    top_hold_count 0 pc_hold_count 0]
  set previous ""
  set previous_instance ""
  foreach point [dict get $check source_path] {
    set instance [dict get $point instance]
    set arrival [expr {[dict get $point arrival] * 1e12}]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set local [regsub {^u_pc[0-9]/} $instance {}]
      if {$instance eq "" || $instance ne $previous_instance} {
        dict set terms wire [expr {[dict get $terms wire] + $step}]
      } else {
        set key [expr {[regexp {^u_pc[0-9]/} $instance] ? "pc" : "top"}]
        set hold [regexp {(^|_)hold_?[0-9]+(_[0-9]+)?$} $local]
        set kind [expr {$hold ? "hold" : "cells"}]
        dict set terms ${key}_$kind [expr {[dict get $terms ${key}_$kind] + $step}]
        if {$hold} {
          dict incr terms ${key}_hold_count
        }
      }
    }
    set previous $arrival
    set previous_instance $instance
  }
  set first [lindex [dict get $check source_path] 0]
  dict set terms input_delay [expr {[dict get $first arrival] * 1e12}]
  dict set terms arrival [expr {[dict get $check data_arrival_time] * 1e12}]
  dict set terms required [expr {[dict get $check required_time] * 1e12}]
  dict set terms slack [expr {[dict get $check slack] * 1e12}]
  dict set terms endpoint [dict get $check endpoint]
  set capture 0.0
  if {[dict exists $check target_clock_path]} {
    set capture [expr {[dict get [lindex [dict get $check target_clock_path] end] arrival] * 1e12}]
  }
  dict set terms capture $capture
  return $terms
}

note "host inputs, worst early path of each port at $corner (ps)"
note "netlists $top_netlist $pc_netlist"
note ""
note [format "%-16s %7s %7s %7s %7s %7s %7s %7s %7s %8s %8s %7s  %s" port delay top top_hold n \
  pc pc_hold n wire arrival required slack endpoint]

set rows {}
set ports {}
foreach port [get_ports {hw*_vld hw*_sid* hw*_data* hw*_par*}] {
  lappend ports [list [get_full_name $port] $port]
}
foreach item [lsort -index 0 $ports] {
  lassign $item port object
  set terms [path_terms $object]
  if {$terms eq ""} {
    note [format "%-16s no early path" $port]
    continue
  }
  lappend rows [list $port $terms]
  dict with terms {
    note [format "%-16s %7.1f %7.1f %7.1f %7d %7.1f %7.1f %7d %7.1f %8.1f %8.1f %7.1f  %s" \
      $port $input_delay $top_cells $top_hold $top_hold_count $pc_cells $pc_hold $pc_hold_count \
      $wire $arrival $required $slack $endpoint]
  }
}

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
proc column {rows key} {
  lmap row $rows {dict get [lindex $row 1] $key}
}

proc spread {values} {
  format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

note ""
note [format "%-40s %8s %8s %8s" "over [llength $rows] ports" least mean most]
foreach {title key} {
  "min input delay (mean arrival)" input_delay
  "top's buffers and logic" top_cells
  "top's hold buffers" top_hold
  "partition's buffers and logic" pc_cells
  "partition's hold buffers" pc_hold
  "wire" wire
  "data arrival" arrival
  "capture clock at the register" capture
  "required (capture clock, uncertainty, hold)" required
  "slack" slack
} {
  note [format "%-40s %s" $title [spread [column $rows $key]]]
}
set without {}
foreach row $rows {
  set terms [lindex $row 1]
  lappend without [expr {[dict get $terms slack] - [dict get $terms top_hold]}]
}
note [format "%-40s %s" "slack less the top's hold buffers' delay" [spread $without]]

set worst [lindex [lsort -real -index 1 [lmap row $rows {list [lindex $row 0] [dict get [lindex $row 1] slack]}]] 0 0]
note "\nworst host input $worst, in full:"
set worst_port [lindex [lsearch -exact -index 0 -inline $ports $worst] 1]
with_output_to_variable text "report_checks -path_delay min -from $worst_port \
  -format full_clock_expanded -fields {slew cap} -digits 1"
note $text
puts "host_hold: [llength $rows] ports at $corner, see $report"
