# Layer partition timing and congestion report

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement
set reports $::env(REPORT_DIR)

# Fail on an endpoint that no constraint reaches
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "unconstrained endpoints"
}

# Time setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "timing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

# Count cells and area
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "cells: %d standard cells, %.0f um2" $cells $area]

# Route globally to measure congestion
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
