# Clock balance report

source $::env(TOP_FLOW_DIR)/setup.tcl
set corner $::env(TOP_CORNERS)
open_stage $::env(STAGE_IN) $::env(STAGE_PARASITICS)

source $::env(TOP_FLOW_DIR)/clock_balance.tcl

set view $::env(PARTITION_[string toupper $corner]_LIB)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
set limit [expr {$::env(TOP_CTS_BALANCE_PS) / 1000.0}]
set report [open $::env(BALANCE_REPORT) w]
puts $report "Clock balance at the $corner corner, $::env(STAGE_PARASITICS) wires (ns)"
set failures 0

foreach clock {clk ring_clk} {
  puts $report ""
  puts $report $clock
  set latencies {}

  # Add each partition's insertion delay to the arrival at its pin
  foreach inst $partitions {
    set name [get_full_name $inst]
    set pin [get_pins $name/$clock]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set insertion [view_insertion $view $clock $slew]
    set latency [expr {$arrival + $insertion}]
    lappend latencies $latency
    puts $report [format "  %-12s pin %.3f  slew %.3f  insertion %.3f  registers %.3f" $name $arrival $slew $insertion $latency]
  }

  # Take the top's registers that launch into or capture from a partition
  set top_arrivals [boundary_registers $clock]
  set values [lsort -real [dict values $top_arrivals]]
  if {[llength $values]} {
    puts $report [format "  top boundary registers %d, arrivals %.3f to %.3f" \
      [llength $values] [lindex $values 0] [lindex $values end]]
    lappend latencies [lindex $values 0] [lindex $values end]
  }
  set latencies [lsort -real $latencies]
  set spread [expr {[lindex $latencies end] - [lindex $latencies 0]}]
  set verdict [expr {$spread <= $limit ? "met" : "MISSED"}]
  if {$spread > $limit} {
    incr failures
  }
  puts $report [format "  spread %.3f, limit %.3f, %s" $spread $limit $verdict]
  puts [format "balance: %s %s spread %.0f ps (limit %.0f) %s" $corner $clock [expr {$spread * 1000}] \
    $::env(TOP_CTS_BALANCE_PS) $verdict]
}
close $report
puts "balance: $failures clocks over the limit at the $corner corner"
