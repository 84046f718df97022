# Layer partition global route

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN) placement
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# Protect the gates behind the input pins
# The top's wires reach these gates through the partition's abstract, which
# carries no antenna figures, so each input gets a diode beside its first gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {![llength $loads]} continue
  set box [[lindex $loads 0] getBBox]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
global_connect
detailed_placement
puts "groute: $diodes input diodes"

# Route on the cells' tracks with room kept on the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair what the routes cost, then the antennas
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(LAYER_GROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(LAYER_GROUTE_HOLD_MARGIN)
source $::env(COMMON_FLOW_DIR)/ports.tcl
buffer_bare_ports [ord::get_db_block]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Judge the route before the detailed router takes it
estimate_parasitics -global_routing
report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -digits 3 -format end > $reports/groute_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -endpoint_path_count 1 -digits 3 -format end > $reports/groute_hold.rpt
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
puts [format "groute: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $setup_wns $setup_tns $hold_wns]

# Stop here unless timing is nearly met
# Scan outputs carry data only in shift, at four times the period, so their
# functional paths do not decide whether the route goes on.
set judged_wns 1e9
foreach pin [concat [get_pins [all_registers -data_pins]] [get_ports [all_outputs]]] {
  if {[string match scan_out* [get_full_name $pin]]} continue
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack ne "INF" && $slack < $judged_wns} {
    set judged_wns $slack
  }
}
puts [format "groute: setup WNS %.3f ns without the scan outputs, limit %.3f ns" $judged_wns $::env(LAYER_GROUTE_SETUP_LIMIT)]
if {$judged_wns < $::env(LAYER_GROUTE_SETUP_LIMIT) || $hold_wns < 0} {
  error "timing at global route is too far from closure for detailed routing"
}

write_db $::env(STAGE_ODB)
