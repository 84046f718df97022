# Top-level global route

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/cts.odb placement
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(TOP_ROUTE_DIODE)]

proc add_diode {block master net x y} {
  set name "partition_diode_[incr ::diodes]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Protect every top gate that a partition drives
# The partitions' abstracts carry no antenna figures, so a net that crosses their
# edge can break the rule while the check passes. A diode goes beside each top gate
# that a partition output drives. A partition input needs none here, since each
# partition has a diode of its own beside the first gate of every loaded input.
set ::diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} continue
      set gate [$load getInst]
      if {[[$gate getMaster] getType] eq "BLOCK"} continue
      lassign [$load getAvgXY] - x y
      add_diode $block $diode $net $x $y
    }
  }
}
puts "route: $::diodes diodes at the partitions"
global_connect
detailed_placement
check_placement -verbose

# Route on a coarse grid, with room kept on the crowded lower layers
set_global_routing_layer_adjustment Metal2 $::env(TOP_ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(TOP_ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-TopMetal1 $::env(TOP_ROUTE_ADJUST_UPPER)
set reports $::env(TOP_REPORTS)
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# Repair timing on the routed estimates
estimate_parasitics -global_routing
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt -allow_congestion

# Repair the top's own antennas on the guides
repair_antennas $::env(TOP_ROUTE_DIODE) -ratio_margin $::env(TOP_ROUTE_ANTENNA_MARGIN)
global_connect
check_placement -verbose

# Report at global route
estimate_parasitics -global_routing
write_stage_reports groute 0

# Stop here unless timing is nearly met in the functional view
# Paths from test_mode and scan_en are timed in the flow for hold repair alone, so
# they do not decide whether the route goes on.
set_case_analysis 0 [get_ports {test_mode scan_en}]
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
unset_case_analysis [get_ports {test_mode scan_en}]
puts [format "groute: functional setup WNS %.3f ns (limit %.3f), hold WNS %.3f ns" $setup_wns $::env(TOP_ROUTE_SETUP_LIMIT) $hold_wns]
if {$setup_wns < $::env(TOP_ROUTE_SETUP_LIMIT) || $hold_wns < 0} {
  error "groute: timing at global route is too far from closure for detailed routing"
}

write_db $::env(TOP_RESULTS)/groute.odb
