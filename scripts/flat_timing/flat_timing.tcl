# ==========================================================================
# flat_timing.tcl : flat setup and hold of one mode and corner
# ==========================================================================

source [file join [file dirname [info script]] load_flat.tcl]

set mode     [input_value FLAT_MODE {func shift}]
set top_sdc  [input_file FLAT_SDC]
set pc_sdc   [input_file FLAT_PC_SDC]
if {![info exists ::env(FLAT_OUT)]} {
  input_error "FLAT_OUT is not set"
}
set out_dir  $::env(FLAT_OUT)
file mkdir $out_dir
set report   $out_dir/report.txt
set result   $out_dir/result.txt
file delete -force $report $result

# ==========================================================================
# Constraints
# ==========================================================================

set applied [read_flat_constraints $top_sdc $pc_sdc]

# ==========================================================================
# Reports
# ==========================================================================

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
  puts $text
}

proc section {title} {
  note "\n[string repeat = 74]\n$title\n[string repeat = 74]"
}

proc append_report {command} {
  uplevel #0 [concat $command [list >> $::report]]
}

note "flat timing of wds_top, mode $mode, corner $corner (times in ps)"
note "netlists   $top_netlist $pc_netlist"
note "parasitics $top_spef, $pc_spef for [join $partition_names {, }]"
note "constraints $top_sdc, with the crossings of $pc_sdc:"
foreach command $applied {
  note "  $command"
}

set unannotated [unannotated_drivers]
note "drivers of loaded nets without parasitics: [llength $unannotated] [lrange $unannotated 0 9]"

# --------------------------------------------------------------------------
# Whole design
# --------------------------------------------------------------------------
set setup_wns     [sta::worst_slack -max]
set setup_tns     [sta::total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns      [sta::worst_slack -min]
set hold_tns      [sta::total_negative_slack -min]
set hold_failing  [sta::endpoint_violation_count min]

section "Summary"
note [format "setup  worst %9.1f  total %10.1f  failing endpoints %d" $setup_wns $setup_tns $setup_failing]
note [format "hold   worst %9.1f  total %10.1f  failing endpoints %d" $hold_wns $hold_tns $hold_failing]

section "Worst endpoints of each group, setup"
append_report {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1}
section "Worst endpoints of each group, hold"
append_report {report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1}
section "Worst path of each group, setup"
append_report {report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} \
  -digits 1}
section "Worst path of each group, hold"
append_report {report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} \
  -digits 1}

# --------------------------------------------------------------------------
# SRAM paths
# --------------------------------------------------------------------------
# Read: SRAM clock to read data, bank mux and the partition's capture
# register. Write: data, address and control into the SRAM pins.
proc sram_pins {pattern} {
  set pins {}
  foreach name $::sram_names {
    lappend pins {*}[get_pins -quiet $name/$pattern]
  }
  return $pins
}

set sram_groups [list \
  read    -through [sram_pins rd_out*] \
  data    -to      [sram_pins wd_in*] \
  address -to      [sram_pins addr_in*] \
  control -to      [concat [sram_pins we_in] [sram_pins ce_in] [sram_pins w_mask_in*]]]

set sram_slacks {}
foreach {group option pins} $sram_groups {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set slack [lindex [worst_path $side $option $pins] 0]
    dict set sram_slacks sram_${group}_$check $slack
    section "SRAM $group, $check: $slack ps"
    if {$slack ne "none"} {
      append_report [list report_checks -path_delay $side $option $pins -group_path_count 10 \
        -endpoint_path_count 1 -sort_by_slack -format end -digits 1]
      append_report [list report_checks -path_delay $side $option $pins \
        -fields {slew cap fanout} -digits 1]
    }
  }
}

# ==========================================================================
# Result
# ==========================================================================

set figures [list mode $mode corner $corner \
  setup_wns [format %.1f $setup_wns] setup_tns [format %.1f $setup_tns] \
  setup_failing $setup_failing \
  hold_wns [format %.1f $hold_wns] hold_tns [format %.1f $hold_tns] \
  hold_failing $hold_failing {*}$sram_slacks unannotated [llength $unannotated]]
set channel [open $result w]
puts $channel [join [lmap {key value} $figures {string cat $key = $value}] " "]
close $channel

set misses {}
if {$setup_wns < 0} {
  lappend misses "setup [format %.1f $setup_wns] ps at $setup_failing endpoints"
}
if {$hold_wns < 0} {
  lappend misses "hold [format %.1f $hold_wns] ps at $hold_failing endpoints"
}
dict for {key value} $sram_slacks {
  if {$value eq "none"} {
    lappend misses "no path for $key"
  }
}
section "Verdict"
if {[llength $misses] > 0} {
  note "FAIL $mode $corner: [join $misses {, }]"
  exit 1
}
note "PASS $mode $corner"
exit 0
