# Layer partition detailed route

source $::env(FLOW_DIR)/setup.tcl
open_stage $::env(STAGE_IN) global_routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set reports $::env(REPORT_DIR)
file mkdir $reports

# Route within the signal layers, and stop a route that does not converge
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  {*}[route_options $::env(LAYER_ROUTE_SECONDS)] -verbose 1

# Fail on a violation that the router left
set report [open $reports/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
  error "$violations routing violations left, see $reports/route_drc.rpt"
}

# Fail on an antenna violation
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
if {$antennas ne "" && $antennas != 0} {
  error "$antennas antenna violations, see $reports/route_antenna.rpt"
}
puts "route: no routing or antenna violations"

write_db $::env(STAGE_ODB)
