# Top-level detailed route

source $::env(TOP_FLOW_DIR)/setup.tcl
open_stage $::env(TOP_RESULTS)/groute.odb global_routing
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) -clock $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set reports $::env(TOP_REPORTS)

# Route on the guides, and stop a route that does not converge
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
  {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1

# Bring the partitions' registers and the top's boundary registers together
# Only the routed wires show how far the east region and the partitions' pins run
# ahead of the rest, so the early groups get a buffer each in a second routing pass.
# Hold is repaired again behind it.
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
stage_parasitics extracted
global_route -start_incremental
set added 0
foreach clock {clk ring_clk} {
  incr added [trim_latency $clock $::env(PARTITION_SLOW_LIB) $::env(TOP_ROUTE_TRIM_CELLS)]
}
puts "route: $added clock buffers ahead of early groups"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
  {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1

# Size the trim buffers on the routed wires, and route again where any changed
stage_parasitics extracted
global_route -start_incremental
set resized 0
foreach clock {clk ring_clk} {
  incr resized [size_trims $clock $::env(PARTITION_SLOW_LIB) $::env(TOP_ROUTE_TRIM_CELLS)]
}
detailed_placement
global_route -end_incremental -allow_congestion
if {$resized} {
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $::env(TOP_MAX_LAYER) \
    {*}[route_options $::env(TOP_ROUTE_SECONDS)] -verbose 1
}

# Check the antennas
check_antennas -report_file $reports/route_antenna.rpt

write_db $::env(TOP_RESULTS)/route.odb
